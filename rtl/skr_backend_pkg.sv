// Types shared by the split lanes, the remap stage and the page translation cache.
package skr_backend_pkg;

  localparam int ADDR_BITS = 44;   // key addresses and level-2 wire offsets
  localparam int LANE_BITS = 3;

  // Walk phases at level 2
  localparam logic [1:0] PHASE_DATA  = 2'd0;
  localparam logic [1:0] PHASE_GUARD = 2'd1;
  localparam logic [1:0] PHASE_PAIR  = 2'd2;

  // Error codes of the pair word
  localparam logic [3:0] ERROR_OUT_OF_BOUNDS = 4'd3;
  localparam logic [3:0] ERROR_FILL          = 4'd4;

  // Direct key fields, in the order of context bits 125:32
  typedef struct packed {
    logic [4:0]  shift;
    logic [31:0] page_list;
    logic [39:0] length;
    logic [16:0] start;            // 16-byte units
  } key_t;

  // Loop state of a lane with its next piece already sized, copied into every step so that a
  // miss can restore it. Distances are kept to the last byte before an edge, one less than the
  // bytes left, so that setting them up needs no subtraction.
  typedef struct packed {
    logic [15:0]          piece_last;      // next piece, bytes minus one
    logic                 hit_remain;      // next piece ends its range
    logic                 hit_block;       // next piece ends its inner block
    logic                 hit_page;        // next piece ends its data page
    logic                 rides;           // the inner block's guard rides on the next piece
    logic                 last;            // next piece is the last of the request
    logic                 guard_same;      // that guard lies on the next piece's data page
    logic [15:0]          remain_last;     // to the last byte of the current range
    logic [11:0]          block_last;      // to the last byte of the inner block
    logic [20:0]          page_last;       // to the last byte of the data page
    logic [20:0]          guard_page_last; // from the guard to the last byte of its page
    logic [ADDR_BITS-1:0] data_addr;       // key address of the data position
    logic [ADDR_BITS-1:0] guard_addr;      // key address of the inner block's guard
    logic                 data_known;      // last data translation covers data_addr
    logic                 guard_known;     // last guard translation covers guard_addr
    logic [1:0]           phase;
    logic [15:0]          request_left;    // bytes after the current level-1 range
    logic [12:0]          gap;             // level-1 block bytes after the current data range
    logic [ADDR_BITS-1:0] outer_end;       // level-2 wire offset of the level-1 guard
    logic [ADDR_BITS-1:0] outer_guard;     // key address of a separate level-1 guard
  } walk_t;

  // One piece as it leaves a lane
  typedef struct packed {
    logic        error;
    logic [3:0]  code;
    logic        last;
    logic        guard_data;
    logic        outer_pair;   // separate level-1 guard, data in C2
    logic        guard_on;
    logic        guard_16;
    logic        wire_check;
    logic [13:0] wire_offset;  // end of the level-1 range from outer_end, signed
    logic [ADDR_BITS-1:0] address;  // key address of the piece's data
    walk_t       walk;
  } step_t;

  // One piece after remap
  typedef struct packed {
    logic [LANE_BITS-1:0] lane;
    logic                 error;
    logic [3:0]           code;
    logic                 last;
    logic                 guard_data;
    logic                 guard_on;
    logic                 guard_16;
    logic [15:0]          length;
    logic                 data_read;
    logic                 data_reuse;
    logic                 guard_read;
    logic                 guard_reuse;
    logic                 guard_same;
    logic [31:0]          data_id;
    logic [20:0]          data_offset;
    logic [31:0]          guard_id;
    logic [20:0]          guard_offset;
    walk_t                walk;
  } remap_t;

endpackage
