// Feature table: one 128-bit entry per label in two single-port macros side
// by side. Reads go in even slots and writes in odd slots, so each operation
// is a read, a merge and a write three cycles after the read. A read that
// follows a write to the same label by one slot takes the merged value from
// the register instead of the macro. Runs go first; folds and closes use the
// slots that runs leave. A close frees its label as soon as the entry has
// been read, so that closes can follow each other every four cycles; one
// that finds the record register still waiting goes back to the labeller.
module pqi_blob_table
  import pqi_pkg::*;
#(
  parameter int SUM_W = 28
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 done_valid,
  input  logic                 done_drop,
  input  logic                 done_fresh,
  input  logic [LABEL_W-1:0]   done_label,
  input  logic [COL_W-1:0]     done_first,
  input  logic [COL_W-1:0]     done_last,
  input  logic [SUM_W-1:0]     done_sum,
  input  logic                 done_strong,
  input  logic [ROW_W-1:0]     done_row,
  input  logic [FRAME_W-1:0]   done_frame,

  input  logic                 fold_request,
  input  logic [LABEL_W-1:0]   fold_source,
  input  logic [LABEL_W-1:0]   fold_target,
  output logic                 fold_taken,
  input  logic                 close_request,
  input  logic [LABEL_W-1:0]   close_label,
  output logic                 close_taken,
  output logic                 close_retry,
  output logic                 free_valid,
  output logic [LABEL_W-1:0]   free_label,

  input  logic [7:0]           min_area_current,
  input  logic [7:0]           min_area_previous,
  input  logic [FRAME_W-1:0]   newest_frame,
  output logic                 push_valid,
  input  logic                 push_ready,
  input  logic                 fifo_full,
  output logic [127:0]         push_record,
  output logic                 ev_fifo_overflow
);

  localparam int RUNS = 4;
  localparam int AREA_W = 24;
  localparam int TOTAL_W = 32;

  // Entry layout. The low word is record beat 0 as it stands; the high word
  // is beat 1 with the strong flag in its top bit.
  localparam int X_MIN = 0;
  localparam int X_MAX = 12;
  localparam int Y_MIN = 24;
  localparam int Y_MAX = 40;
  localparam int FRAME = 56;
  localparam int SCORE = 64;
  localparam int AREA = 96;
  localparam int STRONG = 127;

  typedef enum logic [1:0] {
    OP_RUN,
    OP_FOLD_READ,
    OP_FOLD_MERGE,
    OP_CLOSE
  } op_t;

  // Run queue
  logic [1:0]           queue_head_q;
  logic [1:0]           queue_tail_q;
  logic [2:0]           queue_count_q;
  logic [LABEL_W-1:0]   queue_label_q [RUNS];
  logic                 queue_fresh_q [RUNS];
  logic [COL_W-1:0]     queue_first_q [RUNS];
  logic [COL_W-1:0]     queue_last_q [RUNS];
  logic [SUM_W-1:0]     queue_sum_q [RUNS];
  logic                 queue_strong_q [RUNS];
  logic [ROW_W-1:0]     queue_row_q [RUNS];
  logic [FRAME_W-1:0]   queue_frame_q [RUNS];

  logic                 queue_push;
  logic                 queue_pop;

  assign queue_push = done_valid & ~done_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head_q <= '0;
      queue_tail_q <= '0;
      queue_count_q <= '0;
    end else begin
      if (queue_push) begin
        queue_tail_q <= queue_tail_q + 1'b1;
      end
      if (queue_pop) begin
        queue_head_q <= queue_head_q + 1'b1;
      end
      queue_count_q <= queue_count_q + 3'(queue_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_label_q[queue_tail_q] <= done_label;
      queue_fresh_q[queue_tail_q] <= done_fresh;
      queue_first_q[queue_tail_q] <= done_first;
      queue_last_q[queue_tail_q] <= done_last;
      queue_sum_q[queue_tail_q] <= done_sum;
      queue_strong_q[queue_tail_q] <= done_strong;
      queue_row_q[queue_tail_q] <= done_row;
      queue_frame_q[queue_tail_q] <= done_frame;
    end
  end

  // Slot choice. A fold is a read of the absorbed entry and, in the next
  // read slot, a read-merge-write of the survivor; the pair is never split.
  logic                 write_slot_q;
  logic                 fold_second_q;
  logic                 close_busy;
  logic                 issue_merge;
  logic                 issue_run;
  logic                 issue_fold;
  logic                 issue_close;
  logic                 issue;
  op_t                  issue_op;
  logic [LABEL_W-1:0]   issue_label;
  logic                 issue_fresh;

  assign issue_merge = ~write_slot_q & fold_second_q;
  assign issue_run = ~write_slot_q & ~fold_second_q & (queue_count_q != 0);
  assign issue_fold = ~write_slot_q & ~fold_second_q & (queue_count_q == 0) & fold_request;
  assign issue_close = ~write_slot_q & ~fold_second_q & (queue_count_q == 0) & ~fold_request
                     & close_request & ~close_busy;
  assign issue = issue_merge | issue_run | issue_fold | issue_close;
  assign queue_pop = issue_run;
  assign fold_taken = issue_merge;
  assign close_taken = issue_close;
  assign issue_fresh = issue_run & queue_fresh_q[queue_head_q];

  always_comb begin
    if (issue_merge) begin
      issue_op = OP_FOLD_MERGE;
      issue_label = fold_target;
    end else if (issue_run) begin
      issue_op = OP_RUN;
      issue_label = queue_label_q[queue_head_q];
    end else if (issue_fold) begin
      issue_op = OP_FOLD_READ;
      issue_label = fold_source;
    end else begin
      issue_op = OP_CLOSE;
      issue_label = close_label;
    end
  end

  // Pipeline: read (s1), merge (s2), write (s3)
  logic                 s1_valid_q;
  op_t                  s1_op_q;
  logic                 s1_fresh_q;
  logic [LABEL_W-1:0]   s1_label_q;
  logic [127:0]         s1_run_q;
  logic                 s2_valid_q;
  op_t                  s2_op_q;
  logic                 s2_fresh_q;
  logic                 s2_forward_q;
  logic [127:0]         s2_run_q;
  logic [LABEL_W-1:0]   s2_label_q;
  logic                 s3_valid_q;
  op_t                  s3_op_q;
  logic [LABEL_W-1:0]   s3_label_q;
  logic [127:0]         merged_q;
  logic [127:0]         read_word;
  logic                 s3_writes;

  logic [127:0]         issue_run_word;
  logic [COL_W:0]       issue_area;

  // A run as a table entry
  always_comb begin
    issue_area = {1'b0, queue_last_q[queue_head_q]} - {1'b0, queue_first_q[queue_head_q]} + 1'b1;
    issue_run_word = '0;
    issue_run_word[X_MIN +: COL_W] = queue_first_q[queue_head_q];
    issue_run_word[X_MAX +: COL_W] = queue_last_q[queue_head_q];
    issue_run_word[Y_MIN +: ROW_W] = queue_row_q[queue_head_q];
    issue_run_word[Y_MAX +: ROW_W] = queue_row_q[queue_head_q];
    issue_run_word[FRAME +: FRAME_W] = queue_frame_q[queue_head_q];
    issue_run_word[SCORE +: TOTAL_W] = TOTAL_W'(queue_sum_q[queue_head_q]);
    issue_run_word[AREA +: AREA_W] = AREA_W'(issue_area);
    issue_run_word[STRONG] = queue_strong_q[queue_head_q];
  end

  assign s3_writes = s3_valid_q & ((s3_op_q == OP_RUN) | (s3_op_q == OP_FOLD_MERGE));
  assign close_busy = (s1_valid_q & (s1_op_q == OP_CLOSE)) | (s2_valid_q & (s2_op_q == OP_CLOSE))
                    | (s3_valid_q & (s3_op_q == OP_CLOSE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot_q <= 1'b0;
      fold_second_q <= 1'b0;
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
    end else begin
      write_slot_q <= ~write_slot_q;
      if (issue_fold) begin
        fold_second_q <= 1'b1;
      end else if (issue_merge) begin
        fold_second_q <= 1'b0;
      end
      s1_valid_q <= issue;
      s2_valid_q <= s1_valid_q;
      s3_valid_q <= s2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s1_op_q <= issue_op;
    s1_fresh_q <= issue_fresh;
    s1_label_q <= issue_label;
    s1_run_q <= issue_run_word;
    s2_op_q <= s1_op_q;
    s2_fresh_q <= s1_fresh_q;
    s2_label_q <= s1_label_q;
    s2_run_q <= s1_run_q;
    s2_forward_q <= s3_writes & (s3_label_q == s1_label_q);
    s3_op_q <= s2_op_q;
    s3_label_q <= s2_label_q;
  end

  // Macro data is taken only in the cycle after a read
  logic [127:0]         read_word_q;

  always_ff @(posedge clk) begin
    if (s1_valid_q) begin
      read_word_q <= read_word;
    end
  end

  // Merge: the forwarding mux and the saturating adds form the tightest
  // loop of the unit, merged_q back to merged_q in one cycle.
  logic [127:0]         identity;
  logic [127:0]         base;
  logic [127:0]         operand;
  logic [127:0]         merged;
  logic [TOTAL_W:0]     score_sum;
  logic [AREA_W:0]      area_sum;

  always_comb begin
    identity = '0;
    identity[X_MIN +: COL_W] = '1;
    identity[Y_MIN +: ROW_W] = '1;
    identity[FRAME +: FRAME_W] = s2_run_q[FRAME +: FRAME_W];

    if (s2_fresh_q) begin
      base = identity;
    end else if (s2_forward_q) begin
      base = merged_q;
    end else begin
      base = read_word_q;
    end

    case (s2_op_q)
      OP_RUN: operand = s2_run_q;
      OP_FOLD_MERGE: operand = merged_q;
      default: operand = identity;
    endcase

    score_sum = {1'b0, base[SCORE +: TOTAL_W]} + {1'b0, operand[SCORE +: TOTAL_W]};
    area_sum = {1'b0, base[AREA +: AREA_W]} + {1'b0, operand[AREA +: AREA_W]};

    merged = '0;
    merged[X_MIN +: COL_W] = (operand[X_MIN +: COL_W] < base[X_MIN +: COL_W])
                           ? operand[X_MIN +: COL_W] : base[X_MIN +: COL_W];
    merged[X_MAX +: COL_W] = (operand[X_MAX +: COL_W] > base[X_MAX +: COL_W])
                           ? operand[X_MAX +: COL_W] : base[X_MAX +: COL_W];
    merged[Y_MIN +: ROW_W] = (operand[Y_MIN +: ROW_W] < base[Y_MIN +: ROW_W])
                           ? operand[Y_MIN +: ROW_W] : base[Y_MIN +: ROW_W];
    merged[Y_MAX +: ROW_W] = (operand[Y_MAX +: ROW_W] > base[Y_MAX +: ROW_W])
                           ? operand[Y_MAX +: ROW_W] : base[Y_MAX +: ROW_W];
    merged[FRAME +: FRAME_W] = base[FRAME +: FRAME_W];
    merged[SCORE +: TOTAL_W] = score_sum[TOTAL_W] ? '1 : score_sum[TOTAL_W-1:0];
    merged[AREA +: AREA_W] = area_sum[AREA_W] ? '1 : area_sum[AREA_W-1:0];
    merged[STRONG] = base[STRONG] | operand[STRONG];
  end

  always_ff @(posedge clk) begin
    if (s2_valid_q) begin
      merged_q <= merged;
    end
  end

  // Macros: the read address in read slots, the write in write slots
  logic                 table_read;
  logic [LABEL_W-1:0]   table_addr;

  assign table_read = issue & ~issue_fresh;
  assign table_addr = write_slot_q ? s3_label_q : issue_label;

  for (genvar half = 0; half < 2; half++) begin : g_table
    pqi_sram_128x64 u_table (
      .clk        (clk),
      .rst_n      (rst_n),
      .read_en    (table_read),
      .write_en   (write_slot_q & s3_writes),
      .addr       (table_addr),
      .write_data (merged_q[64*half +: 64]),
      .read_data  (read_word[64*half +: 64])
    );
  end

  // Close: a reported blob's record waits for the FIFO, any other is freed.
  // The area is compared with both MIN_AREA copies at once and the frame
  // match only picks a result, so the decision stays short enough to drive
  // the record register's load enable in the same cycle.
  logic                 close_now;
  logic                 close_newest;
  logic                 close_large_current;
  logic                 close_large_previous;
  logic                 close_large;
  logic                 close_report;
  logic                 close_strong;
  logic                 close_keep;
  logic                 close_again;

  assign close_now = s3_valid_q & (s3_op_q == OP_CLOSE);
  assign close_newest = merged_q[FRAME +: FRAME_W] == newest_frame;
  assign close_large_current = merged_q[AREA +: 8] >= min_area_current;
  assign close_large_previous = merged_q[AREA +: 8] >= min_area_previous;
  assign close_large = (|merged_q[AREA+8 +: AREA_W-8]) | (close_newest ? close_large_current : close_large_previous);
  assign close_report = merged_q[STRONG] & close_large;
  assign close_strong = close_now & close_report & ~fifo_full;
  assign close_keep = close_strong & (~push_valid | push_ready);
  assign close_again = close_strong & push_valid & ~push_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
      free_valid <= 1'b0;
      close_retry <= 1'b0;
      ev_fifo_overflow <= 1'b0;
    end else begin
      free_valid <= close_now & ~close_again;
      close_retry <= close_again;
      ev_fifo_overflow <= close_now & close_report & fifo_full;
      if (close_keep) begin
        push_valid <= 1'b1;
      end else if (push_ready) begin
        push_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    free_label <= s3_label_q;
    if (close_keep) begin
      push_record <= {8'd0, merged_q[SCORE +: 56], merged_q[63:0]};
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !queue_push || queue_pop || queue_count_q < 3'(RUNS));

endmodule
