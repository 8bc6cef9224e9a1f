// Shared widths, command codes and register addresses of Hsinchu-ZFP.
package zfp_pkg;

  // NUMBER FORMATS
  localparam int H_W    = 12;  // channel I or Q, LSB 2^-11
  localparam int V_W    = 16;  // running vector and weight, LSB 2^-11
  localparam int S_W    = 32;  // lane inner product, LSB 2^-22
  localparam int PS_W   = 24;  // partial sum on ps_, LSB 2^-14
  localparam int E_W    = 20;  // error on er_, LSB 2^-12
  localparam int NL_W   = 27;  // lane partial norm
  localparam int N_W    = 29;  // layer norm
  localparam int M_W    = 16;  // reciprocal-norm mantissa
  localparam int P_W    = 5;   // reciprocal-norm exponent
  localparam int G_W    = 18;  // gain

  // SIZES
  localparam int LANES      = 2;   // complex MAC lanes per lane partition
  localparam int LAYERS     = 8;
  localparam int COLUMNS    = 8;
  localparam int SWEEPS     = 3;
  localparam int STEP_CYCLES = 16 / LANES;
  localparam int RB_BEATS   = 128;

  // STEP COMMAND CODES
  localparam logic [1:0] OP_NONE   = 2'd0;
  localparam logic [1:0] OP_STEP   = 2'd1;
  localparam logic [1:0] OP_NORM   = 2'd2;
  localparam logic [1:0] OP_GATHER = 2'd3;

  // SCHEDULER SLOTS
  localparam logic [2:0] SLOT_STEP   = 3'd0;
  localparam logic [2:0] SLOT_GATHER = 3'd2;
  localparam logic [2:0] SLOT_NORM   = 3'd4;
  localparam logic [2:0] SLOT_ERROR  = 3'd6;

  // BROADCAST KINDS
  localparam logic ER_ERROR = 1'b0;
  localparam logic ER_RNORM = 1'b1;

  // RING FRAME
  localparam int FRAME_W  = 84;
  localparam int ADDR_W   = 14;
  localparam int DATA_W   = 64;
  localparam logic [1:0] RING_NOP   = 2'd0;
  localparam logic [1:0] RING_READ  = 2'd1;
  localparam logic [1:0] RING_WRITE = 2'd2;

  // STATION KINDS
  localparam logic [7:0] KIND_TOP   = 8'd0;
  localparam logic [7:0] KIND_LANE  = 8'd1;
  localparam logic [7:0] KIND_COORD = 8'd2;

  // REGISTER ADDRESSES
  localparam logic [13:0] REG_ID           = 14'h0000;
  localparam logic [13:0] REG_SCRATCH      = 14'h0001;
  localparam logic [13:0] REG_STATUS       = 14'h0010;  // top, lane
  localparam logic [13:0] REG_FRAME_ERRORS = 14'h0011;  // top
  localparam logic [13:0] REG_RB_IN        = 14'h0012;  // top
  localparam logic [13:0] REG_RB_OUT       = 14'h0013;  // top
  localparam logic [13:0] REG_CONTROL      = 14'h0010;  // coordinator
  localparam logic [13:0] REG_HALT_COUNT   = 14'h0011;  // coordinator
  localparam logic [13:0] REG_COORD_STATUS = 14'h0012;  // coordinator
  localparam logic [13:0] REG_RB_DONE      = 14'h0013;  // coordinator

  localparam logic [63:0] ID_BASE = 64'h5A46_5000_0000_0100;

endpackage
