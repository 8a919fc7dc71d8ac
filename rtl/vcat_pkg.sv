// Shared sizes, LCAS control codes and register offsets of the VCAT sink.
package vcat_pkg;

  // GROUP
`ifdef VCAT_TWELVE
  localparam int MEMBERS = 12;               // the derivative vcat_sink_twelve
`else
  localparam int MEMBERS = 11;               // nearer the planned cell count than 12
`endif

  // FRAME AND MEMORY
  localparam int FRAME_WORDS = 476;          // 32-byte words in one member's frame
  localparam int MFI_SPAN = 256 * FRAME_WORDS; // positions before the MFI wraps

  // FAILURE TIMERS
  localparam int STALL_LIMIT = 256;          // cycles a member may hold up the stream
  localparam int SOF_TIMEOUT = 16384;        // cycles without a frame start

  // LCAS CTRL CODES
  localparam logic [3:0] CTRL_FIXED = 4'b0000;
  localparam logic [3:0] CTRL_ADD = 4'b0001;
  localparam logic [3:0] CTRL_NORM = 4'b0010;
  localparam logic [3:0] CTRL_EOS = 4'b0011;
  localparam logic [3:0] CTRL_IDLE = 4'b0101;
  localparam logic [3:0] CTRL_DNU = 4'b1111;

  // REGISTER OFFSETS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_MEMBER_EN = 12'h004;
  localparam logic [11:0] REG_DELAY_LIMIT = 12'h008;
  localparam logic [11:0] REG_SCRATCH = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_STATUS = 12'h018;
  localparam logic [11:0] REG_MEMBER_STATUS = 12'h01C;
  localparam logic [11:0] REG_CRC_ERRORS = 12'h020;
  localparam logic [11:0] REG_MFI_ERRORS = 12'h024;
  localparam logic [11:0] REG_MAP_LOW = 12'h028;
  localparam logic [11:0] REG_MAP_HIGH = 12'h02C;
  localparam logic [11:0] REG_MEMBER_BASE = 12'h040;

endpackage
