// Rising-edge detect for command pulses that arrive from the axil_clk domain
module pqi_pulse_edge #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] pulse_in,
  output logic [WIDTH-1:0] pulse_out
);

  // A pulse from axil_clk is high for two clk cycles, and only the first one
  // may act. The path from the axil_clk register is a plain synchronous path.
  logic [WIDTH-1:0] pulse_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pulse_last <= '0;
    end else begin
      pulse_last <= pulse_in;
    end
  end

  assign pulse_out = pulse_in & ~pulse_last;

endmodule
