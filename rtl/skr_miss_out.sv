// Miss output register at the pins with a two-entry skid buffer.
module skr_miss_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        port_enable,

  // SEQUENCER
  input  logic        mo_valid,
  output logic        mo_ready,
  input  logic [39:0] mo_data,
  output logic        mo_sent,
  output logic [3:0]  mo_sent_index,

  // PINS
  output logic        miss_valid,
  input  logic        miss_ready,
  output logic [39:0] miss_data
);

  logic        out_valid;
  logic [39:0] out_data;
  logic [1:0]  skid_count;
  logic [39:0] skid_first;
  logic [39:0] skid_second;
  logic        ready_q;
  logic        push;
  logic        transfer;
  logic        out_load;
  logic        push_direct;
  logic        skid_pop;
  logic        skid_push;
  logic [1:0]  skid_count_d;

  assign miss_valid = out_valid && port_enable;
  assign miss_data  = out_data;
  assign mo_ready   = ready_q;
  assign push       = mo_valid && ready_q;

  // HOLD ENABLE
  // miss_ready comes straight from the pin and drives the load of the output register and the
  // skid buffer, because a registered ready would lose or repeat a word when it drops.
  assign transfer    = miss_valid && miss_ready;
  assign out_load    = !out_valid || transfer;
  assign skid_pop    = out_load && (skid_count != 2'd0);
  assign push_direct = push && out_load && (skid_count == 2'd0);
  assign skid_push   = push && !push_direct;

  always_comb begin
    skid_count_d = skid_count;
    if (skid_push && !skid_pop)
      skid_count_d = skid_count + 2'd1;
    else if (skid_pop && !skid_push)
      skid_count_d = skid_count - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_count <= 2'd0;
      ready_q    <= 1'b0;
    end else begin
      if (out_load)
        out_valid <= skid_pop || push_direct;
      skid_count <= skid_count_d;
      ready_q    <= skid_count_d != 2'd2;
    end
  end

  // WORDS
  // The words load only while a miss is offered or one waits in the buffer. The gate enable is
  // taken from those two alone, since the hold enable waits for miss_ready from the pin.
  logic word_clk;

  skr_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (mo_valid || skid_count != 2'd0),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (skid_pop)
      out_data <= skid_first;
    else if (push_direct)
      out_data <= mo_data;
  end

  always_ff @(posedge word_clk) begin
    if (skid_pop) begin
      skid_first <= (skid_count == 2'd2) ? skid_second : mo_data;
      if (skid_count == 2'd2 && skid_push)
        skid_second <= mo_data;
    end else if (skid_push) begin
      if (skid_count == 2'd0)
        skid_first <= mo_data;
      else
        skid_second <= mo_data;
    end
  end

  // ACCEPTED MISSES
  // The sequencer marks a tag outstanding only once its miss has left the pins.
  always_ff @(posedge clk) begin
    if (!rst_n)
      mo_sent <= 1'b0;
    else
      mo_sent <= transfer;
  end

  always_ff @(posedge clk)
    mo_sent_index <= out_data[35:32];

endmodule
