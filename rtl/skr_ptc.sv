// Page translation cache with its read and compare stages, and pair assembly.
module skr_ptc
  import skr_backend_pkg::*;
#(
  parameter int LANES = 5
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // REMAP
  input  logic                        remap_valid,
  input  remap_t                      remap,
  output logic                        remap_advance,
  output logic                        remap_prefetch,

  // PAIR OUTPUT
  input  logic                        out_full,
  output logic                        pair_push,
  output logic [191:0]                pair_word,

  // LANES
  input  logic [LANES-1:0][15:0]      request_tag,
  input  logic [LANES-1:0][1:0]       request_level,
  input  logic [LANES-1:0]            fill_take,
  input  logic [LANES-1:0]            fill_take_guard,
  output logic [LANES-1:0]            kill,
  output walk_t                       restore_walk,
  output logic [31:0]                 restore_id,
  output logic                        restore_guard,
  output logic                        restore_error,
  output logic [LANES-1:0]            lane_done,
  output logic                        fill_valid,
  output logic                        fill_error,
  output logic [31:0]                 fill_id,

  // FILLS, INVALIDATIONS AND SWEEP
  input  logic                        tfill_valid,
  input  logic                        tfill_error,
  input  logic [39:0]                 tfill_frame,
  input  logic [31:0]                 tfill_id,
  input  logic                        tinv_valid,
  input  logic [31:0]                 tinv_id,
  output logic                        tinv_ready,
  input  logic                        sweep_valid,
  input  logic [7:0]                  sweep_addr,
  output logic                        ev_ptc_miss
);

  // FORWARDED FILL
  // Fills are registered here once, so the bank write and every lane see the same cycle.
  logic [39:0] fill_frame;

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_valid <= 1'b0;
    else
      fill_valid <= tfill_valid;
  end

  always_ff @(posedge clk) begin
    fill_error <= tfill_error;
    fill_frame <= tfill_frame;
    fill_id    <= tfill_id;
  end

  // SWEEP
  // The sweep is registered here and runs a cycle behind the sequencer's, which is harmless because
  // nothing reads the PTC before the first request, and keeps the sequencer's flop off the bank
  // ready path to remap.
  logic       sweep_q;
  logic [7:0] sweep_addr_q;

  always_ff @(posedge clk) begin
    sweep_q      <= sweep_valid;
    sweep_addr_q <= sweep_addr;
  end

  // INVALIDATION
  // The entry is read, and cleared only if it still holds the identifier. A fill into the same
  // bank meanwhile sends it back to the read.
  typedef enum logic [1:0] {
    INV_IDLE,
    INV_READ,
    INV_CHECK,
    INV_WRITE
  } inv_state_t;

  inv_state_t  inv_state;
  logic [31:0] inv_id;
  logic [1:0]  inv_bank;
  logic        inv_blocked;
  logic        inv_match;

  assign tinv_ready  = inv_state == INV_IDLE;
  assign inv_bank    = inv_id[1:0];
  assign inv_blocked = fill_valid && !fill_error && fill_id[1:0] == inv_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_state <= INV_IDLE;
    end else begin
      case (inv_state)
        INV_IDLE: begin
          if (tinv_valid) begin
            inv_id    <= tinv_id;
            inv_state <= INV_READ;
          end
        end
        INV_READ: begin
          if (!inv_blocked)
            inv_state <= INV_CHECK;
        end
        INV_CHECK: begin
          if (inv_blocked)
            inv_state <= INV_READ;
          else if (inv_match)
            inv_state <= INV_WRITE;
          else
            inv_state <= INV_IDLE;
        end
        INV_WRITE: begin
          if (inv_blocked)
            inv_state <= INV_READ;
          else
            inv_state <= INV_IDLE;
        end
      endcase
    end
  end

  // BANK ARBITRATION
  // Sweep and fills write first, then the invalidation, then lookups. A lookup whose bank is
  // taken waits in the remap stage.
  logic [3:0]  fill_here;
  logic [3:0]  inv_here;
  logic [3:0]  busy;
  logic [1:0]  data_bank;
  logic [1:0]  guard_bank;
  logic        conflict;
  logic        data_ready;
  logic        guard_ready;
  logic        issue_data;
  logic        issue_guard;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      fill_here[bank] = fill_valid && !fill_error && fill_id[1:0] == 2'(bank);
      inv_here[bank]  = (inv_state == INV_READ || inv_state == INV_WRITE) && inv_bank == 2'(bank);
      busy[bank]      = sweep_q || fill_here[bank] || inv_here[bank];
    end
  end

  assign data_bank   = remap.data_id[1:0];
  assign guard_bank  = remap.guard_id[1:0];
  assign conflict    = remap.data_read && remap.guard_read && data_bank == guard_bank &&
                       remap.data_id[9:2] != remap.guard_id[9:2];
  assign data_ready  = !remap.data_read || !busy[data_bank];
  assign guard_ready = !remap.guard_read || !busy[guard_bank];

  assign remap_advance  = remap_valid && !out_full && data_ready && guard_ready && !conflict;
  assign remap_prefetch = remap_valid && conflict && guard_ready;
  assign issue_data     = remap_advance && remap.data_read;
  assign issue_guard    = (remap_advance || remap_prefetch) && remap.guard_read;

  // BANKS
  logic [3:0]       bank_ce;
  logic [3:0]       bank_we;
  logic [3:0][7:0]  bank_addr;
  logic [3:0][63:0] bank_wdata;
  logic [3:0][63:0] bank_rdata;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_ce[bank]    = 1'b0;
      bank_we[bank]    = 1'b0;
      bank_addr[bank]  = remap.guard_id[9:2];
      bank_wdata[bank] = '0;
      if (sweep_q) begin
        bank_ce[bank]   = 1'b1;
        bank_we[bank]   = 1'b1;
        bank_addr[bank] = sweep_addr_q;
      end else if (fill_here[bank]) begin
        bank_ce[bank]    = 1'b1;
        bank_we[bank]    = 1'b1;
        bank_addr[bank]  = fill_id[9:2];
        bank_wdata[bank] = {1'b1, fill_id[31:10], 1'b0, fill_frame};
      end else if (inv_here[bank]) begin
        bank_ce[bank]   = 1'b1;
        bank_we[bank]   = inv_state == INV_WRITE;
        bank_addr[bank] = inv_id[9:2];
      end else if (issue_data && data_bank == 2'(bank)) begin
        bank_ce[bank]   = 1'b1;
        bank_addr[bank] = remap.data_id[9:2];
      end else if (issue_guard && guard_bank == 2'(bank)) begin
        bank_ce[bank]   = 1'b1;
      end
    end
  end

  skr_sram_256x64 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  skr_sram_256x64 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  skr_sram_256x64 u_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  skr_sram_256x64 u_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  logic [63:0] inv_word;

  assign inv_word  = bank_rdata[inv_bank];
  assign inv_match = inv_word[63:41] == {1'b1, inv_id[31:10]};

  // PT STAGE
  remap_t pt;
  logic   pt_valid;
  logic   pt_prefetch;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pt_valid <= 1'b0;
    else
      pt_valid <= remap_advance || remap_prefetch;
  end

  // The stage copy is taken every cycle and used only while pt_valid is set.
  always_ff @(posedge clk) begin
    pt          <= remap;
    pt_prefetch <= remap_prefetch;
  end

  // PA STAGE
  // A fill written in this cycle answers a read made just before it, as if it had hit.
  logic [LANES-1:0][39:0] last_data;
  logic [LANES-1:0][39:0] last_guard;
  logic [39:0]            reuse_data;
  logic [39:0]            reuse_guard;
  logic                   pt_killed;
  logic                   live;
  logic [63:0]            data_word;
  logic [63:0]            guard_word;
  logic                   data_hit;
  logic                   guard_hit;
  logic                   data_bypass;
  logic                   guard_bypass;
  logic                   data_miss;
  logic                   guard_miss;
  logic                   passed;
  logic [39:0]            data_frame;
  logic [39:0]            guard_frame;

  logic [15:0]            tag;
  logic [1:0]             level;

  // The request's tag and level travel on from here, so that the lane can take a new request
  // as soon as its last piece has passed.
  always_comb begin
    reuse_data  = '0;
    reuse_guard = '0;
    pt_killed   = 1'b0;
    tag         = '0;
    level       = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (pt.lane == LANE_BITS'(lane)) begin
        reuse_data  = reuse_data | last_data[lane];
        reuse_guard = reuse_guard | last_guard[lane];
        pt_killed   = pt_killed | kill[lane];
        tag         = tag | request_tag[lane];
        level       = level | request_level[lane];
      end
    end
  end

  assign live         = pt_valid && !pt_killed;
  assign data_word    = bank_rdata[pt.data_id[1:0]];
  assign guard_word   = bank_rdata[pt.guard_id[1:0]];
  assign data_hit     = data_word[63] && data_word[62:41] == pt.data_id[31:10];
  assign guard_hit    = guard_word[63] && guard_word[62:41] == pt.guard_id[31:10];
  assign data_bypass  = fill_valid && fill_id == pt.data_id;
  assign guard_bypass = fill_valid && fill_id == pt.guard_id;
  assign data_miss    = pt.data_read && !pt_prefetch && !data_hit && !(data_bypass && !fill_error);
  assign guard_miss   = pt.guard_read && !guard_hit && !(guard_bypass && !fill_error);
  assign passed       = live && !data_miss && !guard_miss;

  assign data_frame   = pt.data_reuse ? reuse_data : (data_hit ? data_word[39:0] : fill_frame);
  assign guard_frame  = pt.guard_reuse ? reuse_guard
                      : pt.guard_same ? data_frame
                      : guard_hit ? guard_word[39:0] : fill_frame;

  // PA REGISTER
  // A piece that passed its translations here is older than any later miss, so nothing
  // cancels it after this point.
  typedef struct packed {
    logic [15:0]          tag;
    logic [1:0]           level;
    logic                 error;
    logic [3:0]           code;
    logic                 last;
    logic                 guard_data;
    logic                 guard_on;
    logic                 guard_16;
    logic [15:0]          length;
    logic [20:0]          data_offset;
    logic [20:0]          guard_offset;
    logic [39:0]          data_frame;
    logic [39:0]          guard_frame;
  } resolved_t;

  resolved_t pa;
  logic      pa_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pa_valid <= 1'b0;
    else
      pa_valid <= passed && !pt_prefetch;
  end

  always_ff @(posedge clk) begin
    pa.tag          <= tag;
    pa.level        <= level;
    pa.error        <= pt.error;
    pa.code         <= pt.code;
    pa.last         <= pt.last;
    pa.guard_data   <= pt.guard_data;
    pa.guard_on     <= pt.guard_on;
    pa.guard_16     <= pt.guard_16;
    pa.length       <= pt.length;
    pa.data_offset  <= pt.data_offset;
    pa.guard_offset <= pt.guard_offset;
    pa.data_frame   <= data_frame;
    pa.guard_frame  <= guard_frame;
  end

  // OUT STAGE
  logic [40:0] data_page_base;
  logic [40:0] guard_page_base;
  logic [63:0] data_addr;
  logic [63:0] guard_addr;
  logic [15:0] guard_length;

  assign data_page_base  = {1'b0, pa.data_frame} + 41'(pa.data_offset[20:12]);
  assign guard_page_base = {1'b0, pa.guard_frame} + 41'(pa.guard_offset[20:12]);
  assign data_addr       = {11'd0, data_page_base, pa.data_offset[11:0]};
  assign guard_addr      = pa.guard_on ? {11'd0, guard_page_base, pa.guard_offset[11:0]} : '0;
  assign guard_length    = !pa.guard_on ? 16'd0 : (pa.guard_16 ? 16'd16 : 16'd8);
  assign pair_push       = pa_valid;

  always_comb begin
    if (pa.error)
      pair_word = {pa.tag, 8'd0, pa.code, 2'd0, 1'b0, 1'b1, 160'd0};
    else
      pair_word = {pa.tag, 8'd0, 4'd0, pa.level, pa.guard_data, pa.last,
                   data_addr, guard_addr, pa.length, guard_length};
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      lane_done[lane] = passed && !pt_prefetch && (pt.last || pt.error) && pt.lane == LANE_BITS'(lane);
  end

  // LAST TRANSLATIONS
  // A lane's gate opens on its fill or on any valid step of the lane here. The step's own load
  // condition waits for the translation compare, so it stays inside.
  logic [LANES-1:0] last_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_last
    skr_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_take[lane] || (pt_valid && pt.lane == LANE_BITS'(lane))),
      .test_enable (scan_en),
      .gclk        (last_clk[lane])
    );

    always_ff @(posedge last_clk[lane]) begin
      if (fill_take[lane] && !fill_take_guard[lane])
        last_data[lane] <= fill_frame;
      else if (passed && !pt_prefetch && !pt.error && pt.lane == LANE_BITS'(lane))
        last_data[lane] <= data_frame;

      if (fill_take[lane] && fill_take_guard[lane])
        last_guard[lane] <= fill_frame;
      else if (passed && (pt_prefetch || (!pt.error && pt.guard_on)) && pt.lane == LANE_BITS'(lane))
        last_guard[lane] <= guard_frame;
    end
  end

  // MISS
  // A miss restores its lane from the step's copy of the loop state, one cycle later, so every
  // younger step of that lane is still behind it and is cancelled by the same kill.
  logic                 miss_valid;
  logic [LANE_BITS-1:0] miss_lane;

  always_ff @(posedge clk) begin
    if (!rst_n)
      miss_valid <= 1'b0;
    else
      miss_valid <= live && (data_miss || guard_miss);
  end

  always_ff @(posedge clk) begin
    miss_lane     <= pt.lane;
    restore_walk  <= pt.walk;
    restore_guard <= !data_miss;
    restore_id    <= data_miss ? pt.data_id : pt.guard_id;
    restore_error <= data_miss ? data_bypass && fill_error : guard_bypass && fill_error;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      kill[lane] = miss_valid && miss_lane == LANE_BITS'(lane);
  end

  assign ev_ptc_miss = miss_valid;

endmodule
