// Blob extractor. Runs of weak pixels are built and labelled in the pixel
// stream, their features are summed per label in the feature table, and a
// blob that no run of the next row reaches is closed and, if strong and at
// least MIN_AREA pixels large, sent to the record FIFO. Labels that merge are
// joined in an alias table at once and their table entries are folded later
// in free table slots.
module pqi_blob
  import pqi_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 sc_valid,
  input  logic                 sc_sol,
  input  logic [COL_W-1:0]     sc_col,
  input  logic [ROW_W-1:0]     sc_row,
  input  logic [FRAME_W-1:0]   sc_frame,
  input  logic [SCORE_W-1:0]   sc_score,
  input  logic                 sc_weak,
  input  logic                 sc_strong,
  input  logic                 sc_new_epoch,
  input  logic [7:0]           cfg_min_area,
  output logic                 push_valid,
  input  logic                 push_ready,
  input  logic                 fifo_full,
  output logic [127:0]         push_record,
  output logic                 ev_run_overflow,
  output logic                 ev_blob_overflow,
  output logic                 ev_fifo_overflow
);

  // Score of a whole run: 4,096 pixels of at most 65,535
  localparam int SUM_W = 28;

  // Events
  logic                 ev_valid;
  logic                 ev_join;
  logic                 ev_join_pending;
  logic [ROW_TAG_W-1:0] ev_join_tag;
  logic [1:0]           ev_join_index;
  logic [LABEL_W-1:0]   ev_join_label;
  logic                 ev_end;
  logic                 ev_row_end;
  logic [COL_W-1:0]     ev_first;
  logic [COL_W-1:0]     ev_last;
  logic [SUM_W-1:0]     ev_sum;
  logic                 ev_strong;
  logic [ROW_W-1:0]     ev_row;
  logic [FRAME_W-1:0]   ev_frame;
  logic [ROW_TAG_W-1:0] ev_tag;
  logic [7:0]           ev_index;

  // Labelled runs
  logic                 done_valid;
  logic [ROW_TAG_W-1:0] done_tag;
  logic [7:0]           done_index;
  logic [LABEL_W-1:0]   done_label;
  logic                 done_drop;
  logic                 done_fresh;
  logic [COL_W-1:0]     done_first;
  logic [COL_W-1:0]     done_last;
  logic [SUM_W-1:0]     done_sum;
  logic                 done_strong;
  logic [ROW_W-1:0]     done_row;
  logic [FRAME_W-1:0]   done_frame;

  // Folds and closes
  logic                 fold_request;
  logic [LABEL_W-1:0]   fold_source;
  logic [LABEL_W-1:0]   fold_target;
  logic                 fold_taken;
  logic                 close_request;
  logic [LABEL_W-1:0]   close_label;
  logic                 close_taken;
  logic                 close_retry;
  logic                 free_valid;
  logic [LABEL_W-1:0]   free_label;

  // MIN_AREA of the newest frame and of the one before it. A blob of an
  // earlier frame can close after the next frame has started, and it must
  // keep its own frame's value. Choosing by newest frame rather than by a
  // stored index never depends on an index that has wrapped.
  logic [7:0]           min_area_current;
  logic [7:0]           min_area_previous;
  logic [FRAME_W-1:0]   newest_frame;
  logic                 frame_start;

  assign frame_start = sc_valid & (sc_frame != newest_frame);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      min_area_current <= '0;
      min_area_previous <= '0;
      newest_frame <= '0;
    end else begin
      if (frame_start) begin
        min_area_previous <= min_area_current;
        newest_frame <= sc_frame;
      end
      if (sc_valid & sc_new_epoch) begin
        min_area_current <= cfg_min_area;
      end
    end
  end

  pqi_blob_runs #(.SUM_W(SUM_W)) u_runs (
    .clk             (clk),
    .rst_n           (rst_n),
    .sc_valid        (sc_valid),
    .sc_sol          (sc_sol),
    .sc_col          (sc_col),
    .sc_row          (sc_row),
    .sc_frame        (sc_frame),
    .sc_score        (sc_score),
    .sc_weak         (sc_weak),
    .sc_strong       (sc_strong),
    .done_valid      (done_valid),
    .done_tag        (done_tag),
    .done_index      (done_index),
    .done_label      (done_label),
    .done_drop       (done_drop),
    .done_first      (done_first),
    .done_last       (done_last),
    .done_strong     (done_strong),
    .ev_valid        (ev_valid),
    .ev_join         (ev_join),
    .ev_join_pending (ev_join_pending),
    .ev_join_tag     (ev_join_tag),
    .ev_join_index   (ev_join_index),
    .ev_join_label   (ev_join_label),
    .ev_end          (ev_end),
    .ev_row_end      (ev_row_end),
    .ev_first        (ev_first),
    .ev_last         (ev_last),
    .ev_sum          (ev_sum),
    .ev_strong       (ev_strong),
    .ev_row          (ev_row),
    .ev_frame        (ev_frame),
    .ev_tag          (ev_tag),
    .ev_index        (ev_index),
    .ev_run_overflow (ev_run_overflow)
  );

  pqi_blob_labels #(.SUM_W(SUM_W)) u_labels (
    .clk              (clk),
    .rst_n            (rst_n),
    .ev_valid         (ev_valid),
    .ev_join          (ev_join),
    .ev_join_pending  (ev_join_pending),
    .ev_join_tag      (ev_join_tag),
    .ev_join_index    (ev_join_index),
    .ev_join_label    (ev_join_label),
    .ev_end           (ev_end),
    .ev_row_end       (ev_row_end),
    .ev_first         (ev_first),
    .ev_last          (ev_last),
    .ev_sum           (ev_sum),
    .ev_strong        (ev_strong),
    .ev_row           (ev_row),
    .ev_frame         (ev_frame),
    .ev_tag           (ev_tag),
    .ev_index         (ev_index),
    .done_valid       (done_valid),
    .done_tag         (done_tag),
    .done_index       (done_index),
    .done_label       (done_label),
    .done_drop        (done_drop),
    .done_fresh       (done_fresh),
    .done_first       (done_first),
    .done_last        (done_last),
    .done_sum         (done_sum),
    .done_strong      (done_strong),
    .done_row         (done_row),
    .done_frame       (done_frame),
    .ev_blob_overflow (ev_blob_overflow),
    .fold_request     (fold_request),
    .fold_source      (fold_source),
    .fold_target      (fold_target),
    .fold_taken       (fold_taken),
    .close_request    (close_request),
    .close_label      (close_label),
    .close_taken      (close_taken),
    .close_retry      (close_retry),
    .free_valid       (free_valid),
    .free_label       (free_label)
  );

  pqi_blob_table #(.SUM_W(SUM_W)) u_table (
    .clk              (clk),
    .rst_n            (rst_n),
    .done_valid       (done_valid),
    .done_drop        (done_drop),
    .done_fresh       (done_fresh),
    .done_label       (done_label),
    .done_first       (done_first),
    .done_last        (done_last),
    .done_sum         (done_sum),
    .done_strong      (done_strong),
    .done_row         (done_row),
    .done_frame       (done_frame),
    .fold_request     (fold_request),
    .fold_source      (fold_source),
    .fold_target      (fold_target),
    .fold_taken       (fold_taken),
    .close_request    (close_request),
    .close_label      (close_label),
    .close_taken      (close_taken),
    .close_retry      (close_retry),
    .free_valid       (free_valid),
    .free_label       (free_label),
    .min_area_current (min_area_current),
    .min_area_previous(min_area_previous),
    .newest_frame     (newest_frame),
    .push_valid       (push_valid),
    .push_ready       (push_ready),
    .fifo_full        (fifo_full),
    .push_record      (push_record),
    .ev_fifo_overflow (ev_fifo_overflow)
  );

endmodule
