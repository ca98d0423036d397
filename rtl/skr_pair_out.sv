// Segment pair output register at the pins, with a three-entry skid buffer.
module skr_pair_out (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          port_enable,

  // FROM THE PTC
  input  logic          in_valid,
  input  logic [191:0]  in_data,
  output logic          out_full,

  // PORT
  output logic          pair_valid,
  input  logic          pair_ready,
  output logic [191:0]  pair_data,

  // EVENTS
  output logic          ev_pair,
  output logic          ev_error_pair
);

  localparam int SKID = 3;

  logic               head_valid;
  logic [SKID-1:0]    skid_valid;
  logic [SKID-1:0][191:0] skid_data;
  logic [1:0]         read_slot;
  logic [1:0]         write_slot;
  logic               pop;
  logic               head_free;
  logic               skid_empty;
  logic               head_from_skid;
  logic               skid_write;
  logic               head_next;
  logic [SKID-1:0]    skid_next;
  logic [191:0]       skid_head;

  // pair_ready reaches every hold enable here through the buffer tree, because a registered
  // ready would lose or repeat a pair when the sink drops ready for one cycle.
  assign pair_valid     = head_valid && port_enable;
  assign pop            = pair_valid && pair_ready;
  assign head_free      = !head_valid || pop;
  assign skid_empty     = skid_valid == '0;
  assign head_from_skid = head_free && !skid_empty;
  assign skid_write     = in_valid && !(head_free && skid_empty);
  assign head_next      = head_free ? (!skid_empty || in_valid) : 1'b1;

  always_comb begin
    skid_head = '0;
    for (int slot = 0; slot < SKID; slot++)
      if (read_slot == 2'(slot))
        skid_head = skid_data[slot];
  end

  always_comb begin
    skid_next = skid_valid;
    for (int slot = 0; slot < SKID; slot++) begin
      if (head_from_skid && read_slot == 2'(slot))
        skid_next[slot] = 1'b0;
      if (skid_write && write_slot == 2'(slot))
        skid_next[slot] = 1'b1;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (head_free)
      pair_data <= skid_empty ? in_data : skid_head;
  end

  // SKID BUFFER
  // Each entry's gate opens only when a pair goes into that entry, so its enable waits for
  // pair_ready from the pin. With the sink ready, no pair enters the skid and every gate stays shut.
  logic [SKID-1:0] skid_clk;

  for (genvar slot = 0; slot < SKID; slot++) begin : g_skid
    skr_clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_write && write_slot == 2'(slot)),
      .test_enable (scan_en),
      .gclk        (skid_clk[slot])
    );

    always_ff @(posedge skid_clk[slot])
      skid_data[slot] <= in_data;
  end

  // The stall flag keeps the buffer from overflowing.
  always_ff @(posedge clk)
    if (rst_n)
      assert (!(skid_write && skid_valid == '1 && !head_from_skid));

  // The PTC read and the PA stage cannot hold a piece, so the back end stops once anything
  // waits in the skid buffer. That leaves room for the three pieces already past the stall.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      skid_valid    <= '0;
      read_slot     <= 2'd0;
      write_slot    <= 2'd0;
      out_full      <= 1'b0;
      ev_pair       <= 1'b0;
      ev_error_pair <= 1'b0;
    end else begin
      head_valid    <= head_next;
      skid_valid    <= skid_next;
      out_full      <= skid_next != '0;
      ev_pair       <= pop;
      ev_error_pair <= pop && pair_data[167:164] != 4'd0;
      if (head_from_skid)
        read_slot <= read_slot == 2'(SKID - 1) ? 2'd0 : read_slot + 2'd1;
      if (skid_write)
        write_slot <= write_slot == 2'(SKID - 1) ? 2'd0 : write_slot + 2'd1;
    end
  end

endmodule
