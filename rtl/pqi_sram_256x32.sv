// Run-list memory: fakeram7_256x32 with separate read and write requests
module pqi_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_en,
  input  logic        write_en,
  input  logic [7:0]  addr,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  fakeram7_256x32 u_macro (
    .rd_out  (read_data),
    .addr_in (addr),
    .we_in   (write_en),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (read_en | write_en)
  );

  // One port only: a write in a read cycle would lose the read
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_en && write_en));

endmodule
