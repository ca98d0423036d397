// Signature key resolver top level.
module skr #(
  parameter int LANES = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // REQUEST IN
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_data,

  // FILL IN
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [159:0] fill_data,

  // MISS OUT
  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [39:0]  miss_data,

  // SEGMENT PAIR OUT
  output logic         pair_valid,
  input  logic         pair_ready,
  output logic [191:0] pair_data,

  // AXI4-LITE
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [11:0]  csr_awaddr,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  output logic [1:0]   csr_bresp,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  input  logic [11:0]  csr_araddr,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic core_rst_n;
  logic config_rst_n;
  logic sweep_busy;
  logic port_enable;
  logic both_rst;

  skr_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  skr_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (config_rst_n)
  );

  // Both terms come from flops, so the port gates change only after clock edges. The
  // configuration synchroniser is sampled on clk directly because the two clocks are related.
  assign port_enable = core_rst_n && !sweep_busy;
  assign both_rst    = !core_rst_n && !config_rst_n;

  // REQUEST, FILL AND MISS PORTS
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic         fi_valid;
  logic [159:0] fi_data;
  logic [15:0]  fi_tag_select;
  logic         mo_valid;
  logic         mo_ready;
  logic [39:0]  mo_data;
  logic         mo_sent;
  logic [3:0]   mo_sent_index;
  logic         request_enable;
  logic         cfg_enable;

  // CTRL.ENABLE closes the request pin itself, so nothing is taken into the input buffer.
  assign request_enable = port_enable && cfg_enable;

  skr_req_in u_req_in (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .port_enable (request_enable),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_data    (req_data),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data)
  );

  skr_fill_in u_fill_in (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .port_enable (port_enable),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_data   (fill_data),
    .fi_valid    (fi_valid),
    .fi_data     (fi_data),
    .fi_tag_select (fi_tag_select)
  );

  skr_miss_out u_miss_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .port_enable   (port_enable),
    .mo_valid      (mo_valid),
    .mo_ready      (mo_ready),
    .mo_data       (mo_data),
    .mo_sent       (mo_sent),
    .mo_sent_index (mo_sent_index),
    .miss_valid    (miss_valid),
    .miss_ready    (miss_ready),
    .miss_data     (miss_data)
  );

  // SEQUENCER AND CACHES
  logic                   kc_valid;
  logic [2:0]             kc_op;
  logic [31:0]            kc_key;
  logic [1:0]             kc_way;
  logic [127:0]           kc_data;
  logic                   kc_hit;
  logic [1:0]             kc_hit_way;
  logic [31:0]            kc_hit_key;
  logic [127:0]           kc_ctx;
  logic                   kc_invalid;
  logic                   kc_signature;
  logic [7:0]             kc_victim_set;
  logic [1:0]             kc_victim_way;
  logic                   lc_valid;
  logic [2:0]             lc_op;
  logic [31:0]            lc_id;
  logic [2:0]             lc_layout;
  logic                   lc_hit;
  logic [31:0]            lc_hit_id;
  logic [2:0]             lc_hit_layout;

  logic [LANES-1:0]       ctx_we;
  logic [LANES-1:0][2:0]  ctx_sel;
  logic [127:0]           ctx_data;
  logic [LANES-1:0]       lay_we;
  logic [LANES-1:0]       lay_sel;
  logic [2:0]             lay_data;
  logic [LANES-1:0]       go;
  logic [127:0]           go_req;
  logic [1:0]             go_level;
  logic [3:0]             go_error;
  logic [LANES-1:0]       lane_idle;

  logic [LANES-1:0]       tmiss_valid;
  logic [LANES-1:0][31:0] tmiss_id;
  logic [LANES-1:0]       tmiss_grant;
  logic                   tfill_valid;
  logic                   tfill_error;
  logic [39:0]            tfill_frame;
  logic [31:0]            tfill_id;

  logic                   inv_valid;
  logic [1:0]             inv_kind;
  logic [31:0]            inv_id;
  logic                   inv_ready;
  logic                   tinv_valid;
  logic [31:0]            tinv_id;
  logic                   tinv_ready;
  logic                   sweep_valid;
  logic [7:0]             sweep_addr;

  logic [4:0]             tags_in_use;
  logic [1:0]             epoch;
  logic                   ev_request;
  logic                   ev_pair;
  logic                   ev_error_pair;
  logic                   ev_miss;
  logic                   ev_fill;
  logic                   ev_fill_drop;
  logic                   ev_kcc_hit;
  logic                   ev_kcc_miss;
  logic                   ev_ptc_miss;

  skr_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .both_rst      (both_rst),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .fi_valid      (fi_valid),
    .fi_data       (fi_data),
    .fi_tag_select (fi_tag_select),
    .mo_valid      (mo_valid),
    .mo_ready      (mo_ready),
    .mo_data       (mo_data),
    .mo_sent       (mo_sent),
    .mo_sent_index (mo_sent_index),
    .kc_valid      (kc_valid),
    .kc_op         (kc_op),
    .kc_key        (kc_key),
    .kc_way        (kc_way),
    .kc_data       (kc_data),
    .kc_hit        (kc_hit),
    .kc_hit_way    (kc_hit_way),
    .kc_hit_key    (kc_hit_key),
    .kc_ctx        (kc_ctx),
    .kc_invalid    (kc_invalid),
    .kc_signature  (kc_signature),
    .kc_victim_set (kc_victim_set),
    .kc_victim_way (kc_victim_way),
    .lc_valid      (lc_valid),
    .lc_op         (lc_op),
    .lc_id         (lc_id),
    .lc_layout     (lc_layout),
    .lc_hit        (lc_hit),
    .lc_hit_id     (lc_hit_id),
    .lc_hit_layout (lc_hit_layout),
    .ctx_we        (ctx_we),
    .ctx_sel       (ctx_sel),
    .ctx_data      (ctx_data),
    .lay_we        (lay_we),
    .lay_sel       (lay_sel),
    .lay_data      (lay_data),
    .go            (go),
    .go_req        (go_req),
    .go_level      (go_level),
    .go_error      (go_error),
    .lane_idle     (lane_idle),
    .tmiss_valid   (tmiss_valid),
    .tmiss_id      (tmiss_id),
    .tmiss_grant   (tmiss_grant),
    .tfill_valid   (tfill_valid),
    .tfill_error   (tfill_error),
    .tfill_frame   (tfill_frame),
    .tfill_id      (tfill_id),
    .inv_valid     (inv_valid),
    .inv_kind      (inv_kind),
    .inv_id        (inv_id),
    .inv_ready     (inv_ready),
    .sweep_valid   (sweep_valid),
    .sweep_addr    (sweep_addr),
    .sweep_busy    (sweep_busy),
    .tags_in_use   (tags_in_use),
    .epoch         (epoch),
    .ev_request    (ev_request),
    .ev_miss       (ev_miss),
    .ev_fill       (ev_fill),
    .ev_fill_drop  (ev_fill_drop),
    .ev_kcc_hit    (ev_kcc_hit),
    .ev_kcc_miss   (ev_kcc_miss)
  );

  skr_kcc u_kcc (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .k_valid     (kc_valid),
    .k_op        (kc_op),
    .k_key       (kc_key),
    .k_way       (kc_way),
    .k_data      (kc_data),
    .w_hit       (kc_hit),
    .w_way       (kc_hit_way),
    .w_key       (kc_hit_key),
    .w_ctx       (kc_ctx),
    .w_invalid   (kc_invalid),
    .w_signature (kc_signature),
    .victim_set  (kc_victim_set),
    .victim_way  (kc_victim_way)
  );

  skr_ldc u_ldc (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .l_valid  (lc_valid),
    .l_op     (lc_op),
    .l_id     (lc_id),
    .l_layout (lc_layout),
    .w_hit    (lc_hit),
    .w_id     (lc_hit_id),
    .w_layout (lc_hit_layout)
  );

  // LANE CONTEXT CLOCKS
  // Each lane's context and layout registers are written only while a request is resolved,
  // so they sit behind one clock gate per lane.
  logic [LANES-1:0] ctx_clk;

  for (genvar i = 0; i < LANES; i++) begin : g_lane_gate
    skr_clock_gate u_gate (
      .clk         (clk),
      .enable      (ctx_we[i] || lay_we[i]),
      .test_enable (scan_en),
      .gclk        (ctx_clk[i])
    );
  end

  // BACK END
  logic         pair_push;
  logic [191:0] pair_word;
  logic         out_full;

  skr_backend #(
    .LANES (LANES)
  ) u_backend (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .ctx_clk     (ctx_clk),
    .ctx_we      (ctx_we),
    .ctx_sel     (ctx_sel),
    .ctx_data    (ctx_data),
    .lay_we      (lay_we),
    .lay_sel     (lay_sel),
    .lay_data    (lay_data),
    .go          (go),
    .go_req      (go_req),
    .go_level    (go_level),
    .go_error    (go_error),
    .lane_idle   (lane_idle),
    .tmiss_valid (tmiss_valid),
    .tmiss_id    (tmiss_id),
    .tmiss_grant (tmiss_grant),
    .tfill_valid (tfill_valid),
    .tfill_error (tfill_error),
    .tfill_frame (tfill_frame),
    .tfill_id    (tfill_id),
    .tinv_valid  (tinv_valid),
    .tinv_id     (tinv_id),
    .tinv_ready  (tinv_ready),
    .sweep_valid (sweep_valid),
    .sweep_addr  (sweep_addr),
    .pair_push   (pair_push),
    .pair_word   (pair_word),
    .out_full    (out_full),
    .ev_ptc_miss (ev_ptc_miss)
  );

  skr_pair_out u_pair_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .port_enable   (port_enable),
    .in_valid      (pair_push),
    .in_data       (pair_word),
    .out_full      (out_full),
    .pair_valid    (pair_valid),
    .pair_ready    (pair_ready),
    .pair_data     (pair_data),
    .ev_pair       (ev_pair),
    .ev_error_pair (ev_error_pair)
  );

  // CONFIGURATION REGISTERS
  logic        ctrl_enable;
  logic        core_valid;
  logic        core_write;
  logic [4:0]  core_select;
  logic [31:0] core_wdata;
  logic        core_done;
  logic        core_error;
  logic [31:0] core_rdata;

  skr_csr u_csr (
    .cfg_clk     (cfg_clk),
    .rst_n       (config_rst_n),
    .scan_en     (scan_en),
    .csr_awvalid (csr_awvalid),
    .csr_awready (csr_awready),
    .csr_awaddr  (csr_awaddr),
    .csr_wvalid  (csr_wvalid),
    .csr_wready  (csr_wready),
    .csr_wdata   (csr_wdata),
    .csr_wstrb   (csr_wstrb),
    .csr_bvalid  (csr_bvalid),
    .csr_bready  (csr_bready),
    .csr_bresp   (csr_bresp),
    .csr_arvalid (csr_arvalid),
    .csr_arready (csr_arready),
    .csr_araddr  (csr_araddr),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (csr_rready),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp),
    .ctrl_enable (ctrl_enable),
    .core_ready  (port_enable),
    .core_valid  (core_valid),
    .core_write  (core_write),
    .core_select (core_select),
    .core_wdata  (core_wdata),
    .core_done   (core_done),
    .core_error  (core_error),
    .core_rdata  (core_rdata)
  );

  skr_csr_core u_csr_core (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .core_ready    (port_enable),
    .req_valid     (core_valid),
    .req_write     (core_write),
    .req_select    (core_select),
    .req_wdata     (core_wdata),
    .resp_done     (core_done),
    .resp_error    (core_error),
    .resp_rdata    (core_rdata),
    .ctrl_enable   (ctrl_enable),
    .cfg_enable    (cfg_enable),
    .inv_valid     (inv_valid),
    .inv_kind      (inv_kind),
    .inv_id        (inv_id),
    .inv_ready     (inv_ready),
    .tinv_valid    (tinv_valid),
    .tinv_id       (tinv_id),
    .tinv_ready    (tinv_ready),
    .tags_in_use   (tags_in_use),
    .epoch         (epoch),
    .ev_request    (ev_request),
    .ev_pair       (ev_pair),
    .ev_error_pair (ev_error_pair),
    .ev_miss       (ev_miss),
    .ev_fill       (ev_fill),
    .ev_fill_drop  (ev_fill_drop),
    .ev_kcc_hit    (ev_kcc_hit),
    .ev_kcc_miss   (ev_kcc_miss),
    .ev_ptc_miss   (ev_ptc_miss)
  );

  // SCAN
  // Chains are stitched after placement and drive scan_out from then on.
  assign scan_out = '0;

endmodule
