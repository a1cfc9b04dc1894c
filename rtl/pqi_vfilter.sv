// Vertical filter: the symmetric kernel of each channel over the line-buffer taps.
// A settings copy is reloaded from cfg_kernel by the first window of a new
// epoch, at the edge that folds it, so that window already multiplies with it.
module pqi_vfilter
  import pqi_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,
  input  logic [3*KERNEL_COEFS*COEF_W-1:0] cfg_kernel,
  input  logic                            lb_valid,
  input  logic                            lb_sol,
  input  logic [COL_W-1:0]                lb_col,
  input  logic [ROW_W-1:0]                lb_row,
  input  logic [FRAME_W-1:0]              lb_frame,
  input  logic                            lb_epoch,
  input  logic [KERNEL_TAPS*3*DIFF_W-1:0] lb_taps,
  output logic                            vf_valid,
  output logic                            vf_sol,
  output logic [COL_W-1:0]                vf_col,
  output logic [ROW_W-1:0]                vf_row,
  output logic [FRAME_W-1:0]              vf_frame,
  output logic                            vf_epoch,
  output logic [3*FILT_W-1:0]             vf_pixel
);

  localparam int KERNEL_BITS = 3 * KERNEL_COEFS * COEF_W;
  localparam int CHANNEL_BITS = KERNEL_COEFS * COEF_W;
  localparam int WORD_W = 3 * DIFF_W;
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

  // Kernel copy
  logic                   epoch;
  logic                   reload;
  logic                   kernel_clk;
  logic [KERNEL_BITS-1:0] kernel;

  assign reload = lb_valid && lb_epoch != epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 1'b0;
    end else if (reload) begin
      epoch <= lb_epoch;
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
  logic [KERNEL_TAPS*DIFF_W-1:0] channel_taps [3];
  logic [FILT_W-1:0]             channel_result [3];

  for (genvar channel = 0; channel < 3; channel++) begin : g_channel
    for (genvar tap = 0; tap < KERNEL_TAPS; tap++) begin : g_tap
      assign channel_taps[channel][tap*DIFF_W +: DIFF_W] =
        lb_taps[tap*WORD_W + (2-channel)*DIFF_W +: DIFF_W];
    end

    pqi_fir_channel #(
      .TAP_W (DIFF_W)
    ) u_fir (
      .clk    (clk),
      .taps   (channel_taps[channel]),
      .coefs  (kernel[channel*CHANNEL_BITS +: CHANNEL_BITS]),
      .result (channel_result[channel])
    );

    assign vf_pixel[(2-channel)*FILT_W +: FILT_W] = channel_result[channel];
  end

  // Position alongside the filter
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
      valid_pipe[0] <= lb_valid;
      for (int stage = 1; stage < LATENCY; stage++) begin
        valid_pipe[stage] <= valid_pipe[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    sol_pipe[0] <= lb_sol;
    col_pipe[0] <= lb_col;
    row_pipe[0] <= lb_row;
    frame_pipe[0] <= lb_frame;
    epoch_pipe[0] <= lb_epoch;
    for (int stage = 1; stage < LATENCY; stage++) begin
      sol_pipe[stage] <= sol_pipe[stage-1];
      col_pipe[stage] <= col_pipe[stage-1];
      row_pipe[stage] <= row_pipe[stage-1];
      frame_pipe[stage] <= frame_pipe[stage-1];
      epoch_pipe[stage] <= epoch_pipe[stage-1];
    end
  end

  assign vf_valid = valid_pipe[LATENCY-1];
  assign vf_sol = sol_pipe[LATENCY-1];
  assign vf_col = col_pipe[LATENCY-1];
  assign vf_row = row_pipe[LATENCY-1];
  assign vf_frame = frame_pipe[LATENCY-1];
  assign vf_epoch = epoch_pipe[LATENCY-1];

endmodule
