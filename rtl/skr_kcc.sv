// Key context cache of four ways and 256 sets with tree pseudo-LRU and a registered result.
module skr_kcc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // PORT
  input  logic         k_valid,
  input  logic [2:0]   k_op,
  input  logic [31:0]  k_key,
  input  logic [1:0]   k_way,
  input  logic [127:0] k_data,

  // RESULT
  output logic         w_hit,
  output logic [1:0]   w_way,
  output logic [31:0]  w_key,
  output logic [127:0] w_ctx,
  output logic         w_invalid,
  output logic         w_signature,

  // VICTIM
  input  logic [7:0]   victim_set,
  output logic [1:0]   victim_way
);

  localparam logic [2:0] OP_LOOKUP  = 3'd0;
  localparam logic [2:0] OP_TAGREAD = 3'd1;
  localparam logic [2:0] OP_FILL    = 3'd2;
  localparam logic [2:0] OP_CLEAR   = 3'd3;
  localparam logic [2:0] OP_SWEEP   = 3'd4;

  // MACRO CONTROLS
  logic [7:0]   set;
  logic [3:0]   way_select;
  logic [3:0]   data_ce;
  logic [3:0]   tag_ce;
  logic         data_we;
  logic         tag_we;
  logic [31:0]  tag_wdata;
  logic         read_data;
  logic         read_tags;

  assign set        = k_key[7:0];
  assign way_select = 4'b0001 << k_way;
  assign read_data  = k_op == OP_LOOKUP;
  assign read_tags  = (k_op == OP_LOOKUP) || (k_op == OP_TAGREAD) || (k_op == OP_SWEEP);
  assign data_we    = k_op == OP_FILL;
  assign tag_we     = (k_op == OP_FILL) || (k_op == OP_CLEAR) || (k_op == OP_SWEEP);
  assign tag_wdata  = (k_op == OP_FILL) ? {1'b1, 7'd0, k_key[31:8]} : 32'd0;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      data_ce[i] = k_valid && (read_data || (data_we && way_select[i]));
      tag_ce[i]  = k_valid && (read_tags || (tag_we && way_select[i]));
    end
  end

  // MACROS
  logic [127:0] data_rd [4];
  logic [31:0]  tag_rd [4];

  skr_sram_256x128 u_data0 (.clk(clk), .ce(data_ce[0]), .we(data_we), .addr(set), .wdata(k_data), .rdata(data_rd[0]));
  skr_sram_256x128 u_data1 (.clk(clk), .ce(data_ce[1]), .we(data_we), .addr(set), .wdata(k_data), .rdata(data_rd[1]));
  skr_sram_256x128 u_data2 (.clk(clk), .ce(data_ce[2]), .we(data_we), .addr(set), .wdata(k_data), .rdata(data_rd[2]));
  skr_sram_256x128 u_data3 (.clk(clk), .ce(data_ce[3]), .we(data_we), .addr(set), .wdata(k_data), .rdata(data_rd[3]));

  skr_sram_256x32 u_tag0 (.clk(clk), .ce(tag_ce[0]), .we(tag_we), .addr(set), .wdata(tag_wdata), .rdata(tag_rd[0]));
  skr_sram_256x32 u_tag1 (.clk(clk), .ce(tag_ce[1]), .we(tag_we), .addr(set), .wdata(tag_wdata), .rdata(tag_rd[1]));
  skr_sram_256x32 u_tag2 (.clk(clk), .ce(tag_ce[2]), .we(tag_we), .addr(set), .wdata(tag_wdata), .rdata(tag_rd[2]));
  skr_sram_256x32 u_tag3 (.clk(clk), .ce(tag_ce[3]), .we(tag_we), .addr(set), .wdata(tag_wdata), .rdata(tag_rd[3]));

  // K1 STAGE
  logic         k1_valid;
  logic [2:0]   k1_op;
  logic [31:0]  k1_key;
  logic [1:0]   k1_way;
  logic [127:0] k1_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      k1_valid <= 1'b0;
    else
      k1_valid <= k_valid;
  end

  // These load every cycle, so the late port grant reaches only the macros and k1_valid.
  always_ff @(posedge clk) begin
    k1_op   <= k_op;
    k1_key  <= k_key;
    k1_way  <= k_way;
    k1_data <= k_data;
  end

  // CONTEXT DECODE
  // Kinds 0 and 3 are invalid, and so is a direct key with a page shift outside 12 to 21 or a start
  // offset (16 B units) at or beyond its page size.
  function automatic logic invalid_context(input logic [1:0] kind, input logic [4:0] shift,
                                           input logic [16:0] start);
    logic bad;
    case (kind)
      2'd1: begin
        bad = (shift < 5'd12) || (shift > 5'd21);
        if (!bad)
          bad = (start >> (shift - 5'd4)) != 17'd0;
      end
      2'd2:    bad = 1'b0;
      default: bad = 1'b1;
    endcase
    return bad;
  endfunction

  // W1 STAGE
  // Tag compare, way select and the decode of each way run side by side off the macro outputs,
  // so the sequencer starts its cycle with the flags registered. Only one way can match.
  logic [3:0]   tag_match;
  logic [1:0]   match_way;
  logic [127:0] match_ctx;
  logic         match_invalid;
  logic         match_signature;
  logic         k1_read;

  assign k1_read = k1_valid && ((k1_op == OP_LOOKUP) || (k1_op == OP_TAGREAD));

  always_comb begin
    match_ctx       = '0;
    match_way       = 2'd0;
    match_invalid   = 1'b0;
    match_signature = 1'b0;
    for (int i = 0; i < 4; i++) begin
      tag_match[i] = tag_rd[i][31] && (tag_rd[i][23:0] == k1_key[31:8]);
      if (tag_match[i]) begin
        match_ctx       = match_ctx | data_rd[i];
        match_way       = match_way | 2'(i);
        match_invalid   = match_invalid |
                          invalid_context(data_rd[i][127:126], data_rd[i][125:121], data_rd[i][48:32]);
        match_signature = match_signature | (data_rd[i][127:126] == 2'd2);
      end
    end
  end

  logic w_lookup;

  always_ff @(posedge clk) begin
    if (!rst_n)
      w_lookup <= 1'b0;
    else
      w_lookup <= k1_valid && (k1_op == OP_LOOKUP);
  end

  always_ff @(posedge clk) begin
    if (k1_valid && k1_op == OP_FILL) begin
      w_hit       <= 1'b1;
      w_way       <= k1_way;
      w_key       <= k1_key;
      w_ctx       <= k1_data;
      w_invalid   <= invalid_context(k1_data[127:126], k1_data[125:121], k1_data[48:32]);
      w_signature <= k1_data[127:126] == 2'd2;
    end else if (k1_read) begin
      w_hit <= |tag_match;
      w_way <= match_way;
      w_key <= k1_key;
      if (k1_op == OP_LOOKUP) begin
        w_ctx       <= match_ctx;
        w_invalid   <= match_invalid;
        w_signature <= match_signature;
      end
    end
  end

  // PSEUDO-LRU
  // Bit 0 of a set (pair) picks the pair, bit 1 (lower) the way in the lower pair and bit 2 (upper)
  // the way in the upper pair. One write per cycle: the sweep, else a fill (one cycle after its
  // write, from the K1 registers), else a hit (one cycle after W1). A hit that meets a fill is not
  // recorded, which only ages the order a little.
  logic [15:0][15:0] plru_pair;    // set 16 * group + bit
  logic [15:0][15:0] plru_lower;
  logic [15:0][15:0] plru_upper;
  logic         fill_update;
  logic         sweep_update;
  logic         hit_update;
  logic         fill_now;
  logic         update;
  logic [7:0]   update_set;
  logic [1:0]   update_way;

  assign fill_update  = k1_valid && (k1_op == OP_FILL);
  assign sweep_update = k1_valid && (k1_op == OP_SWEEP);
  assign hit_update   = w_lookup && w_hit;
  assign fill_now     = k_valid && (k_op == OP_FILL);
  assign update       = sweep_update || fill_update || hit_update;
  assign update_set   = (sweep_update || fill_update) ? k1_key[7:0] : w_key[7:0];
  assign update_way   = fill_update ? k1_way : w_way;

  // The sweep clears every set after reset, so these bits need no reset of their own. Each
  // group of 16 sets has its own clock gate.
  logic [15:0] plru_clk;

  for (genvar group = 0; group < 16; group++) begin : g_plru
    skr_clock_gate u_gate (
      .clk         (clk),
      .enable      (update && update_set[7:4] == 4'(group)),
      .test_enable (scan_en),
      .gclk        (plru_clk[group])
    );

    always_ff @(posedge plru_clk[group]) begin
      for (int s = 0; s < 16; s++) begin
        if (update_set[3:0] == 4'(s)) begin
          plru_pair[group][s] <= !sweep_update && !update_way[1];
          if (sweep_update || !update_way[1])
            plru_lower[group][s] <= !sweep_update && !update_way[0];
          if (sweep_update || update_way[1])
            plru_upper[group][s] <= !sweep_update && !update_way[0];
        end
      end
    end
  end

  // The two fills not yet in the bits (one written at the last edge, one at the next) are applied
  // to the next fill's choice, so fills in a row to one set never pick the same way.
  function automatic logic [2:0] touch(input logic [2:0] bits, input logic [1:0] way);
    logic [2:0] result;
    result = bits;
    result[0] = !way[1];
    if (way[1])
      result[2] = !way[0];
    else
      result[1] = !way[0];
    return result;
  endfunction

  // The port's own fill is known late, so both choices are made and it only picks between them.
  logic [2:0] victim_bits;
  logic [2:0] victim_bits_now;
  logic [1:0] victim_way_plain;
  logic [1:0] victim_way_now;

  always_comb begin
    victim_bits = {plru_upper[victim_set[7:4]][victim_set[3:0]], plru_lower[victim_set[7:4]][victim_set[3:0]],
                   plru_pair[victim_set[7:4]][victim_set[3:0]]};
    if (fill_update && k1_key[7:0] == victim_set)
      victim_bits = touch(victim_bits, k1_way);
    victim_bits_now  = touch(victim_bits, k_way);
    victim_way_plain = victim_bits[0] ? {1'b1, victim_bits[2]} : {1'b0, victim_bits[1]};
    victim_way_now   = victim_bits_now[0] ? {1'b1, victim_bits_now[2]} : {1'b0, victim_bits_now[1]};
    victim_way       = (fill_now && set == victim_set) ? victim_way_now : victim_way_plain;
  end

  always_comb begin
    if (k1_read)
      assert ((tag_match & (tag_match - 4'd1)) == 4'd0);
  end

endmodule
