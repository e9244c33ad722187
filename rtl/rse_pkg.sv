// Centralia-RSE shared parameters

package rse_pkg;

  // store geometry
  localparam int STORE_REGS  = 2048;
  localparam int BANKS       = 8;
  localparam int BANK_ROWS   = 256;
  localparam int LANES       = 4;
  localparam int REG_BITS    = 65;
  localparam int POS_BITS    = 16;
  localparam int SLOT_BITS   = 11;
  localparam int ROW_BITS    = 8;

  // branch/frame port
  localparam int TAG_BITS    = 5;
  localparam int TAGS        = 32;
  localparam int FRAME_BITS  = 7;

  // branch operations
  localparam logic [1:0] OP_BRANCH = 2'd0;
  localparam logic [1:0] OP_CALL   = 2'd1;
  localparam logic [1:0] OP_RETURN = 2'd2;
  localparam logic [1:0] OP_FRAME  = 2'd3;

  // L2 channel
  localparam int ADDR_BITS   = 48;
  localparam int BEAT_BITS   = 256;
  localparam int L2_MAX_READS = 16;

  // Distance above an access's base of the position that lane t holds
  // A working-file beat puts each position in the lane of its low two bits, and
  // an L2 beat keeps the order of its slots.
  function automatic logic [1:0] lane_step(input logic [1:0] lane, input logic [1:0] base_low,
                                           input logic to_wf);
    return to_wf ? 2'(lane - base_low) : lane;
  endfunction

endpackage
