// ==========================================================================
// alunite_pkg.sv
// Shared sizes of both levels
// ==========================================================================

package alunite_pkg;

  // ------------------------------------------------------------------------
  // Size parameter
  // ------------------------------------------------------------------------
  parameter int WINDOWS        = 4;

  // ------------------------------------------------------------------------
  // Fixed figures
  // ------------------------------------------------------------------------
  parameter int LANES          = 8;
  parameter int SAMPLES        = 4;
  parameter int SAMPLE_BITS    = 7;
  parameter int OUT_BITS       = 9;
  parameter int SYMBOL_BITS    = 8;
  parameter int WINDOW_SYMBOLS = 5;
  parameter int WINDOW_BITS    = WINDOW_SYMBOLS * SYMBOL_BITS;
  parameter int TAP_BITS       = 28;
  parameter int COEF_BITS      = 12;
  parameter int PROBE_BITS     = 22;
  parameter int MARKER_PERIOD  = 128;
  parameter int DESKEW_MAX     = 71;
  parameter int ALIGN_MARGIN   = 16;
  parameter int DELAY_MAX      = 3999;
  parameter int LMS_LOOP       = 10;
  parameter int BUS_TO_OUT     = 9;
  parameter int CONFIG_TO_OUT  = 16;
  parameter int SCAN_CHAINS    = 20;

endpackage
