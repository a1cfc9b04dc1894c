// Saturating 32-bit event counter with clear
module pqi_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        event_pulse,
  output logic [31:0] count
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      // An event in the cycle of the clear is kept, so the counter reads 1
      count <= {31'd0, event_pulse};
    end else if (event_pulse && !(&count)) begin
      count <= count + 32'd1;
    end
  end

endmodule
