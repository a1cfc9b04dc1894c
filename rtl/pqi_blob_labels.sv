// Labeller. Join and end events are taken in order, one a cycle, in two
// stages: the first looks up the root of the previous run's label in the
// alias table, the second gives the current run its label or merges a second
// root into it. A merge rewrites every alias entry that names the absorbed
// root in one cycle, so a lookup is always one step. The stage also keeps the
// state of every label (open, reached in this row, absorbed, waiting for a
// fold or a close) and offers folds and closes to the feature table.
module pqi_blob_labels
  import pqi_pkg::*;
#(
  parameter int SUM_W = 28
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 ev_valid,
  input  logic                 ev_join,
  input  logic                 ev_join_pending,
  input  logic [ROW_TAG_W-1:0] ev_join_tag,
  input  logic [1:0]           ev_join_index,
  input  logic [LABEL_W-1:0]   ev_join_label,
  input  logic                 ev_end,
  input  logic                 ev_row_end,
  input  logic [COL_W-1:0]     ev_first,
  input  logic [COL_W-1:0]     ev_last,
  input  logic [SUM_W-1:0]     ev_sum,
  input  logic                 ev_strong,
  input  logic [ROW_W-1:0]     ev_row,
  input  logic [FRAME_W-1:0]   ev_frame,
  input  logic [ROW_TAG_W-1:0] ev_tag,
  input  logic [7:0]           ev_index,

  output logic                 done_valid,
  output logic [ROW_TAG_W-1:0] done_tag,
  output logic [7:0]           done_index,
  output logic [LABEL_W-1:0]   done_label,
  output logic                 done_drop,
  output logic                 done_fresh,
  output logic [COL_W-1:0]     done_first,
  output logic [COL_W-1:0]     done_last,
  output logic [SUM_W-1:0]     done_sum,
  output logic                 done_strong,
  output logic [ROW_W-1:0]     done_row,
  output logic [FRAME_W-1:0]   done_frame,
  output logic                 ev_blob_overflow,

  output logic                 fold_request,
  output logic [LABEL_W-1:0]   fold_source,
  output logic [LABEL_W-1:0]   fold_target,
  input  logic                 fold_taken,
  output logic                 close_request,
  output logic [LABEL_W-1:0]   close_label,
  input  logic                 close_taken,
  input  logic                 close_retry,
  input  logic                 free_valid,
  input  logic [LABEL_W-1:0]   free_label
);

  localparam int LABELS = 1 << LABEL_W;

  function automatic logic [LABELS-1:0] decode(input logic [LABEL_W-1:0] label);
    for (int i = 0; i < LABELS; i++) begin
      decode[i] = label == LABEL_W'(i);
    end
  endfunction

  logic [LABEL_W-1:0]   alias_q [LABELS];
  logic [LABELS-1:0]    used_q;
  logic [LABELS-1:0]    open_q;
  logic [LABELS-1:0]    reached_q;
  logic [LABELS-1:0]    absorbed_now_q;
  logic [LABELS-1:0]    absorbed_last_q;
  logic [LABELS-1:0]    release_q;
  logic [LABELS-1:0]    fold_q;
  logic [LABELS-1:0]    close_q;

  // Second stage registers
  logic                 st_valid_q;
  logic                 st_join_q;
  logic                 st_end_q;
  logic                 st_row_end_q;
  logic [LABEL_W-1:0]   st_root_q;
  logic                 st_ref_drop_q;
  logic [LABEL_W-1:0]   st_pick_low_q;
  logic [LABEL_W-1:0]   st_pick_high_q;
  logic                 st_any_free_q;
  logic [COL_W-1:0]     st_first_q;
  logic [COL_W-1:0]     st_last_q;
  logic [SUM_W-1:0]     st_sum_q;
  logic                 st_strong_q;
  logic [ROW_W-1:0]     st_row_q;
  logic [FRAME_W-1:0]   st_frame_q;
  logic [ROW_TAG_W-1:0] st_tag_q;
  logic [7:0]           st_index_q;

  // Current run and the last merge and allocation
  logic                 cur_valid_q;
  logic [LABEL_W-1:0]   cur_label_q;
  logic                 merge_q;
  logic [LABEL_W-1:0]   absorbed_q;
  logic [LABEL_W-1:0]   survivor_q;
  logic                 alloc_q;
  logic [LABEL_W-1:0]   last_alloc_q;

  // Second stage
  logic                 forward;
  logic [LABEL_W-1:0]   root;
  logic                 join_ok;
  logic                 join_first;
  logic                 join_more;
  logic                 merge;
  logic                 has_label;
  logic [LABEL_W-1:0]   label_now;
  logic                 need_new;
  logic                 low_taken;
  logic [LABEL_W-1:0]   new_label;
  logic                 new_ok;
  logic                 alloc;
  logic                 run_drop;
  logic [LABEL_W-1:0]   run_label;

  // The lookup of the previous event missed a merge made in the same cycle
  assign forward = merge_q & (st_root_q == absorbed_q);
  assign root = forward ? survivor_q : st_root_q;

  assign join_ok = st_valid_q & st_join_q & ~st_ref_drop_q;
  assign join_first = join_ok & ~cur_valid_q;
  assign join_more = join_ok & cur_valid_q;
  assign merge = join_more & (root != cur_label_q);
  assign has_label = cur_valid_q | join_first;
  assign label_now = join_first ? root : cur_label_q;

  // Two free labels are picked from a vector one cycle old, so the lower
  // one may be the label taken by the previous event.
  assign need_new = st_valid_q & st_end_q & ~has_label;
  assign low_taken = alloc_q & (st_pick_low_q == last_alloc_q);
  assign new_label = low_taken ? st_pick_high_q : st_pick_low_q;
  assign new_ok = st_any_free_q & ~(low_taken & (st_pick_high_q == last_alloc_q));
  assign alloc = need_new & new_ok;
  assign run_drop = need_new & ~new_ok;
  assign run_label = has_label ? label_now : new_label;

  // First stage: root lookup and free-label picks
  logic [LABEL_W-1:0]   lookup;
  logic                 now_match;
  logic [LABEL_W-1:0]   root_d;
  logic                 ref_drop_d;
  logic                 any_free;
  logic [LABEL_W-1:0]   pick_low;
  logic [LABEL_W-1:0]   pick_high;
  logic                 any_free_high;

  // The lookup port serves the fold survivor in cycles without a join
  logic                 lookup_free;

  assign lookup_free = ~(ev_valid & ev_join);
  assign lookup = alias_q[lookup_free ? fold_source : ev_join_label];

  // A label still unknown at the join belongs to the run ending in the
  // second stage now, or to the one in the output register.
  assign now_match = st_valid_q & st_end_q & (st_tag_q == ev_join_tag)
                   & (st_index_q == {6'd0, ev_join_index});
  assign root_d = ev_join_pending ? (now_match ? run_label : done_label) : lookup;
  assign ref_drop_d = ev_join_pending & (now_match ? run_drop : done_drop);

  pqi_blob_first #(.INDEX_W(LABEL_W), .HIGHEST(1'b0)) u_pick_low (
    .bits  (~used_q),
    .found (any_free),
    .index (pick_low)
  );

  pqi_blob_first #(.INDEX_W(LABEL_W), .HIGHEST(1'b1)) u_pick_high (
    .bits  (~used_q),
    .found (any_free_high),
    .index (pick_high)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_valid_q <= 1'b0;
    end else begin
      st_valid_q <= ev_valid;
    end
  end

  always_ff @(posedge clk) begin
    st_join_q <= ev_join;
    st_end_q <= ev_end;
    st_row_end_q <= ev_row_end;
    st_root_q <= root_d;
    st_ref_drop_q <= ref_drop_d;
    st_pick_low_q <= pick_low;
    st_pick_high_q <= pick_high;
    st_any_free_q <= any_free & any_free_high;
    st_first_q <= ev_first;
    st_last_q <= ev_last;
    st_sum_q <= ev_sum;
    st_strong_q <= ev_strong;
    st_row_q <= ev_row;
    st_frame_q <= ev_frame;
    st_tag_q <= ev_tag;
    st_index_q <= ev_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid_q <= 1'b0;
      merge_q <= 1'b0;
      alloc_q <= 1'b0;
    end else begin
      if (st_valid_q) begin
        cur_valid_q <= has_label & ~st_end_q;
      end
      merge_q <= merge;
      alloc_q <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    if (st_valid_q) begin
      cur_label_q <= label_now;
    end
    absorbed_q <= root;
    survivor_q <= cur_label_q;
    last_alloc_q <= new_label;
  end

  // Alias table. An entry is written when its label is allocated, before
  // any lookup can reach it, so the table needs no reset.
  logic [LABELS-1:0]    root_bits;
  logic [LABELS-1:0]    new_bits;

  assign root_bits = decode(root);
  assign new_bits = decode(new_label);

  always_ff @(posedge clk) begin
    for (int i = 0; i < LABELS; i++) begin
      if (join_more && alias_q[i] == root) begin
        alias_q[i] <= cur_label_q;
      end else if (alloc && new_bits[i]) begin
        alias_q[i] <= LABEL_W'(i);
      end
    end
  end

  // Label states
  logic [LABELS-1:0]    merge_bits;
  logic [LABELS-1:0]    alloc_bits;
  logic [LABELS-1:0]    reach_bits;
  logic [LABELS-1:0]    close_bits;
  logic [LABELS-1:0]    freeable;
  logic [LABELS-1:0]    fold_done_bits;
  logic [LABELS-1:0]    close_done_bits;
  logic [LABELS-1:0]    retry_bits;
  logic [LABELS-1:0]    free_bits;
  logic [LABELS-1:0]    fold_d;
  logic                 row_done;

  assign row_done = st_valid_q & st_row_end_q;
  assign merge_bits = merge ? root_bits : '0;
  assign alloc_bits = alloc ? new_bits : '0;
  assign reach_bits = (join_first ? root_bits : '0) | alloc_bits;
  assign close_bits = row_done ? open_q & ~merge_bits & ~(reached_q | reach_bits) : '0;
  assign freeable = release_q & ~fold_q;
  assign fold_done_bits = fold_taken ? decode(fold_source) : '0;
  assign close_done_bits = close_taken ? decode(close_label) : '0;
  assign free_bits = free_valid ? decode(free_label) : '0;
  assign retry_bits = close_retry ? decode(free_label) : '0;
  assign fold_d = (fold_q | merge_bits) & ~fold_done_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q <= '0;
      open_q <= '0;
      reached_q <= '0;
      absorbed_now_q <= '0;
      absorbed_last_q <= '0;
      release_q <= '0;
      fold_q <= '0;
      close_q <= '0;
    end else begin
      used_q <= (used_q | alloc_bits) & ~freeable & ~free_bits;
      open_q <= ((open_q & ~merge_bits) | alloc_bits) & ~close_bits;
      fold_q <= fold_d;
      close_q <= (close_q | close_bits | retry_bits) & ~close_done_bits;
      if (row_done) begin
        reached_q <= '0;
        absorbed_now_q <= '0;
        absorbed_last_q <= absorbed_now_q | merge_bits;
        release_q <= (release_q & ~freeable) | absorbed_last_q;
      end else begin
        reached_q <= reached_q | reach_bits;
        absorbed_now_q <= absorbed_now_q | merge_bits;
        release_q <= release_q & ~freeable;
      end
    end
  end

  // Output register: the labelled run, also written to its run list
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      ev_blob_overflow <= 1'b0;
    end else begin
      done_valid <= st_valid_q & st_end_q;
      ev_blob_overflow <= run_drop;
    end
  end

  always_ff @(posedge clk) begin
    done_tag <= st_tag_q;
    done_index <= st_index_q;
    done_label <= run_label;
    done_drop <= run_drop;
    done_fresh <= ~has_label;
    done_first <= st_first_q;
    done_last <= st_last_q;
    done_sum <= st_sum_q;
    done_strong <= st_strong_q;
    done_row <= st_row_q;
    done_frame <= st_frame_q;
  end

  // Folds, one at a time, and closes share one picker: closes wait until
  // no fold is left, so that every entry merged into a closing blob has
  // reached it. The survivor of a fold is the absorbed label's root at the
  // time of the lookup.
  logic                 fold_have_q;
  logic                 fold_ready_q;
  logic                 fold_any_q;
  logic                 close_have_q;
  logic                 task_found;
  logic [LABEL_W-1:0]   task_pick;

  pqi_blob_first #(.INDEX_W(LABEL_W), .HIGHEST(1'b0)) u_pick_task (
    .bits  (fold_any_q ? fold_q : close_q),
    .found (task_found),
    .index (task_pick)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold_have_q <= 1'b0;
      fold_ready_q <= 1'b0;
      fold_any_q <= 1'b0;
      close_have_q <= 1'b0;
    end else begin
      fold_any_q <= |fold_d;
      if (fold_taken) begin
        fold_have_q <= 1'b0;
        fold_ready_q <= 1'b0;
      end else if (!fold_have_q) begin
        fold_have_q <= fold_any_q & task_found;
      end else if (lookup_free) begin
        fold_ready_q <= 1'b1;
      end
      if (close_taken) begin
        close_have_q <= 1'b0;
      end else if (!close_have_q) begin
        close_have_q <= ~fold_any_q & task_found;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!fold_have_q) begin
      fold_source <= task_pick;
    end
    if (!fold_ready_q && lookup_free) begin
      fold_target <= lookup;
    end
    if (!close_have_q) begin
      close_label <= task_pick;
    end
  end

  assign fold_request = fold_ready_q;
  assign close_request = close_have_q & ~fold_any_q & ~fold_have_q;

  // A pending label is settled by one of the two runs named above
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(ev_valid && ev_join && ev_join_pending && !now_match)
    || (done_valid && done_tag == ev_join_tag && done_index == {6'd0, ev_join_index}));

  // A merge always absorbs an open root
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !merge || open_q[root]);

endmodule
