`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int WORD = 64;
  localparam int MAX_CLOCKS = 20000;

  logic clk = 0;
  logic cfg_clk = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;

  // SHIFT MODE
  // Both clocks run at 100 MHz in shift, rising together.
  always #5 clk = !clk;
  always #5 cfg_clk = !cfg_clk;

  skr dut (
    .clk (clk), .rst_n (1'b1), .cfg_clk (cfg_clk), .cfg_rst_n (1'b1),
    .req_valid (1'b0), .req_ready (), .req_data (128'b0),
    .fill_valid (1'b0), .fill_ready (), .fill_data (160'b0),
    .miss_valid (), .miss_ready (1'b0), .miss_data (),
    .pair_valid (), .pair_ready (1'b0), .pair_data (),
    .csr_awvalid (1'b0), .csr_awready (), .csr_awaddr (12'b0),
    .csr_wvalid (1'b0), .csr_wready (), .csr_wdata (32'b0), .csr_wstrb (4'b0),
    .csr_bvalid (), .csr_bready (1'b0), .csr_bresp (),
    .csr_arvalid (1'b0), .csr_arready (), .csr_araddr (12'b0),
    .csr_rvalid (), .csr_rready (1'b0), .csr_rdata (), .csr_rresp (),
    .scan_en (1'b1), .test_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  int compared [CHAINS];
  int mismatched [CHAINS];
  int first [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CLOCKS];

  initial begin
    int seed;
    int longest;
    int clocks;
    int value;
    string name;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $sformat(name, "length%0d=%%d", chain);
      if (!$value$plusargs(name, value)) $fatal(1, "no length for chain %0d", chain);
      length[chain] = value;
      $sformat(name, "invert%0d=%%d", chain);
      if (!$value$plusargs(name, value)) $fatal(1, "no inversion count for chain %0d", chain);
      invert[chain] = value[0];
      if (length[chain] > longest) longest = length[chain];
      compared[chain] = 0;
      mismatched[chain] = 0;
      first[chain] = -1;
    end

    // PATTERN
    // Zeros fill every chain, then a walking 1 and a random word per chain, then zeros flush it.
    clocks = 2 * longest + WORD + 2;
    if (clocks > MAX_CLOCKS) $fatal(1, "chains too long for the pattern buffer");
    for (int clock = 0; clock < clocks; clock++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (clock == longest) sent[clock][chain] = 1'b1;
        else if (clock > longest && clock <= longest + WORD) sent[clock][chain] = $random(seed);
        else sent[clock][chain] = 1'b0;
      end
    end

    // SHIFT AND COMPARE
    // scan_out is read after CLOCK rising edges, before scan_in takes the next bit.
    for (int clock = 0; clock < clocks; clock++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && clock >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[clock - length[chain]][chain] ^ invert[chain])) begin
            mismatched[chain]++;
            if (first[chain] < 0) first[chain] = clock;
          end
        end
      end
      scan_in = sent[clock];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first[chain] < 0) $display("chain %0d compared %0d mismatched %0d", chain, compared[chain], mismatched[chain]);
      else $display("chain %0d compared %0d mismatched %0d first %0d", chain, compared[chain], mismatched[chain], first[chain]);
    end
    $finish;
  end

endmodule
