// Request sequencer with its slots, lookup arbiter, miss tags and key resolution.
module skr_seq #(
  parameter int LANES = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   both_rst,

  // REQUEST PORT
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [127:0]           in_data,

  // FILL PORT
  input  logic                   fi_valid,
  input  logic [159:0]           fi_data,
  input  logic [15:0]            fi_tag_select,

  // MISS PORT
  output logic                   mo_valid,
  input  logic                   mo_ready,
  output logic [39:0]            mo_data,
  input  logic                   mo_sent,
  input  logic [3:0]             mo_sent_index,

  // KEY CONTEXT CACHE
  output logic                   kc_valid,
  output logic [2:0]             kc_op,
  output logic [31:0]            kc_key,
  output logic [1:0]             kc_way,
  output logic [127:0]           kc_data,
  input  logic                   kc_hit,
  input  logic [1:0]             kc_hit_way,
  input  logic [31:0]            kc_hit_key,
  input  logic [127:0]           kc_ctx,
  input  logic                   kc_invalid,
  input  logic                   kc_signature,
  output logic [7:0]             kc_victim_set,
  input  logic [1:0]             kc_victim_way,

  // LAYOUT CACHE
  output logic                   lc_valid,
  output logic [2:0]             lc_op,
  output logic [31:0]            lc_id,
  output logic [2:0]             lc_layout,
  input  logic                   lc_hit,
  input  logic [31:0]            lc_hit_id,
  input  logic [2:0]             lc_hit_layout,

  // LANE CONTEXTS
  output logic [LANES-1:0]       ctx_we,
  output logic [LANES-1:0][2:0]  ctx_sel,
  output logic [127:0]           ctx_data,
  output logic [LANES-1:0]       lay_we,
  output logic [LANES-1:0]       lay_sel,
  output logic [2:0]             lay_data,
  output logic [LANES-1:0]       go,
  output logic [127:0]           go_req,
  output logic [1:0]             go_level,
  output logic [3:0]             go_error,
  input  logic [LANES-1:0]       lane_idle,

  // TRANSLATION MISSES AND FILLS
  input  logic [LANES-1:0]       tmiss_valid,
  input  logic [LANES-1:0][31:0] tmiss_id,
  output logic [LANES-1:0]       tmiss_grant,
  output logic                   tfill_valid,
  output logic                   tfill_error,
  output logic [39:0]            tfill_frame,
  output logic [31:0]            tfill_id,

  // INVALIDATIONS
  input  logic                   inv_valid,
  input  logic [1:0]             inv_kind,
  input  logic [31:0]            inv_id,
  output logic                   inv_ready,

  // SWEEP
  output logic                   sweep_valid,
  output logic [7:0]             sweep_addr,
  output logic                   sweep_busy,

  // STATUS AND EVENTS
  output logic [4:0]             tags_in_use,
  output logic [1:0]             epoch,
  output logic                   ev_request,
  output logic                   ev_miss,
  output logic                   ev_fill,
  output logic                   ev_fill_drop,
  output logic                   ev_kcc_hit,
  output logic                   ev_kcc_miss
);

  localparam int LANE_BITS = (LANES > 4) ? 3 : 2;

  localparam logic [1:0] KIND_KEY         = 2'd0;
  localparam logic [1:0] KIND_LAYOUT      = 2'd1;
  localparam logic [1:0] KIND_TRANSLATION = 2'd2;
  localparam logic [1:0] KIND_NONE        = 2'd3;

  localparam logic [2:0] ERROR_INVALID = 3'd1;
  localparam logic [2:0] ERROR_NESTING = 3'd2;
  localparam logic [2:0] ERROR_BOUNDS  = 3'd3;
  localparam logic [2:0] ERROR_FILL    = 3'd4;
  localparam logic [2:0] ERROR_LENGTH  = 3'd5;

  localparam logic [2:0] CACHE_LOOKUP  = 3'd0;
  localparam logic [2:0] CACHE_TAGREAD = 3'd1;
  localparam logic [2:0] CACHE_FILL    = 3'd2;
  localparam logic [2:0] CACHE_CLEAR   = 3'd3;
  localparam logic [2:0] CACHE_SWEEP   = 3'd4;

  localparam logic [1:0] STEP_LOOKUP     = 2'd0;
  localparam logic [1:0] STEP_FILL       = 2'd1;
  localparam logic [1:0] STEP_INVALIDATE = 2'd2;
  localparam logic [1:0] STEP_DISPATCH   = 2'd3;

  localparam logic [2:0] TAG_FREE    = 3'd0;
  localparam logic [2:0] TAG_PENDING = 3'd1;
  localparam logic [2:0] TAG_QUEUED  = 3'd2;
  localparam logic [2:0] TAG_OUT     = 3'd3;
  localparam logic [2:0] TAG_FILLING = 3'd4;
  localparam logic [2:0] TAG_ORPHAN  = 3'd5;

  localparam logic [1:0] SLOT_FREE   = 2'd0;
  localparam logic [1:0] SLOT_WAIT   = 2'd1;
  localparam logic [1:0] SLOT_BUSY   = 2'd2;
  localparam logic [1:0] SLOT_PARKED = 2'd3;

  localparam logic [1:0] LANE_FREE    = 2'd0;
  localparam logic [1:0] LANE_RESOLVE = 2'd1;
  localparam logic [1:0] LANE_RUN     = 2'd2;

  localparam logic [1:0] INV_IDLE  = 2'd0;
  localparam logic [1:0] INV_READ  = 2'd1;
  localparam logic [1:0] INV_CHECK = 2'd2;
  localparam logic [1:0] INV_CLEAR = 2'd3;

  typedef struct packed {
    logic                 valid;
    logic [1:0]           step;
    logic [LANE_BITS-1:0] lane;
    logic [2:0]           sel;
    logic                 first;
    logic [5:0]           slot;
    logic [2:0]           force_code;
    logic [3:0]           tag;
    logic                 fill_error;
  } key_step_t;

  typedef struct packed {
    logic                 valid;
    logic [1:0]           step;
    logic [LANE_BITS-1:0] lane;
    logic                 sel;
    logic [3:0]           tag;
    logic                 fill_error;
  } layout_step_t;

  // HELPERS
  // Priority encoders and the population count are built as shallow trees of four-bit groups.
  function automatic logic [1:0] first_of_4(input logic [2:0] bits);
    logic [1:0] index;
    if (bits[0])
      index = 2'd0;
    else if (bits[1])
      index = 2'd1;
    else if (bits[2])
      index = 2'd2;
    else
      index = 2'd3;
    return index;
  endfunction

  function automatic logic [3:0] first_of_16(input logic [15:0] bits);
    logic [2:0] group_any;
    logic [1:0] group;
    logic [2:0] members;
    for (int g = 0; g < 3; g++)
      group_any[g] = |bits[4*g +: 4];
    group   = first_of_4(group_any);
    members = bits[4*group +: 3];
    return {group, first_of_4(members)};
  endfunction

  function automatic logic [5:0] first_of_64(input logic [63:0] bits);
    logic [15:0] group_any;
    logic [3:0]  group;
    logic [2:0]  members;
    for (int g = 0; g < 16; g++)
      group_any[g] = |bits[4*g +: 4];
    group   = first_of_16(group_any);
    members = bits[4*group +: 3];
    return {group, first_of_4(members)};
  endfunction

  function automatic logic [LANE_BITS-1:0] first_lane(input logic [LANES-1:0] bits);
    logic [LANE_BITS-1:0] index;
    index = '0;
    for (int i = LANES - 1; i >= 0; i--)
      if (bits[i])
        index = LANE_BITS'(i);
    return index;
  endfunction

  function automatic logic [4:0] count_of_16(input logic [15:0] bits);
    logic [2:0] quarter [4];
    for (int g = 0; g < 4; g++)
      quarter[g] = 3'(bits[4*g]) + 3'(bits[4*g+1]) + 3'(bits[4*g+2]) + 3'(bits[4*g+3]);
    return (5'(quarter[0]) + 5'(quarter[1])) + (5'(quarter[2]) + 5'(quarter[3]));
  endfunction

  function automatic logic outside_key(input logic signature, input logic [29:0] wire_size,
                                       input logic [39:0] length, input logic [41:0] end_low,
                                       input logic fits_40, input logic fits_42);
    logic outside;
    if (signature)
      outside = !fits_42 || (end_low > {wire_size, 12'd0});
    else
      outside = !fits_40 || (end_low[39:0] > length);
    return outside;
  endfunction

  // The bounds of the request's own range (C0) are added a cycle later.
  function automatic logic [2:0] item_code(input logic [2:0] sel, input logic fill_error,
                                           input logic invalid, input logic signature);
    logic [2:0] code;
    if (fill_error)
      code = ERROR_FILL;
    else if (invalid)
      code = ERROR_INVALID;
    else if (sel >= 3'd2 && signature)
      code = ERROR_NESTING;
    else
      code = 3'd0;
    return code;
  endfunction

  // Resolution is judged in the fault order of the request (C0, L0, C1, C2, then L1, C3 and C4 for
  // a level-2 data key). The result is {ready, level, code}.
  function automatic logic [5:0] walk(input logic [4:0] done, input logic [14:0] codes,
                                      input logic [1:0] signature, input logic [1:0] layout_done,
                                      input logic [1:0] layout_error,
                                      input logic [1:0] layout_separate);
    logic [5:0] result;
    result = 6'd0;
    if (!done[0])
      result = 6'd0;
    else if (codes[2:0] != 3'd0)
      result = {1'b1, 2'd0, codes[2:0]};
    else if (!signature[0])
      result = {1'b1, 2'd0, 3'd0};
    else if (!layout_done[0])
      result = 6'd0;
    else if (layout_error[0])
      result = {1'b1, 2'd0, ERROR_FILL};
    else if (!done[1])
      result = 6'd0;
    else if (codes[5:3] != 3'd0)
      result = {1'b1, 2'd0, codes[5:3]};
    else if (layout_separate[0] && !done[2])
      result = 6'd0;
    else if (layout_separate[0] && codes[8:6] != 3'd0)
      result = {1'b1, 2'd0, codes[8:6]};
    else if (!signature[1])
      result = {1'b1, 2'd1, 3'd0};
    else if (!layout_done[1])
      result = 6'd0;
    else if (layout_error[1])
      result = {1'b1, 2'd0, ERROR_FILL};
    else if (!done[3])
      result = 6'd0;
    else if (codes[11:9] != 3'd0)
      result = {1'b1, 2'd0, codes[11:9]};
    else if (layout_separate[1] && !done[4])
      result = 6'd0;
    else if (layout_separate[1] && codes[14:12] != 3'd0)
      result = {1'b1, 2'd0, codes[14:12]};
    else
      result = {1'b1, 2'd2, 3'd0};
    return result;
  endfunction

  // SWEEP
  logic       sweeping;
  logic [7:0] sweep_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping    <= 1'b1;
      sweep_count <= 8'd0;
    end else if (sweeping) begin
      sweep_count <= sweep_count + 8'd1;
      if (sweep_count == 8'hFF)
        sweeping <= 1'b0;
    end
  end

  assign sweep_busy  = sweeping;
  assign sweep_valid = sweeping && rst_n;
  assign sweep_addr  = sweep_count;

  // MISS TAG TABLE
  logic [2:0]  tag_state [16];
  logic [15:0][1:0]  tag_kind;
  logic [15:0][1:0]  tag_epoch;
  logic [15:0][31:0] tag_id;
  logic [1:0]  epoch_q;
  logic        reset_seen;
  logic [6:1]  free_at_least;   // free tag count >= lookups at W plus index

  logic [15:0] tag_free;
  logic [15:0] tag_live;
  logic [15:0] tag_pending;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      tag_free[i]    = tag_state[i] == TAG_FREE;
      tag_pending[i] = tag_state[i] == TAG_PENDING;
      tag_live[i]    = (tag_state[i] == TAG_PENDING) || (tag_state[i] == TAG_QUEUED) ||
                       (tag_state[i] == TAG_OUT) || (tag_state[i] == TAG_FILLING);
    end
  end

  assign epoch = epoch_q;

  // FILL CHECK
  logic [1:0]   fill_kind;
  logic [1:0]   fill_epoch;
  logic [3:0]   fill_index;
  logic [7:0]   fill_status;
  logic [127:0] fill_payload;
  logic         fill_take;
  logic         fill_orphan;
  logic         fill_bad;

  assign fill_kind    = fi_data[159:158];
  assign fill_epoch   = fi_data[157:156];
  assign fill_index   = fi_data[155:152];
  assign fill_status  = fi_data[151:144];
  assign fill_payload = fi_data[127:0];

  // TAG SELECT
  // The fill's tag is read through the one-hot select registered at the port, not through
  // fill_index, to keep the decode off the path into the victim choice.
  logic [15:0] fill_tag_out;
  logic [31:0] fill_tag_id;

  always_comb begin
    fill_tag_id = 32'd0;
    for (int i = 0; i < 16; i++) begin
      fill_tag_out[i] = fi_tag_select[i] && (tag_state[i] == TAG_OUT) && (tag_kind[i] == fill_kind);
      fill_tag_id     = fill_tag_id | ({32{fi_tag_select[i]}} & tag_id[i]);
    end
  end

  assign fill_take   = fi_valid && (fill_kind != KIND_NONE) && (|fill_tag_out) && (fill_epoch == epoch_q);
  assign fill_orphan = fi_valid && (tag_state[fill_index] == TAG_ORPHAN) &&
                       (fill_epoch == tag_epoch[fill_index]) && (fill_kind == tag_kind[fill_index]);
  assign fill_bad    = (fill_status != 8'd0) ||
                       ((fill_kind == KIND_TRANSLATION) && (fill_payload[51:40] != 12'd0));

  assign kc_victim_set = fill_tag_id[7:0];

  logic         f1_valid;
  logic [1:0]   f1_kind;
  logic [3:0]   f1_tag;
  logic         f1_error;
  logic [31:0]  f1_id;
  logic [127:0] f1_payload;
  logic [1:0]   f1_way;

  always_ff @(posedge clk) begin
    if (!rst_n)
      f1_valid <= 1'b0;
    else
      f1_valid <= fill_take;
  end

  logic fill_clk;

  skr_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_take),
    .test_enable (scan_en),
    .gclk        (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    f1_kind    <= fill_kind;
    f1_tag     <= fill_index;
    f1_error   <= fill_bad;
    f1_id      <= fill_tag_id;
    f1_payload <= fill_payload;
    f1_way     <= kc_victim_way;
  end

  logic f1_key;
  logic f1_layout;
  logic f1_translation;

  assign f1_key         = f1_valid && (f1_kind == KIND_KEY);
  assign f1_layout      = f1_valid && (f1_kind == KIND_LAYOUT);
  assign f1_translation = f1_valid && (f1_kind == KIND_TRANSLATION);

  // Translation fills leave for the lanes once their tag is checked.
  assign tfill_valid = f1_translation;
  assign tfill_error = f1_error;
  assign tfill_frame = f1_payload[39:0];
  assign tfill_id    = f1_id;

  // MISS DRAIN
  logic [3:0] drain_index;
  logic       drain;

  // Pending tags move to the miss port in rotating order from the one after the tag moved last,
  // since a fixed order lets a high index wait without bound behind low ones that keep being reused.
  logic [3:0]  drain_last;
  logic [15:0] drain_after;

  always_comb begin
    for (int i = 0; i < 16; i++)
      drain_after[i] = tag_pending[i] && (4'(i) > drain_last);
  end

  assign drain_index = (|drain_after) ? first_of_16(drain_after) : first_of_16(tag_pending);

  always_ff @(posedge clk) begin
    if (!rst_n)
      drain_last <= 4'd15;
    else if (drain)
      drain_last <= drain_index;
  end
  assign mo_valid    = |tag_pending;
  assign mo_data     = {tag_kind[drain_index], tag_epoch[drain_index], drain_index, tag_id[drain_index]};
  assign drain       = mo_valid && mo_ready;

  // PIPELINE STEPS
  key_step_t    key_k1;
  key_step_t    key_w1;
  layout_step_t layout_k1;
  layout_step_t layout_w1;
  logic [LANES-1:0] layout_w1_lookup;   // decoded lane of a W-stage layout lookup
  logic [41:0]  w1_end_low;
  logic         w1_end_fits_40;
  logic         w1_end_fits_42;

  // LANE STATE
  logic [1:0]       lane_state [LANES];
  logic [LANES-1:0]          lane_seen_busy;
  logic [LANES-1:0][75:0]    lane_req;             // tag, offset[43:0], length
  logic [LANES-1:0]          lane_kept;
  logic [4:0]       lane_done [LANES];
  logic [14:0]      lane_codes [LANES];
  logic [1:0]       lane_signature [LANES];
  logic [1:0]       lane_layout_done [LANES];
  logic [1:0]       lane_layout_error [LANES];
  logic [1:0]       lane_layout_separate [LANES];
  logic [LANES-1:0]          lane_key_busy;
  logic [2:0]       lane_key_sel [LANES];
  logic [LANES-1:0]          lane_key_wait;
  logic [3:0]       lane_key_tag [LANES];
  logic [LANES-1:0]          lane_layout_busy;
  logic [LANES-1:0]          lane_layout_sel;
  logic [LANES-1:0]          lane_layout_wait;
  logic [3:0]       lane_layout_tag [LANES];
  logic [LANES-1:0][31:0]    lane_guard_key;       // C2, the guard key of C0
  logic [LANES-1:0][31:0]    lane_inner_layout;    // L1, the layout of C1
  logic [LANES-1:0][31:0]    lane_inner_data_key;  // C3
  logic [LANES-1:0][31:0]    lane_inner_guard_key; // C4

  logic                      kept_any;
  logic [41:0]               kept_end_low;
  logic                      kept_end_fits_40;
  logic                      kept_end_fits_42;

  assign kept_any = |lane_kept;

  // K2 QUEUE
  logic [1:0]                 queue_count;
  logic [1:0][LANE_BITS-1:0]  queue_lane;
  logic [1:0][31:0]           queue_data_key;
  logic [1:0][31:0]           queue_layout;

  // LANE LOOKUP REGISTERS
  logic                 lane_key_valid;
  logic [LANE_BITS-1:0] lane_key_lane;
  logic [2:0]           lane_key_item;
  logic [31:0]          lane_key_id;
  logic                 lane_layout_valid;
  logic [LANE_BITS-1:0] lane_layout_lane;
  logic [31:0]          lane_layout_id;

  // SLOTS
  logic [1:0]  slot_state [64];
  logic [63:0][3:0] slot_tag;
  logic [63:0] slot_error;
  logic [5:0]  next_free;
  logic        free_any;
  logic [5:0]  wait_index;
  logic        wait_any;

  // REPLAY BUFFER
  logic               fetch_q;
  logic [5:0]         fetch_slot;
  logic               fetch_error;
  logic [1:0]         replay_count;
  logic [1:0][127:0]  replay_reqs;
  logic [1:0][5:0]    replay_slots;
  logic [1:0]         replay_errors;
  logic               replay_valid;
  logic [127:0]       replay_req;
  logic [5:0]         replay_slot;
  logic               replay_error;
  logic [63:0]        rf_low;
  logic [63:0]        rf_high;

  assign replay_valid = replay_count != 2'd0;
  assign replay_req   = replay_reqs[0];
  assign replay_slot  = replay_slots[0];
  assign replay_error = replay_errors[0];

  // INVALIDATION STATE
  logic [1:0] key_inv_state;
  logic [7:0] key_inv_set;
  logic [1:0] key_inv_way;
  logic [1:0] layout_inv_state;
  logic [8:0] layout_inv_word;

  // ARBITER
  logic       layout_missed;
  logic [1:0] k1_lookups;
  logic       key_inv_request;
  logic       layout_inv_request;
  logic       key_clear_go;
  logic       key_inv_start;
  logic       key_port_open;
  logic       layout_clear_go;
  logic       layout_inv_start;
  logic       layout_port_open;

  assign k1_lookups = 2'(key_k1.valid && key_k1.step == STEP_LOOKUP) +
                      2'(layout_k1.valid && layout_k1.step == STEP_LOOKUP);

  // The credit checks test the free count against the lookups in flight plus a small need through
  // thresholds registered a cycle ahead, to keep a subtraction and a compare off the issue path.
  // The lookups at W are known a cycle ahead, so the thresholds already include them and only the
  // K1 lookups select here. A count below the lookups in flight fails every check.
  logic [4:1] avail_at_least;

  always_comb begin
    for (int n = 1; n <= 4; n++)
      avail_at_least[n] = free_at_least[3'(k1_lookups) + 3'(n)];
  end

  assign key_inv_request    = inv_valid && (inv_kind == KIND_KEY);
  assign layout_inv_request = inv_valid && (inv_kind == KIND_LAYOUT);

  assign key_clear_go     = !sweeping && !f1_key && (key_inv_state == INV_CLEAR);
  assign key_inv_start    = !sweeping && !f1_key && (key_inv_state == INV_IDLE) && key_inv_request;
  assign key_port_open    = !sweeping && !f1_key && (key_inv_state == INV_IDLE) && !key_inv_request;
  assign layout_clear_go  = !sweeping && !f1_layout && (layout_inv_state == INV_CLEAR);
  assign layout_inv_start = !sweeping && !f1_layout && (layout_inv_state == INV_IDLE) &&
                            layout_inv_request;
  assign layout_port_open = !sweeping && !f1_layout && (layout_inv_state == INV_IDLE) &&
                            !layout_inv_request;

  // Only key and layout invalidations come here, and any other kind is taken and ignored.
  assign inv_ready = key_inv_start || layout_inv_start || (inv_valid && inv_kind[1]);

  // LANES FOR FIRST LOOKUPS
  logic [LANES-1:0]     lane_available;
  logic [LANE_BITS:0]   lane_open_count;
  logic [LANE_BITS-1:0] reserve_index;
  logic [LANES-1:0]     referenced;

  // A lane is taken at the W stage of the first lookup, two cycles after admission, and a lane
  // whose request has just left is available in that same cycle. Admission counts running lanes
  // as well as free ones, because most of them finish within those two cycles. A first lookup that
  // finds no lane at W returns to its slot (hit) or parks (miss).
  always_comb begin
    lane_open_count = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_available[l] = !referenced[l] &&
                          ((lane_state[l] == LANE_FREE) ||
                           ((lane_state[l] == LANE_RUN) && lane_seen_busy[l] && lane_idle[l]));
      lane_open_count   = lane_open_count + (LANE_BITS + 1)'(lane_state[l] != LANE_RESOLVE);
    end
  end

  assign reserve_index = first_lane(lane_available);

  // Second-level lookups come from the queue head, or straight from W1 when the queue is empty.
  logic                 queue_head_live;
  logic                 queue_drop;
  logic                 bypass_ready;
  logic                 second_go;
  logic                 bypass_go;
  logic [LANE_BITS-1:0] second_lane;
  logic [31:0]          second_data_key;
  logic [31:0]          second_layout;

  assign queue_head_live = (queue_count != 2'd0) && (lane_state[queue_lane[0]] == LANE_RESOLVE);
  assign queue_drop      = (queue_count != 2'd0) && !queue_head_live;
  assign bypass_ready    = (queue_count == 2'd0) && key_w1.valid && (key_w1.step == STEP_LOOKUP) &&
                           key_w1.first && kc_hit && kc_signature;
  assign second_go       = (queue_head_live || bypass_ready) && key_port_open && layout_port_open &&
                           avail_at_least[2];
  assign bypass_go       = second_go && !queue_head_live;
  assign second_lane     = queue_head_live ? queue_lane[0] : reserve_index;
  assign second_data_key = queue_head_live ? queue_data_key[0] : kc_ctx[93:62];
  assign second_layout   = queue_head_live ? queue_layout[0] : kc_ctx[125:94];

  // A bypass is issued before the W stage knows whether a lane is free. If there is none, the first
  // lookup returns to its slot and the bypass read is dropped without a step.
  logic second_dead;

  assign second_dead = bypass_go && !(|lane_available);

  logic lane_key_live;
  logic lane_key_drop;
  logic lane_key_go;

  assign lane_key_live = lane_key_valid && (lane_state[lane_key_lane] == LANE_RESOLVE);
  assign lane_key_drop = lane_key_valid && !lane_key_live;
  assign lane_key_go   = lane_key_live && key_port_open && !second_go && avail_at_least[1];

  // FIRST LOOKUPS
  // A woken slot replays ahead of a new request.
  logic                 accept;
  logic                 first_ready;
  logic [127:0]         first_request;
  logic [5:0]           first_slot;
  logic [2:0]           first_code;
  logic [1:0]           first_inflight;
  logic                 queue_room;
  logic                 first_go;
  logic                 first_lookup;
  logic                 replay_issue;
  logic                 new_issue;

  assign in_ready      = free_any && !sweeping;
  assign accept        = in_valid && in_ready;
  assign first_ready   = replay_valid || accept;
  assign first_request = replay_valid ? replay_req : in_data;
  assign first_slot    = replay_valid ? replay_slot : next_free;
  assign first_code    = (replay_valid && replay_error) ? ERROR_FILL :
                         (first_request[15:0] == 16'd0) ? ERROR_LENGTH : 3'd0;


  // Each first lookup in flight, and a kept lane, may still need a queue entry, so a new first
  // lookup starts only while the queue can take all of them.
  assign first_inflight = 2'(key_k1.valid && key_k1.first) + 2'(key_w1.valid && key_w1.first);
  assign queue_room     = (3'(queue_count) + 3'(first_inflight) + 3'(kept_any)) < 3'd2;

  assign first_go     = first_ready && key_port_open && !second_go && !lane_key_go &&
                        (lane_open_count > (LANE_BITS + 1)'(first_inflight)) && queue_room && ((first_code != 3'd0) || avail_at_least[1]);
  assign first_lookup = first_go && (first_code == 3'd0);
  assign replay_issue = first_go && replay_valid;
  assign new_issue    = first_go && !replay_valid;

  logic       lane_layout_live;
  logic       lane_layout_drop;
  logic       lane_layout_go;
  logic [2:0] key_cost;

  assign key_cost         = second_go ? 3'd2 : (lane_key_go || first_lookup) ? 3'd1 : 3'd0;
  assign lane_layout_live = lane_layout_valid && (lane_state[lane_layout_lane] == LANE_RESOLVE);
  assign lane_layout_drop = lane_layout_valid && !lane_layout_live;
  assign lane_layout_go   = lane_layout_live && layout_port_open && !second_go &&
                            avail_at_least[3'(key_cost) + 3'd1];

  // Translation misses from the lanes, one grant per cycle. A request is registered before its tag
  // search, because a lane's request depends on its own compare with the fill of the same cycle.
  // The lane drops its request when the PTC shows it the fill forwarded here a cycle earlier, so
  // that compare is repeated here on registers and the grant and the tag write never wait for the
  // lane. A lane is granted only in a cycle without a layout miss at the W stage.
  logic                 trans_any;
  logic [LANE_BITS-1:0] trans_lane;
  logic [31:0]          trans_id;
  logic                 trans_filled;    // the requesting lane sees its fill this cycle
  logic [15:0]          trans_match;
  logic                 trans_new_ok;
  logic                 trans_go;
  logic                 trans_alloc;
  logic [LANES-1:0]     trans_left;
  logic [LANE_BITS-1:0] trans_lane_all;
  logic [LANE_BITS-1:0] trans_lane_left;
  logic                 f1_translation_q;
  logic [31:0]          f1_id_q;

  // The next request is picked both with and without this cycle's grant, and the late grant only
  // selects between the two, to keep the pick and the identifier mux off the tag search path.
  assign trans_left      = tmiss_valid & ~(LANES'(1) << trans_lane);
  assign trans_lane_all  = first_lane(tmiss_valid);
  assign trans_lane_left = first_lane(trans_left);

  always_ff @(posedge clk) begin
    if (!rst_n)
      trans_any <= 1'b0;
    else
      trans_any <= trans_go ? (|trans_left) : (|tmiss_valid);
  end

  always_ff @(posedge clk) begin
    trans_lane <= trans_go ? trans_lane_left : trans_lane_all;
    trans_id   <= trans_go ? tmiss_id[trans_lane_left] : tmiss_id[trans_lane_all];
  end

  // The PTC shows the lanes each forwarded fill one cycle later.
  always_ff @(posedge clk) begin
    f1_translation_q <= rst_n && f1_translation;
    f1_id_q          <= f1_id;
  end

  assign trans_filled = f1_translation_q && (f1_id_q == trans_id);

  // A grant needs a tag that leaves enough for every lookup that could issue this cycle, whether
  // or not it does, even when the lane will wait on a live tag. The grant then waits for neither
  // the lookup arbiter nor the tag search. A lane that is not granted still takes its fill by
  // identifier, so it never waits longer for a matching tag.
  logic [2:0] trans_cost;

  assign trans_cost   = ((queue_head_live || bypass_ready) ? 3'd2 :
                         (lane_key_live || first_ready) ? 3'd1 : 3'd0) + 3'(lane_layout_live);
  assign trans_new_ok = avail_at_least[trans_cost + 3'd1];
  assign trans_go     = trans_any && !trans_filled && !sweeping && !layout_missed && trans_new_ok;
  assign trans_alloc  = trans_go && !(|trans_match);

  always_comb begin
    for (int l = 0; l < LANES; l++)
      tmiss_grant[l] = trans_go && (trans_lane == LANE_BITS'(l));
  end

  always_comb begin
    if (rst_n && trans_any)
      assert (tmiss_valid[trans_lane] == !trans_filled);
  end

  // KCC PORT
  always_comb begin
    kc_valid = 1'b1;
    kc_op    = CACHE_LOOKUP;
    kc_key   = first_request[111:80];
    kc_way   = f1_way;
    if (sweeping) begin
      kc_op  = CACHE_SWEEP;
      kc_key = {24'd0, sweep_count};
    end else if (f1_key) begin
      kc_valid = !f1_error;
      kc_op    = CACHE_FILL;
      kc_key   = f1_id;
    end else if (key_clear_go) begin
      kc_op  = CACHE_CLEAR;
      kc_key = {24'd0, key_inv_set};
      kc_way = key_inv_way;
    end else if (key_inv_start) begin
      kc_op  = CACHE_TAGREAD;
      kc_key = inv_id;
    end else begin
      kc_valid = second_go || lane_key_go || first_lookup;
    end
    // Both need the open port, so the late picks come last.
    if (second_go)
      kc_key = second_data_key;
    else if (lane_key_go)
      kc_key = lane_key_id;
  end

  assign kc_data = f1_payload;

  // LDC PORT
  always_comb begin
    lc_valid  = 1'b1;
    lc_op     = CACHE_LOOKUP;
    lc_id     = lane_layout_id;
    lc_layout = f1_payload[2:0];
    if (sweeping) begin
      lc_op = CACHE_SWEEP;
      lc_id = {23'd0, sweep_count, 1'b0};
    end else if (f1_layout) begin
      lc_valid = !f1_error;
      lc_op    = CACHE_FILL;
      lc_id    = f1_id;
    end else if (layout_clear_go) begin
      lc_op = CACHE_CLEAR;
      lc_id = {23'd0, layout_inv_word};
    end else if (layout_inv_start) begin
      lc_op = CACHE_TAGREAD;
      lc_id = inv_id;
    end else if (second_go) begin
      lc_id = second_layout;
    end else begin
      lc_valid = lane_layout_go;
    end
  end

  // K1 STEPS
  key_step_t    key_k1_d;
  layout_step_t layout_k1_d;

  always_comb begin
    key_k1_d            = '0;
    key_k1_d.tag        = f1_tag;
    key_k1_d.fill_error = f1_error;
    key_k1_d.slot       = first_slot;
    key_k1_d.force_code = first_code;
    if (sweeping) begin
      key_k1_d.valid = 1'b0;
    end else if (f1_key) begin
      key_k1_d.valid = 1'b1;
      key_k1_d.step  = STEP_FILL;
    end else if (key_inv_start) begin
      key_k1_d.valid = 1'b1;
      key_k1_d.step  = STEP_INVALIDATE;
    end else if (second_go) begin
      key_k1_d.valid = !second_dead;
      key_k1_d.step  = STEP_LOOKUP;
      key_k1_d.lane  = second_lane;
      key_k1_d.sel   = 3'd1;
    end else if (lane_key_go) begin
      key_k1_d.valid = 1'b1;
      key_k1_d.step  = STEP_LOOKUP;
      key_k1_d.lane  = lane_key_lane;
      key_k1_d.sel   = lane_key_item;
    end else if (first_go) begin
      key_k1_d.valid = 1'b1;
      key_k1_d.step  = first_lookup ? STEP_LOOKUP : STEP_DISPATCH;
      key_k1_d.first = 1'b1;
    end
  end

  always_comb begin
    layout_k1_d            = '0;
    layout_k1_d.tag        = f1_tag;
    layout_k1_d.fill_error = f1_error;
    if (sweeping) begin
      layout_k1_d.valid = 1'b0;
    end else if (f1_layout) begin
      layout_k1_d.valid = 1'b1;
      layout_k1_d.step  = STEP_FILL;
    end else if (layout_inv_start) begin
      layout_k1_d.valid = 1'b1;
      layout_k1_d.step  = STEP_INVALIDATE;
    end else if (second_go) begin
      layout_k1_d.valid = !second_dead;
      layout_k1_d.step  = STEP_LOOKUP;
      layout_k1_d.lane  = second_lane;
    end else if (lane_layout_go) begin
      layout_k1_d.valid = 1'b1;
      layout_k1_d.step  = STEP_LOOKUP;
      layout_k1_d.lane  = lane_layout_lane;
      layout_k1_d.sel   = 1'b1;
    end
  end

  // The request of a first lookup travels beside it until its lane is taken at the W stage. Its end
  // (offset + length) is added during K1 for the bounds check. A request whose range passes the
  // bounds has an offset below 2^42, so the lane keeps only the tag, the low 44 bits of the offset
  // and the length, and go_req carries zeros in the key and the high offset bits.
  logic [79:0]  k1_request;
  logic [15:0]  k1_request_tag;
  logic [75:0]  w1_request;
  logic [16:0]  k1_end_low;
  logic [26:0]  k1_end_high;
  logic [42:0]  k1_end;
  logic         k1_offset_small;

  always_ff @(posedge clk) begin
    if (first_go)
      k1_request <= first_request[79:0];
    if (first_go)
      k1_request_tag <= first_request[127:112];
    if (key_k1.first)
      w1_request <= {k1_request_tag, k1_request[59:0]};
  end

  // Only the low 42 bits of the end can be inside a key, so the add is the low 16 bits of the
  // offset plus the length, with the carry selecting an increment of the bits above.
  assign k1_end_low      = {1'b0, k1_request[31:16]} + {1'b0, k1_request[15:0]};
  assign k1_end_high     = {1'b0, k1_request[57:32]} + 27'(k1_end_low[16]);
  assign k1_end          = {k1_end_high, k1_end_low[15:0]};
  assign k1_offset_small = k1_request[79:58] == 22'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_k1    <= '0;
      key_w1    <= '0;
      layout_k1 <= '0;
      layout_w1 <= '0;
      layout_w1_lookup <= '0;
    end else begin
      key_k1    <= key_k1_d;
      key_w1    <= key_k1;
      layout_k1 <= layout_k1_d;
      layout_w1 <= layout_k1;
      for (int l = 0; l < LANES; l++)
        layout_w1_lookup[l] <= layout_k1.valid && (layout_k1.step == STEP_LOOKUP) &&
                               (layout_k1.lane == LANE_BITS'(l));
    end
  end

  // Where the last fill was written, for an invalidation that read the same set before it.
  logic [7:0] key_k1_set;
  logic [1:0] key_k1_way;
  logic [8:0] layout_k1_word;

  always_ff @(posedge clk) begin
    key_k1_set     <= f1_id[7:0];
    key_k1_way     <= f1_way;
    layout_k1_word <= f1_id[8:0];
  end

  always_ff @(posedge clk) begin
    w1_end_low     <= k1_end[41:0];
    w1_end_fits_40 <= k1_offset_small && (k1_end[42:40] == 3'd0);
    w1_end_fits_42 <= k1_offset_small && !k1_end[42];
  end

  // W STAGE RESULTS
  logic key_lookup;
  logic key_fill;
  logic key_missed;
  logic key_signature;
  logic key_invalid;
  logic key_outside;
  logic key_kept_outside;

  assign key_lookup       = key_w1.valid && (key_w1.step == STEP_LOOKUP);
  assign key_fill         = key_w1.valid && (key_w1.step == STEP_FILL);
  assign key_missed       = key_lookup && !kc_hit &&
                            (key_w1.first || (lane_state[key_w1.lane] == LANE_RESOLVE));
  assign key_signature    = kc_signature;
  assign key_invalid      = kc_invalid;
  assign key_outside      = outside_key(key_signature, kc_ctx[29:0], kc_ctx[88:49], w1_end_low,
                                        w1_end_fits_40, w1_end_fits_42);
  assign key_kept_outside = outside_key(key_signature, kc_ctx[29:0], kc_ctx[88:49], kept_end_low,
                                        kept_end_fits_40, kept_end_fits_42);
  always_comb begin
    layout_missed = 1'b0;
    for (int l = 0; l < LANES; l++)
      layout_missed = layout_missed || (layout_w1_lookup[l] && (lane_state[l] == LANE_RESOLVE));
    layout_missed = layout_missed && !lc_hit;
  end

  // A missing item waits on a live tag of the same kind and identifier, else on a new tag.
  // Layout and translation misses each have their own compare, so the translation grant starts
  // from flops and does not wait for the layout hit.
  logic [15:0] key_match;
  logic [15:0] layout_match;
  logic        key_alloc;
  logic        layout_alloc;
  logic [3:0]  key_alloc_index;
  logic [3:0]  layout_alloc_index;
  logic [3:0]  trans_alloc_index;
  logic [3:0]  free_first;
  logic [3:0]  free_second;
  logic [3:0]  free_third;
  logic [3:0]  key_tag_index;
  logic [3:0]  layout_tag_index;
  logic [15:0] free_after_first;
  logic [15:0] free_after_second;
  logic [15:0] new_kind_key;
  logic [15:0] new_kind_layout;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      key_match[i]    = tag_live[i] && (tag_kind[i] == KIND_KEY) && (tag_id[i] == kc_hit_key);
      layout_match[i] = tag_live[i] && (tag_kind[i] == KIND_LAYOUT) && (tag_id[i] == lc_hit_id) &&
                        layout_missed;
      trans_match[i]  = tag_live[i] && (tag_kind[i] == KIND_TRANSLATION) && (tag_id[i] == trans_id);
    end
  end

  assign key_alloc          = key_missed && !(|key_match);
  assign layout_alloc       = layout_missed && !(|layout_match);
  // The first three free tags come from the tag states alone, and the misses of this cycle only
  // choose among them in the order key, layout, translation.
  assign free_first         = first_of_16(tag_free);
  assign free_after_first   = tag_free & ~(16'd1 << free_first);
  assign free_second        = first_of_16(free_after_first);
  assign free_after_second  = free_after_first & ~(16'd1 << free_second);
  assign free_third         = first_of_16(free_after_second);
  assign key_alloc_index    = free_first;
  assign layout_alloc_index = key_alloc ? free_second : free_first;
  assign trans_alloc_index  = (key_alloc && layout_alloc) ? free_third :
                              (key_alloc || layout_alloc) ? free_second : free_first;
  assign key_tag_index      = (|key_match) ? first_of_16(key_match) : key_alloc_index;
  assign layout_tag_index   = (|layout_match) ? first_of_16(layout_match) : layout_alloc_index;

  // TAG TABLE UPDATE
  logic [2:0] tag_state_d [16];

  always_comb begin
    for (int i = 0; i < 16; i++)
      tag_state_d[i] = tag_state[i];
    if (both_rst) begin
      for (int i = 0; i < 16; i++)
        tag_state_d[i] = TAG_FREE;
    end else if (!rst_n) begin
      // A miss that never left the pins is forgotten, and one that did waits for its fill as orphan.
      // The fill port can still accept a fill at the edge at which the reset arrives, so a fill
      // registered then frees its tag here, or its answer would be lost.
      for (int i = 0; i < 16; i++) begin
        case (tag_state[i])
          TAG_OUT:    tag_state_d[i] = (fill_take && fi_tag_select[i]) ? TAG_FREE : TAG_ORPHAN;
          TAG_QUEUED: tag_state_d[i] = (mo_sent && mo_sent_index == 4'(i)) ? TAG_ORPHAN : TAG_FREE;
          TAG_ORPHAN: tag_state_d[i] = (fill_orphan && fi_tag_select[i]) ? TAG_FREE : TAG_ORPHAN;
          default:    tag_state_d[i] = TAG_FREE;
        endcase
      end
    end else begin
      if (key_alloc)
        tag_state_d[key_alloc_index] = TAG_PENDING;
      if (layout_alloc)
        tag_state_d[layout_alloc_index] = TAG_PENDING;
      if (trans_alloc)
        tag_state_d[trans_alloc_index] = TAG_PENDING;
      if (drain)
        tag_state_d[drain_index] = TAG_QUEUED;
      if (mo_sent && tag_state[mo_sent_index] == TAG_QUEUED)
        tag_state_d[mo_sent_index] = TAG_OUT;
      if (fill_take)
        tag_state_d[fill_index] = TAG_FILLING;
      if (fill_orphan)
        tag_state_d[fill_index] = TAG_FREE;
      if (key_fill)
        tag_state_d[key_w1.tag] = TAG_FREE;
      if (layout_w1.valid && layout_w1.step == STEP_FILL)
        tag_state_d[layout_w1.tag] = TAG_FREE;
      if (f1_translation)
        tag_state_d[f1_tag] = TAG_FREE;
    end
  end

  // The free count for the credit check is taken from the tags as they are, less every tag that
  // this cycle's misses could claim, so it never counts a tag that is gone by the next cycle. The
  // late claims only select among thresholds of the count.
  logic [4:0]  free_now;
  logic [1:0]  claims;
  logic [11:0] free_now_at_least;

  assign free_now = count_of_16(tag_free);
  assign claims   = 2'(key_missed) + 2'(layout_missed) + 2'(trans_any);

  // no allocation beyond the free tags
  always_comb begin
    if (rst_n && !both_rst)
      assert (5'(key_alloc) + 5'(layout_alloc) + 5'(trans_alloc) <= free_now);
  end

  always_comb begin
    for (int j = 0; j < 12; j++)
      free_now_at_least[j] = free_now >= 5'(j);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++)
      tag_state[i] <= tag_state_d[i];
    for (int k = 1; k < 7; k++)
      free_at_least[k] <= rst_n && free_now_at_least[4'(claims) + 4'(k1_lookups) + 4'(k)];
    tags_in_use <= 5'd16 - free_now;
  end

  // The epoch advances once at the start of each core reset and is cleared only by both resets.
  always_ff @(posedge clk) begin
    reset_seen <= !rst_n;
    if (both_rst)
      epoch_q <= 2'd0;
    else if (!rst_n && !reset_seen)
      epoch_q <= epoch_q + 2'd1;
  end

  // A free tag's kind, epoch and identifier are never read, so every free tag is loaded with what
  // the miss that may claim it would write, and only the tag state waits for the late claims.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      new_kind_key[i]    = 1'b0;
      new_kind_layout[i] = 1'b0;
      if (free_first == 4'(i)) begin
        new_kind_key[i]    = key_alloc;
        new_kind_layout[i] = !key_alloc && layout_alloc;
      end else if (free_second == 4'(i)) begin
        new_kind_layout[i] = key_alloc && layout_alloc;
      end
    end
  end

  // Four tags share a gate, which opens when a miss of this cycle may claim one of their free tags.
  logic        tag_load;
  logic [3:0]  tag_clk;

  assign tag_load = rst_n && !both_rst && (key_missed || layout_missed || trans_any);

  for (genvar group = 0; group < 4; group++) begin : g_tag
    skr_clock_gate u_gate (
      .clk         (clk),
      .enable      (tag_load && (|tag_free[4 * group +: 4])),
      .test_enable (scan_en),
      .gclk        (tag_clk[group])
    );

    always_ff @(posedge tag_clk[group]) begin
      for (int i = 4 * group; i < 4 * group + 4; i++) begin
        if (tag_free[i]) begin
          tag_epoch[i] <= epoch_q;
          if (new_kind_key[i]) begin
            tag_kind[i] <= KIND_KEY;
            tag_id[i]   <= kc_hit_key;
          end else if (new_kind_layout[i]) begin
            tag_kind[i] <= KIND_LAYOUT;
            tag_id[i]   <= lc_hit_id;
          end else begin
            tag_kind[i] <= KIND_TRANSLATION;
            tag_id[i]   <= trans_id;
          end
        end
      end
    end
  end

  // W STAGE LANES
  logic [1:0]       lane_state_d [LANES];
  logic [LANES-1:0]          lane_seen_busy_d;
  logic [LANES-1:0]          lane_kept_d;
  logic [4:0]       lane_done_d [LANES];
  logic [14:0]      lane_codes_d [LANES];
  logic [1:0]       lane_signature_d [LANES];
  logic [1:0]       lane_layout_done_d [LANES];
  logic [1:0]       lane_layout_error_d [LANES];
  logic [1:0]       lane_layout_separate_d [LANES];
  logic [LANES-1:0]          lane_key_busy_d;
  logic [2:0]       lane_key_sel_d [LANES];
  logic [LANES-1:0]          lane_key_wait_d;
  logic [3:0]       lane_key_tag_d [LANES];
  logic [LANES-1:0]          lane_layout_busy_d;
  logic [LANES-1:0]          lane_layout_sel_d;
  logic [LANES-1:0]          lane_layout_wait_d;
  logic [3:0]       lane_layout_tag_d [LANES];
  logic [LANES-1:0]          save_outer;
  logic [LANES-1:0]          save_inner;

  logic                      queue_push;
  logic [LANE_BITS-1:0]      queue_push_lane;
  logic                      first_done;
  logic                      first_park;
  logic                      reserving;
  logic                      first_bounce;
  logic                      outer_done;
  logic [LANE_BITS-1:0]      outer_lane;
  logic [2:0]                outer_code;
  logic                      outer_outside;
  logic                      outer_valid;
  logic [LANE_BITS-1:0]      outer_lane_q;
  logic [2:0]                outer_code_q;
  logic                      outer_outside_q;
  logic                      keep_lane;
  logic [LANES-1:0]          go_ready;
  logic [5:0]       walk_result [LANES];
  logic                      go_any;
  logic [LANE_BITS-1:0]      go_index;
  logic                      go_load;
  logic                      fast_go;
  logic                      go_pending;
  logic                      go_pending_sent;
  logic [LANE_BITS-1:0]      go_pending_lane;
  logic [1:0]                go_pending_level;
  logic [2:0]                go_pending_error;
  logic [LANES-1:0]          key_request;
  logic [2:0]       key_request_item [LANES];
  logic [LANES-1:0]          layout_request;
  logic                      lane_key_load;
  logic [LANE_BITS-1:0]      lane_key_load_lane;
  logic                      lane_layout_load;
  logic [LANE_BITS-1:0]      lane_layout_load_lane;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      referenced[l] =
        (key_k1.valid && key_k1.step == STEP_LOOKUP && !key_k1.first && key_k1.lane == LANE_BITS'(l)) ||
        (key_w1.valid && key_w1.step == STEP_LOOKUP && !key_w1.first && key_w1.lane == LANE_BITS'(l)) ||
        (layout_k1.valid && layout_k1.step == STEP_LOOKUP && layout_k1.lane == LANE_BITS'(l)) ||
        layout_w1_lookup[l] ||
        (queue_count != 2'd0 && queue_lane[0] == LANE_BITS'(l)) ||
        (queue_count == 2'd2 && queue_lane[1] == LANE_BITS'(l)) ||
        (lane_key_valid && lane_key_lane == LANE_BITS'(l)) ||
        (lane_layout_valid && lane_layout_lane == LANE_BITS'(l));
    end
  end

  // Lookups requested by lanes that resolve further keys.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic need_guard;
      logic need_inner_data;
      logic need_inner_guard;
      logic inner_ok;
      inner_ok         = lane_done[l][1] && (lane_codes[l][5:3] == 3'd0) && lane_signature[l][1];
      need_guard       = lane_layout_done[l][0] && !lane_layout_error[l][0] &&
                         lane_layout_separate[l][0] && !lane_done[l][2];
      need_inner_data  = inner_ok && !lane_done[l][3];
      need_inner_guard = inner_ok && lane_layout_done[l][1] && !lane_layout_error[l][1] &&
                         lane_layout_separate[l][1] && !lane_done[l][4];
      key_request[l]   = (lane_state[l] == LANE_RESOLVE) && !lane_key_busy[l] &&
                         (need_guard || need_inner_data || need_inner_guard);
      key_request_item[l] = need_guard ? 3'd2 : need_inner_data ? 3'd3 : 3'd4;
      layout_request[l] = (lane_state[l] == LANE_RESOLVE) && !lane_layout_busy[l] && inner_ok &&
                          !lane_layout_done[l][1];
    end
  end

  assign lane_key_load         = (!lane_key_valid || lane_key_go || lane_key_drop) && (|key_request);
  assign lane_key_load_lane    = first_lane(key_request);
  assign lane_layout_load      = (!lane_layout_valid || lane_layout_go || lane_layout_drop) &&
                                 (|layout_request);
  assign lane_layout_load_lane = first_lane(layout_request);

  always_comb begin
    lane_seen_busy_d   = lane_seen_busy;
    lane_kept_d        = lane_kept;
    lane_key_busy_d    = lane_key_busy;
    lane_key_wait_d    = lane_key_wait;
    lane_layout_busy_d = lane_layout_busy;
    lane_layout_sel_d  = lane_layout_sel;
    lane_layout_wait_d = lane_layout_wait;
    for (int l = 0; l < LANES; l++) begin
      lane_state_d[l]           = lane_state[l];
      lane_done_d[l]            = lane_done[l];
      lane_codes_d[l]           = lane_codes[l];
      lane_signature_d[l]       = lane_signature[l];
      lane_layout_done_d[l]     = lane_layout_done[l];
      lane_layout_error_d[l]    = lane_layout_error[l];
      lane_layout_separate_d[l] = lane_layout_separate[l];
      lane_key_sel_d[l]         = lane_key_sel[l];
      lane_key_tag_d[l]         = lane_key_tag[l];
      lane_layout_tag_d[l]      = lane_layout_tag[l];
    end
    save_outer             = '0;
    save_inner             = '0;
    ctx_we                 = '0;
    ctx_sel                = '0;
    lay_we                 = '0;
    lay_sel                = '0;
    keep_lane              = 1'b0;
    outer_done             = 1'b0;
    outer_lane             = key_w1.lane;
    outer_code             = 3'd0;
    outer_outside          = 1'b0;

    // A first-lookup miss keeps a lane only while no other lane waits on one. Otherwise the request
    // parks in its slot and takes no lane.
    first_done   = key_w1.valid && key_w1.first;
    first_park   = first_done && (key_w1.step == STEP_LOOKUP) && !kc_hit &&
                   (kept_any || !(|lane_available));
    first_bounce = first_done && !first_park && !(|lane_available);
    reserving    = first_done && !first_park && !first_bounce;

    for (int l = 0; l < LANES; l++) begin
      logic       reserve_here;
      logic       live;
      logic       here;
      logic       key_here;
      logic       key_dispatch;
      logic       key_forward;
      logic [2:0] item;
      logic       item_done;
      logic       with_context;
      logic [2:0] code;
      logic       layout_here;
      logic       layout_forward;
      logic       layout_item;
      logic       layout_done_now;
      logic       layout_failed;

      // RESERVATION
      reserve_here = reserving && (reserve_index == LANE_BITS'(l));
      if (reserve_here) begin
        lane_state_d[l]           = LANE_RESOLVE;
        lane_kept_d[l]            = 1'b0;
        lane_done_d[l]            = '0;
        lane_codes_d[l]           = '0;
        lane_signature_d[l]       = '0;
        lane_layout_done_d[l]     = '0;
        lane_layout_error_d[l]    = '0;
        lane_layout_separate_d[l] = '0;
        lane_key_busy_d[l]        = 1'b1;
        lane_key_sel_d[l]         = 3'd0;
        lane_key_wait_d[l]        = 1'b0;
        lane_layout_busy_d[l]     = 1'b0;
        lane_layout_sel_d[l]      = 1'b0;
        lane_layout_wait_d[l]     = 1'b0;
      end

      // C0 of the previous cycle, with the bounds of the request's range
      if (outer_valid && outer_lane_q == LANE_BITS'(l)) begin
        lane_done_d[l][0]    = 1'b1;
        lane_codes_d[l][2:0] = (outer_code_q != 3'd0) ? outer_code_q :
                               outer_outside_q ? ERROR_BOUNDS : 3'd0;
      end

      live         = lane_state[l] == LANE_RESOLVE;
      here         = key_w1.first ? reserve_here : (live && (key_w1.lane == LANE_BITS'(l)));
      key_here     = key_lookup && here;
      key_dispatch = key_w1.valid && (key_w1.step == STEP_DISPATCH) && here;
      key_forward  = key_fill && live && lane_key_busy[l] && lane_key_wait[l] &&
                     (lane_key_tag[l] == key_w1.tag);
      item         = key_forward ? lane_key_sel[l] : key_w1.sel;
      item_done    = key_dispatch || (key_here && kc_hit) || key_forward;
      with_context = (key_here && kc_hit) || (key_forward && !key_w1.fill_error);
      code         = key_dispatch ? key_w1.force_code :
                     item_code(item, key_forward && key_w1.fill_error, key_invalid, key_signature);

      // KEY RESULTS
      ctx_we[l]  = with_context;
      ctx_sel[l] = item;
      if (item_done) begin
        if (item != 3'd0)
          lane_done_d[l][item] = 1'b1;
        case (item)
          3'd1:    lane_codes_d[l][5:3]   = code;
          3'd2:    lane_codes_d[l][8:6]   = code;
          3'd3:    lane_codes_d[l][11:9]  = code;
          3'd4:    lane_codes_d[l][14:12] = code;
          default: ;
        endcase
        lane_key_busy_d[l]            = 1'b0;
        lane_key_wait_d[l]            = 1'b0;
        if (item == 3'd0) begin
          outer_done             = 1'b1;
          outer_lane             = LANE_BITS'(l);
          outer_code             = code;
          outer_outside          = with_context && (key_forward ? key_kept_outside : key_outside);
          lane_kept_d[l]         = 1'b0;
          lane_signature_d[l][0] = with_context && key_signature;
          save_outer[l]          = with_context;
          if (code == 3'd0 && key_signature) begin
            lane_key_busy_d[l]    = 1'b1;
            lane_key_sel_d[l]     = 3'd1;
            lane_layout_busy_d[l] = 1'b1;
            lane_layout_sel_d[l]  = 1'b0;
          end
        end
        if (item == 3'd1) begin
          lane_signature_d[l][1] = with_context && key_signature;
          save_inner[l]          = with_context;
        end
      end
      if (key_here && !kc_hit) begin
        lane_key_wait_d[l] = 1'b1;
        lane_key_tag_d[l]  = key_tag_index;
        if (key_w1.first) begin
          lane_kept_d[l] = 1'b1;
          keep_lane      = 1'b1;
        end
      end

      // LAYOUT RESULTS
      layout_here     = layout_w1_lookup[l] && live;
      layout_forward  = layout_w1.valid && (layout_w1.step == STEP_FILL) && live &&
                        lane_layout_busy[l] && lane_layout_wait[l] &&
                        (lane_layout_tag[l] == layout_w1.tag);
      layout_item     = layout_forward ? lane_layout_sel[l] : layout_w1.sel;
      layout_done_now = (layout_here && lc_hit) || layout_forward;
      layout_failed   = layout_forward && layout_w1.fill_error;
      lay_we[l]       = layout_done_now && !layout_failed;
      lay_sel[l]      = layout_item;
      if (layout_done_now) begin
        lane_layout_done_d[l][layout_item]     = 1'b1;
        lane_layout_error_d[l][layout_item]    = layout_failed;
        lane_layout_separate_d[l][layout_item] = !layout_failed && lc_hit_layout[2];
        lane_layout_busy_d[l]                  = 1'b0;
        lane_layout_wait_d[l]                  = 1'b0;
      end
      if (layout_here && !lc_hit) begin
        lane_layout_wait_d[l] = 1'b1;
        lane_layout_tag_d[l]  = layout_tag_index;
      end

      // LANE LOOKUP LOADS
      if (lane_key_load && lane_key_load_lane == LANE_BITS'(l)) begin
        lane_key_busy_d[l] = 1'b1;
        lane_key_sel_d[l]  = key_request_item[l];
      end
      if (lane_layout_load && lane_layout_load_lane == LANE_BITS'(l)) begin
        lane_layout_busy_d[l] = 1'b1;
        lane_layout_sel_d[l]  = 1'b1;
      end

      // RELEASE
      if (lane_state[l] == LANE_RUN && !reserve_here) begin
        lane_seen_busy_d[l] = lane_seen_busy[l] || !lane_idle[l];
        if (lane_seen_busy[l] && lane_idle[l] && !referenced[l])
          lane_state_d[l] = LANE_FREE;
      end
    end

    // GO
    // Every other start is judged by the walk on the state that includes this cycle's results and
    // leaves from a register in the next cycle, one lane at a time.
    for (int l = 0; l < LANES; l++) begin
      walk_result[l] = walk(lane_done_d[l], lane_codes_d[l], lane_signature_d[l],
                            lane_layout_done_d[l], lane_layout_error_d[l],
                            lane_layout_separate_d[l]);
      go_ready[l]    = (lane_state_d[l] == LANE_RESOLVE) && walk_result[l][5] &&
                       !(fast_go && key_w1.lane == LANE_BITS'(l));
    end
    go_any   = |go_ready;
    go_index = first_lane(go_ready);
    go_load  = go_any && (!go_pending || go_pending_sent);
    for (int l = 0; l < LANES; l++) begin
      if ((fast_go && key_w1.lane == LANE_BITS'(l)) || (go_load && go_index == LANE_BITS'(l))) begin
        lane_state_d[l]     = LANE_RUN;
        lane_seen_busy_d[l] = 1'b0;
        lane_kept_d[l]      = 1'b0;
      end
    end
  end

  // FAST GO
  // The common cases start in the cycle their last context arrives: a clean signature C0 with a
  // valid direct C1 and an interleaved L0, which arrive together, or with a separate L0 and a
  // valid direct C2, which arrives last. Only flops feed these terms, so go reaches the lanes
  // early in the cycle. Through the registered go a request with a separate guard key would hold
  // its lane a cycle longer, and five lanes then fall short of one such request every three
  // cycles when its data and guard translations share a PTC bank.
  logic             fast_interleaved;
  logic             fast_separate;
  logic [LANES-1:0] separate_ready;   // C0, L0 and C1 clean, L0 separate, C1 direct

  always_comb begin
    for (int l = 0; l < LANES; l++)
      separate_ready[l] = (lane_state[l] == LANE_RESOLVE) && (lane_done[l][1:0] == 2'b11) &&
                          (lane_codes[l][5:0] == 6'd0) && !lane_signature[l][1] &&
                          lane_layout_done[l][0] && !lane_layout_error[l][0] &&
                          lane_layout_separate[l][0];
  end

  always_comb begin
    fast_interleaved = key_lookup && (key_w1.sel == 3'd1) && (lane_state[key_w1.lane] == LANE_RESOLVE) &&
                       layout_w1.valid && (layout_w1.step == STEP_LOOKUP) && !layout_w1.sel &&
                       (layout_w1.lane == key_w1.lane) && kc_hit && !kc_invalid && !kc_signature &&
                       lc_hit && !lc_hit_layout[2] && lane_done[key_w1.lane][0] &&
                       (lane_codes[key_w1.lane][2:0] == 3'd0);
    fast_separate    = key_lookup && (key_w1.sel == 3'd2) && kc_hit && !kc_invalid && !kc_signature &&
                       separate_ready[key_w1.lane];
    fast_go          = fast_interleaved || fast_separate;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      go_pending <= 1'b0;
    else if (go_load)
      go_pending <= 1'b1;
    else if (go_pending_sent)
      go_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (go_load) begin
      go_pending_lane  <= go_index;
      go_pending_level <= walk_result[go_index][4:3];
      go_pending_error <= walk_result[go_index][2:0];
    end
  end

  assign go_pending_sent = go_pending && !fast_go;

  always_comb begin
    for (int l = 0; l < LANES; l++)
      go[l] = fast_go ? (key_w1.lane == LANE_BITS'(l)) :
                        (go_pending && go_pending_lane == LANE_BITS'(l));
  end

  // K2 QUEUE ENTRIES
  // A clean signature C0 from a hit, or forwarded to the kept lane, waits for K2 and L unless the
  // bypass takes it in the same cycle. Only signature contexts can need this, and they are never
  // invalid, so the terms stay shallow.
  logic [LANES-1:0] kept_forward;
  logic             push_lookup;

  always_comb begin
    for (int l = 0; l < LANES; l++)
      kept_forward[l] = key_fill && !key_w1.fill_error && (lane_state[l] == LANE_RESOLVE) &&
                        lane_kept[l] && lane_key_wait[l] && (lane_key_tag[l] == key_w1.tag);
  end

  assign push_lookup     = key_lookup && key_w1.first && kc_hit && kc_signature && reserving &&
                           !bypass_go;
  assign queue_push      = push_lookup || (kc_signature && (|kept_forward));
  assign queue_push_lane = push_lookup ? reserve_index : first_lane(kept_forward);

  assign ctx_data = kc_ctx;
  assign lay_data = lc_hit_layout;
  logic [75:0] go_copy;

  assign go_copy  = fast_go ? lane_req[key_w1.lane] : lane_req[go_pending_lane];
  assign go_req   = {go_copy[75:60], 52'd0, go_copy[59:0]};
  assign go_level = fast_go ? 2'd1 : go_pending_level;
  assign go_error = fast_go ? 4'd0 : {1'b0, go_pending_error};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_seen_busy   <= '0;
      lane_kept        <= '0;
      lane_key_busy    <= '0;
      lane_key_wait    <= '0;
      lane_layout_busy <= '0;
      lane_layout_wait <= '0;
      for (int l = 0; l < LANES; l++)
        lane_state[l] <= LANE_FREE;
    end else begin
      lane_seen_busy   <= lane_seen_busy_d;
      lane_kept        <= lane_kept_d;
      lane_key_busy    <= lane_key_busy_d;
      lane_key_wait    <= lane_key_wait_d;
      lane_layout_busy <= lane_layout_busy_d;
      lane_layout_wait <= lane_layout_wait_d;
      for (int l = 0; l < LANES; l++)
        lane_state[l] <= lane_state_d[l];
    end
  end

  // The C0 result waits one cycle for its bounds compare. It decides only level-0 and error
  // requests, so the common case does not wait for it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      outer_valid <= 1'b0;
    else
      outer_valid <= outer_done;
  end

  always_ff @(posedge clk) begin
    outer_lane_q    <= outer_lane;
    outer_code_q    <= outer_code;
    outer_outside_q <= outer_outside;
  end

  // Item records are cleared when a lane is taken, so they need no reset.
  always_ff @(posedge clk) begin
    lane_layout_sel <= lane_layout_sel_d;
    for (int l = 0; l < LANES; l++) begin
      lane_done[l]            <= lane_done_d[l];
      lane_codes[l]           <= lane_codes_d[l];
      lane_signature[l]       <= lane_signature_d[l];
      lane_layout_done[l]     <= lane_layout_done_d[l];
      lane_layout_error[l]    <= lane_layout_error_d[l];
      lane_layout_separate[l] <= lane_layout_separate_d[l];
      lane_key_sel[l]         <= lane_key_sel_d[l];
      lane_key_tag[l]         <= lane_key_tag_d[l];
      lane_layout_tag[l]      <= lane_layout_tag_d[l];
    end
  end

  // LANE COPIES
  logic [LANES-1:0] copy_clk;
  logic             kept_clk;

  for (genvar l = 0; l < LANES; l++) begin : g_copy
    skr_clock_gate u_gate (
      .clk         (clk),
      .enable      ((reserving && reserve_index == LANE_BITS'(l)) || save_outer[l] || save_inner[l]),
      .test_enable (scan_en),
      .gclk        (copy_clk[l])
    );

    always_ff @(posedge copy_clk[l]) begin
      if (reserving && reserve_index == LANE_BITS'(l))
        lane_req[l] <= w1_request;
      if (save_outer[l])
        lane_guard_key[l] <= kc_ctx[61:30];
      if (save_inner[l]) begin
        lane_inner_layout[l]    <= kc_ctx[125:94];
        lane_inner_data_key[l]  <= kc_ctx[93:62];
        lane_inner_guard_key[l] <= kc_ctx[61:30];
      end
    end
  end

  skr_clock_gate u_kept_gate (
    .clk         (clk),
    .enable      (keep_lane),
    .test_enable (scan_en),
    .gclk        (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    kept_end_low     <= w1_end_low;
    kept_end_fits_40 <= w1_end_fits_40;
    kept_end_fits_42 <= w1_end_fits_42;
  end

  // LANE LOOKUP REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_key_valid    <= 1'b0;
      lane_layout_valid <= 1'b0;
    end else begin
      if (lane_key_load)
        lane_key_valid <= 1'b1;
      else if (lane_key_go || lane_key_drop)
        lane_key_valid <= 1'b0;
      if (lane_layout_load)
        lane_layout_valid <= 1'b1;
      else if (lane_layout_go || lane_layout_drop)
        lane_layout_valid <= 1'b0;
    end
  end

  logic key_load_clk;
  logic layout_load_clk;

  // The loads wait for the lookup arbiter late in the cycle, so the gates open on any lane's
  // request, which comes from flops, and the loads stay inside.
  skr_clock_gate u_key_load_gate (
    .clk         (clk),
    .enable      (|key_request),
    .test_enable (scan_en),
    .gclk        (key_load_clk)
  );

  skr_clock_gate u_layout_load_gate (
    .clk         (clk),
    .enable      (|layout_request),
    .test_enable (scan_en),
    .gclk        (layout_load_clk)
  );

  always_ff @(posedge key_load_clk) begin
    if (lane_key_load) begin
      lane_key_lane <= lane_key_load_lane;
      lane_key_item <= key_request_item[lane_key_load_lane];
      case (key_request_item[lane_key_load_lane])
        3'd2:    lane_key_id <= lane_guard_key[lane_key_load_lane];
        3'd3:    lane_key_id <= lane_inner_data_key[lane_key_load_lane];
        default: lane_key_id <= lane_inner_guard_key[lane_key_load_lane];
      endcase
    end
  end

  always_ff @(posedge layout_load_clk) begin
    if (lane_layout_load) begin
      lane_layout_lane <= lane_layout_load_lane;
      lane_layout_id   <= lane_inner_layout[lane_layout_load_lane];
    end
  end

  // K2 QUEUE
  logic queue_pop;

  assign queue_pop = (second_go && queue_head_live) || queue_drop;

  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_count <= 2'd0;
    else
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_lane[0]     <= queue_lane[1];
      queue_data_key[0] <= queue_data_key[1];
      queue_layout[0]   <= queue_layout[1];
    end
    if (queue_push) begin
      if (queue_count - 2'(queue_pop) == 2'd0) begin
        queue_lane[0]     <= queue_push_lane;
        queue_data_key[0] <= kc_ctx[93:62];
        queue_layout[0]   <= kc_ctx[125:94];
      end else begin
        queue_lane[1]     <= queue_push_lane;
        queue_data_key[1] <= kc_ctx[93:62];
        queue_layout[1]   <= kc_ctx[125:94];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(queue_push && !queue_pop && queue_count == 2'd2));
  end

  // SLOT TABLE
  logic [1:0]  slot_state_d [64];
  logic [3:0]  slot_tag_d [64];
  logic [63:0] slot_error_d;
  logic [63:0] slot_free_now;
  logic [63:0] slot_wait_now;
  logic        fetch;

  // Slots are read ahead into a two-entry buffer, so replays can issue as fast as new requests.
  assign fetch = wait_any && !sweeping && ((2'(replay_count) + 2'(fetch_q)) < 2'd2);

  always_comb begin
    for (int s = 0; s < 64; s++) begin
      slot_state_d[s] = slot_state[s];
      slot_tag_d[s]   = slot_tag[s];
    end
    slot_error_d = slot_error;
    if (accept) begin
      slot_state_d[next_free] = new_issue ? SLOT_BUSY : SLOT_WAIT;
      slot_error_d[next_free] = 1'b0;
    end
    if (fetch)
      slot_state_d[wait_index] = SLOT_BUSY;
    if (first_done) begin
      slot_state_d[key_w1.slot] = first_park ? SLOT_PARKED : first_bounce ? SLOT_WAIT : SLOT_FREE;
      slot_tag_d[key_w1.slot]   = key_tag_index;
    end
    // A key fill wakes every slot parked on its tag, and an error fill wakes them to end in error.
    if (key_fill) begin
      for (int s = 0; s < 64; s++) begin
        if (slot_state[s] == SLOT_PARKED && slot_tag[s] == key_w1.tag) begin
          slot_state_d[s] = SLOT_WAIT;
          slot_error_d[s] = key_w1.fill_error;
        end
      end
    end
  end

  // The next free and next waiting slots are found from the slots as they are, less the one taken
  // in this cycle. Slots that free up or start waiting in this cycle are seen one cycle later.
  always_comb begin
    for (int s = 0; s < 64; s++) begin
      slot_free_now[s] = (slot_state[s] == SLOT_FREE) && !(accept && next_free == 6'(s));
      slot_wait_now[s] = (slot_state[s] == SLOT_WAIT) && !(fetch && wait_index == 6'(s));
    end
  end

  // Waiting slots are read round robin from the one after the last read, so a request that keeps
  // returning to its slot can't hold back the others.
  logic [5:0]  wait_start;
  logic [5:0]  wait_from;
  logic [63:0] wait_after;

  assign wait_from  = fetch ? wait_index + 6'd1 : wait_start;
  logic [7:0] from_above;
  logic [7:0] from_group;
  logic [7:0] from_within;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      from_above[g]  = 3'(g) > wait_from[5:3];
      from_group[g]  = 3'(g) == wait_from[5:3];
      from_within[g] = 3'(g) >= wait_from[2:0];
    end
    for (int s = 0; s < 64; s++)
      wait_after[s] = slot_wait_now[s] && (from_above[s / 8] || (from_group[s / 8] && from_within[s % 8]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 64; s++)
        slot_state[s] <= SLOT_FREE;
      next_free  <= 6'd0;
      free_any   <= 1'b1;
      wait_index <= 6'd0;
      wait_any   <= 1'b0;
      wait_start <= 6'd0;
    end else begin
      for (int s = 0; s < 64; s++)
        slot_state[s] <= slot_state_d[s];
      next_free  <= first_of_64(slot_free_now);
      free_any   <= |slot_free_now;
      wait_index <= (|wait_after) ? first_of_64(wait_after) : first_of_64(slot_wait_now);
      wait_any   <= |slot_wait_now;
      wait_start <= wait_from;
    end
  end

  // Slot tags change only at the first lookup's result, so four slots share a gate.
  logic [15:0] slot_tag_clk;

  for (genvar group = 0; group < 16; group++) begin : g_slot_tag
    skr_clock_gate u_gate (
      .clk         (clk),
      .enable      (first_done && key_w1.slot[5:2] == 4'(group)),
      .test_enable (scan_en),
      .gclk        (slot_tag_clk[group])
    );

    always_ff @(posedge slot_tag_clk[group]) begin
      for (int s = 4 * group; s < 4 * group + 4; s++)
        slot_tag[s] <= slot_tag_d[s];
    end
  end

  always_ff @(posedge clk)
    slot_error <= slot_error_d;

  // REQUEST STORE
  skr_rf_64x64 u_rf0 (
    .clk     (clk),
    .rd_en   (fetch),
    .rd_addr (wait_index),
    .rd_data (rf_low),
    .wr_en   (accept),
    .wr_addr (next_free),
    .wr_data (in_data[63:0])
  );

  skr_rf_64x64 u_rf1 (
    .clk     (clk),
    .rd_en   (fetch),
    .rd_addr (wait_index),
    .rd_data (rf_high),
    .wr_en   (accept),
    .wr_addr (next_free),
    .wr_data (in_data[127:64])
  );

  // REPLAY
  logic replay_fill_index;

  assign replay_fill_index = (replay_count - 2'(replay_issue)) != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_q      <= 1'b0;
      replay_count <= 2'd0;
    end else begin
      fetch_q      <= fetch;
      replay_count <= replay_count + 2'(fetch_q) - 2'(replay_issue);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      fetch_slot  <= wait_index;
      fetch_error <= slot_error[wait_index];
    end
  end

  logic replay_clk;

  // A replay issue waits for the arbiter, so the gate opens whenever the buffer holds a word.
  skr_clock_gate u_replay_gate (
    .clk         (clk),
    .enable      (replay_valid || fetch_q),
    .test_enable (scan_en),
    .gclk        (replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    if (replay_issue) begin
      replay_reqs[0]   <= replay_reqs[1];
      replay_slots[0]  <= replay_slots[1];
      replay_errors[0] <= replay_errors[1];
    end
    if (fetch_q) begin
      replay_reqs[replay_fill_index]   <= {rf_high, rf_low};
      replay_slots[replay_fill_index]  <= fetch_slot;
      replay_errors[replay_fill_index] <= fetch_error;
    end
  end

  // INVALIDATIONS
  // A read finds the way, and the clear follows when no fill holds the port. A fill that lands on
  // the same way in between has already removed the entry, so the clear is dropped.
  logic key_inv_cancel;
  logic layout_inv_cancel;

  always_comb begin
    key_inv_cancel = f1_key && !f1_error && (f1_id[7:0] == key_inv_set) && (f1_way == key_inv_way);
    if (key_inv_state == INV_CHECK)
      key_inv_cancel =
        (key_k1.valid && key_k1.step == STEP_FILL && !key_k1.fill_error &&
         key_k1_set == kc_hit_key[7:0] && key_k1_way == kc_hit_way) ||
        (f1_key && !f1_error && f1_id[7:0] == kc_hit_key[7:0] && f1_way == kc_hit_way);
    layout_inv_cancel = f1_layout && !f1_error && (f1_id[8:0] == layout_inv_word);
    if (layout_inv_state == INV_CHECK)
      layout_inv_cancel =
        (layout_k1.valid && layout_k1.step == STEP_FILL && !layout_k1.fill_error &&
         layout_k1_word == lc_hit_id[8:0]) ||
        (f1_layout && !f1_error && f1_id[8:0] == lc_hit_id[8:0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_inv_state    <= INV_IDLE;
      layout_inv_state <= INV_IDLE;
    end else begin
      case (key_inv_state)
        INV_IDLE:  if (key_inv_start) key_inv_state <= INV_READ;
        INV_READ:  key_inv_state <= INV_CHECK;
        INV_CHECK: key_inv_state <= (kc_hit && !key_inv_cancel) ? INV_CLEAR : INV_IDLE;
        default:   if (key_clear_go || key_inv_cancel) key_inv_state <= INV_IDLE;
      endcase
      case (layout_inv_state)
        INV_IDLE:  if (layout_inv_start) layout_inv_state <= INV_READ;
        INV_READ:  layout_inv_state <= INV_CHECK;
        INV_CHECK: layout_inv_state <= (lc_hit && !layout_inv_cancel) ? INV_CLEAR : INV_IDLE;
        default:   if (layout_clear_go || layout_inv_cancel) layout_inv_state <= INV_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (key_inv_state == INV_CHECK) begin
      key_inv_set <= kc_hit_key[7:0];
      key_inv_way <= kc_hit_way;
    end
    if (layout_inv_state == INV_CHECK)
      layout_inv_word <= lc_hit_id[8:0];
  end

  // EVENTS
  // Only lookups whose result is used are counted. A first lookup that returns to its slot is
  // counted when it is repeated, and a lookup for a request that has already ended not at all.
  logic key_used;

  assign key_used = key_lookup &&
                    (key_w1.first ? !first_bounce : (lane_state[key_w1.lane] == LANE_RESOLVE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_request   <= 1'b0;
      ev_miss      <= 1'b0;
      ev_fill      <= 1'b0;
      ev_fill_drop <= 1'b0;
      ev_kcc_hit   <= 1'b0;
      ev_kcc_miss  <= 1'b0;
    end else begin
      ev_request   <= accept;
      ev_miss      <= mo_sent;
      ev_fill      <= fill_take;
      ev_fill_drop <= fi_valid && !fill_take;
      ev_kcc_hit   <= key_used && kc_hit;
      ev_kcc_miss  <= key_used && !kc_hit;
    end
  end

endmodule
