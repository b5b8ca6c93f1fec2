// ============================================================================
// rsm_pkg.sv  Reassembler constants and field widths
// ============================================================================

package rsm_pkg;

  // ---------------------------------------------------------------- PB format
  localparam int PB_WORDS        = 130;
  localparam int PB_BODY_WORDS   = 128;
  localparam int PB_BODY_BYTES   = 512;
  localparam int WINDOW_SLOTS    = 32;
  localparam int STAGING_SLOTS   = 3;
  localparam int BURSTS_PER_PB   = 8;
  localparam int BEATS_PER_BURST = 4;

  // ---------------------------------------------------------------- verdicts
  localparam logic [2:0] VERDICT_ACCEPTED      = 3'd0;
  localparam logic [2:0] VERDICT_DUPLICATE     = 3'd1;
  localparam logic [2:0] VERDICT_AHEAD         = 3'd2;
  localparam logic [2:0] VERDICT_NO_WINDOW     = 3'd3;
  localparam logic [2:0] VERDICT_CRC_ERROR     = 3'd4;
  localparam logic [2:0] VERDICT_FRAMING_ERROR = 3'd5;
  localparam logic [2:0] VERDICT_BAD_STATION   = 3'd6;
  localparam logic [2:0] VERDICT_LANE_DISABLED = 3'd7;

  // ---------------------------------------------------------------- window events
  localparam logic WINDOW_OPENED    = 1'b0;
  localparam logic WINDOW_DISCARDED = 1'b1;

  // ---------------------------------------------------------------- release read limits
  // Every byte limit of a release turn is 10 modulo 16 (a multiple of 512
  // less 6, or a beat start plus 10). The limit registers hold bits 15:4
  // only, so that no register bit is a constant that synthesis removes.
  localparam logic [3:0] LIMIT_LOW = 4'hA;

endpackage
