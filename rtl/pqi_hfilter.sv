// Horizontal filter over a window of the last KERNEL_TAPS vertical outputs.
// The window shifts only on valid samples, and its centre is the sample
// KERNEL_HALF places back. A tap reads zero unless it lies in the centre's
// row, which is known from the row starts (sol) between the two. The kernel
// copy follows the same epoch rule as in the vertical filter.
module pqi_hfilter
  import pqi_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_mode,
  input  logic [3*KERNEL_COEFS*COEF_W-1:0] cfg_kernel,
  input  logic                             vf_valid,
  input  logic                             vf_sol,
  input  logic [COL_W-1:0]                 vf_col,
  input  logic [ROW_W-1:0]                 vf_row,
  input  logic [FRAME_W-1:0]               vf_frame,
  input  logic                             vf_epoch,
  input  logic [3*FILT_W-1:0]              vf_pixel,
  output logic                             hf_valid,
  output logic                             hf_sol,
  output logic [COL_W-1:0]                 hf_col,
  output logic [ROW_W-1:0]                 hf_row,
  output logic [FRAME_W-1:0]               hf_frame,
  output logic                             hf_epoch,
  output logic [3*FILT_W-1:0]              hf_pixel
);

  localparam int KERNEL_BITS = 3 * KERNEL_COEFS * COEF_W;
  localparam int CHANNEL_BITS = KERNEL_COEFS * COEF_W;
  localparam int WORD_W = 3 * FILT_W;
  localparam int STORED = KERNEL_TAPS - 1;
  localparam int CENTRE = KERNEL_HALF - 1;
  localparam int LATENCY = 6;
  localparam logic [KERNEL_BITS-1:0] KERNEL_RESET = identity_kernel();

  function automatic logic [KERNEL_BITS-1:0] identity_kernel();
    logic [KERNEL_BITS-1:0] kernel;
    kernel = '0;
    for (int channel = 0; channel < 3; channel++) begin
      kernel[channel*CHANNEL_BITS +: COEF_W] = COEF_W'(1024);
    end
    return kernel;
  endfunction

  // Window, newest sample first
  logic               window_clk;
  logic [WORD_W-1:0]  window_pixel [STORED];
  logic               window_sol [STORED];
  logic               window_valid [STORED];
  logic [COL_W-1:0]   window_col [KERNEL_HALF];
  logic [ROW_W-1:0]   window_row [KERNEL_HALF];
  logic [FRAME_W-1:0] window_frame [KERNEL_HALF];
  logic               window_epoch [KERNEL_HALF];

  pqi_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (vf_valid || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < STORED; entry++) begin
        window_valid[entry] <= 1'b0;
      end
    end else begin
      window_valid[0] <= 1'b1;
      for (int entry = 1; entry < STORED; entry++) begin
        window_valid[entry] <= window_valid[entry-1];
      end
    end
  end

  always_ff @(posedge window_clk) begin
    window_pixel[0] <= vf_pixel;
    window_sol[0] <= vf_sol;
    for (int entry = 1; entry < STORED; entry++) begin
      window_pixel[entry] <= window_pixel[entry-1];
      window_sol[entry] <= window_sol[entry-1];
    end
    window_col[0] <= vf_col;
    window_row[0] <= vf_row;
    window_frame[0] <= vf_frame;
    window_epoch[0] <= vf_epoch;
    for (int entry = 1; entry < KERNEL_HALF; entry++) begin
      window_col[entry] <= window_col[entry-1];
      window_row[entry] <= window_row[entry-1];
      window_frame[entry] <= window_frame[entry-1];
      window_epoch[entry] <= window_epoch[entry-1];
    end
  end

  // Taps of the shifted window, masked to the centre's row
  logic [WORD_W-1:0] tap_pixel [KERNEL_TAPS];
  logic              tap_sol [KERNEL_TAPS];
  logic              tap_valid [KERNEL_TAPS];
  logic              tap_used [KERNEL_TAPS];
  logic              centre_valid;

  always_comb begin
    tap_pixel[0] = vf_pixel;
    tap_sol[0] = vf_sol;
    tap_valid[0] = 1'b1;
    for (int tap = 1; tap < KERNEL_TAPS; tap++) begin
      tap_pixel[tap] = window_pixel[tap-1];
      tap_sol[tap] = window_sol[tap-1];
      tap_valid[tap] = window_valid[tap-1];
    end

    tap_used[KERNEL_HALF] = 1'b1;
    for (int tap = KERNEL_HALF - 1; tap >= 0; tap--) begin
      tap_used[tap] = tap_used[tap+1] && !tap_sol[tap];
    end
    tap_used[KERNEL_HALF+1] = tap_valid[KERNEL_HALF+1] && !tap_sol[KERNEL_HALF];
    for (int tap = KERNEL_HALF + 2; tap < KERNEL_TAPS; tap++) begin
      tap_used[tap] = tap_used[tap-1] && tap_valid[tap] && !tap_sol[tap-1];
    end
  end

  assign centre_valid = vf_valid && window_valid[CENTRE];

  // Kernel copy
  logic                   epoch;
  logic                   reload;
  logic                   kernel_clk;
  logic [KERNEL_BITS-1:0] kernel;

  assign reload = centre_valid && window_epoch[CENTRE] != epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 1'b0;
    end else if (reload) begin
      epoch <= window_epoch[CENTRE];
    end
  end

  pqi_clock_gate u_kernel_gate (
    .clk         (clk),
    .enable      (reload || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (kernel_clk)
  );

  always_ff @(posedge kernel_clk) begin
    if (!rst_n) begin
      kernel <= KERNEL_RESET;
    end else begin
      kernel <= cfg_kernel;
    end
  end

  // Channels
  logic [KERNEL_TAPS*FILT_W-1:0] channel_taps [3];
  logic [FILT_W-1:0]             channel_result [3];

  for (genvar channel = 0; channel < 3; channel++) begin : g_channel
    for (genvar tap = 0; tap < KERNEL_TAPS; tap++) begin : g_tap
      assign channel_taps[channel][tap*FILT_W +: FILT_W] =
        tap_used[tap] ? tap_pixel[tap][(2-channel)*FILT_W +: FILT_W] : '0;
    end

    pqi_fir_channel #(
      .TAP_W (FILT_W)
    ) u_fir (
      .clk    (clk),
      .taps   (channel_taps[channel]),
      .coefs  (kernel[channel*CHANNEL_BITS +: CHANNEL_BITS]),
      .result (channel_result[channel])
    );

    assign hf_pixel[(2-channel)*FILT_W +: FILT_W] = channel_result[channel];
  end

  // Centre position alongside the filter
  logic               valid_pipe [LATENCY];
  logic               sol_pipe [LATENCY];
  logic [COL_W-1:0]   col_pipe [LATENCY];
  logic [ROW_W-1:0]   row_pipe [LATENCY];
  logic [FRAME_W-1:0] frame_pipe [LATENCY];
  logic               epoch_pipe [LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < LATENCY; stage++) begin
        valid_pipe[stage] <= 1'b0;
      end
    end else begin
      valid_pipe[0] <= centre_valid;
      for (int stage = 1; stage < LATENCY; stage++) begin
        valid_pipe[stage] <= valid_pipe[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    sol_pipe[0] <= window_sol[CENTRE];
    col_pipe[0] <= window_col[CENTRE];
    row_pipe[0] <= window_row[CENTRE];
    frame_pipe[0] <= window_frame[CENTRE];
    epoch_pipe[0] <= window_epoch[CENTRE];
    for (int stage = 1; stage < LATENCY; stage++) begin
      sol_pipe[stage] <= sol_pipe[stage-1];
      col_pipe[stage] <= col_pipe[stage-1];
      row_pipe[stage] <= row_pipe[stage-1];
      frame_pipe[stage] <= frame_pipe[stage-1];
      epoch_pipe[stage] <= epoch_pipe[stage-1];
    end
  end

  assign hf_valid = valid_pipe[LATENCY-1];
  assign hf_sol = sol_pipe[LATENCY-1];
  assign hf_col = col_pipe[LATENCY-1];
  assign hf_row = row_pipe[LATENCY-1];
  assign hf_frame = frame_pipe[LATENCY-1];
  assign hf_epoch = epoch_pipe[LATENCY-1];

endmodule
