// Signed multiplier with two pipeline stages
module pqi_mult #(
  parameter int A_W = 14,
  parameter int B_W = 12
) (
  input  logic                    clk,
  input  logic signed [A_W-1:0]   a,
  input  logic signed [B_W-1:0]   b,
  output logic signed [A_W+B_W-1:0] product
);

  // The second operand is split into an unsigned low half and a signed high
  // half, and the two partial products are added in the second stage.
  localparam int LOW_W = B_W / 2;
  localparam int HIGH_W = B_W - LOW_W;
  localparam int LOW_PRODUCT_W = A_W + LOW_W + 1;
  localparam int HIGH_PRODUCT_W = A_W + HIGH_W;
  localparam int PRODUCT_W = A_W + B_W;

  logic signed [LOW_PRODUCT_W-1:0]  low_product;
  logic signed [HIGH_PRODUCT_W-1:0] high_product;
  logic signed [LOW_W:0]            low_half;
  logic signed [HIGH_W-1:0]         high_half;

  assign low_half = $signed({1'b0, b[LOW_W-1:0]});
  assign high_half = b[B_W-1:LOW_W];

  // Partial products
  always_ff @(posedge clk) begin
    low_product <= LOW_PRODUCT_W'(a) * LOW_PRODUCT_W'(low_half);
    high_product <= HIGH_PRODUCT_W'(a) * HIGH_PRODUCT_W'(high_half);
  end

  // Weighted sum
  always_ff @(posedge clk) begin
    product <= (PRODUCT_W'(high_product) <<< LOW_W) + PRODUCT_W'(low_product);
  end

endmodule
