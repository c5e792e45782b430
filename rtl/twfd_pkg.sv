// ============================================================================
// twfd_pkg.sv  Shared constants of the fault detector
// ============================================================================

package twfd_pkg;

  // Sizes
  localparam int CHANNELS      = 16;
  localparam int TERMINALS     = 8;
  localparam int LEVEL_LATENCY = 8;
  localparam int STAMP_BITS    = 48;

  // Input word types
  localparam logic [1:0] IN_SAMPLE  = 2'b00;
  localparam logic [1:0] IN_WRITE   = 2'b01;
  localparam logic [1:0] IN_COMMAND = 2'b10;

  // Commands
  localparam logic [3:0] CMD_COMMIT  = 4'd0;
  localparam logic [3:0] CMD_CLEAR   = 4'd1;
  localparam logic [3:0] CMD_ARM     = 4'd2;
  localparam logic [3:0] CMD_READOUT = 4'd3;
  localparam logic [3:0] CMD_STATUS  = 4'd4;

  // Event stream word types
  localparam logic [3:0] EV_HEADER   = 4'h1;
  localparam logic [3:0] EV_STAMP    = 4'h2;
  localparam logic [3:0] EV_DECISION = 4'h3;
  localparam logic [3:0] EV_LOOKBACK = 4'h4;
  localparam logic [3:0] EV_STATUS   = 4'h5;
  localparam logic [3:0] EV_BIST     = 4'h6;

  // Status counters
  localparam int CNT_FILL          = 0;
  localparam int CNT_REPEAT        = 1;
  localparam int CNT_DISCARD       = 2;
  localparam int CNT_REFUSED       = 3;
  localparam int CNT_MALFORMED     = 4;
  localparam int CNT_DECISION_DROP = 5;
  localparam int CNT_REPLACED      = 6;
  localparam int CNT_LINK_DRAIN    = 7;
  localparam int CNT_TX_DROP       = 8;
  localparam int CNT_LEVEL_DROP    = 8;

endpackage
