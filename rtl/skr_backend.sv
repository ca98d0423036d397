// Back end: split lanes, shared remap stage and page translation cache.
module skr_backend
  import skr_backend_pkg::*;
#(
  parameter int LANES = 5
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [LANES-1:0]            ctx_clk,

  // LANE CONTEXTS
  input  logic [LANES-1:0]            ctx_we,
  input  logic [LANES-1:0][2:0]       ctx_sel,
  input  logic [127:0]                ctx_data,
  input  logic [LANES-1:0]            lay_we,
  input  logic [LANES-1:0]            lay_sel,
  input  logic [2:0]                  lay_data,
  input  logic [LANES-1:0]            go,
  input  logic [127:0]                go_req,
  input  logic [1:0]                  go_level,
  input  logic [3:0]                  go_error,
  output logic [LANES-1:0]            lane_idle,

  // TRANSLATION MISSES AND FILLS
  output logic [LANES-1:0]            tmiss_valid,
  output logic [LANES-1:0][31:0]      tmiss_id,
  input  logic [LANES-1:0]            tmiss_grant,
  input  logic                        tfill_valid,
  input  logic                        tfill_error,
  input  logic [39:0]                 tfill_frame,
  input  logic [31:0]                 tfill_id,

  // INVALIDATION AND SWEEP
  input  logic                        tinv_valid,
  input  logic [31:0]                 tinv_id,
  output logic                        tinv_ready,
  input  logic                        sweep_valid,
  input  logic [7:0]                  sweep_addr,

  // PAIR OUTPUT
  output logic                        pair_push,
  output logic [191:0]                pair_word,
  input  logic                        out_full,
  output logic                        ev_ptc_miss
);

  logic [LANES-1:0]            step_valid;
  logic [LANES-1:0]            step_offer;
  logic [LANES-1:0]            offer_held;
  logic [LANES-1:0]            offer_moved;
  logic [LANES-1:0]            offer_fault;
  logic [LANES-1:0]            step_pick_next;
  step_t [LANES-1:0]           step;
  key_t [LANES-1:0]            data_key;
  key_t [LANES-1:0]            guard_key;
  logic [LANES-1:0][29:0]      wire_size;
  logic [LANES-1:0]            step_taken;
  logic [LANES-1:0]            kill;
  logic [LANES-1:0]            stop;
  logic [LANES-1:0]            lane_done;
  logic [LANES-1:0]            fill_take;
  logic [LANES-1:0]            fill_take_guard;
  logic [LANES-1:0][15:0]      request_tag;
  logic [LANES-1:0][1:0]       request_level;
  walk_t                       restore_walk;
  logic [31:0]                 restore_id;
  logic                        restore_guard;
  logic                        restore_error;
  logic                        fill_valid;
  logic                        fill_error;
  logic [31:0]                 fill_id;
  logic                        remap_valid;
  remap_t                      remap;
  logic                        remap_advance;
  logic                        remap_prefetch;

  // LANES
  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    skr_lane u_lane (
      .clk             (clk),
      .ctx_clk         (ctx_clk[i]),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .ctx_we          (ctx_we[i]),
      .ctx_sel         (ctx_sel[i]),
      .ctx_data        (ctx_data),
      .lay_we          (lay_we[i]),
      .lay_sel         (lay_sel[i]),
      .lay_data        (lay_data),
      .go              (go[i]),
      .go_req          (go_req),
      .go_level        (go_level),
      .go_error        (go_error),
      .lane_idle       (lane_idle[i]),
      .tmiss_valid     (tmiss_valid[i]),
      .tmiss_id        (tmiss_id[i]),
      .tmiss_grant     (tmiss_grant[i]),
      .tfill_valid     (tfill_valid),
      .tfill_id        (tfill_id),
      .fill_valid      (fill_valid),
      .fill_error      (fill_error),
      .fill_id         (fill_id),
      .fill_take       (fill_take[i]),
      .fill_take_guard (fill_take_guard[i]),
      .step_valid      (step_valid[i]),
      .step_offer      (step_offer[i]),
      .offer_held      (offer_held[i]),
      .offer_moved     (offer_moved[i]),
      .offer_fault     (offer_fault[i]),
      .step_pick_next  (step_pick_next[i]),
      .step            (step[i]),
      .data_key        (data_key[i]),
      .guard_key       (guard_key[i]),
      .wire_size       (wire_size[i]),
      .step_taken      (step_taken[i]),
      .kill            (kill[i]),
      .restore_walk    (restore_walk),
      .restore_id      (restore_id),
      .restore_guard   (restore_guard),
      .restore_error   (restore_error),
      .stop            (stop[i]),
      .done            (lane_done[i]),
      .request_tag     (request_tag[i]),
      .request_level   (request_level[i])
    );
  end

  // REMAP
  skr_remap #(
    .LANES (LANES)
  ) u_remap (
    .clk             (clk),
    .rst_n           (rst_n),
    .step_valid      (step_valid),
    .step_offer      (step_offer),
    .offer_held      (offer_held),
    .offer_moved     (offer_moved),
    .offer_fault     (offer_fault),
    .step_pick_next  (step_pick_next),
    .go              (go),
    .step            (step),
    .data_key        (data_key),
    .guard_key       (guard_key),
    .wire_size       (wire_size),
    .step_taken      (step_taken),
    .kill            (kill),
    .stop            (stop),
    .remap_valid     (remap_valid),
    .remap           (remap),
    .remap_advance   (remap_advance),
    .remap_prefetch  (remap_prefetch)
  );

  // PAGE TRANSLATION CACHE
  skr_ptc #(
    .LANES (LANES)
  ) u_ptc (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .remap_valid     (remap_valid),
    .remap           (remap),
    .remap_advance   (remap_advance),
    .remap_prefetch  (remap_prefetch),
    .out_full        (out_full),
    .pair_push       (pair_push),
    .pair_word       (pair_word),
    .request_tag     (request_tag),
    .request_level   (request_level),
    .fill_take       (fill_take),
    .fill_take_guard (fill_take_guard),
    .kill            (kill),
    .restore_walk    (restore_walk),
    .restore_id      (restore_id),
    .restore_guard   (restore_guard),
    .restore_error   (restore_error),
    .lane_done       (lane_done),
    .fill_valid      (fill_valid),
    .fill_error      (fill_error),
    .fill_id         (fill_id),
    .tfill_valid     (tfill_valid),
    .tfill_error     (tfill_error),
    .tfill_frame     (tfill_frame),
    .tfill_id        (tfill_id),
    .tinv_valid      (tinv_valid),
    .tinv_id         (tinv_id),
    .tinv_ready      (tinv_ready),
    .sweep_valid     (sweep_valid),
    .sweep_addr      (sweep_addr),
    .ev_ptc_miss     (ev_ptc_miss)
  );

endmodule
