// Split lane: walks one request in wire order and emits one piece per cycle.
module skr_lane
  import skr_backend_pkg::*;
(
  input  logic                 clk,
  input  logic                 ctx_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // CONTEXTS AND START
  input  logic                 ctx_we,
  input  logic [2:0]           ctx_sel,
  input  logic [127:0]         ctx_data,
  input  logic                 lay_we,
  input  logic                 lay_sel,
  input  logic [2:0]           lay_data,
  input  logic                 go,
  input  logic [127:0]         go_req,
  input  logic [1:0]           go_level,
  input  logic [3:0]           go_error,
  output logic                 lane_idle,

  // TRANSLATION MISS
  output logic                 tmiss_valid,
  output logic [31:0]          tmiss_id,
  input  logic                 tmiss_grant,

  // FORWARDED FILL
  input  logic                 tfill_valid,    // a cycle ahead of fill_valid
  input  logic [31:0]          tfill_id,
  input  logic                 fill_valid,
  input  logic                 fill_error,
  input  logic [31:0]          fill_id,
  output logic                 fill_take,
  output logic                 fill_take_guard,

  // STEP TO REMAP
  output logic                 step_valid,
  output logic                 step_offer,
  output logic                 offer_held,     // the offer if the piece is not taken
  output logic                 offer_moved,    // the offer if it is
  output logic                 offer_fault,    // the offer of a request that starts in error
  input  logic                 step_pick_next,
  output step_t                step,
  output key_t                 data_key,
  output key_t                 guard_key,
  output logic [29:0]          wire_size,
  input  logic                 step_taken,

  // PIPELINE FEEDBACK
  input  logic                 kill,
  input  walk_t                restore_walk,
  input  logic [31:0]          restore_id,
  input  logic                 restore_guard,
  input  logic                 restore_error,
  input  logic                 stop,
  input  logic                 done,
  output logic [15:0]          request_tag,
  output logic [1:0]           request_level
);

  typedef enum logic [3:0] {
    IDLE,
    OUTER_INIT,
    GUARD_INIT,
    SETUP,
    RUN,
    DRAIN,
    ASK,
    WAIT,
    FAULT
  } state_t;

  state_t      state;
  walk_t       walk;
  logic [3:0]  error_code;
  logic [31:0] wait_id;
  logic        wait_guard;

  // CONTEXT REGISTERS
  // Only one direct key of C0, C1 and C3 is used at any level, so they share one register.
  // It takes the context of the right role only when that context is direct.
  key_t        data_direct;
  key_t        guard_c2;
  key_t        guard_c4;
  logic [29:0] wire_c1;
  logic [2:0]  layout0;
  logic [2:0]  layout1;
  logic        ctx_direct;
  logic        dk_write;

  assign ctx_direct = ctx_data[127:126] == 2'b01;
  assign dk_write   = ctx_we && ctx_direct && (ctx_sel == 3'd0 || ctx_sel == 3'd1 || ctx_sel == 3'd3);

  always_ff @(posedge ctx_clk) begin
    if (dk_write)
      data_direct <= ctx_data[125:32];
    if (ctx_we && ctx_sel == 3'd1)
      wire_c1 <= ctx_data[29:0];
    if (ctx_we && ctx_sel == 3'd2)
      guard_c2 <= ctx_data[125:32];
    if (ctx_we && ctx_sel == 3'd4)
      guard_c4 <= ctx_data[125:32];
    if (lay_we && !lay_sel)
      layout0 <= lay_data;
    if (lay_we && lay_sel)
      layout1 <= lay_data;
  end

  // LAYOUT DECODE
  logic        level0;
  logic        level2;
  logic [2:0]  inner_layout;
  logic        inner_4k;
  logic        inner_16;
  logic        inner_separate;
  logic        outer_4k;
  logic        outer_16;
  logic        outer_separate;
  logic [11:0] inner_block_last;
  logic [4:0]  inner_guard_size;
  logic [12:0] inner_stride;
  logic [12:0] outer_block_size;
  logic [4:0]  outer_guard_size;
  logic [12:0] outer_stride;
  key_t        inner_guard_key;
  logic [20:0] data_page_last;
  logic [20:0] guard_page_last;

  assign level0           = request_level == 2'd0;
  assign level2           = request_level == 2'd2;
  assign inner_layout     = level2 ? layout1 : layout0;
  assign inner_4k         = inner_layout[0];
  assign inner_16         = inner_layout[1];
  assign inner_separate   = inner_layout[2];
  assign outer_4k         = layout0[0];
  assign outer_16         = layout0[1];
  assign outer_separate   = layout0[2];
  assign inner_block_last = inner_4k ? 12'd4095 : 12'd511;
  assign inner_guard_size = inner_16 ? 5'd16 : 5'd8;
  assign inner_stride     = 13'(inner_block_last) + 13'd1 + (inner_separate ? 13'd0 : 13'(inner_guard_size));
  assign outer_block_size = outer_4k ? 13'd4096 : 13'd512;
  assign outer_guard_size = outer_16 ? 5'd16 : 5'd8;
  assign outer_stride     = outer_separate ? outer_block_size : outer_block_size + 13'(outer_guard_size);
  assign inner_guard_key  = !inner_separate ? data_direct : (level2 ? guard_c4 : guard_c2);
  assign data_page_last   = 21'((22'd1 << data_direct.shift) - 22'd1);
  assign guard_page_last  = 21'((22'd1 << inner_guard_key.shift) - 22'd1);

  // SETUP
  // The cycle after go sets the loop up from the registers and sizes the first piece, so the
  // first piece can be taken at the next edge. Level 2 first forms the level-2 wire offset of
  // its first range. The outer setup walks the layout of C0 over the request offset, the inner
  // setup the innermost layout over the position in its wire space.
  logic                 outer_setup;
  logic                 setup_4k;
  logic                 setup_16;
  logic                 setup_separate;
  logic [20:0]          setup_guard_mask;
  logic [ADDR_BITS-1:0] setup_y;
  logic [11:0]          setup_block_last;
  logic [ADDR_BITS-1:0] setup_index;
  logic [ADDR_BITS-1:0] setup_index_guard;
  logic [ADDR_BITS-1:0] setup_skip;
  logic [ADDR_BITS-1:0] setup_start;
  logic [ADDR_BITS-1:0] setup_data_addr;
  logic [ADDR_BITS-1:0] setup_guard_addr;
  walk_t                fresh;

  assign outer_setup       = state == OUTER_INIT;
  assign setup_4k          = outer_setup ? outer_4k : inner_4k;
  assign setup_16          = outer_setup ? outer_16 : inner_16;
  assign setup_separate    = outer_setup ? outer_separate : inner_separate;
  assign setup_guard_mask  = guard_page_last;
  assign setup_y           = walk.data_addr;

  assign setup_block_last  = setup_4k ? ~setup_y[11:0] : {3'd0, ~setup_y[8:0]};
  assign setup_index       = setup_4k ? setup_y >> 12 : setup_y >> 9;
  assign setup_index_guard = setup_16 ? setup_index << 4 : setup_index << 3;
  assign setup_skip        = (level0 || setup_separate) ? '0 : setup_index_guard;
  assign setup_start       = outer_setup ? '0 : ADDR_BITS'({data_direct.start, 4'd0});

  always_comb begin
    fresh                 = walk;
    fresh.block_last      = setup_block_last;
    fresh.page_last       = ~setup_data_addr[20:0] & data_page_last;
    fresh.guard_page_last = ~setup_guard_addr[20:0] & setup_guard_mask;
    fresh.data_addr       = setup_data_addr;
    fresh.guard_addr      = setup_guard_addr;
    fresh.data_known      = 1'b0;
    fresh.guard_known     = 1'b0;
  end

  // First level-1 range of a level-2 request
  logic [15:0] first_last;
  logic [15:0] first_left;
  logic [12:0] first_gap;
  logic        first_inside;

  assign first_inside = walk.remain_last <= 16'(setup_block_last);
  assign first_last   = first_inside ? walk.remain_last : 16'(setup_block_last);
  assign first_left   = first_inside ? 16'd0 : walk.remain_last - 16'(setup_block_last);
  assign first_gap    = first_inside ? 13'(setup_block_last) - walk.remain_last[12:0] : 13'd0;

  // NEXT POSITION
  // A taken piece moves the loop state on. The wide adders are shared with the setup, which
  // never runs in the same cycle.
  logic                 running;
  logic                 skip_guard;
  logic [15:0]          remain_after;
  logic [11:0]          block_after;
  logic [20:0]          page_after;
  logic [20:0]          page_skip;
  logic [15:0]          next_last;
  logic [20:0]          next_page_last;
  logic                 page_reload;
  logic [15:0]          next_length;
  logic [ADDR_BITS-1:0] data_sum;
  logic [ADDR_BITS-1:0] guard_sum;
  logic [ADDR_BITS-1:0] outer_sum;
  logic [ADDR_BITS-1:0] guard_base;
  logic [ADDR_BITS-1:0] guard_span;
  logic [ADDR_BITS-1:0] guard_index;
  logic [ADDR_BITS-1:0] guard_tail;
  walk_t                moved;

  assign running      = state == RUN;
  assign skip_guard   = walk.hit_block && !inner_separate;
  assign remain_after = walk.remain_last - walk.piece_last - 16'd1;
  assign block_after  = walk.block_last - walk.piece_last[11:0] - 12'd1;
  assign page_after   = walk.page_last - 21'(walk.piece_last) - 21'd1;
  assign page_skip    = walk.page_last - 21'(walk.piece_last) - 21'(inner_guard_size) - 21'd1;
  assign next_length  = walk.request_left < 16'(outer_block_size) ? walk.request_left
                      : 16'(outer_block_size);
  assign next_last    = walk.request_left < 16'(outer_block_size) ? walk.request_left - 16'd1
                      : 16'(outer_block_size) - 16'd1;

  // Passing an interleaved block edge also skips its guard, which may end on a page edge. The
  // page distance past the guard is one sum, and all ones in it means the guard ends the page.
  always_comb begin
    if (skip_guard && walk.hit_page) begin
      next_page_last = data_page_last - 21'(inner_guard_size);
      page_reload    = 1'b1;
    end else if (skip_guard && page_skip == '1) begin
      next_page_last = data_page_last;
      page_reload    = 1'b1;
    end else if (skip_guard) begin
      next_page_last = page_skip;
      page_reload    = 1'b0;
    end else if (walk.hit_page) begin
      next_page_last = data_page_last;
      page_reload    = 1'b1;
    end else begin
      next_page_last = page_after;
      page_reload    = 1'b0;
    end
  end

  assign data_sum = running ? walk.data_addr + ADDR_BITS'(walk.piece_last) + 1'b1 +
                              (skip_guard ? ADDR_BITS'(inner_guard_size) : '0)
                            : setup_start + setup_y + setup_skip;

  // An interleaved guard sits at the end of its block in the data key. The outer setup uses
  // this adder for the key address of the first separate level-1 guard in C2.
  always_comb begin
    guard_index = setup_index_guard;
    guard_tail  = '0;
    guard_span  = '0;
    if (running) begin
      guard_base  = walk.guard_addr;
      guard_index = '0;
      guard_span  = inner_separate ? ADDR_BITS'(inner_guard_size) : ADDR_BITS'(inner_stride);
    end else if (outer_setup) begin
      guard_base = ADDR_BITS'({guard_c2.start, 4'd0});
    end else if (setup_separate) begin
      guard_base = ADDR_BITS'({inner_guard_key.start, 4'd0});
    end else begin
      guard_base = ADDR_BITS'({data_direct.start, 4'd0});
      guard_span = setup_y;
      guard_tail = ADDR_BITS'(setup_block_last) + 1'b1;
    end
  end

  assign guard_sum        = guard_base + guard_span + guard_index + guard_tail;
  assign setup_data_addr  = data_sum;
  assign setup_guard_addr = guard_sum;

  // The first level-1 guard of a level-2 request starts past the rest of its block.
  assign outer_sum = running ? walk.outer_end + ADDR_BITS'(outer_stride)
                             : walk.data_addr + ADDR_BITS'(walk.remain_last) + ADDR_BITS'(walk.gap) + 1'b1;

  always_comb begin
    moved = walk;
    if (walk.phase == PHASE_PAIR) begin
      moved.data_known = 1'b0;
    end else begin
      moved.remain_last = remain_after;
      moved.block_last  = walk.hit_block ? inner_block_last : block_after;
      moved.page_last   = next_page_last;
      moved.data_addr   = data_sum;
      moved.data_known  = !page_reload;
      if (walk.hit_block)
        moved.guard_addr = guard_sum;
      if (walk.hit_block && inner_separate)
        moved.guard_page_last = walk.guard_page_last == 21'(inner_guard_size) - 21'd1 ? guard_page_last
                              : walk.guard_page_last - 21'(inner_guard_size);
      if (walk.rides)
        moved.guard_known = inner_separate && walk.guard_page_last != 21'(inner_guard_size) - 21'd1;

      // Level-2 range changes
      if (level2 && walk.hit_remain && walk.phase == PHASE_DATA) begin
        moved.phase = outer_separate ? PHASE_PAIR : PHASE_GUARD;
        if (!outer_separate)
          moved.remain_last = 16'(outer_guard_size) - 16'd1;
      end
    end

    // Next level-1 block after its guard
    if (level2 && (walk.phase == PHASE_PAIR || (walk.phase == PHASE_GUARD && walk.hit_remain))) begin
      moved.phase        = PHASE_DATA;
      moved.remain_last  = next_last;
      moved.request_left = walk.request_left - next_length;
      moved.gap          = outer_block_size - next_length[12:0];
      moved.outer_end    = outer_sum;
      moved.outer_guard  = walk.outer_guard + ADDR_BITS'(outer_guard_size);
    end
  end

  // NEXT PIECE
  // The next piece is sized from the moved state while running, and from the fresh state in
  // the setup. Level 0 has no blocks, so the block edge never comes first.
  walk_t       sized;
  walk_t       candidate;
  logic        remain_lt_block;
  logic        block_lt_remain;
  logic        remain_lt_page;
  logic        page_lt_remain;
  logic        block_lt_page;
  logic        page_lt_block;
  logic        hit_remain;
  logic        hit_block;
  logic        hit_page;
  logic        final_range;
  logic        far_guard;

  assign candidate = running ? moved : fresh;

  assign remain_lt_block = !level0 && candidate.remain_last < 16'(candidate.block_last);
  assign block_lt_remain = !level0 && 16'(candidate.block_last) < candidate.remain_last;
  assign remain_lt_page  = 21'(candidate.remain_last) < candidate.page_last;
  assign page_lt_remain  = candidate.page_last < 21'(candidate.remain_last);
  assign block_lt_page   = !level0 && 21'(candidate.block_last) < candidate.page_last;
  assign page_lt_block   = level0 || candidate.page_last < 21'(candidate.block_last);

  assign hit_remain = !block_lt_remain && !page_lt_remain;
  assign hit_block  = !level0 && !remain_lt_block && !page_lt_block;
  assign hit_page   = !remain_lt_page && !block_lt_page;

  // A level-2 guard rides on the last piece of its level-2 block. That is the piece at the
  // block edge, the last piece in level-2 wire space, or a data range whose level-1 guard
  // starts past the block edge.
  assign final_range = candidate.request_left == 16'd0 &&
                       (outer_separate ? candidate.phase == PHASE_DATA : candidate.phase == PHASE_GUARD);

  // The block distance less the range distance is formed straight from the loop registers, not
  // from the moved ones, because a move takes the same piece off both unless one reloads.
  logic [12:0] span_keep;
  logic [12:0] span_block;
  logic [12:0] span_guard;
  logic [12:0] span_guard_block;
  logic [12:0] guard_span_left;

  assign span_keep        = 13'(walk.block_last) - walk.remain_last[12:0];
  assign span_block       = 13'(inner_block_last) - walk.remain_last[12:0] + walk.piece_last[12:0] + 13'd1;
  assign span_guard       = 13'(walk.block_last) - 13'(walk.piece_last[11:0]) - 13'd1 - next_last[12:0];
  assign span_guard_block = 13'(inner_block_last) - next_last[12:0];

  always_comb begin
    if (!running)
      guard_span_left = 13'(setup_block_last) - walk.remain_last[12:0];
    else if (walk.phase == PHASE_GUARD)
      guard_span_left = walk.hit_block ? span_guard_block : span_guard;
    else
      guard_span_left = walk.hit_block ? span_block : span_keep;
  end

  assign far_guard = candidate.phase == PHASE_DATA && !outer_separate && guard_span_left <= candidate.gap;

  always_ff @(posedge clk)
    if (rst_n && level2 && (running || state == SETUP))
      assert (far_guard == (candidate.phase == PHASE_DATA && !outer_separate &&
                            13'(candidate.block_last) - candidate.remain_last[12:0] <= candidate.gap));

  always_comb begin
    sized = candidate;
    if (candidate.phase == PHASE_PAIR) begin
      sized.piece_last = 16'(outer_guard_size) - 16'd1;
      sized.hit_remain = 1'b0;
      sized.hit_block  = 1'b0;
      sized.hit_page   = 1'b0;
      sized.rides      = 1'b0;
      sized.last       = candidate.request_left == 16'd0;
      sized.guard_same = 1'b0;
    end else begin
      sized.piece_last = hit_remain ? candidate.remain_last
                       : (hit_block ? 16'(candidate.block_last) : 16'(candidate.page_last));
      sized.hit_remain = hit_remain;
      sized.hit_block  = hit_block;
      sized.hit_page   = hit_page;
      sized.last       = hit_remain && (!level2 || (candidate.phase == PHASE_GUARD &&
                                                    candidate.request_left == 16'd0));
      sized.guard_same = !inner_separate && block_lt_page;
      case (request_level)
        2'd1:    sized.rides = hit_block || hit_remain;
        2'd2:    sized.rides = hit_block || (hit_remain && (final_range || far_guard));
        default: sized.rides = 1'b0;
      endcase
    end
  end

  // FILL MATCH
  // A lane takes a forwarded fill by its identifier, before or after its miss is granted, so a
  // fill that lands between the PTC read and the grant still answers it. The lane stops asking
  // while such a fill is visible, so no second miss goes out for it. The compare is made a cycle
  // early, on the fill as it enters the PTC register, so the miss request and the offer start
  // from flops.
  logic  fill_hit;
  logic  fill_match;
  logic  kill_match;

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_hit <= 1'b0;
    else
      fill_hit <= tfill_valid && tfill_id == (kill ? restore_id : wait_id);
  end

  assign fill_match = fill_hit && (state == ASK || state == WAIT);
  assign kill_match = fill_valid && fill_id == restore_id && !restore_error;

  assign fill_take       = (kill && kill_match && !fill_error) || (fill_match && !fill_error);
  assign fill_take_guard = kill ? restore_guard : wait_guard;

  // STATE
  // The offer to remap is a register of its own, and its next value goes to remap a cycle
  // ahead, so that remap can register its pick.
  logic   run_final;
  logic   needs_guard_init;
  logic   step_picked;
  state_t state_next;

  assign run_final        = walk.last;
  assign needs_guard_init = level2 && walk.hit_remain && walk.phase == PHASE_DATA && !outer_separate &&
                            walk.gap != 13'd0;

  always_comb begin
    state_next = state;
    if (kill) begin
      if (restore_error || (kill_match && fill_error))
        state_next = FAULT;
      else if (kill_match)
        state_next = RUN;
      else
        state_next = ASK;
    end else if (stop) begin
      state_next = DRAIN;
    end else begin
      case (state)
        IDLE: begin
          if (go && go_error != 4'd0)
            state_next = FAULT;
          else if (go && go_level == 2'd2)
            state_next = OUTER_INIT;
          else if (go)
            state_next = SETUP;
        end
        OUTER_INIT: state_next = SETUP;
        GUARD_INIT: state_next = SETUP;
        SETUP:      state_next = RUN;
        RUN: begin
          if (step_taken && run_final)
            state_next = DRAIN;
          else if (step_taken && needs_guard_init)
            state_next = GUARD_INIT;
        end
        FAULT: begin
          if (step_taken)
            state_next = DRAIN;
        end
        DRAIN: begin
          if (done)
            state_next = IDLE;
        end
        ASK, WAIT: begin
          if (fill_match && fill_error)
            state_next = FAULT;
          else if (fill_match)
            state_next = RUN;
          else if (state == ASK && tmiss_grant)
            state_next = WAIT;
        end
        default: state_next = IDLE;
      endcase
    end
  end

  // The offer is decoded apart from the state so that the miss grant, which only moves ASK to
  // WAIT, stays off the pick path. Both outcomes of the take are offered to remap, which forms
  // its key select from them before the take is known. The error piece of a request that
  // starts in error needs no keys, so its late offer is kept apart.
  always_comb begin
    offer_held  = 1'b0;
    offer_moved = 1'b0;
    if (kill) begin
      offer_held  = restore_error || kill_match;
      offer_moved = offer_held;
    end else if (!stop) begin
      case (state)
        SETUP: begin
          offer_held  = 1'b1;
          offer_moved = 1'b1;
        end
        RUN: begin
          offer_held  = 1'b1;
          offer_moved = !(run_final || needs_guard_init);
        end
        FAULT: begin
          offer_held  = 1'b1;
          offer_moved = 1'b0;
        end
        ASK, WAIT: begin
          offer_held  = fill_match;
          offer_moved = fill_match;
        end
        default: begin
        end
      endcase
    end
  end

  assign offer_fault = !kill && !stop && state == IDLE && go && go_error != 4'd0;
  assign step_offer  = (step_taken ? offer_moved : offer_held) || offer_fault;

  always_ff @(posedge clk)
    if (rst_n)
      assert (step_offer == (state_next == RUN || state_next == FAULT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      step_valid <= 1'b0;
    end else begin
      state      <= state_next;
      step_valid <= step_offer;
    end
  end

  // LOOP CLOCK
  // The loop registers load only in the states below. In RUN the gate follows the lane's own
  // copy of the pick, since a take always falls on a picked lane and the take itself comes late.
  logic walk_load;
  logic walk_clk;

  assign walk_load = kill ||
                     (state == IDLE && go) ||
                     state == OUTER_INIT ||
                     state == GUARD_INIT ||
                     state == SETUP ||
                     (state == RUN && step_picked) ||
                     ((state == ASK || state == WAIT) && fill_hit);

  skr_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_load),
    .test_enable (scan_en),
    .gclk        (walk_clk)
  );

  always_ff @(posedge clk)
    if (rst_n)
      assert (!step_taken || step_picked);

  always_ff @(posedge walk_clk) begin
    if (kill) begin
      walk       <= restore_walk;
      wait_id    <= restore_id;
      wait_guard <= restore_guard;
      if (restore_error || (kill_match && fill_error))
        error_code <= ERROR_FILL;
      if (kill_match && !restore_guard)
        walk.data_known <= 1'b1;
      if (kill_match && restore_guard)
        walk.guard_known <= 1'b1;
    end else if (!stop) begin
      case (state)
        IDLE: begin
          if (go) begin
            request_tag      <= go_req[127:112];
            request_level    <= go_level;
            error_code       <= go_error;
            walk.data_addr   <= go_req[16 +: ADDR_BITS];
            walk.remain_last <= go_req[15:0] - 16'd1;
            walk.phase       <= PHASE_DATA;
          end
        end

        OUTER_INIT: begin
          walk.data_addr    <= setup_data_addr;
          walk.remain_last  <= first_last;
          walk.request_left <= first_left;
          walk.gap          <= first_gap;
          walk.outer_guard  <= setup_guard_addr;
        end

        GUARD_INIT: begin
          walk.data_addr <= walk.outer_end;
        end

        SETUP: begin
          walk <= sized;
          if (walk.phase == PHASE_DATA && level2)
            walk.outer_end <= outer_sum;
        end

        RUN: begin
          if (step_taken)
            walk <= sized;
        end

        ASK, WAIT: begin
          if (fill_match && fill_error)
            error_code <= ERROR_FILL;
          if (fill_match && !fill_error && !wait_guard)
            walk.data_known <= 1'b1;
          if (fill_match && !fill_error && wait_guard)
            walk.guard_known <= 1'b1;
        end

        default: begin
        end
      endcase
    end
  end

  // STEP
  // The piece and its keys leave the lane only while remap has picked it, so the pick's wide
  // fanout stays inside the lane and remap only joins the lanes with an or.
  step_t       piece;

  always_comb begin
    piece             = '0;
    piece.error       = state == FAULT;
    piece.code        = error_code;
    piece.last        = state == FAULT || walk.last;
    piece.guard_data  = walk.phase != PHASE_DATA;
    piece.outer_pair  = walk.phase == PHASE_PAIR;
    piece.guard_on    = walk.rides;
    piece.guard_16    = inner_16;
    piece.wire_check  = level2 && walk.phase != PHASE_PAIR;
    piece.wire_offset = walk.phase == PHASE_GUARD ? 14'(outer_guard_size) : -14'(walk.gap);
    piece.address     = walk.phase == PHASE_PAIR ? walk.outer_guard : walk.data_addr;
    piece.walk        = walk;
  end

  // OUTPUTS
  // The pick is kept here as well as in remap, so the gate of the piece starts from a local flop.
  // The keys stay fixed while the request runs, and remap takes them at the pick, a cycle ahead
  // of the piece. The data key follows the phase after a take of the picked piece, and remap
  // keeps the keys it holds when that piece stays.
  logic pair_next;

  always_comb begin
    if (kill)
      pair_next = restore_walk.phase == PHASE_PAIR;
    else if (state == IDLE && go)
      pair_next = 1'b0;
    else if (running && step_picked)
      pair_next = moved.phase == PHASE_PAIR;
    else
      pair_next = walk.phase == PHASE_PAIR;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      step_picked <= 1'b0;
    else
      step_picked <= step_pick_next;
  end

  assign step        = step_picked ? piece : '0;
  assign data_key    = pair_next ? guard_c2 : data_direct;
  assign guard_key   = inner_guard_key;
  assign wire_size   = wire_c1;
  assign lane_idle   = state == IDLE;
  assign tmiss_valid = state == ASK && !fill_hit;
  assign tmiss_id    = wait_id;

endmodule
