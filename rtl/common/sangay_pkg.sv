// Shared constants and record types of the image.
package sangay_pkg;

  // LINK
  localparam logic [15:0] SYNC = 16'h5A3C;
  localparam logic [3:0]  FT_TU = 4'd1, FT_TABLE = 4'd2, FT_IDLE = 4'd3, FT_LINKCTL = 4'd4;
  localparam int          MAX_LENGTH = 344;
  localparam int          GAP_LIMIT = 512;
  localparam int          STATUS_PERIOD = 256;
  localparam logic [31:0] TRAIN_NIBBLES = 32'h74D6_4A95;   // word k of the period in bits 4k+3:4k

  // RESULT STATUS
  localparam logic [3:0] ST_OK = 4'd0, ST_OK_EMPTY = 4'd1, ST_ABORT_LINK = 4'd2,
                         ST_ABORT_TABLE = 4'd3, ST_ABORT_LANE = 4'd4, ST_ABORT_HEADER = 4'd5,
                         ST_TABLE_OK = 4'd6, ST_TABLE_FAIL = 4'd7;

  // TABLE LAYOUT
  localparam int CONTEXTS = 166;
  localparam int TABLE_SLOTS = 332;
  localparam int CTX_SIG = 0, CTX_SIG_CHROMA = 12, CTX_GT1 = 20, CTX_PAR = 52, CTX_GT3 = 84;
  localparam int CTX_LAST_X = 116, CTX_LAST_X_CHROMA = 136, CTX_LAST_Y = 139, CTX_LAST_Y_CHROMA = 159;
  localparam int CTX_SB = 162, CTX_SB_CHROMA = 164;

  // WINDOW
  localparam int WINDOW_UNITS = 12288;
  localparam int WINDOW_FRAMES = 512;
  localparam int STORE_WORDS = 4096;
  localparam int LANES = 6;

  // LANE INTERFACE
  localparam int LANE_PIPE = 1;            // register stages between core and lane edges, each way
  localparam int FIELD_BITS = 165;         // RESULT fields and ran_out on the copy bus

  // Job handed to a lane
  typedef struct packed {
    logic [8:0]  slot;          // reorder slot
    logic [15:0] seq;
    logic        bank;
    logic [2:0]  log2w;
    logic [2:0]  log2h;
    logic [2:0]  log2cw;
    logic [2:0]  log2ch;
    logic [1:0]  comp;
    logic [5:0]  qp;
    logic [15:0] qscale;
    logic [23:0] lambda;
  } lane_job_t;

  // Result returned by a lane
  typedef struct packed {
    logic [8:0]  slot;
    logic        empty;         // OK_EMPTY
    logic        ran_out;       // the scan ran out of budget (counter only)
    logic [4:0]  last_x;
    logic [4:0]  last_y;
    logic [10:0] ctx_bins;
    logic [29:0] bits;
    logic [47:0] distortion;
    logic [63:0] csbf;          // raster order of the subblock grid
  } lane_result_t;

endpackage
