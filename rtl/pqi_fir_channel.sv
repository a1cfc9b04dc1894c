// One channel of a symmetric FIR filter: fold, multiply, sum, round and saturate
module pqi_fir_channel
  import pqi_pkg::*;
#(
  parameter int TAP_W = DIFF_W
) (
  input  logic                             clk,
  input  logic [KERNEL_TAPS*TAP_W-1:0]     taps,
  input  logic [KERNEL_COEFS*COEF_W-1:0]   coefs,
  output logic signed [FILT_W-1:0]         result
);

  localparam int FOLD_W = TAP_W + 1;
  localparam int PRODUCT_W = FOLD_W + COEF_W;
  localparam int GROUPS = (KERNEL_COEFS + 3) / 4;
  localparam int GROUP_W = PRODUCT_W + 2;
  localparam int SUM_W = PRODUCT_W + 3;
  localparam int SHIFTED_W = SUM_W - 10;
  localparam int ROUNDING = 512;

  logic signed [TAP_W-1:0]     tap [KERNEL_TAPS];
  logic signed [COEF_W-1:0]    coef [KERNEL_COEFS];
  logic signed [FOLD_W-1:0]    folded [KERNEL_COEFS];
  logic signed [PRODUCT_W-1:0] product [KERNEL_COEFS];
  logic signed [GROUP_W-1:0]   group_next [GROUPS];
  logic signed [GROUP_W-1:0]   group_sum [GROUPS];
  logic signed [SUM_W-1:0]     total_next;
  logic signed [SUM_W-1:0]     total;
  logic signed [SHIFTED_W-1:0] shifted;
  logic                        in_range;

  for (genvar i = 0; i < KERNEL_TAPS; i++) begin : g_tap
    assign tap[i] = taps[i*TAP_W +: TAP_W];
  end

  for (genvar k = 0; k < KERNEL_COEFS; k++) begin : g_coef
    assign coef[k] = coefs[k*COEF_W +: COEF_W];
  end

  // Fold the symmetric taps
  always_ff @(posedge clk) begin
    folded[0] <= FOLD_W'(tap[KERNEL_HALF]);
    for (int k = 1; k < KERNEL_COEFS; k++) begin
      folded[k] <= FOLD_W'(tap[KERNEL_HALF-k]) + FOLD_W'(tap[KERNEL_HALF+k]);
    end
  end

  // Products
  for (genvar k = 0; k < KERNEL_COEFS; k++) begin : g_mult
    pqi_mult #(
      .A_W (FOLD_W),
      .B_W (COEF_W)
    ) u_mult (
      .clk     (clk),
      .a       (folded[k]),
      .b       (coef[k]),
      .product (product[k])
    );
  end

  // Adder tree, two levels per stage
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_next[g] = '0;
      for (int k = 4 * g; k < 4 * g + 4 && k < KERNEL_COEFS; k++) begin
        group_next[g] = group_next[g] + GROUP_W'(product[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    group_sum <= group_next;
  end

  always_comb begin
    total_next = SUM_W'(ROUNDING);
    for (int g = 0; g < GROUPS; g++) begin
      total_next = total_next + SUM_W'(group_sum[g]);
    end
  end

  always_ff @(posedge clk) begin
    total <= total_next;
  end

  // Shift and saturate
  assign shifted = SHIFTED_W'(total >>> 10);
  assign in_range = &shifted[SHIFTED_W-1:FILT_W-1] || ~|shifted[SHIFTED_W-1:FILT_W-1];

  always_ff @(posedge clk) begin
    if (in_range) begin
      result <= shifted[FILT_W-1:0];
    end else begin
      result <= {shifted[SHIFTED_W-1], {(FILT_W-1){!shifted[SHIFTED_W-1]}}};
    end
  end

endmodule
