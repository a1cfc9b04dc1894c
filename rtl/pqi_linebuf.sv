// Line buffer. The last STORED_ROWS rows are kept in two banks of macros
// split by column parity, one macro per slot and bank. Each input pixel reads
// every slot of its bank at its column, and the bank writes the word back one
// slot further down (the new pixel into slot 0) in its first free cycle after
// the read register has loaded. Per-slot row flags shift at each complete
// line and mask taps that are unwritten or of another frame than the centre.
module pqi_linebuf
  import pqi_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,
  input  logic                            in_valid,
  input  logic                            in_sol,
  input  logic                            in_sof,
  input  logic                            in_line_end,
  input  logic                            in_line_short,
  input  logic [COL_W-1:0]                in_col,
  input  logic [ROW_W-1:0]                in_row,
  input  logic [FRAME_W-1:0]              in_frame,
  input  logic                            in_epoch,
  input  logic [3*DIFF_W-1:0]             in_pixel,
  output logic                            lb_valid,
  output logic                            lb_sol,
  output logic [COL_W-1:0]                lb_col,
  output logic [ROW_W-1:0]                lb_row,
  output logic [FRAME_W-1:0]              lb_frame,
  output logic                            lb_epoch,
  output logic [KERNEL_TAPS*3*DIFF_W-1:0] lb_taps
);

  localparam int WORD_W = 3 * DIFF_W;
  localparam int ADDR_W = COL_W - 1;
  localparam int CENTRE = KERNEL_HALF - 1;

  // Row flags of the line being written and of every slot
  logic                 line_written;
  logic [ROW_W-1:0]     line_row;
  logic [FRAME_W-1:0]   line_frame;
  logic                 line_epoch;
  logic                 slot_written [STORED_ROWS];
  logic [ROW_W-1:0]     slot_row [STORED_ROWS];
  logic [FRAME_W-1:0]   slot_frame [STORED_ROWS];
  logic                 slot_epoch [STORED_ROWS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_written <= 1'b0;
      for (int slot = 0; slot < STORED_ROWS; slot++) begin
        slot_written[slot] <= 1'b0;
      end
    end else if (in_valid && in_sol) begin
      line_written <= 1'b1;
      if (in_line_end) begin
        slot_written[0] <= line_written && !in_line_short;
        for (int slot = 1; slot < STORED_ROWS; slot++) begin
          slot_written[slot] <= slot_written[slot-1] && !in_line_short;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_sol) begin
      line_row <= in_row;
      line_frame <= in_frame;
      line_epoch <= in_epoch;
      if (in_line_end) begin
        slot_row[0] <= line_row;
        slot_frame[0] <= line_frame;
        slot_epoch[0] <= line_epoch;
        for (int slot = 1; slot < STORED_ROWS; slot++) begin
          slot_row[slot] <= slot_row[slot-1];
          slot_frame[slot] <= slot_frame[slot-1];
          slot_epoch[slot] <= slot_epoch[slot-1];
        end
      end
    end
  end

  // Pixel after the read edge
  logic                 valid_1;
  logic                 sol_1;
  logic [COL_W-1:0]     col_1;
  logic [FRAME_W-1:0]   frame_1;
  logic [WORD_W-1:0]    pixel_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    sol_1 <= in_sol;
    col_1 <= in_col;
    frame_1 <= in_frame;
    pixel_1 <= in_pixel;
  end

  // Banks
  logic              read_now [2];
  logic              write_now [2];
  logic              read_done [2];
  logic              write_pending [2];
  logic [ADDR_W-1:0] write_addr [2];
  logic [WORD_W-1:0] write_pixel [2];
  logic [WORD_W-1:0] read_word [2][STORED_ROWS];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign read_now[bank] = in_valid && in_col[0] == 1'(bank);
    assign write_now[bank] = write_pending[bank] && !read_now[bank];

    // The read register holds the word until its write-back. A second read
    // of the bank can only come that close after an odd short line or a line
    // of one pixel, whose rows are discarded, so that write-back is dropped.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_done[bank] <= 1'b0;
        write_pending[bank] <= 1'b0;
      end else begin
        read_done[bank] <= read_now[bank];
        if (read_done[bank]) begin
          write_pending[bank] <= 1'b1;
        end else if (write_now[bank]) begin
          write_pending[bank] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (read_done[bank]) begin
        write_addr[bank] <= col_1[COL_W-1:1];
        write_pixel[bank] <= pixel_1;
      end
    end

    for (genvar slot = 0; slot < STORED_ROWS; slot++) begin : g_slot
      logic [WORD_W-1:0] write_data;
      logic [WORD_W-1:0] read_data;
      logic [WORD_W-1:0] read_register;
      logic              read_clk;

      if (slot == 0) begin : g_first
        assign write_data = write_pixel[bank];
      end else begin : g_next
        assign write_data = read_word[bank][slot-1];
      end

      pqi_sram_2048x39 u_sram (
        .clk        (clk),
        .rst_n      (rst_n),
        .read_en    (read_now[bank]),
        .write_en   (write_now[bank]),
        .addr       (read_now[bank] ? in_col[COL_W-1:1] : write_addr[bank]),
        .write_data (write_data),
        .read_data  (read_data)
      );

      // Read register at the macro pins
      pqi_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_done[bank]),
        .test_enable (test_mode),
        .gated_clk   (read_clk)
      );

      always_ff @(posedge read_clk) begin
        read_register <= read_data;
      end

      assign read_word[bank][slot] = read_register;
    end
  end

  // Tap masks from the row flags, which already hold the rows of the pixel
  // read at the last edge
  logic                   mask_next [KERNEL_TAPS];
  logic                   valid_2;
  logic                   sol_2;
  logic                   bank_2;
  logic [COL_W-1:0]       col_2;
  logic [ROW_W-1:0]       row_2;
  logic [FRAME_W-1:0]     frame_2;
  logic                   epoch_2;
  logic [WORD_W-1:0]      pixel_2;
  logic                   mask_2 [KERNEL_TAPS];

  always_comb begin
    mask_next[0] = frame_1 == slot_frame[CENTRE];
    for (int slot = 0; slot < STORED_ROWS; slot++) begin
      mask_next[slot+1] = slot_written[slot] && slot_frame[slot] == slot_frame[CENTRE];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1 && slot_written[CENTRE];
    end
  end

  always_ff @(posedge clk) begin
    sol_2 <= sol_1;
    bank_2 <= col_1[0];
    col_2 <= col_1;
    row_2 <= slot_row[CENTRE];
    frame_2 <= slot_frame[CENTRE];
    epoch_2 <= slot_epoch[CENTRE];
    pixel_2 <= pixel_1;
    mask_2 <= mask_next;
  end

  // Masked taps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lb_valid <= 1'b0;
    end else begin
      lb_valid <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    lb_sol <= sol_2;
    lb_col <= col_2;
    lb_row <= row_2;
    lb_frame <= frame_2;
    lb_epoch <= epoch_2;
    lb_taps[0 +: WORD_W] <= mask_2[0] ? pixel_2 : '0;
    for (int slot = 0; slot < STORED_ROWS; slot++) begin
      lb_taps[(slot+1)*WORD_W +: WORD_W] <= mask_2[slot+1] ? read_word[bank_2][slot] : '0;
    end
  end

  // Input contract
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(in_valid && in_sof) || in_sol);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !in_line_end || (in_valid && in_sol));

endmodule
