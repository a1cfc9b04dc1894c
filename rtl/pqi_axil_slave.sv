// AXI4-Lite slave port of the register block
//
// Every input is registered at its pin, so we learn of a handshake one cycle
// after the edge it happened at. Each ready is therefore high for single
// cycles, with a low cycle after each, and stays low while its channel holds
// a beat or a response is waiting. The write is performed once the address and
// the data are both held, and a read is performed in the cycle after its
// address handshake, straight from the pin register.
module pqi_axil_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        axil_awvalid,
  output logic        axil_awready_q,
  // Address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axil_wvalid,
  output logic        axil_wready_q,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid_q,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready_q,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axil_rvalid_q,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  output logic        write_fire,
  output logic [11:2] write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_error,
  output logic [11:2] read_address,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  // Pin registers
  // The valids have no reset, because a reset term would put a gate between
  // pin and flop. They only count together with the *ready_last copies, which
  // are reset.
  logic        pin_awvalid;
  logic [11:2] pin_awaddr;
  logic        pin_wvalid;
  logic [31:0] pin_wdata;
  logic [3:0]  pin_wstrb;
  logic        pin_arvalid;
  logic [11:2] pin_araddr;

  always_ff @(posedge clk) begin
    pin_awvalid <= axil_awvalid;
    pin_awaddr <= axil_awaddr[11:2];
    pin_wvalid <= axil_wvalid;
    pin_wdata <= axil_wdata;
    pin_wstrb <= axil_wstrb;
    pin_arvalid <= axil_arvalid;
    pin_araddr <= axil_araddr[11:2];
  end

  // Handshakes of the last edge
  logic awready_last;
  logic wready_last;
  logic arready_last;
  logic aw_handshake;
  logic w_handshake;
  logic ar_handshake;

  assign aw_handshake = pin_awvalid & awready_last;
  assign w_handshake = pin_wvalid & wready_last;
  assign ar_handshake = pin_arvalid & arready_last;

  // Write channels
  logic aw_held;
  logic w_held;

  assign write_fire = aw_held & w_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axil_awready_q <= 1'b0;
      axil_wready_q <= 1'b0;
      awready_last <= 1'b0;
      wready_last <= 1'b0;
      aw_held <= 1'b0;
      w_held <= 1'b0;
    end else begin
      awready_last <= axil_awready_q;
      wready_last <= axil_wready_q;
      axil_awready_q <= !axil_awready_q && !aw_handshake && !aw_held && !axil_bvalid_q;
      axil_wready_q <= !axil_wready_q && !w_handshake && !w_held && !axil_bvalid_q;
      aw_held <= aw_handshake | (aw_held & !write_fire);
      w_held <= w_handshake | (w_held & !write_fire);
    end
  end

  always_ff @(posedge clk) begin
    if (aw_handshake) begin
      write_address <= pin_awaddr;
    end
    if (w_handshake) begin
      write_data <= pin_wdata;
      write_strobe <= pin_wstrb;
    end
  end

  // Write response
  // The only responses are OKAY (00) and SLVERR (10), so only the upper bit is
  // stored.
  logic bresp_error;

  assign axil_bresp = {bresp_error, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axil_bvalid_q <= 1'b0;
    end else if (axil_bready || !axil_bvalid_q) begin
      axil_bvalid_q <= write_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (write_fire) begin
      bresp_error <= write_error;
    end
  end

  // Read address and data
  logic read_fire;
  logic rresp_error;

  assign read_fire = ar_handshake;
  assign read_address = pin_araddr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axil_arready_q <= 1'b0;
      arready_last <= 1'b0;
      axil_rvalid_q <= 1'b0;
    end else begin
      arready_last <= axil_arready_q;
      axil_arready_q <= !axil_arready_q && !ar_handshake && !axil_rvalid_q;
      if (axil_rready || !axil_rvalid_q) begin
        axil_rvalid_q <= read_fire;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      axil_rdata <= read_data;
      rresp_error <= read_error;
    end
  end

  assign axil_rresp = {rresp_error, 1'b0};

  // Channel rules
  // The reset is unknown for the first edges of a four-state simulation, and
  // an unknown reset must not let the checks run.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(aw_handshake && aw_held));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(w_handshake && w_held));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(write_fire && axil_bvalid_q));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_fire && axil_rvalid_q));

endmodule
