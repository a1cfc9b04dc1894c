// The pixel score is the weighted sum of squares of the three filtered
// channels, divided by 4096 and saturated to 16 bits, and it is compared
// with both thresholds.
// The weights and thresholds are copied from the active settings when the
// first pixel of a new epoch reaches the stage that uses them, and
// cfg_loaded is pulsed with the last copy.
module pqi_score
  import pqi_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic [3*WEIGHT_W-1:0]   cfg_weights,
  input  logic [SCORE_W-1:0]      cfg_thresh_low,
  input  logic [SCORE_W-1:0]      cfg_thresh_high,
  output logic                    cfg_loaded,
  input  logic                    hf_valid,
  input  logic                    hf_sol,
  input  logic [COL_W-1:0]        hf_col,
  input  logic [ROW_W-1:0]        hf_row,
  input  logic [FRAME_W-1:0]      hf_frame,
  input  logic                    hf_epoch,
  input  logic [3*FILT_W-1:0]     hf_pixel,
  output logic                    sc_valid,
  output logic                    sc_sol,
  output logic [COL_W-1:0]        sc_col,
  output logic [ROW_W-1:0]        sc_row,
  output logic [FRAME_W-1:0]      sc_frame,
  output logic [SCORE_W-1:0]      sc_score,
  output logic                    sc_weak,
  output logic                    sc_strong,
  output logic                    sc_new_epoch
);

  localparam int SQUARE_W = 2 * FILT_W;
  localparam int WEIGHTED_W = SQUARE_W + WEIGHT_W + 1;
  localparam int TOTAL_W = 38;
  localparam int QUOTIENT_W = TOTAL_W - 12;
  localparam int LATENCY = 6;
  localparam int DEPTH = LATENCY - 1;
  localparam int WEIGHT_STAGE = 1;
  localparam int THRESHOLD_STAGE = 4;

  // Position and epoch changes alongside the score
  logic               valid_pipe [DEPTH];
  logic               reload_pipe [DEPTH];
  logic               sol_pipe [DEPTH];
  logic [COL_W-1:0]   col_pipe [DEPTH];
  logic [ROW_W-1:0]   row_pipe [DEPTH];
  logic [FRAME_W-1:0] frame_pipe [DEPTH];
  logic               epoch;
  logic               reload;

  assign reload = hf_valid && hf_epoch != epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 1'b0;
      for (int stage = 0; stage < DEPTH; stage++) begin
        valid_pipe[stage] <= 1'b0;
        reload_pipe[stage] <= 1'b0;
      end
    end else begin
      if (reload) begin
        epoch <= hf_epoch;
      end
      valid_pipe[0] <= hf_valid;
      reload_pipe[0] <= reload;
      for (int stage = 1; stage < DEPTH; stage++) begin
        valid_pipe[stage] <= valid_pipe[stage-1];
        reload_pipe[stage] <= reload_pipe[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    sol_pipe[0] <= hf_sol;
    col_pipe[0] <= hf_col;
    row_pipe[0] <= hf_row;
    frame_pipe[0] <= hf_frame;
    for (int stage = 1; stage < DEPTH; stage++) begin
      sol_pipe[stage] <= sol_pipe[stage-1];
      col_pipe[stage] <= col_pipe[stage-1];
      row_pipe[stage] <= row_pipe[stage-1];
      frame_pipe[stage] <= frame_pipe[stage-1];
    end
  end

  // Settings copies. The weights load as the reloading pixel enters the
  // weight multiplier's input stage, the thresholds as it enters the compare
  // stage, so the pixels ahead of it still see the old values.
  logic                  weight_load;
  logic                  threshold_load;
  logic                  weight_clk;
  logic                  threshold_clk;
  logic [3*WEIGHT_W-1:0] weights;
  logic [SCORE_W-1:0]    thresh_low;
  logic [SCORE_W-1:0]    thresh_high;

  assign weight_load = reload_pipe[WEIGHT_STAGE-1];
  assign threshold_load = reload_pipe[THRESHOLD_STAGE-1];

  pqi_clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (weight_load || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    if (!rst_n) begin
      weights <= '0;
    end else begin
      weights <= cfg_weights;
    end
  end

  pqi_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (threshold_load || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (!rst_n) begin
      thresh_low <= '1;
      thresh_high <= '1;
    end else begin
      thresh_low <= cfg_thresh_low;
      thresh_high <= cfg_thresh_high;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_loaded <= 1'b0;
    end else begin
      cfg_loaded <= threshold_load;
    end
  end

  // Squares and weights
  logic signed [SQUARE_W-1:0]   square [3];
  logic signed [WEIGHTED_W-1:0] weighted [3];

  for (genvar channel = 0; channel < 3; channel++) begin : g_channel
    logic signed [FILT_W-1:0] value;

    assign value = hf_pixel[(2-channel)*FILT_W +: FILT_W];

    pqi_mult #(
      .A_W (FILT_W),
      .B_W (FILT_W)
    ) u_square (
      .clk     (clk),
      .a       (value),
      .b       (value),
      .product (square[channel])
    );

    pqi_mult #(
      .A_W (SQUARE_W),
      .B_W (WEIGHT_W + 1)
    ) u_weight (
      .clk     (clk),
      .a       (square[channel]),
      .b       ($signed({1'b0, weights[channel*WEIGHT_W +: WEIGHT_W]})),
      .product (weighted[channel])
    );
  end

  // Sum and divide
  logic [QUOTIENT_W-1:0] quotient;

  // The low 12 bits of the sum are dropped by the division.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOTAL_W-1:0]    total;
  /* verilator lint_on UNUSEDSIGNAL */

  assign total = TOTAL_W'(weighted[0]) + TOTAL_W'(weighted[1]) + TOTAL_W'(weighted[2]);

  always_ff @(posedge clk) begin
    quotient <= total[TOTAL_W-1:12];
  end

  // Saturate and compare
  logic                  overflow;
  logic [SCORE_W-1:0]    score;

  assign overflow = |quotient[QUOTIENT_W-1:SCORE_W];
  assign score = overflow ? '1 : quotient[SCORE_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sc_valid <= 1'b0;
      sc_new_epoch <= 1'b0;
    end else begin
      sc_valid <= valid_pipe[DEPTH-1];
      sc_new_epoch <= reload_pipe[DEPTH-1];
    end
  end

  always_ff @(posedge clk) begin
    sc_sol <= sol_pipe[DEPTH-1];
    sc_col <= col_pipe[DEPTH-1];
    sc_row <= row_pipe[DEPTH-1];
    sc_frame <= frame_pipe[DEPTH-1];
    sc_score <= score;
    sc_weak <= score >= thresh_low;
    sc_strong <= score >= thresh_high;
  end

endmodule
