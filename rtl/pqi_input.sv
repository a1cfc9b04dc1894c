// Input stage. The camera and reference streams are registered at the pins
// and tracked by frame, row and column, and the reference pixels wait in an
// eight-entry FIFO. Each camera pixel inside a frame and inside the active
// width is paired with the FIFO head when their positions match, otherwise
// it counts as missing and gets a zero difference. The trackers and the FIFO
// keep their alignment through rst_n and are cleared only by rst_align_n,
// which is low while both resets are. The difference goes through the fixed
// opponent-colour transform in three stages.
module pqi_input
  import pqi_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_align_n,
  input  logic                cam_valid,
  input  logic                cam_sof,
  input  logic                cam_sol,
  input  logic [35:0]         cam_data,
  input  logic                ref_valid,
  output logic                ref_ready_q,
  input  logic                ref_sof,
  input  logic                ref_sol,
  input  logic [35:0]         ref_data,
  input  logic [WIDTH_W-1:0]  cfg_active_width,
  input  logic                commit_ready,
  input  logic                commit_resize,
  output logic                commit_take,
  output logic                in_valid,
  output logic                in_sol,
  output logic                in_sof,
  output logic                in_line_end,
  output logic                in_line_short,
  output logic [COL_W-1:0]    in_col,
  output logic [ROW_W-1:0]    in_row,
  output logic [FRAME_W-1:0]  in_frame,
  output logic                in_epoch,
  output logic [3*DIFF_W-1:0] in_pixel,
  output logic                ev_ref_missing,
  output logic                ev_line_length,
  output logic                ev_frame
);

  // The column counts one past the widest line and then saturates, so that
  // pixels beyond the active width and long lines are still told apart.
  localparam int POS_COL_W = COL_W + 1;
  localparam int LENGTH_W = POS_COL_W + 1;
  localparam int FIFO_DEPTH = 8;
  localparam int COUNT_W = $clog2(FIFO_DEPTH + 1);
  // Frames and rows of the trackers wrap and are compared as signed
  // differences, so a head up to 127 frames or 32,767 rows behind reads as
  // behind
  localparam int TRACK_FRAME_W = 8;
  localparam int ENTRY_W = 36 + TRACK_FRAME_W + ROW_W + POS_COL_W;
  localparam int PRODUCT_W = 22;
  localparam int SHIFTED_W = PRODUCT_W - 8;

  // Port registers
  logic        cam_valid_p;
  logic        cam_sof_p;
  logic        cam_sol_p;
  logic [35:0] cam_data_p;
  logic        ref_valid_p;
  logic        ref_sof_p;
  logic        ref_sol_p;
  logic [35:0] ref_data_p;

  always_ff @(posedge clk) begin
    cam_valid_p <= cam_valid;
    cam_sof_p <= cam_sof;
    cam_sol_p <= cam_sol;
    cam_data_p <= cam_data;
    ref_valid_p <= ref_valid;
    ref_sof_p <= ref_sof;
    ref_sol_p <= ref_sol;
    ref_data_p <= ref_data;
  end

  // The port registers have no reset. A pixel caught at the last reset edge
  // is dropped through port_live for the pipeline and through track_live for
  // the trackers. ref_ready_p is the ready pin at the edge that caught the
  // reference pixel.
  logic port_live;
  logic track_live;
  logic ref_ready_p;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_live <= 1'b0;
    end else begin
      port_live <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_align_n) begin
      track_live <= 1'b0;
    end else begin
      track_live <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    ref_ready_p <= ref_ready_q & rst_n;
  end

  // Camera position tracking, at every edge and through rst_n
  logic                     cam_seen;
  logic                     cam_aligned;
  logic [TRACK_FRAME_W-1:0] cam_frame_count;
  logic [ROW_W-1:0]         cam_row;
  logic                     cam_row_top;
  logic [POS_COL_W-1:0]     cam_col;

  assign cam_seen = cam_valid_p && track_live && (cam_aligned || cam_sof_p);

  always_ff @(posedge clk) begin
    if (!rst_align_n) begin
      cam_aligned <= 1'b0;
      cam_frame_count <= '0;
      cam_row <= '0;
      cam_row_top <= 1'b0;
      cam_col <= '0;
    end else if (cam_seen) begin
      cam_aligned <= 1'b1;
      if (cam_sof_p) begin
        cam_frame_count <= cam_aligned ? cam_frame_count + 1'b1 : '0;
        cam_row <= '0;
        cam_row_top <= 1'b0;
        cam_col <= '0;
      end else if (cam_sol_p) begin
        cam_row <= cam_row + 1'b1;
        cam_row_top <= cam_row_top || (&cam_row);
        cam_col <= '0;
      end else begin
        cam_col <= (&cam_col) ? cam_col : cam_col + 1'b1;
      end
    end
  end

  // Camera pipeline, from the first frame start after rst_n
  logic                 cam_pixel;
  logic                 cam_start;
  logic                 cam_tracked;
  logic                 take;
  logic                 cam_synced;
  logic                 line_open;
  logic [FRAME_W-1:0]   cam_frame;
  logic [ROW_W-1:0]     cam_record_row;
  logic                 cam_epoch;
  logic                 pixel_2;
  logic                 line_end_2;
  logic                 sof_2;
  logic                 sol_2;
  logic [35:0]          data_2;
  logic [LENGTH_W-1:0]  ended_length_2;

  assign cam_pixel = cam_valid_p && port_live;
  assign cam_start = cam_pixel && cam_sof_p;
  assign cam_tracked = cam_pixel && (cam_synced || cam_sof_p);
  assign take = cam_start && commit_ready && !commit_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cam_synced <= 1'b0;
      line_open <= 1'b0;
      cam_frame <= '0;
      cam_epoch <= 1'b0;
      pixel_2 <= 1'b0;
      line_end_2 <= 1'b0;
      commit_take <= 1'b0;
      ev_frame <= 1'b0;
    end else begin
      pixel_2 <= cam_tracked;
      line_end_2 <= cam_tracked && (cam_sof_p || cam_sol_p) && line_open;
      commit_take <= take;
      ev_frame <= cam_start;

      if (cam_start) begin
        cam_synced <= 1'b1;
        cam_frame <= cam_synced ? cam_frame + 1'b1 : '0;
        cam_epoch <= cam_epoch ^ take;
      end

      if (cam_tracked) begin
        line_open <= 1'b1;
      end
    end
  end

  // A pipeline frame starts with the tracker's frame, so the tracker's row
  // and column serve both. The record's row stays at 65,535.
  assign cam_record_row = cam_row | {ROW_W{cam_row_top}};

  always_ff @(posedge clk) begin
    sof_2 <= cam_sof_p;
    sol_2 <= cam_sof_p || cam_sol_p;
    data_2 <= cam_data_p;
    ended_length_2 <= LENGTH_W'(cam_col) + 1'b1;
  end

  // Reference position tracking, through rst_n
  logic                     ref_take;
  logic                     ref_push;
  logic                     ref_synced;
  logic [TRACK_FRAME_W-1:0] ref_frame;
  logic [ROW_W-1:0]         ref_row;
  logic [POS_COL_W-1:0]     ref_col;
  logic [TRACK_FRAME_W-1:0] ref_frame_next;
  logic [ROW_W-1:0]         ref_row_next;
  logic [POS_COL_W-1:0]     ref_col_next;

  assign ref_take = ref_valid_p && ref_ready_p;
  assign ref_push = ref_take && (ref_synced || ref_sof_p);

  always_comb begin
    ref_frame_next = ref_frame;
    ref_row_next = ref_row;
    ref_col_next = (&ref_col) ? ref_col : ref_col + 1'b1;
    if (ref_sof_p) begin
      ref_frame_next = ref_synced ? ref_frame + 1'b1 : '0;
      ref_row_next = '0;
      ref_col_next = '0;
    end else if (ref_sol_p) begin
      ref_row_next = ref_row + 1'b1;
      ref_col_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_align_n) begin
      ref_synced <= 1'b0;
      ref_frame <= '0;
      ref_row <= '0;
      ref_col <= '0;
    end else if (ref_push) begin
      ref_synced <= 1'b1;
      ref_frame <= ref_frame_next;
      ref_row <= ref_row_next;
      ref_col <= ref_col_next;
    end
  end

  // Reference FIFO
  logic [ENTRY_W-1:0]       head;
  logic [COUNT_W-1:0]       count;
  logic                     pop;
  logic [35:0]              head_data;
  logic [TRACK_FRAME_W-1:0] head_frame;
  logic [ROW_W-1:0]         head_row;
  logic [POS_COL_W-1:0]     head_col;

  pqi_ref_fifo #(
    .WIDTH (ENTRY_W),
    .DEPTH (FIFO_DEPTH)
  ) u_ref_fifo (
    .clk        (clk),
    .rst_n      (rst_align_n),
    .push       (ref_push),
    .push_entry ({ref_data_p, ref_frame_next, ref_row_next, ref_col_next}),
    .pop        (pop),
    .head       (head),
    .count      (count)
  );

  assign {head_data, head_frame, head_row, head_col} = head;

  // Ready is cleared while the pixel in the port register and one more
  // taken at this edge could still fill the FIFO. Pops are left out to keep
  // the compare off this path. The register runs through rst_n, so the pin
  // rises with the synchronized reset.
  always_ff @(posedge clk) begin
    if (!rst_align_n) begin
      ref_ready_q <= 1'b0;
    end else begin
      ref_ready_q <= (COUNT_W'(count) + COUNT_W'(ref_push) + COUNT_W'(ref_ready_q))
                     < COUNT_W'(FIFO_DEPTH);
    end
  end

  // Alignment. A head at or behind the last camera position is dropped in
  // any cycle, also in reset, which lets the reference catch up while the
  // camera is idle.
  logic [TRACK_FRAME_W-1:0] frame_delta;
  logic [ROW_W-1:0]         row_delta;
  logic                     frame_same;
  logic                     row_same;
  logic                     head_equal;
  logic                     head_behind;
  logic                     compare_pixel;
  logic                     use_reference;

  assign frame_delta = head_frame - cam_frame_count;
  assign row_delta = head_row - cam_row;
  assign frame_same = head_frame == cam_frame_count;
  assign row_same = head_row == cam_row;
  assign head_equal = frame_same && row_same && head_col == cam_col;
  assign head_behind = frame_delta[TRACK_FRAME_W-1]
                    || (frame_same && (row_delta[ROW_W-1] || (row_same && head_col < cam_col)));
  assign pop = count != '0 && cam_aligned && (head_equal || head_behind);
  assign compare_pixel = pixel_2 && cam_col < POS_COL_W'(cfg_active_width);
  assign use_reference = compare_pixel && count != '0 && head_equal;

  // Differences
  logic                     pixel_3;
  logic                     line_end_3;
  logic                     line_short_3;
  logic                     sof_3;
  logic                     sol_3;
  logic [COL_W-1:0]         col_3;
  logic [ROW_W-1:0]         row_3;
  logic [FRAME_W-1:0]       frame_3;
  logic                     epoch_3;
  logic signed [DIFF_W-1:0] diff_3 [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_3 <= 1'b0;
      line_end_3 <= 1'b0;
      ev_ref_missing <= 1'b0;
      ev_line_length <= 1'b0;
    end else begin
      pixel_3 <= compare_pixel;
      line_end_3 <= line_end_2 && compare_pixel;
      ev_ref_missing <= compare_pixel && !use_reference;
      ev_line_length <= line_end_2 && ended_length_2 != LENGTH_W'(cfg_active_width);
    end
  end

  always_ff @(posedge clk) begin
    // A frame start that takes a new width also empties the line buffer
    line_short_3 <= ended_length_2 < LENGTH_W'(cfg_active_width) || (commit_take && commit_resize);
    sof_3 <= sof_2;
    sol_3 <= sol_2;
    col_3 <= cam_col[COL_W-1:0];
    row_3 <= cam_record_row;
    frame_3 <= cam_frame;
    epoch_3 <= cam_epoch;
    for (int component = 0; component < 3; component++) begin
      if (use_reference) begin
        diff_3[component] <= DIFF_W'(data_2[24-12*component +: 12])
                             - DIFF_W'(head_data[24-12*component +: 12]);
      end else begin
        diff_3[component] <= '0;
      end
    end
  end

  // Opponent transform, coefficients in 1/256
  logic signed [PRODUCT_W-1:0] dx;
  logic signed [PRODUCT_W-1:0] dy;
  logic signed [PRODUCT_W-1:0] dz;
  logic signed [PRODUCT_W-1:0] product [3][3];
  logic                        pixel_4;
  logic                        line_end_4;
  logic                        line_short_4;
  logic                        sof_4;
  logic                        sol_4;
  logic [COL_W-1:0]            col_4;
  logic [ROW_W-1:0]            row_4;
  logic [FRAME_W-1:0]          frame_4;
  logic                        epoch_4;

  assign dx = PRODUCT_W'(diff_3[0]);
  assign dy = PRODUCT_W'(diff_3[1]);
  assign dz = PRODUCT_W'(diff_3[2]);

  always_ff @(posedge clk) begin
    // L: 71, 184, -27
    product[0][0] <= (dx <<< 6) + (dx <<< 3) - dx;
    product[0][1] <= (dy <<< 7) + (dy <<< 6) - (dy <<< 3);
    product[0][2] <= (dz <<< 2) + dz - (dz <<< 5);
    // RG: -115, 74, -20
    product[1][0] <= (dx <<< 4) + dx - (dx <<< 7) - (dx <<< 2);
    product[1][1] <= (dy <<< 6) + (dy <<< 3) + (dy <<< 1);
    product[1][2] <= -(dz <<< 4) - (dz <<< 2);
    // BY: 22, -151, 128
    product[2][0] <= (dx <<< 4) + (dx <<< 2) + (dx <<< 1);
    product[2][1] <= dy - (dy <<< 7) - (dy <<< 4) - (dy <<< 3);
    product[2][2] <= dz <<< 7;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_4 <= 1'b0;
      line_end_4 <= 1'b0;
    end else begin
      pixel_4 <= pixel_3;
      line_end_4 <= line_end_3;
    end
  end

  always_ff @(posedge clk) begin
    line_short_4 <= line_short_3;
    sof_4 <= sof_3;
    sol_4 <= sol_3;
    col_4 <= col_3;
    row_4 <= row_3;
    frame_4 <= frame_3;
    epoch_4 <= epoch_3;
  end

  // Round, shift and saturate to 13 bits
  logic signed [PRODUCT_W-1:0] channel_sum [3];
  logic signed [SHIFTED_W-1:0] shifted [3];
  logic                        in_range [3];

  for (genvar channel = 0; channel < 3; channel++) begin : g_channel
    assign channel_sum[channel] = product[channel][0] + product[channel][1]
                                + product[channel][2] + PRODUCT_W'(128);
    assign shifted[channel] = SHIFTED_W'(channel_sum[channel] >>> 8);
    assign in_range[channel] = shifted[channel][SHIFTED_W-1] == shifted[channel][DIFF_W-1];

    always_ff @(posedge clk) begin
      if (in_range[channel]) begin
        in_pixel[(2-channel)*DIFF_W +: DIFF_W] <= shifted[channel][DIFF_W-1:0];
      end else begin
        in_pixel[(2-channel)*DIFF_W +: DIFF_W] <=
          {shifted[channel][SHIFTED_W-1], {(DIFF_W-1){!shifted[channel][SHIFTED_W-1]}}};
      end
    end
  end

  // Outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_line_end <= 1'b0;
    end else begin
      in_valid <= pixel_4;
      in_line_end <= line_end_4;
    end
  end

  always_ff @(posedge clk) begin
    in_line_short <= line_short_4;
    in_sof <= sof_4;
    in_sol <= sol_4;
    in_col <= col_4;
    in_row <= row_4;
    in_frame <= frame_4;
    in_epoch <= epoch_4;
  end

endmodule
