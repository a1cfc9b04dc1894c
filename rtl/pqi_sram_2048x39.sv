// Line-buffer memory: fakeram7_2048x39 with separate read and write requests
module pqi_sram_2048x39 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_en,
  input  logic        write_en,
  input  logic [10:0] addr,
  input  logic [38:0] write_data,
  output logic [38:0] read_data
);

  fakeram7_2048x39 u_macro (
    .rd_out  (read_data),
    .addr_in (addr),
    .we_in   (write_en),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (read_en | write_en)
  );

  // The macro is single port, so a write in a read cycle would be taken as
  // the write alone and the read data would be lost.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_en && write_en));

endmodule
