// Shared sizes and transfer formats of the tracker.
package eft_pkg;

  localparam int TRACKS_PER_LANE = 16;
  localparam int SLOT_W = 7;                // slot numbers up to 80 tracks
  localparam int MACROS_PER_LANE = 4;

  // DISPATCH QUEUE ENTRY
  typedef struct packed {
    logic        is_clear;                  // clear token, else an event
    logic [31:0] ts;
    logic [11:0] x;
    logic [11:0] y;
    logic [15:0] hit;                       // local tracks hit by the event
    logic [15:0] close;                     // local tracks whose batch ends after it
    logic [1:0]  sweep;                     // 0 none, 1 one step, 2 clear all, before the event
    logic [3:0]  trk;                       // clear: local track
    logic        act;                       // clear: track active afterwards
    logic [1:0]  gen;                       // clear: generation afterwards
    logic [11:0] ox;                        // clear: patch origin
    logic [11:0] oy;
  } lane_entry_t;

  // CLOSED BATCH
  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [1:0]        gen;
    logic [20:0]       sxx;
    logic [20:0]       syy;
    logic [21:0]       sxy;                 // signed
    logic [15:0]       sx;                  // signed
    logic [15:0]       sy;                  // signed
    logic [7:0]        sw;
    logic [6:0]        n;
    logic [9:0]        su;
    logic [9:0]        sv;
    logic [31:0]       tlast;
  } batch_t;

  // SOLVER COMMAND
  typedef enum logic [1:0] {
    CMD_SEED   = 2'd0,
    CMD_SPLIT  = 2'd1,
    CMD_RETIRE = 2'd2
  } cmd_op_t;

  typedef struct packed {
    cmd_op_t           op;
    logic [SLOT_W-1:0] slot;
    logic [11:0]       ox;
    logic [11:0]       oy;
    logic [SLOT_W-1:0] parent;              // split only
    logic [1:0]        reason;              // retire only: 1 inactivity, 2 host
  } cmd_t;

  // PENDING CHANGE, SOLVER TO MATCH STAGE
  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic              act;
    logic [1:0]        gen;
    logic [11:0]       ox;
    logic [11:0]       oy;
  } change_t;

  // SOLVER NOTICE TO TRACK MANAGER
  typedef enum logic {
    NOTE_FREED = 1'b0,
    NOTE_SPLIT = 1'b1
  } note_kind_t;

  // UPDATE WORD KINDS
  localparam logic [1:0] KIND_UPDATE = 2'd0;
  localparam logic [1:0] KIND_SEED   = 2'd1;
  localparam logic [1:0] KIND_RETIRE = 2'd2;
  localparam logic [1:0] KIND_SPLIT  = 2'd3;

  localparam logic [1:0] REASON_RESIDUAL   = 2'd0;
  localparam logic [1:0] REASON_INACTIVITY = 2'd1;
  localparam logic [1:0] REASON_HOST       = 2'd2;

  // MEMORY BIST COMMAND, BROADCAST TO EVERY WRAPPER
  typedef enum logic [1:0] {
    BIST_IDLE  = 2'd0,
    BIST_WRITE = 2'd1,
    BIST_READ  = 2'd2
  } bist_op_t;

  typedef struct packed {
    logic       sel;                        // wrappers take the BIST side
    logic       clear;                      // clear the sticky fail bits
    bist_op_t   op;
    logic [6:0] addr;
    logic       value;                      // write data or expected read data, every bit
  } bist_cmd_t;

  // CONFIGURATION, CORE COPY
  typedef struct packed {
    logic [1:0]  pol;
    logic [6:0]  batch_size;                // clamped to 16..64 by the receiver
    logic [23:0] batch_age;
    logic [14:0] window;
    logic [2:0]  shift;
    logic [31:0] timeout;
    logic [11:0] resid_split;
    logic [11:0] resid_retire;
  } config_t;

endpackage
