package eac_pkg;

  // Field widths
  localparam int KEY_W  = 36;
  localparam int TAG_W  = 28;
  localparam int WORD_W = 64;
  localparam int MAP_W  = 48;
  localparam int ID_W   = 6;
  localparam int GEN_W  = 6;
  localparam int SEND_W = 112;
  localparam int FILL_W = 96;
  localparam int MISS_W = 48;

  // Pipeline operation kinds
  localparam logic [2:0] OP_NONE   = 3'd0;
  localparam logic [2:0] OP_LOOKUP = 3'd1;
  localparam logic [2:0] OP_FILL   = 3'd2;
  localparam logic [2:0] OP_INVAL  = 3'd3;
  localparam logic [2:0] OP_FLUSH  = 3'd4;
  localparam logic [2:0] OP_SWEEP  = 3'd5;

  // Counter events, in register order from 0x0100
  localparam int EV_LOOKUP       = 0;
  localparam int EV_HIT          = 1;
  localparam int EV_MISS         = 2;
  localparam int EV_JOIN         = 3;
  localparam int EV_FILL_USED    = 4;
  localparam int EV_FILL_DROPPED = 5;
  localparam int EV_INVAL        = 6;
  localparam int EV_PARITY       = 7;
  localparam int EV_REPLAY       = 8;
  localparam int EV_REREQUEST    = 9;
  localparam int NUM_EVENTS      = 10;

endpackage
