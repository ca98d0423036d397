// Shared remap stage: picks one lane step per cycle and forms its translation lookups.
module skr_remap
  import skr_backend_pkg::*;
#(
  parameter int LANES = 5
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // LANES
  input  logic [LANES-1:0]            step_valid,
  input  logic [LANES-1:0]            step_offer,
  input  logic [LANES-1:0]            offer_held,
  input  logic [LANES-1:0]            offer_moved,
  input  logic [LANES-1:0]            offer_fault,
  input  logic [LANES-1:0]            go,
  input  step_t [LANES-1:0]           step,
  input  key_t [LANES-1:0]            data_key,
  input  key_t [LANES-1:0]            guard_key,
  input  logic [LANES-1:0][29:0]      wire_size,
  output logic [LANES-1:0]            step_pick_next,
  output logic [LANES-1:0]            step_taken,
  input  logic [LANES-1:0]            kill,
  output logic [LANES-1:0]            stop,

  // TO THE PTC
  output logic                        remap_valid,
  output remap_t                      remap,
  input  logic                        remap_advance,
  input  logic                        remap_prefetch
);

  // The pick for the next cycle is made from the lanes' next offers, so the wide lane select
  // starts from a register and only the sums follow it within the cycle.
  logic                 held_valid;
  logic                 held_killed;
  logic                 free;

  always_comb begin
    held_killed = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      if (kill[lane] && remap.lane == LANE_BITS'(lane))
        held_killed = 1'b1;
  end

  assign remap_valid = held_valid && !held_killed;
  assign free        = !remap_valid || remap_advance;

  // A lane whose piece in this stage is an error has nothing more to send.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      stop[lane] = remap_valid && remap.error && remap.lane == LANE_BITS'(lane);
  end

  // OLDEST FIRST
  // The oldest request that offers a piece goes first. Its pieces then leave together and its
  // lane comes free soonest, which keeps lanes available for one pair per cycle with short
  // requests. older[i] holds the lanes whose requests came before lane i's; lanes that start
  // in the same cycle are ordered by index.
  logic [LANES-1:0][LANES-1:0] older;
  logic [LANES-1:0]            pick;
  logic [LANES-1:0]            taken;
  logic                        pick_ok;
  logic [LANE_BITS-1:0]        pick_lane;
  logic [LANES-1:0]            next_pick;

  assign step_pick_next = next_pick;
  assign taken          = pick & step_valid & ~kill & ~stop;
  assign pick_ok        = taken != '0;
  assign step_taken     = free ? taken : '0;

  always_comb begin
    pick_lane = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (pick[lane])
        pick_lane = LANE_BITS'(lane);
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      next_pick[lane] = step_offer[lane] && (step_offer & older[lane]) == '0;
  end

  // The keys are selected before the take is known. A take makes the pick among the offers
  // after a move of the picked lane. Without a take the pick is among the held offers, and if
  // that is the picked lane again, its keys are already in place. A request that starts in
  // error is left out, since its piece uses no keys and the pick is the same without it otherwise.
  logic [LANES-1:0] moved_offer;
  logic [LANES-1:0] moved_pick;
  logic [LANES-1:0] held_pick;
  logic             keys_hold;

  assign moved_offer = (pick & offer_moved) | (~pick & offer_held);
  assign keys_hold   = step_taken == '0 && (pick & held_pick & ~kill) != '0;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      moved_pick[lane] = moved_offer[lane] && (moved_offer & older[lane]) == '0;
      held_pick[lane]  = offer_held[lane] && (offer_held & older[lane]) == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((next_pick & offer_fault) != '0 ||
              (keys_hold ? next_pick == pick : next_pick == moved_pick));
      assert (keys_hold || (moved_pick & pick & ~kill) == '0 || step_taken != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick <= '0;
      for (int lane = 0; lane < LANES; lane++)
        older[lane] <= LANES'((1 << lane) - 1);
    end else begin
      pick <= next_pick;
      for (int lane = 0; lane < LANES; lane++)
        if (go[lane])
          older[lane] <= (~go | LANES'((1 << lane) - 1)) & ~LANES'(1 << lane);
        else
          older[lane] <= older[lane] & ~go;
    end
  end

  // LANE SELECT
  // Each lane drives zeros unless it is picked, so the piece select is an or. The keys stay
  // fixed while a request runs and are taken at the pick, so only the piece arrives late.
  step_t       first;
  key_t        next_data_key;
  key_t        next_guard_key;
  logic [29:0] next_wire;
  key_t        first_data_key;
  key_t        first_guard_key;
  logic [29:0] first_wire;

  always_comb begin
    first          = '0;
    next_data_key  = '0;
    next_guard_key = '0;
    next_wire      = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      first = first | step[lane];
      if (moved_pick[lane]) begin
        next_data_key  = next_data_key | data_key[lane];
        next_guard_key = next_guard_key | guard_key[lane];
        next_wire      = next_wire | wire_size[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!keys_hold) begin
      first_data_key  <= next_data_key;
      first_guard_key <= next_guard_key;
      first_wire      <= next_wire;
    end
  end

  // LOOKUPS AND BOUNDS
  logic [ADDR_BITS-1:0] data_address;
  logic [31:0]          data_page;
  logic [31:0]          guard_page;
  logic [20:0]          data_mask;
  logic [20:0]          guard_mask;
  logic [ADDR_BITS+1:0] data_room;
  logic [ADDR_BITS+1:0] guard_room;
  logic [ADDR_BITS+1:0] wire_room;
  logic                 outside;
  logic                 data_reuse;
  remap_t               next;

  assign data_address = first.address;

  // Page shifts are 12 to 21 in every key a piece uses, so the page is a ten-way select whose
  // decode starts from the key registers.
  always_comb begin
    data_page  = '0;
    guard_page = '0;
    for (int shift = 12; shift <= 21; shift++) begin
      if (first_data_key.shift == 5'(shift))
        data_page = data_page | 32'(data_address >> shift);
      if (first_guard_key.shift == 5'(shift))
        guard_page = guard_page | 32'(first.walk.guard_addr >> shift);
    end
  end

  assign data_mask    = 21'((22'd1 << first_data_key.shift) - 22'd1);
  assign guard_mask   = 21'((22'd1 << first_guard_key.shift) - 22'd1);

  // Bounds are judged on key addresses, so a range ends outside when its end passes the key's
  // start plus length. Each room is one sum of all its terms, so it costs one carry chain, and
  // its sign says outside.
  assign data_room  = (ADDR_BITS + 2)'({first_data_key.start, 4'd0}) + (ADDR_BITS + 2)'(first_data_key.length) +
                      ~(ADDR_BITS + 2)'(data_address) + ~(ADDR_BITS + 2)'(first.walk.piece_last) + 1'b1;
  assign guard_room = (ADDR_BITS + 2)'({first_guard_key.start, 4'd0}) + (ADDR_BITS + 2)'(first_guard_key.length) +
                      ~(ADDR_BITS + 2)'(first.walk.guard_addr) - (first.guard_16 ? (ADDR_BITS + 2)'(15) : (ADDR_BITS + 2)'(7));
  assign wire_room  = (ADDR_BITS + 2)'({first_wire, 12'd0}) + ~(ADDR_BITS + 2)'(first.walk.outer_end) -
                      {{(ADDR_BITS - 12){first.wire_offset[13]}}, first.wire_offset} + 1'b1;

  assign outside    = !first.error && (data_room[ADDR_BITS+1] ||
                                       (first.guard_on && guard_room[ADDR_BITS+1]) ||
                                       (first.wire_check && wire_room[ADDR_BITS+1]));
  assign data_reuse = first.walk.data_known && !first.outer_pair;

  always_comb begin
    next              = '0;
    next.lane         = pick_lane;
    next.error        = first.error || outside;
    next.code         = first.error ? first.code : ERROR_OUT_OF_BOUNDS;
    next.last         = first.last;
    next.guard_data   = first.guard_data;
    next.guard_on     = first.guard_on;
    next.guard_16     = first.guard_16;
    next.length       = first.walk.piece_last + 16'd1;
    next.data_reuse   = data_reuse;
    next.data_read    = !first.error && !outside && !data_reuse;
    next.guard_reuse  = first.walk.guard_known;
    next.guard_same   = first.walk.guard_same;
    next.guard_read   = first.guard_on && !first.error && !outside && !first.walk.guard_known &&
                        !first.walk.guard_same;
    next.data_id      = first_data_key.page_list + data_page;
    next.data_offset  = data_address[20:0] & data_mask;
    next.guard_id     = first_guard_key.page_list + guard_page;
    next.guard_offset = first.walk.guard_addr[20:0] & guard_mask;
    next.walk         = first.walk;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else if (free)
      held_valid <= pick_ok;
  end

  // After a bank conflict the guard has been read ahead into the lane's last guard translation.
  always_ff @(posedge clk) begin
    if (free) begin
      remap <= next;
    end else if (remap_prefetch) begin
      remap.guard_read  <= 1'b0;
      remap.guard_reuse <= 1'b1;
    end
  end

endmodule
