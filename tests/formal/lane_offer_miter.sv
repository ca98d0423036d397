module m102_miter
  import skr_backend_pkg::*;
(
  input  logic         clk,
  input  logic         ctx_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ctx_we,
  input  logic [2:0]   ctx_sel,
  input  logic [127:0] ctx_data,
  input  logic         lay_we,
  input  logic         lay_sel,
  input  logic [2:0]   lay_data,
  input  logic         go,
  input  logic [127:0] go_req,
  input  logic [1:0]   go_level,
  input  logic [3:0]   go_error,
  input  logic         tmiss_grant,
  input  logic         tfill_valid,
  input  logic [31:0]  tfill_id,
  input  logic         fill_valid,
  input  logic         fill_error,
  input  logic [31:0]  fill_id,
  input  logic         step_pick_next,
  input  logic         step_taken,
  input  logic         kill,
  input  walk_t        restore_walk,
  input  logic [31:0]  restore_id,
  input  logic         restore_guard,
  input  logic         restore_error,
  input  logic         stop,
  input  logic         done
);
`define LANE_OUTS(p) \
  logic p``lane_idle, p``tmiss_valid, p``fill_take, p``fill_take_guard, p``step_valid, p``step_offer; \
  logic p``offer_held, p``offer_moved, p``offer_fault; logic [31:0] p``tmiss_id; step_t p``step; \
  key_t p``data_key, p``guard_key; logic [29:0] p``wire_size; logic [15:0] p``request_tag; logic [1:0] p``request_level;
`define LANE_PORTS(p) \
    .clk(clk), .ctx_clk(ctx_clk), .rst_n(rst_n), .scan_en(scan_en), .ctx_we(ctx_we), .ctx_sel(ctx_sel), \
    .ctx_data(ctx_data), .lay_we(lay_we), .lay_sel(lay_sel), .lay_data(lay_data), .go(go), .go_req(go_req), \
    .go_level(go_level), .go_error(go_error), .lane_idle(p``lane_idle), .tmiss_valid(p``tmiss_valid), \
    .tmiss_id(p``tmiss_id), .tmiss_grant(tmiss_grant), .tfill_valid(tfill_valid), .tfill_id(tfill_id), \
    .fill_valid(fill_valid), .fill_error(fill_error), .fill_id(fill_id), .fill_take(p``fill_take), \
    .fill_take_guard(p``fill_take_guard), .step_valid(p``step_valid), .step_offer(p``step_offer), \
    .offer_held(p``offer_held), .offer_moved(p``offer_moved), .offer_fault(p``offer_fault), \
    .step_pick_next(step_pick_next), .step(p``step), .data_key(p``data_key), .guard_key(p``guard_key), \
    .wire_size(p``wire_size), .step_taken(step_taken), .kill(kill), .restore_walk(restore_walk), \
    .restore_id(restore_id), .restore_guard(restore_guard), .restore_error(restore_error), .stop(stop), \
    .done(done), .request_tag(p``request_tag), .request_level(p``request_level)

  `LANE_OUTS(a_)
  `LANE_OUTS(b_)

  skr_lane       u_real   (`LANE_PORTS(a_));
  skr_lane_m102  #(.INDEX(2)) u_mutant (`LANE_PORTS(b_));

  // remap's pick register for this lane, and what remap reads of the two offers
  logic pick;
  always_ff @(posedge clk)
    if (!rst_n) pick <= 1'b0;
    else        pick <= step_pick_next;

  // remap: next_pick[lane] = step_offer[lane] && no older offer; step_taken = pick & step_valid & ..
  // UNCONSTRAINED drops the first rule, to show that the proof depends on it.
  always @* begin
`ifndef UNCONSTRAINED
    assume (!step_pick_next || a_step_offer);
`endif
    assume (!step_taken || pick);
  end

  always @* begin
    assert (a_step_offer == b_step_offer);
    assert ((pick ? a_offer_moved : a_offer_held) == (pick ? b_offer_moved : b_offer_held));
    assert (a_offer_held == b_offer_held && a_offer_fault == b_offer_fault && a_step_valid == b_step_valid);
    assert (a_step == b_step && a_data_key == b_data_key && a_guard_key == b_guard_key && a_wire_size == b_wire_size);
    assert (a_lane_idle == b_lane_idle && a_tmiss_valid == b_tmiss_valid && a_tmiss_id == b_tmiss_id);
    assert (a_fill_take == b_fill_take && a_fill_take_guard == b_fill_take_guard);
    assert (a_request_tag == b_request_tag && a_request_level == b_request_level);
    cover (a_offer_moved != b_offer_moved);
  end
endmodule
