// The kernel length is set per level (pqi7 builds with PQI_KERNEL_TAPS=7)
`ifndef PQI_KERNEL_TAPS
`define PQI_KERNEL_TAPS 9
`endif

package pqi_pkg;

  // Sizing
  parameter int KERNEL_TAPS = `PQI_KERNEL_TAPS;
  parameter int KERNEL_HALF = KERNEL_TAPS / 2;
  parameter int KERNEL_COEFS = KERNEL_HALF + 1;
  parameter int STORED_ROWS = KERNEL_TAPS - 1;

  // Widths
  parameter int COL_W = 12;
  parameter int ROW_W = 16;
  parameter int FRAME_W = 8;
  parameter int DIFF_W = 13;
  parameter int FILT_W = 15;
  parameter int COEF_W = 12;
  parameter int WEIGHT_W = 8;
  parameter int SCORE_W = 16;
  parameter int WIDTH_W = 13;
  parameter int LABEL_W = 7;
  parameter int ROW_TAG_W = 3;
  parameter int COUNTERS = 7;

  // Counter event order, as in the register map
  parameter int EV_REF_MISSING = 0;
  parameter int EV_LINE_LENGTH = 1;
  parameter int EV_RUN_OVERFLOW = 2;
  parameter int EV_BLOB_OVERFLOW = 3;
  parameter int EV_FIFO_OVERFLOW = 4;
  parameter int EV_RECORDS = 5;
  parameter int EV_FRAMES = 6;

endpackage
