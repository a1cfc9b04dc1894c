// Print-defect scoring unit, one 4,096-column camera segment. The seven-tap
// level builds it as pqi7 (define PQI7). Both names are written out, because
// sign-off's mutant check finds the top module by its literal name.
`ifdef PQI7
module pqi7
`else
module pqi
`endif
  import pqi_pkg::*;
(
  input  logic        clk,
  input  logic        axil_clk,
  input  logic        rst_n,
  input  logic        axil_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic        cam_valid,
  input  logic        cam_sof,
  input  logic        cam_sol,
  input  logic [35:0] cam_data,

  input  logic        ref_valid,
  output logic        ref_ready,
  input  logic        ref_sof,
  input  logic        ref_sol,
  input  logic [35:0] ref_data,

  output logic        rec_tvalid,
  input  logic        rec_tready,
  output logic [63:0] rec_tdata,
  output logic        rec_tlast,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp
);

  localparam int KERNEL_BITS = 3 * KERNEL_COEFS * COEF_W;
  localparam int TAP_BITS = KERNEL_TAPS * 3 * DIFF_W;

  // Resets
  logic rst_core_n;
  logic rst_axil_n;

  pqi_rst_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_core_n)
  );

  pqi_rst_sync u_rst_axil (
    .clk       (axil_clk),
    .rst_n_in  (axil_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_axil_n)
  );

  // The stream alignment is cleared only while both resets are low. The
  // axil_clk reset is read in the clk domain over a timed path.
  logic rst_align_n;

  assign rst_align_n = rst_core_n | rst_axil_n;

  // Active settings
  logic [WIDTH_W-1:0]      cfg_active_width;
  logic [KERNEL_BITS-1:0]  cfg_kernel;
  logic [3*WEIGHT_W-1:0]   cfg_weights;
  logic [SCORE_W-1:0]      cfg_thresh_low;
  logic [SCORE_W-1:0]      cfg_thresh_high;
  logic [7:0]              cfg_min_area;
  logic                    commit_ready;
  logic                    commit_resize;
  logic                    commit_take;
  logic                    cfg_loaded;
  logic [COUNTERS-1:0]     events;

  // Input stage to line buffer
  logic                    in_valid;
  logic                    in_sol;
  logic                    in_sof;
  logic                    in_line_end;
  logic                    in_line_short;
  logic [COL_W-1:0]        in_col;
  logic [ROW_W-1:0]        in_row;
  logic [FRAME_W-1:0]      in_frame;
  logic                    in_epoch;
  logic [3*DIFF_W-1:0]     in_pixel;
  logic                    ref_ready_q;

  pqi_input u_input (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .rst_align_n      (rst_align_n),
    .cam_valid        (cam_valid),
    .cam_sof          (cam_sof),
    .cam_sol          (cam_sol),
    .cam_data         (cam_data),
    .ref_valid        (ref_valid),
    .ref_ready_q      (ref_ready_q),
    .ref_sof          (ref_sof),
    .ref_sol          (ref_sol),
    .ref_data         (ref_data),
    .cfg_active_width (cfg_active_width),
    .commit_ready     (commit_ready),
    .commit_resize    (commit_resize),
    .commit_take      (commit_take),
    .in_valid         (in_valid),
    .in_sol           (in_sol),
    .in_sof           (in_sof),
    .in_line_end      (in_line_end),
    .in_line_short    (in_line_short),
    .in_col           (in_col),
    .in_row           (in_row),
    .in_frame         (in_frame),
    .in_epoch         (in_epoch),
    .in_pixel         (in_pixel),
    .ev_ref_missing   (events[EV_REF_MISSING]),
    .ev_line_length   (events[EV_LINE_LENGTH]),
    .ev_frame         (events[EV_FRAMES])
  );

  // The reference ready is cut by the reset after its register
  assign ref_ready = ref_ready_q & rst_core_n;

  // Line buffer to vertical filter
  logic                    lb_valid;
  logic                    lb_sol;
  logic [COL_W-1:0]        lb_col;
  logic [ROW_W-1:0]        lb_row;
  logic [FRAME_W-1:0]      lb_frame;
  logic                    lb_epoch;
  logic [TAP_BITS-1:0]     lb_taps;

  pqi_linebuf u_linebuf (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .test_mode     (test_mode),
    .in_valid      (in_valid),
    .in_sol        (in_sol),
    .in_sof        (in_sof),
    .in_line_end   (in_line_end),
    .in_line_short (in_line_short),
    .in_col        (in_col),
    .in_row        (in_row),
    .in_frame      (in_frame),
    .in_epoch      (in_epoch),
    .in_pixel      (in_pixel),
    .lb_valid      (lb_valid),
    .lb_sol        (lb_sol),
    .lb_col        (lb_col),
    .lb_row        (lb_row),
    .lb_frame      (lb_frame),
    .lb_epoch      (lb_epoch),
    .lb_taps       (lb_taps)
  );

  // Vertical filter
  logic                    vf_valid;
  logic                    vf_sol;
  logic [COL_W-1:0]        vf_col;
  logic [ROW_W-1:0]        vf_row;
  logic [FRAME_W-1:0]      vf_frame;
  logic                    vf_epoch;
  logic [3*FILT_W-1:0]     vf_pixel;

  pqi_vfilter u_vfilter (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .cfg_kernel (cfg_kernel),
    .lb_valid   (lb_valid),
    .lb_sol     (lb_sol),
    .lb_col     (lb_col),
    .lb_row     (lb_row),
    .lb_frame   (lb_frame),
    .lb_epoch   (lb_epoch),
    .lb_taps    (lb_taps),
    .vf_valid   (vf_valid),
    .vf_sol     (vf_sol),
    .vf_col     (vf_col),
    .vf_row     (vf_row),
    .vf_frame   (vf_frame),
    .vf_epoch   (vf_epoch),
    .vf_pixel   (vf_pixel)
  );

  // Horizontal filter
  logic                    hf_valid;
  logic                    hf_sol;
  logic [COL_W-1:0]        hf_col;
  logic [ROW_W-1:0]        hf_row;
  logic [FRAME_W-1:0]      hf_frame;
  logic                    hf_epoch;
  logic [3*FILT_W-1:0]     hf_pixel;

  pqi_hfilter u_hfilter (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .cfg_kernel (cfg_kernel),
    .vf_valid   (vf_valid),
    .vf_sol     (vf_sol),
    .vf_col     (vf_col),
    .vf_row     (vf_row),
    .vf_frame   (vf_frame),
    .vf_epoch   (vf_epoch),
    .vf_pixel   (vf_pixel),
    .hf_valid   (hf_valid),
    .hf_sol     (hf_sol),
    .hf_col     (hf_col),
    .hf_row     (hf_row),
    .hf_frame   (hf_frame),
    .hf_epoch   (hf_epoch),
    .hf_pixel   (hf_pixel)
  );

  // Score
  logic                    sc_valid;
  logic                    sc_sol;
  logic [COL_W-1:0]        sc_col;
  logic [ROW_W-1:0]        sc_row;
  logic [FRAME_W-1:0]      sc_frame;
  logic [SCORE_W-1:0]      sc_score;
  logic                    sc_weak;
  logic                    sc_strong;
  logic                    sc_new_epoch;

  pqi_score u_score (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .test_mode       (test_mode),
    .cfg_weights     (cfg_weights),
    .cfg_thresh_low  (cfg_thresh_low),
    .cfg_thresh_high (cfg_thresh_high),
    .cfg_loaded      (cfg_loaded),
    .hf_valid        (hf_valid),
    .hf_sol          (hf_sol),
    .hf_col          (hf_col),
    .hf_row          (hf_row),
    .hf_frame        (hf_frame),
    .hf_epoch        (hf_epoch),
    .hf_pixel        (hf_pixel),
    .sc_valid        (sc_valid),
    .sc_sol          (sc_sol),
    .sc_col          (sc_col),
    .sc_row          (sc_row),
    .sc_frame        (sc_frame),
    .sc_score        (sc_score),
    .sc_weak         (sc_weak),
    .sc_strong       (sc_strong),
    .sc_new_epoch    (sc_new_epoch)
  );

  // Blob extractor
  logic                    push_valid;
  logic                    push_ready;
  logic                    fifo_full;
  logic [127:0]            push_record;

  pqi_blob u_blob (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .sc_valid         (sc_valid),
    .sc_sol           (sc_sol),
    .sc_col           (sc_col),
    .sc_row           (sc_row),
    .sc_frame         (sc_frame),
    .sc_score         (sc_score),
    .sc_weak          (sc_weak),
    .sc_strong        (sc_strong),
    .sc_new_epoch     (sc_new_epoch),
    .cfg_min_area     (cfg_min_area),
    .push_valid       (push_valid),
    .push_ready       (push_ready),
    .fifo_full        (fifo_full),
    .push_record      (push_record),
    .ev_run_overflow  (events[EV_RUN_OVERFLOW]),
    .ev_blob_overflow (events[EV_BLOB_OVERFLOW]),
    .ev_fifo_overflow (events[EV_FIFO_OVERFLOW])
  );

  // Record output
  logic rec_tvalid_q;

  pqi_recout u_recout (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .push_valid       (push_valid),
    .push_ready       (push_ready),
    .fifo_full        (fifo_full),
    .push_record      (push_record),
    .ev_fifo_overflow (events[EV_FIFO_OVERFLOW]),
    .rec_tvalid_q     (rec_tvalid_q),
    .rec_tready       (rec_tready),
    .rec_tdata        (rec_tdata),
    .rec_tlast        (rec_tlast),
    .ev_record        (events[EV_RECORDS])
  );

  assign rec_tvalid = rec_tvalid_q & rst_core_n;

  // Registers and counters
  logic axil_awready_q;
  logic axil_wready_q;
  logic axil_bvalid_q;
  logic axil_arready_q;
  logic axil_rvalid_q;

  pqi_csr u_csr (
    .clk              (clk),
    .axil_clk         (axil_clk),
    .rst_core_n       (rst_core_n),
    .rst_axil_n       (rst_axil_n),
    .test_mode        (test_mode),
    .axil_awvalid     (axil_awvalid),
    .axil_awready_q   (axil_awready_q),
    .axil_awaddr      (axil_awaddr),
    .axil_wvalid      (axil_wvalid),
    .axil_wready_q    (axil_wready_q),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_bvalid_q    (axil_bvalid_q),
    .axil_bready      (axil_bready),
    .axil_bresp       (axil_bresp),
    .axil_arvalid     (axil_arvalid),
    .axil_arready_q   (axil_arready_q),
    .axil_araddr      (axil_araddr),
    .axil_rvalid_q    (axil_rvalid_q),
    .axil_rready      (axil_rready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .cfg_active_width (cfg_active_width),
    .cfg_kernel       (cfg_kernel),
    .cfg_weights      (cfg_weights),
    .cfg_thresh_low   (cfg_thresh_low),
    .cfg_thresh_high  (cfg_thresh_high),
    .cfg_min_area     (cfg_min_area),
    .commit_ready     (commit_ready),
    .commit_resize    (commit_resize),
    .commit_take      (commit_take),
    .cfg_loaded       (cfg_loaded),
    .events           (events)
  );

  assign axil_awready = axil_awready_q & rst_axil_n;
  assign axil_wready = axil_wready_q & rst_axil_n;
  assign axil_bvalid = axil_bvalid_q & rst_axil_n;
  assign axil_arready = axil_arready_q & rst_axil_n;
  assign axil_rvalid = axil_rvalid_q & rst_axil_n;

  // Scan chains are stitched in the layout; the ports stand here so that the
  // netlist and the RTL keep one port list.
  assign scan_out = '0;

endmodule
