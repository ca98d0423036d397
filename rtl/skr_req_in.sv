// Request port register with a one-word skid behind it.
module skr_req_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         port_enable,

  // PINS
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_data,

  // SEQUENCER
  output logic         in_valid,
  input  logic         in_ready,
  output logic [127:0] in_data
);

  logic         ready_q;
  logic         head_valid;
  logic [127:0] head_data;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         accept;
  logic         head_open;
  logic         head_valid_d;
  logic         skid_valid_d;
  logic         skid_clk;

  assign req_ready = ready_q && port_enable;
  assign accept    = req_valid && req_ready;
  assign in_valid  = head_valid;
  assign in_data   = head_data;
  assign head_open = !head_valid || in_ready;

  // OCCUPANCY
  always_comb begin
    head_valid_d = head_valid;
    skid_valid_d = skid_valid;
    if (head_open) begin
      head_valid_d = skid_valid || accept;
      skid_valid_d = skid_valid && accept;
    end else if (accept) begin
      skid_valid_d = 1'b1;
    end
  end

  // Ready is registered, so it must leave room for one more word than the pins can see.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q    <= !(head_valid_d && skid_valid_d);
      head_valid <= head_valid_d;
      skid_valid <= skid_valid_d;
    end
  end

  // WORDS
  // The head's gate opens on an accepted request or a word in the skid, and its own load
  // condition stays inside. The skid's gate opens exactly when the skid loads.
  logic head_clk;
  logic skid_load;

  skr_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (skid_valid || accept),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_open && skid_valid)
      head_data <= skid_data;
    else if (head_open && accept)
      head_data <= req_data;
  end

  assign skid_load = accept && !(head_open && !skid_valid);

  skr_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always_ff @(posedge skid_clk)
    skid_data <= req_data;

endmodule
