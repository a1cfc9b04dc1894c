// Register block: AXI4-Lite registers, settings banks, commit and counters
//
// Software writes the settings into staging registers on axil_clk and then
// sets CTRL.COMMIT. The request waits on clk until the input stage takes it
// at a frame start, and in that cycle we copy every staging register into the
// active bank. The score stage answers with cfg_loaded once it has reloaded,
// which ends the request and sets STATUS.APPLIED. The seven loss counters also
// run on clk and are read over the synchronous crossing.
module pqi_csr
  import pqi_pkg::*;
(
  input  logic                             clk,
  input  logic                             axil_clk,
  input  logic                             rst_core_n,
  input  logic                             rst_axil_n,
  input  logic                             test_mode,

  input  logic                             axil_awvalid,
  output logic                             axil_awready_q,
  input  logic [11:0]                      axil_awaddr,
  input  logic                             axil_wvalid,
  output logic                             axil_wready_q,
  input  logic [31:0]                      axil_wdata,
  input  logic [3:0]                       axil_wstrb,
  output logic                             axil_bvalid_q,
  input  logic                             axil_bready,
  output logic [1:0]                       axil_bresp,
  input  logic                             axil_arvalid,
  output logic                             axil_arready_q,
  input  logic [11:0]                      axil_araddr,
  output logic                             axil_rvalid_q,
  input  logic                             axil_rready,
  output logic [31:0]                      axil_rdata,
  output logic [1:0]                       axil_rresp,

  output logic [WIDTH_W-1:0]               cfg_active_width,
  output logic [3*KERNEL_COEFS*COEF_W-1:0] cfg_kernel,
  output logic [3*WEIGHT_W-1:0]            cfg_weights,
  output logic [SCORE_W-1:0]               cfg_thresh_low,
  output logic [SCORE_W-1:0]               cfg_thresh_high,
  output logic [7:0]                       cfg_min_area,
  output logic                             commit_ready,
  output logic                             commit_resize,
  input  logic                             commit_take,
  input  logic                             cfg_loaded,
  input  logic [COUNTERS-1:0]              events
);

  // Each channel keeps five coefficient addresses at every kernel length, so
  // that its c0 stays where software expects it. The addresses past a shorter
  // kernel are no staging registers: they read 0 and answer every write with
  // OKAY, also while a commit is pending, and store nothing.
  localparam int KERNEL_REGS = 3 * KERNEL_COEFS;
  localparam int COEF_SLOTS = 5;
  localparam int ABSENT_COEFS = COEF_SLOTS - KERNEL_COEFS;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ACTIVE_WIDTH = 12'h00C;
  localparam logic [11:0] ADDR_THRESH_LOW = 12'h010;
  localparam logic [11:0] ADDR_THRESH_HIGH = 12'h014;
  localparam logic [11:0] ADDR_WEIGHTS = 12'h018;
  localparam logic [11:0] ADDR_MIN_AREA = 12'h01C;
  localparam logic [11:0] ADDR_KERNEL = 12'h040;
  localparam logic [11:0] ADDR_COUNTERS = 12'h100;
  localparam logic [11:0] ADDR_COUNTER_CLEAR = 12'h180;

  // The ID's upper three bytes name the level by its kernel length; the low
  // byte is the revision, from kept tie cells (pqi_revision)
  localparam logic [23:0] ID_BASE = KERNEL_TAPS == 7 ? 24'h5051_37 : 24'h5051_49;
  localparam logic [7:0] REVISION = KERNEL_TAPS == 7 ? 8'h01 : 8'h04;

  // Reset values of the settings
  localparam logic [WIDTH_W-1:0] ACTIVE_WIDTH_RESET = WIDTH_W'(4096);
  localparam logic [SCORE_W-1:0] THRESH_RESET = '1;
  localparam logic [3*WEIGHT_W-1:0] WEIGHTS_RESET = '0;
  localparam logic [COEF_W-1:0] CENTRE_RESET = COEF_W'(1024);

  function automatic logic [9:0] kernel_word(int channel, int k);
    return ADDR_KERNEL[11:2] + 10'(COEF_SLOTS * channel + k);
  endfunction

  function automatic logic [KERNEL_REGS-1:0][COEF_W-1:0] kernel_reset();
    for (int index = 0; index < KERNEL_REGS; index++) begin
      kernel_reset[index] = (index % KERNEL_COEFS == 0) ? CENTRE_RESET : '0;
    end
  endfunction

  localparam logic [KERNEL_REGS-1:0][COEF_W-1:0] KERNEL_RESET = kernel_reset();

  // AXI4-Lite port
  logic        write_fire;
  logic [11:2] write_address;
  // No register uses the top byte of the write data
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        write_error;
  logic [11:2] read_address;
  logic [31:0] read_data;
  logic        read_error;

  // Revision, the ID's low byte
  logic [7:0]  revision;

  pqi_revision #(.REVISION(REVISION)) u_revision (
    .revision (revision)
  );

  pqi_axil_slave u_slave (
    .clk            (axil_clk),
    .rst_n          (rst_axil_n),
    .axil_awvalid   (axil_awvalid),
    .axil_awready_q (axil_awready_q),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready_q  (axil_wready_q),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_bvalid_q  (axil_bvalid_q),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready_q (axil_arready_q),
    .axil_araddr    (axil_araddr),
    .axil_rvalid_q  (axil_rvalid_q),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .write_fire     (write_fire),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .write_error    (write_error),
    .read_address   (read_address),
    .read_data      (read_data),
    .read_error     (read_error)
  );

  // Write decode
  logic pending;
  logic write_width;
  logic write_thresh_low;
  logic write_thresh_high;
  logic write_weights;
  logic write_min_area;
  logic [KERNEL_REGS-1:0] write_kernel;
  logic write_ctrl;
  logic write_status;
  logic write_counter_clear;
  logic write_staging;
  logic stage_enable;

  assign write_width = write_address == ADDR_ACTIVE_WIDTH[11:2];
  assign write_thresh_low = write_address == ADDR_THRESH_LOW[11:2];
  assign write_thresh_high = write_address == ADDR_THRESH_HIGH[11:2];
  assign write_weights = write_address == ADDR_WEIGHTS[11:2];
  assign write_min_area = write_address == ADDR_MIN_AREA[11:2];

  for (genvar index = 0; index < KERNEL_REGS; index++) begin : g_write_kernel
    assign write_kernel[index] = write_address == kernel_word(index / KERNEL_COEFS, index % KERNEL_COEFS);
  end

  // Coefficients past the kernel length
  logic write_absent;
  logic read_absent;

  if (ABSENT_COEFS > 0) begin : g_absent
    logic [3*ABSENT_COEFS-1:0] write_match;
    logic [3*ABSENT_COEFS-1:0] read_match;

    for (genvar index = 0; index < 3 * ABSENT_COEFS; index++) begin : g_coef
      localparam logic [9:0] WORD = kernel_word(index / ABSENT_COEFS, KERNEL_COEFS + index % ABSENT_COEFS);
      assign write_match[index] = write_address == WORD;
      assign read_match[index] = read_address == WORD;
    end

    assign write_absent = |write_match;
    assign read_absent = |read_match;
  end else begin : g_full
    assign write_absent = 1'b0;
    assign read_absent = 1'b0;
  end

  assign write_ctrl = write_address == ADDR_CTRL[11:2];
  assign write_status = write_address == ADDR_STATUS[11:2];
  assign write_counter_clear = write_address == ADDR_COUNTER_CLEAR[11:2];
  assign write_staging = write_width | write_thresh_low | write_thresh_high | write_weights | write_min_area
                       | (|write_kernel);

  // PENDING comes from the clk domain over the synchronous crossing
  assign write_error = !(write_staging || write_ctrl || write_status || write_counter_clear || write_absent)
                     || (write_staging && pending);
  assign stage_enable = write_fire & ~pending;

  // Staging registers
  logic [WIDTH_W-1:0]                   stage_active_width;
  logic [SCORE_W-1:0]                   stage_thresh_low;
  logic [SCORE_W-1:0]                   stage_thresh_high;
  logic [3*WEIGHT_W-1:0]                stage_weights;
  logic [7:0]                           stage_min_area;
  logic [KERNEL_REGS-1:0][COEF_W-1:0]   stage_kernel;

  pqi_stage_reg #(
    .WIDTH       (WIDTH_W),
    .RESET_VALUE (ACTIVE_WIDTH_RESET)
  ) u_stage_active_width (
    .clk       (axil_clk),
    .rst_n     (rst_axil_n),
    .test_mode (test_mode),
    .write     (stage_enable & write_width),
    .strobe    (write_strobe[(WIDTH_W - 1) / 8:0]),
    .data      (write_data[WIDTH_W-1:0]),
    .value     (stage_active_width)
  );

  pqi_stage_reg #(
    .WIDTH       (SCORE_W),
    .RESET_VALUE (THRESH_RESET)
  ) u_stage_thresh_low (
    .clk       (axil_clk),
    .rst_n     (rst_axil_n),
    .test_mode (test_mode),
    .write     (stage_enable & write_thresh_low),
    .strobe    (write_strobe[(SCORE_W - 1) / 8:0]),
    .data      (write_data[SCORE_W-1:0]),
    .value     (stage_thresh_low)
  );

  pqi_stage_reg #(
    .WIDTH       (SCORE_W),
    .RESET_VALUE (THRESH_RESET)
  ) u_stage_thresh_high (
    .clk       (axil_clk),
    .rst_n     (rst_axil_n),
    .test_mode (test_mode),
    .write     (stage_enable & write_thresh_high),
    .strobe    (write_strobe[(SCORE_W - 1) / 8:0]),
    .data      (write_data[SCORE_W-1:0]),
    .value     (stage_thresh_high)
  );

  pqi_stage_reg #(
    .WIDTH       (3 * WEIGHT_W),
    .RESET_VALUE (WEIGHTS_RESET)
  ) u_stage_weights (
    .clk       (axil_clk),
    .rst_n     (rst_axil_n),
    .test_mode (test_mode),
    .write     (stage_enable & write_weights),
    .strobe    (write_strobe[(3 * WEIGHT_W - 1) / 8:0]),
    .data      (write_data[3*WEIGHT_W-1:0]),
    .value     (stage_weights)
  );

  pqi_stage_reg #(
    .WIDTH       (8),
    .RESET_VALUE ('0)
  ) u_stage_min_area (
    .clk       (axil_clk),
    .rst_n     (rst_axil_n),
    .test_mode (test_mode),
    .write     (stage_enable & write_min_area),
    .strobe    (write_strobe[0]),
    .data      (write_data[7:0]),
    .value     (stage_min_area)
  );

  for (genvar index = 0; index < KERNEL_REGS; index++) begin : g_stage_kernel
    pqi_stage_reg #(
      .WIDTH       (COEF_W),
      .RESET_VALUE (KERNEL_RESET[index])
    ) u_stage_kernel (
      .clk       (axil_clk),
      .rst_n     (rst_axil_n),
      .test_mode (test_mode),
      .write     (stage_enable & write_kernel[index]),
      .strobe    (write_strobe[(COEF_W - 1) / 8:0]),
      .data      (write_data[COEF_W-1:0]),
      .value     (stage_kernel[index])
    );
  end

  // Command pulses
  // Each is high for one axil_clk cycle. Writes are at least three cycles
  // apart, so two pulses of one kind never merge on clk.
  logic                command_commit;
  logic                command_clear_applied;
  logic [COUNTERS-1:0] command_clear_counters;

  always_ff @(posedge axil_clk) begin
    if (!rst_axil_n) begin
      command_commit <= 1'b0;
      command_clear_applied <= 1'b0;
      command_clear_counters <= '0;
    end else begin
      command_commit <= write_fire & write_ctrl & write_strobe[0] & write_data[0];
      command_clear_applied <= write_fire & write_status & write_strobe[0] & write_data[1];
      command_clear_counters <= {COUNTERS{write_fire & write_counter_clear & write_strobe[0]}} & write_data[COUNTERS-1:0];
    end
  end

  logic                commit_request;
  logic                clear_applied;
  logic [COUNTERS-1:0] clear_counters;

  pqi_pulse_edge #(
    .WIDTH (COUNTERS + 2)
  ) u_command_edge (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .pulse_in  ({command_clear_counters, command_clear_applied, command_commit}),
    .pulse_out ({clear_counters, clear_applied, commit_request})
  );

  // Commit request and status
  logic commit_taken;
  logic applied;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      commit_ready <= 1'b0;
      commit_taken <= 1'b0;
      applied <= 1'b0;
    end else begin
      // A request not yet taken dies with the AXI4-Lite reset. A take is
      // always honoured, even one that meets the cancel, because the input
      // stage has already moved to the new epoch.
      if (commit_take || !rst_axil_n) begin
        commit_ready <= 1'b0;
      end else if (commit_request && !commit_taken) begin
        commit_ready <= 1'b1;
      end

      if (commit_take) begin
        commit_taken <= 1'b1;
      end else if (cfg_loaded) begin
        commit_taken <= 1'b0;
      end

      // The completion wins over a clear in the same cycle
      if (cfg_loaded) begin
        applied <= 1'b1;
      end else if (clear_applied) begin
        applied <= 1'b0;
      end
    end
  end

  assign pending = commit_ready | commit_taken;

  // Staging is locked while a commit is pending, so this compare holds from
  // the request until the take
  always_ff @(posedge clk) begin
    commit_resize <= stage_active_width != cfg_active_width;
  end

  // Active bank
  logic active_clk;

  pqi_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (commit_take | ~rst_core_n),
    .test_enable (test_mode),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_core_n) begin
      cfg_active_width <= ACTIVE_WIDTH_RESET;
      cfg_thresh_low <= THRESH_RESET;
      cfg_thresh_high <= THRESH_RESET;
      cfg_weights <= WEIGHTS_RESET;
      cfg_min_area <= '0;
      cfg_kernel <= KERNEL_RESET;
    end else begin
      cfg_active_width <= stage_active_width;
      cfg_thresh_low <= stage_thresh_low;
      cfg_thresh_high <= stage_thresh_high;
      cfg_weights <= stage_weights;
      cfg_min_area <= stage_min_area;
      cfg_kernel <= stage_kernel;
    end
  end

  // Counters
  logic [COUNTERS-1:0][31:0] counts;

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    pqi_counter u_counter (
      .clk         (clk),
      .rst_n       (rst_core_n),
      .clear       (clear_counters[index]),
      .event_pulse (events[index]),
      .count       (counts[index])
    );
  end

  // Read data
  // Counters and STATUS are clk registers read over the synchronous crossing
  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    case (read_address)
      ADDR_ID[11:2]: begin
        read_data = {ID_BASE, revision};
      end
      ADDR_CTRL[11:2], ADDR_COUNTER_CLEAR[11:2]: begin
        read_data = '0;
      end
      ADDR_STATUS[11:2]: begin
        read_data[1:0] = {applied, pending};
      end
      ADDR_ACTIVE_WIDTH[11:2]: begin
        read_data[WIDTH_W-1:0] = stage_active_width;
      end
      ADDR_THRESH_LOW[11:2]: begin
        read_data[SCORE_W-1:0] = stage_thresh_low;
      end
      ADDR_THRESH_HIGH[11:2]: begin
        read_data[SCORE_W-1:0] = stage_thresh_high;
      end
      ADDR_WEIGHTS[11:2]: begin
        read_data[3*WEIGHT_W-1:0] = stage_weights;
      end
      ADDR_MIN_AREA[11:2]: begin
        read_data[7:0] = stage_min_area;
      end
      default: begin
        read_error = !read_absent;
        for (int index = 0; index < KERNEL_REGS; index++) begin
          if (read_address == kernel_word(index / KERNEL_COEFS, index % KERNEL_COEFS)) begin
            read_data[COEF_W-1:0] = stage_kernel[index];
            read_error = 1'b0;
          end
        end
        for (int index = 0; index < COUNTERS; index++) begin
          if (read_address == ADDR_COUNTERS[11:2] + 10'(index)) begin
            read_data = counts[index];
            read_error = 1'b0;
          end
        end
      end
    endcase
  end

endmodule
