// Record FIFO and AXI4-Stream output. One 128 x 64 macro holds 64 records of
// two words. A four-cycle frame writes one record (beat 0 from the push
// register at once, beat 1 from a holding register in the next cycle) and
// reads one record into a two-beat buffer, from which the pin registers load
// whenever rec_tready (or an empty pin register) allows. Beat 1 takes the
// sequence number and the loss flag on its way into the macro: we count every
// beat-1 write and every drop of a full FIFO, and a drop sets the flag until
// the next write.
module pqi_recout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         push_valid,
  output logic         push_ready,
  output logic         fifo_full,
  input  logic [127:0] push_record,
  input  logic         ev_fifo_overflow,
  output logic         rec_tvalid_q,
  input  logic         rec_tready,
  output logic [63:0]  rec_tdata,
  output logic         rec_tlast,
  output logic         ev_record
);

  localparam int RECORDS = 64;
  localparam int POINTER_W = 6;

  // Frame: write beat 0, write beat 1, read beat 0, read beat 1
  localparam logic [1:0] WRITE_LOW = 2'd0;
  localparam logic [1:0] WRITE_HIGH = 2'd1;
  localparam logic [1:0] READ_LOW = 2'd2;
  localparam logic [1:0] READ_HIGH = 2'd3;

  logic [1:0]           phase_q;
  logic [POINTER_W-1:0] write_ptr_q;
  logic [POINTER_W-1:0] read_ptr_q;
  logic [POINTER_W:0]   count_q;
  logic                 write_high_q;
  logic [63:0]          high_word_q;
  logic                 read_low_q;
  logic                 read_high_q;
  logic                 low_valid_q;
  logic                 high_valid_q;
  logic [63:0]          low_word_q;
  logic [63:0]          high_beat_q;
  logic                 next_high_q;

  logic                 accept;
  logic                 read_start;
  logic                 read_done;
  logic [POINTER_W:0]   count_d;
  logic [63:0]          read_data;

  assign accept = push_valid & push_ready;
  assign read_start = (phase_q == READ_LOW) & (count_q != 0) & ~low_valid_q & ~high_valid_q;
  assign read_done = (phase_q == READ_HIGH) & read_low_q;
  assign count_d = count_q + (POINTER_W+1)'(accept) - (POINTER_W+1)'(read_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= WRITE_LOW;
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
      push_ready <= 1'b0;
      fifo_full <= 1'b0;
      write_high_q <= 1'b0;
      read_low_q <= 1'b0;
      read_high_q <= 1'b0;
      ev_record <= 1'b0;
    end else begin
      phase_q <= phase_q + 1'b1;
      count_q <= count_d;
      push_ready <= (phase_q == READ_HIGH) & (count_d != (POINTER_W+1)'(RECORDS));
      fifo_full <= count_d == (POINTER_W+1)'(RECORDS);
      write_high_q <= accept;
      read_low_q <= read_start;
      read_high_q <= read_done;
      ev_record <= accept;
      if (write_high_q) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (read_done) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      high_word_q <= push_record[127:64];
    end
  end

  // Sequence and loss
  logic [6:0]           sequence_q;
  logic                 loss_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_q <= '0;
      loss_q <= 1'b0;
    end else if (write_high_q || ev_fifo_overflow) begin
      sequence_q <= sequence_q + 1'b1;
      loss_q <= ev_fifo_overflow;
    end
  end

  // Macro port
  logic                 mem_read;
  logic                 mem_write;
  logic [6:0]           mem_addr;
  logic [63:0]          mem_data;

  assign mem_read = read_start | read_done;
  assign mem_write = accept | write_high_q;
  assign mem_addr = mem_write ? {write_ptr_q, write_high_q} : {read_ptr_q, read_done};
  assign mem_data = write_high_q ? {loss_q, sequence_q, high_word_q[55:0]} : push_record[63:0];

  pqi_sram_128x64 u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .read_en    (mem_read),
    .write_en   (mem_write),
    .addr       (mem_addr),
    .write_data (mem_data),
    .read_data  (read_data)
  );

  // Output: the pin registers load whenever the sink takes a beat or holds
  // none, straight from rec_tready.
  logic                 load;
  logic                 beat_ready;
  logic [63:0]          beat;

  assign load = rec_tready | ~rec_tvalid_q;
  assign beat_ready = next_high_q ? high_valid_q : low_valid_q;
  assign beat = next_high_q ? high_beat_q : low_word_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_valid_q <= 1'b0;
      high_valid_q <= 1'b0;
      next_high_q <= 1'b0;
      rec_tvalid_q <= 1'b0;
      rec_tlast <= 1'b0;
    end else begin
      if (read_low_q) begin
        low_valid_q <= 1'b1;
      end else if (load && beat_ready && !next_high_q) begin
        low_valid_q <= 1'b0;
      end
      if (read_high_q) begin
        high_valid_q <= 1'b1;
      end else if (load && beat_ready && next_high_q) begin
        high_valid_q <= 1'b0;
      end
      if (load) begin
        rec_tvalid_q <= beat_ready;
        if (beat_ready) begin
          rec_tlast <= next_high_q;
          next_high_q <= ~next_high_q;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_low_q) begin
      low_word_q <= read_data;
    end
    if (read_high_q) begin
      high_beat_q <= read_data;
    end
    if (load && beat_ready) begin
      rec_tdata <= beat;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !accept || count_q < (POINTER_W+1)'(RECORDS));

  // A write and a drop in one cycle would count once. They cannot meet, since
  // both follow from one FIFO count two cycles earlier, a drop needing it full.
  write_and_drop_apart:
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(write_high_q && ev_fifo_overflow));

endmodule
