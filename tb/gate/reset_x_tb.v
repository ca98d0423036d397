`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CLOCKS = 24;
  localparam int SETTLE_CLOCKS = 8;
  localparam int WATCH_CLOCKS = 400;
  localparam int READY_CLOCKS = 300;
  localparam logic [31:0] ID_VALUE = 32'h534B5201;

  logic clk = 0;
  logic cfg_clk = 0;
  logic rst_n = 0;
  logic cfg_rst_n = 0;
  logic csr_arvalid = 0;
  logic [11:0] csr_araddr = 0;

  wire req_ready, fill_ready, miss_valid, pair_valid;
  wire csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid;
  wire [1:0] csr_bresp, csr_rresp;
  wire [31:0] csr_rdata;

  // CLOCKS
  // cfg_clk rises at every other clk rising edge, both from one root.
  always #5 clk = !clk;
  always begin
    #5 cfg_clk = 1;
    #10 cfg_clk = 0;
    #5;
  end

  skr dut (
    .clk (clk), .rst_n (rst_n), .cfg_clk (cfg_clk), .cfg_rst_n (cfg_rst_n),
    .req_valid (1'b0), .req_ready (req_ready), .req_data (128'b0),
    .fill_valid (1'b0), .fill_ready (fill_ready), .fill_data (160'b0),
    .miss_valid (miss_valid), .miss_ready (1'b1), .miss_data (),
    .pair_valid (pair_valid), .pair_ready (1'b1), .pair_data (),
    .csr_awvalid (1'b0), .csr_awready (csr_awready), .csr_awaddr (12'b0),
    .csr_wvalid (1'b0), .csr_wready (csr_wready), .csr_wdata (32'b0), .csr_wstrb (4'b0),
    .csr_bvalid (csr_bvalid), .csr_bready (1'b1), .csr_bresp (csr_bresp),
    .csr_arvalid (csr_arvalid), .csr_arready (csr_arready), .csr_araddr (csr_araddr),
    .csr_rvalid (csr_rvalid), .csr_rready (1'b1), .csr_rdata (csr_rdata), .csr_rresp (csr_rresp),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (8'b0), .scan_out ()
  );

  wire [8:0] controls = {req_ready, fill_ready, miss_valid, pair_valid,
                         csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid};
  string names [9] = '{"req_ready", "fill_ready", "miss_valid", "pair_valid",
                       "csr_awready", "csr_wready", "csr_bvalid", "csr_arready", "csr_rvalid"};

  int errors = 0;
  int clock = 0;
  bit watching = 0;
  bit in_reset = 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("clock %0d: %s", clock, message);
  endtask

  // CONTROL OUTPUTS
  // Read at the falling edge of clk, half a cycle after the logic moved.
  always @(negedge clk) begin
    clock++;
    if (watching) begin
      for (int bit_index = 0; bit_index < 9; bit_index++) begin
        if (controls[8 - bit_index] !== 1'b0 && controls[8 - bit_index] !== 1'b1)
          fail($sformatf("%s is %b", names[bit_index], controls[8 - bit_index]));
        else if (in_reset && controls[8 - bit_index] !== 1'b0)
          fail($sformatf("%s is high in reset", names[bit_index]));
      end
    end
  end

  initial begin
    bit skip_reset;
    int wait_clocks;
    int ready_at;

    skip_reset = $test$plusargs("no_reset");
    if (skip_reset) begin
      rst_n = 1;
      cfg_rst_n = 1;
      $display("reset is never asserted in this run");
    end

    // RESET
    // Outputs are judged once both synchronisers have passed the reset on.
    repeat (SETTLE_CLOCKS) @(negedge clk);
    watching = 1;
    in_reset = !skip_reset;
    repeat (RESET_CLOCKS - SETTLE_CLOCKS) @(negedge clk);
    @(negedge cfg_clk);
    rst_n = 1;
    cfg_rst_n = 1;
    in_reset = 0;

    // SWEEP
    ready_at = -1;
    for (wait_clocks = 0; wait_clocks < WATCH_CLOCKS; wait_clocks++) begin
      @(negedge clk);
      if (ready_at < 0 && fill_ready === 1'b1) ready_at = wait_clocks;
    end
    if (ready_at < 0 || ready_at > READY_CLOCKS)
      fail($sformatf("fill_ready not high within %0d clocks of the reset release", READY_CLOCKS));
    else
      $display("fill_ready high %0d clocks after the reset release", ready_at);

    // ID READ
    @(negedge cfg_clk);
    csr_araddr = 12'h000;
    csr_arvalid = 1;
    for (wait_clocks = 0; wait_clocks < 32; wait_clocks++) begin
      @(posedge cfg_clk);
      if (csr_arready === 1'b1) break;
    end
    @(negedge cfg_clk);
    csr_arvalid = 0;
    if (wait_clocks == 32) fail("ID read address not taken");
    for (wait_clocks = 0; wait_clocks < 32; wait_clocks++) begin
      if (csr_rvalid === 1'b1) break;
      @(negedge cfg_clk);
    end
    if (wait_clocks == 32)
      fail("no read data for the ID register");
    else if (csr_rdata !== ID_VALUE || csr_rresp !== 2'b00)
      fail($sformatf("ID read gives %h with response %b", csr_rdata, csr_rresp));
    else
      $display("ID read gives %h", csr_rdata);
    repeat (16) @(negedge clk);

    if (errors == 0) $display("RESET X PASS");
    else $display("RESET X FAIL: %0d errors", errors);
    $finish;
  end

endmodule
