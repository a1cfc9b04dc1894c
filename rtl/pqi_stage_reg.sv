// Staging register with one clock gate per byte lane
module pqi_stage_reg #(
  parameter int               WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  localparam int              LANES = (WIDTH + 7) / 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             write,
  input  logic [LANES-1:0] strobe,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] value
);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int LSB = 8 * lane;
    localparam int BITS = (WIDTH - LSB < 8) ? WIDTH - LSB : 8;

    logic            lane_enable;
    logic            lane_clk;
    logic [BITS-1:0] lane_value;

    // The reset opens the gate so that the lane sees its reset edge
    assign lane_enable = (write & strobe[lane]) | ~rst_n;

    pqi_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (test_mode),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (!rst_n) begin
        lane_value <= RESET_VALUE[LSB +: BITS];
      end else begin
        lane_value <= data[LSB +: BITS];
      end
    end

    assign value[LSB +: BITS] = lane_value;
  end

endmodule
