// Run builder and connection finder. Runs of weak pixels are built from the
// score stream and listed per row in one of two run-list memories. While a
// row arrives, the previous row's list is read ahead into a queue of four, and
// every previous run that touches the current run (8-connected) becomes a
// join event, in column order. The last join of a run waits in a register so
// that it can leave together with the run's end, which keeps the event stream
// at one event per pixel.
module pqi_blob_runs
  import pqi_pkg::*;
#(
  parameter int SUM_W = 28
) (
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

  input  logic                 done_valid,
  input  logic [ROW_TAG_W-1:0] done_tag,
  input  logic [7:0]           done_index,
  input  logic [LABEL_W-1:0]   done_label,
  input  logic                 done_drop,
  input  logic [COL_W-1:0]     done_first,
  input  logic [COL_W-1:0]     done_last,
  input  logic                 done_strong,

  output logic                 ev_valid,
  output logic                 ev_join,
  output logic                 ev_join_pending,
  output logic [ROW_TAG_W-1:0] ev_join_tag,
  output logic [1:0]           ev_join_index,
  output logic [LABEL_W-1:0]   ev_join_label,
  output logic                 ev_end,
  output logic                 ev_row_end,
  output logic [COL_W-1:0]     ev_first,
  output logic [COL_W-1:0]     ev_last,
  output logic [SUM_W-1:0]     ev_sum,
  output logic                 ev_strong,
  output logic [ROW_W-1:0]     ev_row,
  output logic [FRAME_W-1:0]   ev_frame,
  output logic [ROW_TAG_W-1:0] ev_tag,
  output logic [7:0]           ev_index,

  output logic                 ev_run_overflow
);

  localparam int QUEUE = 4;
  localparam int COUNT_W = 9;

  // A dropped run leaves an entry whose first column lies past its last
  localparam logic [31:0] HOLE = {8'd0, 12'd0, 12'hfff};

  // Row tracking. The row tag counts rows modulo 8 and its low bit is the
  // run-list bank. A labelled run comes back four cycles after its end, and
  // up to four rows of one pixel can start in that time, so results are
  // matched by tag and index rather than by bank.
  logic                 row_seen_q;
  logic [ROW_W-1:0]     row_q;
  logic [FRAME_W-1:0]   frame_q;
  logic [ROW_TAG_W-1:0] row_tag_q;
  logic [ROW_TAG_W-1:0] prev_tag_q;

  // Run being built
  logic                 run_open_q;
  logic                 run_drop_q;
  logic [COL_W-1:0]     run_first_q;
  logic [COL_W-1:0]     run_last_q;
  logic [SUM_W-1:0]     run_sum_q;
  logic                 run_strong_q;
  logic [7:0]           run_index_q;
  logic [COUNT_W-1:0]   run_count_q;

  logic                 row_start;
  logic                 run_stops;
  logic                 run_reported;
  logic                 run_starts;
  logic                 run_grows;
  logic                 start_drops;
  logic                 run_counted;
  logic                 adjacent;
  logic [COUNT_W-1:0]   count_base;

  assign row_start = sc_valid & sc_sol;
  assign run_stops = sc_valid & run_open_q & (sc_sol | ~sc_weak);
  assign run_reported = run_stops & ~run_drop_q;
  assign run_starts = sc_valid & sc_weak & (sc_sol | ~run_open_q);
  assign run_grows = sc_valid & sc_weak & run_open_q & ~sc_sol;
  assign count_base = row_start ? '0 : run_count_q;
  assign start_drops = run_starts & count_base[COUNT_W-1];
  assign run_counted = run_starts & ~start_drops;
  assign adjacent = row_seen_q & (frame_q == sc_frame) & ({1'b0, row_q} + 1'b1 == {1'b0, sc_row});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_seen_q <= 1'b0;
      row_tag_q <= '0;
      prev_tag_q <= '1;
      run_open_q <= 1'b0;
      run_drop_q <= 1'b0;
      run_count_q <= '0;
      ev_run_overflow <= 1'b0;
    end else begin
      if (row_start) begin
        row_seen_q <= 1'b1;
        row_tag_q <= row_tag_q + 1'b1;
        prev_tag_q <= row_tag_q;
      end
      if (run_stops) begin
        run_open_q <= 1'b0;
      end
      if (run_starts) begin
        run_open_q <= 1'b1;
        run_drop_q <= start_drops;
      end
      if (sc_valid) begin
        run_count_q <= count_base + COUNT_W'(run_counted);
      end
      ev_run_overflow <= start_drops;
    end
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      row_q <= sc_row;
      frame_q <= sc_frame;
    end
    if (run_starts) begin
      run_first_q <= sc_col;
      run_last_q <= sc_col;
      run_sum_q <= SUM_W'(sc_score);
      run_strong_q <= sc_strong;
      run_index_q <= count_base[7:0];
    end else if (run_grows) begin
      run_last_q <= sc_col;
      run_sum_q <= run_sum_q + SUM_W'(sc_score);
      run_strong_q <= run_strong_q | sc_strong;
    end
  end

  // Pixel register between the run builder and the connection finder
  logic                 px_valid_q;
  logic                 px_in_run_q;
  logic                 px_run_first_q;
  logic                 px_stop_q;
  logic                 px_row_end_q;
  logic [COL_W-1:0]     px_col_q;
  logic [COL_W-1:0]     stop_first_q;
  logic [COL_W-1:0]     stop_last_q;
  logic [SUM_W-1:0]     stop_sum_q;
  logic                 stop_strong_q;
  logic [ROW_W-1:0]     stop_row_q;
  logic [FRAME_W-1:0]   stop_frame_q;
  logic [ROW_TAG_W-1:0] stop_tag_q;
  logic [7:0]           stop_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      px_valid_q <= 1'b0;
    end else begin
      px_valid_q <= sc_valid;
    end
  end

  always_ff @(posedge clk) begin
    px_in_run_q <= run_counted | (run_grows & ~run_drop_q);
    px_run_first_q <= run_counted;
    px_stop_q <= run_reported;
    px_row_end_q <= row_start;
    px_col_q <= sc_col;
    if (run_reported) begin
      stop_first_q <= run_first_q;
      stop_last_q <= run_last_q;
      stop_sum_q <= run_sum_q;
      stop_strong_q <= run_strong_q;
      stop_row_q <= row_q;
      stop_frame_q <= frame_q;
      stop_tag_q <= row_tag_q;
      stop_index_q <= run_index_q;
    end
  end

  // Labelled runs of the current and the previous row
  logic                 done_current;
  logic                 done_previous;

  assign done_current = done_valid & (done_tag == row_tag_q);
  assign done_previous = done_valid & (done_tag == prev_tag_q);

  // First runs of the current row, handed to the queue when the row ends
  logic [QUEUE-1:0]     next_valid_q;
  logic [QUEUE-1:0]     next_known_q;
  logic [QUEUE-1:0]     next_drop_q;
  logic [COL_W-1:0]     next_first_q [QUEUE];
  logic [COL_W-1:0]     next_last_q [QUEUE];
  logic [LABEL_W-1:0]   next_label_q [QUEUE];

  logic [QUEUE-1:0]     next_valid_d;
  logic [QUEUE-1:0]     next_known_d;
  logic [QUEUE-1:0]     next_drop_d;
  logic [COL_W-1:0]     next_first_d [QUEUE];
  logic [COL_W-1:0]     next_last_d [QUEUE];
  logic [LABEL_W-1:0]   next_label_d [QUEUE];

  always_comb begin
    for (int k = 0; k < QUEUE; k++) begin
      logic hit;

      hit = done_current & next_valid_q[k] & ~next_known_q[k] & (done_index == 8'(k));
      next_valid_d[k] = next_valid_q[k];
      next_known_d[k] = next_known_q[k] | hit;
      next_drop_d[k] = hit ? done_drop : next_drop_q[k];
      next_label_d[k] = hit ? done_label : next_label_q[k];
      next_first_d[k] = next_first_q[k];
      next_last_d[k] = next_last_q[k];

      if (run_reported && run_index_q == 8'(k)) begin
        next_valid_d[k] = 1'b1;
        next_known_d[k] = 1'b0;
        next_first_d[k] = run_first_q;
        next_last_d[k] = run_last_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid_q <= '0;
    end else if (row_start) begin
      next_valid_q <= '0;
    end else begin
      next_valid_q <= next_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    next_known_q <= next_known_d;
    next_drop_q <= next_drop_d;
    next_first_q <= next_first_d;
    next_last_q <= next_last_d;
    next_label_q <= next_label_d;
  end

  // Previous row's runs, in column order
  logic [2:0]           queue_count_q;
  logic [QUEUE-1:0]     queue_known_q;
  logic [QUEUE-1:0]     queue_drop_q;
  logic [QUEUE-1:0]     queue_joined_q;
  logic [COL_W-1:0]     queue_first_q [QUEUE];
  logic [COL_W-1:0]     queue_last_q [QUEUE];
  logic [LABEL_W-1:0]   queue_label_q [QUEUE];
  logic [1:0]           queue_slot_q [QUEUE];

  logic [QUEUE-1:0]     queue_valid;
  logic [QUEUE-1:0]     queue_known;
  logic [QUEUE-1:0]     queue_drop;
  logic [LABEL_W-1:0]   queue_label [QUEUE];

  // Labels that the labeller has just settled
  always_comb begin
    for (int k = 0; k < QUEUE; k++) begin
      logic hit;

      queue_valid[k] = queue_count_q > 3'(k);
      hit = done_previous & queue_valid[k] & ~queue_known_q[k]
          & (done_index == {6'd0, queue_slot_q[k]});
      queue_known[k] = queue_known_q[k] | hit;
      queue_drop[k] = hit ? done_drop : queue_drop_q[k];
      queue_label[k] = hit ? done_label : queue_label_q[k];
    end
  end

  // Previous runs that touch the current pixel and are new to its run
  logic [COL_W:0]       col_after;
  logic [QUEUE-1:0]     touch;
  logic [QUEUE-1:0]     joined_now;
  logic [QUEUE-1:0]     fresh;
  logic                 fresh_any;
  logic                 fresh_two;
  logic [1:0]           fresh_one_at;
  logic [1:0]           fresh_two_at;

  assign col_after = {1'b0, px_col_q} + 1'b1;

  always_comb begin
    for (int k = 0; k < QUEUE; k++) begin
      touch[k] = queue_valid[k] & ~(queue_known[k] & queue_drop[k])
               & ({1'b0, queue_first_q[k]} <= col_after)
               & ({1'b0, queue_last_q[k]} + 1'b1 >= {1'b0, px_col_q});
      joined_now[k] = px_run_first_q ? 1'b0 : queue_joined_q[k];
      fresh[k] = px_valid_q & px_in_run_q & touch[k] & ~joined_now[k];
    end

    fresh_one_at = 2'd0;
    for (int k = QUEUE - 1; k >= 0; k--) begin
      if (fresh[k]) begin
        fresh_one_at = 2'(k);
      end
    end

    fresh_two = 1'b0;
    fresh_two_at = 2'd0;
    for (int k = QUEUE - 1; k >= 0; k--) begin
      if (fresh[k] && 2'(k) != fresh_one_at) begin
        fresh_two = 1'b1;
        fresh_two_at = 2'(k);
      end
    end
  end

  assign fresh_any = |fresh;

  // Join held back for the run's end
  logic                 hold_valid_q;
  logic                 hold_known_q;
  logic                 hold_drop_q;
  logic [ROW_TAG_W-1:0] hold_tag_q;
  logic [1:0]           hold_slot_q;
  logic [LABEL_W-1:0]   hold_label_q;

  logic                 hold_hit;
  logic                 hold_known;
  logic                 hold_drop;
  logic [LABEL_W-1:0]   hold_label;
  logic                 hold_live;

  assign hold_hit = done_valid & hold_valid_q & ~hold_known_q & (done_tag == hold_tag_q)
                  & (done_index == {6'd0, hold_slot_q});
  assign hold_known = hold_known_q | hold_hit;
  assign hold_drop = hold_hit ? done_drop : hold_drop_q;
  assign hold_label = hold_hit ? done_label : hold_label_q;
  assign hold_live = hold_valid_q & ~(hold_known & hold_drop);

  // Event selection: a run boundary carries the held join, two new joins
  // send the first at once, and a single new join takes the place of the
  // held one.
  logic                 boundary;
  logic                 send_hold;
  logic                 send_new;
  logic                 take_new;
  logic [1:0]           take_at;
  logic [1:0]           send_at;

  assign boundary = px_valid_q & (px_stop_q | px_row_end_q);
  assign send_new = ~boundary & fresh_two;
  assign send_hold = (boundary | (fresh_any & ~fresh_two)) & hold_live;
  assign take_new = fresh_any;
  assign take_at = fresh_two ? fresh_two_at : fresh_one_at;
  assign send_at = fresh_one_at;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
      hold_valid_q <= 1'b0;
    end else begin
      ev_valid <= boundary | send_new | send_hold;
      if (take_new) begin
        hold_valid_q <= 1'b1;
      end else if (boundary) begin
        hold_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    ev_join <= send_new | send_hold;
    ev_join_tag <= send_new ? prev_tag_q : hold_tag_q;
    ev_join_index <= send_new ? queue_slot_q[send_at] : hold_slot_q;
    ev_join_label <= send_new ? queue_label[send_at] : hold_label;
    ev_join_pending <= send_new ? ~queue_known[send_at] : ~hold_known;
    ev_end <= px_valid_q & px_stop_q;
    ev_row_end <= px_valid_q & px_row_end_q;
    ev_first <= stop_first_q;
    ev_last <= stop_last_q;
    ev_sum <= stop_sum_q;
    ev_strong <= stop_strong_q;
    ev_row <= stop_row_q;
    ev_frame <= stop_frame_q;
    ev_tag <= stop_tag_q;
    ev_index <= stop_index_q;

    if (take_new) begin
      hold_known_q <= queue_known[take_at];
      hold_drop_q <= queue_drop[take_at];
      hold_label_q <= queue_label[take_at];
      hold_tag_q <= prev_tag_q;
      hold_slot_q <= queue_slot_q[take_at];
    end else begin
      hold_known_q <= hold_known;
      hold_drop_q <= hold_drop;
      hold_label_q <= hold_label;
    end
  end

  // Read-ahead of the previous row's list
  logic [COUNT_W-1:0]   read_index_q;
  logic [COUNT_W-1:0]   list_count_q;
  logic [COUNT_W-1:0]   written_q [2];
  logic                 read_wait_q;
  logic                 read_go;
  logic                 prev_bank;
  logic                 listed;
  logic [31:0]          read_data [2];
  // The strong bit of a listed run is not needed to find connections
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]          read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 read_hole;

  assign prev_bank = prev_tag_q[0];

  // A run is listed while its row is the current one or the previous one that
  // is still read. At a row start the previous row's bank passes to the new
  // row, so its count restarts.
  assign listed = done_current | (done_previous & ~row_start);

  assign read_go = ~row_start
                 & (read_index_q < list_count_q)
                 & (read_index_q < written_q[prev_bank])
                 & ({1'b0, queue_count_q} + {3'd0, read_wait_q} < 4'd4)
                 & ~(done_valid & (done_tag[0] == prev_bank));
  assign read_word = read_data[prev_bank];
  assign read_hole = read_word[23:0] == HOLE[23:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index_q <= '0;
      list_count_q <= '0;
      written_q[0] <= '0;
      written_q[1] <= '0;
      read_wait_q <= 1'b0;
    end else begin
      read_wait_q <= read_go;
      if (row_start) begin
        read_index_q <= COUNT_W'(QUEUE);
        list_count_q <= adjacent ? run_count_q : '0;
        written_q[prev_bank] <= '0;
      end else if (read_go) begin
        read_index_q <= read_index_q + 1'b1;
      end
      if (listed) begin
        written_q[done_tag[0]] <= {1'b0, done_index} + 1'b1;
      end
    end
  end

  // Queue update: pop the head once the pixels have passed it, append read
  // data at the tail, or take the new row's first runs at a row start.
  logic                 pop;
  logic [2:0]           count_popped;

  assign pop = queue_valid[0]
             & ((queue_known[0] & queue_drop[0])
             | (px_valid_q & ({1'b0, queue_last_q[0]} + 1'b1 <= {1'b0, px_col_q})));
  assign count_popped = queue_count_q - 3'(pop);

  logic [2:0]           queue_count_d;
  logic [QUEUE-1:0]     queue_known_d;
  logic [QUEUE-1:0]     queue_drop_d;
  logic [QUEUE-1:0]     queue_joined_d;
  logic [COL_W-1:0]     queue_first_d [QUEUE];
  logic [COL_W-1:0]     queue_last_d [QUEUE];
  logic [LABEL_W-1:0]   queue_label_d [QUEUE];
  logic [1:0]           queue_slot_d [QUEUE];

  always_comb begin
    logic [QUEUE-1:0] joined_after;

    for (int k = 0; k < QUEUE; k++) begin
      joined_after[k] = (px_valid_q & px_in_run_q) ? (joined_now[k] | fresh[k]) : queue_joined_q[k];
    end

    queue_count_d = count_popped;
    for (int k = 0; k < QUEUE; k++) begin
      if (pop && k < QUEUE - 1) begin
        queue_known_d[k] = queue_known[k+1];
        queue_drop_d[k] = queue_drop[k+1];
        queue_joined_d[k] = joined_after[k+1];
        queue_first_d[k] = queue_first_q[k+1];
        queue_last_d[k] = queue_last_q[k+1];
        queue_label_d[k] = queue_label[k+1];
        queue_slot_d[k] = queue_slot_q[k+1];
      end else begin
        queue_known_d[k] = queue_known[k];
        queue_drop_d[k] = queue_drop[k];
        queue_joined_d[k] = joined_after[k];
        queue_first_d[k] = queue_first_q[k];
        queue_last_d[k] = queue_last_q[k];
        queue_label_d[k] = queue_label[k];
        queue_slot_d[k] = queue_slot_q[k];
      end
    end

    if (read_wait_q) begin
      queue_count_d = count_popped + 1'b1;
      for (int k = 0; k < QUEUE; k++) begin
        if (count_popped == 3'(k)) begin
          queue_known_d[k] = 1'b1;
          queue_drop_d[k] = read_hole;
          queue_joined_d[k] = 1'b0;
          queue_first_d[k] = read_word[11:0];
          queue_last_d[k] = read_word[23:12];
          queue_label_d[k] = read_word[30:24];
          queue_slot_d[k] = 2'd0;
        end
      end
    end

    if (row_start) begin
      queue_count_d = '0;
      for (int k = 0; k < QUEUE; k++) begin
        if (adjacent && next_valid_d[k]) begin
          queue_count_d = 3'(k + 1);
        end
        queue_known_d[k] = next_known_d[k];
        queue_drop_d[k] = next_drop_d[k];
        queue_joined_d[k] = 1'b0;
        queue_first_d[k] = next_first_d[k];
        queue_last_d[k] = next_last_d[k];
        queue_label_d[k] = next_label_d[k];
        queue_slot_d[k] = 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count_q <= '0;
    end else begin
      queue_count_q <= queue_count_d;
    end
  end

  always_ff @(posedge clk) begin
    queue_known_q <= queue_known_d;
    queue_drop_q <= queue_drop_d;
    queue_joined_q <= queue_joined_d;
    queue_first_q <= queue_first_d;
    queue_last_q <= queue_last_d;
    queue_label_q <= queue_label_d;
    queue_slot_q <= queue_slot_d;
  end

  // Run lists, one per row parity; the labeller's result is written as it
  // leaves its output register. A result that is not listed still takes the
  // address, which keeps the tag compare off the address path, and read_go
  // leaves that bank alone in that cycle.
  for (genvar bank = 0; bank < 2; bank++) begin : g_list
    logic done_here;
    logic write_here;
    logic read_here;

    assign done_here = done_valid & (done_tag[0] == 1'(bank));
    assign write_here = listed & (done_tag[0] == 1'(bank));
    assign read_here = read_go & (prev_bank == 1'(bank));

    pqi_sram_256x32 u_list (
      .clk        (clk),
      .rst_n      (rst_n),
      .read_en    (read_here),
      .write_en   (write_here),
      .addr       (done_here ? done_index : read_index_q[7:0]),
      .write_data (done_drop ? HOLE : {done_strong, done_label, done_last, done_first}),
      .read_data  (read_data[bank])
    );
  end

  // At most one event per pixel
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(boundary && fresh_two));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(fresh_two && hold_valid_q));

  // The queue holds every previous run that the pixel can touch: when more
  // runs wait in the list, the queue tail must end to the right of the pixel.
  // A dropped run's entry has no place and passes.
  logic [1:0]           tail_at;

  assign tail_at = 2'(queue_count_q - 3'd1);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(px_valid_q && px_in_run_q && (read_wait_q || read_index_q < list_count_q))
    || (queue_count_q != 0 && ((queue_known_q[tail_at] && queue_drop_q[tail_at])
         || {1'b0, queue_last_q[tail_at]} + 1'b1 > {1'b0, px_col_q})));

endmodule
