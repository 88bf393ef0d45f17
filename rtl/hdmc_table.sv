// ============================================================================
// hdmc_table.sv : coefficient table, forwarding and readback
// ============================================================================

module hdmc_table
  import hdmc_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_reset,
  input  logic                       scan_en,
  input  logic                       stream_valid_e1,
  // Only the bin bits 14:8 are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [COMPONENT_WIDTH-1:0] stream_x0_next,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [WORD_WIDTH-1:0]      weights_e4,
  output logic                       stream_valid_e3,
  output logic [BIN_WIDTH-1:0]       stream_bin_e3,
  input  logic [WORD_WIDTH-1:0]      update_word,
  input  logic                       update_write_next,
  input  logic [BIN_WIDTH-1:0]       update_bin_next,
  input  logic [WORD_WIDTH-1:0]      last_word,
  input  logic                       readback_start,
  input  logic [BIN_WIDTH-1:0]       readback_bin,
  output logic                       readback_done,
  output logic                       readback_timeout,
  output logic [WORD_WIDTH-1:0]      readback_word
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic [BIN_WIDTH-1:0] stream_bin_e1;
  logic                 stream_bank_e1;
  logic [1:0]           stream_read_e1;
  logic                 readback_serve;
  logic [1:0]           read_enable_next;
  logic [ROW_WIDTH-1:0] row_next_bank0;
  logic [ROW_WIDTH-1:0] row_next_bank1;

  logic                  readback_pending_q;
  logic [BIN_WIDTH-1:0]  readback_bin_q;
  logic [9:0]            readback_count_q;
  logic                  readback_expired;
  logic                  readback_read_q;
  logic                  readback_capture_q;
  logic [2:0]            readback_select_next;
  logic [2:0]            readback_select_q;
  logic                  readback_done_q;
  logic                  readback_timeout_q;
  logic [WORD_WIDTH-1:0] readback_word_q;

  logic [1:0]            read_enable_q;
  logic [ROW_WIDTH-1:0]  row_bank0_q;
  logic [ROW_WIDTH-1:0]  row_bank1_q;
  logic                  stream_valid_e2_q;
  logic [BIN_WIDTH-1:0]  stream_bin_e2_q;
  logic                  stream_valid_e3_q;
  logic [BIN_WIDTH-1:0]  stream_bin_e3_q;
  logic [2:0]            stream_select_next;
  logic [2:0]            stream_select_q;
  logic [WORD_WIDTH-1:0] weights_e4_q;

  logic [ROW_WIDTH-1:0] clear_row_q;
  logic [ROW_WIDTH-1:0] write_row_q;
  logic [1:0]           write_enable_q;
  logic [1:0]           write_collide;

  logic [MACRO_COLUMNS*MACRO_WIDTH-1:0] write_data;
  // Bits 255:252 of column 3 are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [MACRO_COLUMNS*MACRO_WIDTH-1:0] read_bank0;
  logic [MACRO_COLUMNS*MACRO_WIDTH-1:0] read_bank1;
  /* verilator lint_on UNUSEDSIGNAL */

  logic clock_rows;
  logic clock_e2;
  logic clock_e3;
  logic clock_e4;
  logic clock_write;
  logic clock_readback;

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  // The row gate opens for any valid vector or pending readback. The row of
  // a bank that is not read takes a stale value, which is harmless because
  // its read enable stays low, and the late stream bin stays off the enable.
  hdmc_clock_gate u_gate_rows (
    .clk         (core_clk),
    .enable      (stream_valid_e1 | readback_pending_q | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clock_rows)
  );

  hdmc_clock_gate u_gate_e2 (
    .clk         (core_clk),
    .enable      (stream_valid_e1 | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clock_e2)
  );

  hdmc_clock_gate u_gate_e3 (
    .clk         (core_clk),
    .enable      (stream_valid_e2_q | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clock_e3)
  );

  hdmc_clock_gate u_gate_e4 (
    .clk         (core_clk),
    .enable      (stream_valid_e3_q | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clock_e4)
  );

  hdmc_clock_gate u_gate_write (
    .clk         (core_clk),
    .enable      (update_write_next | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clock_write)
  );

  hdmc_clock_gate u_gate_readback (
    .clk         (core_clk),
    .enable      (readback_capture_q | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clock_readback)
  );

  // --------------------------------------------------------------------------
  // Readback request and timeout
  // --------------------------------------------------------------------------

  // The readback takes a bank row when the stream leaves that bank free,
  // when no vector is there, or when the vector reads the same bin.
  assign stream_bin_e1  = {~stream_x0_next[14], stream_x0_next[13:8]};
  assign stream_bank_e1 = stream_bin_e1[6];
  assign readback_serve = readback_pending_q
                        & ~readback_start
                        & (~stream_valid_e1
                           | (stream_bank_e1 != readback_bin_q[6])
                           | (stream_bin_e1 == readback_bin_q));

  // The count runs on while the request is served; only the start value
  // matters, which keeps the late stream bin out of the counter logic.
  assign readback_expired = readback_count_q == 10'(READBACK_TIMEOUT - 1);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      readback_pending_q <= 1'b0;
      readback_timeout_q <= 1'b0;
    end
    else begin
      readback_pending_q <= readback_start | (readback_pending_q & ~readback_serve & ~readback_expired);
      readback_timeout_q <= ~readback_start & readback_pending_q & ~readback_serve & readback_expired;
    end
  end

  always_ff @(posedge core_clk) begin
    if (readback_start) begin
      readback_bin_q   <= readback_bin;
      readback_count_q <= '0;
    end
    else if (readback_pending_q) begin
      readback_count_q <= readback_count_q + 10'd1;
    end
  end

  // --------------------------------------------------------------------------
  // E2 row registers
  // --------------------------------------------------------------------------

  assign stream_read_e1[0] = stream_valid_e1 & ~stream_bank_e1;
  assign stream_read_e1[1] = stream_valid_e1 & stream_bank_e1;

  assign read_enable_next[0] = stream_read_e1[0] | (readback_serve & ~readback_bin_q[6]);
  assign read_enable_next[1] = stream_read_e1[1] | (readback_serve & readback_bin_q[6]);

  assign row_next_bank0 = stream_read_e1[0] ? stream_bin_e1[5:0] : readback_bin_q[5:0];
  assign row_next_bank1 = stream_read_e1[1] ? stream_bin_e1[5:0] : readback_bin_q[5:0];

  always_ff @(posedge clock_rows) begin
    if (core_reset) begin
      row_bank0_q <= '0;
      row_bank1_q <= '0;
    end
    else begin
      row_bank0_q <= row_next_bank0;
      row_bank1_q <= row_next_bank1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_enable_q      <= '0;
      stream_valid_e2_q  <= 1'b0;
      stream_valid_e3_q  <= 1'b0;
      readback_read_q    <= 1'b0;
      readback_capture_q <= 1'b0;
      readback_done_q    <= 1'b0;
    end
    else begin
      read_enable_q      <= read_enable_next;
      stream_valid_e2_q  <= stream_valid_e1;
      stream_valid_e3_q  <= stream_valid_e2_q;
      readback_read_q    <= readback_serve;
      readback_capture_q <= readback_read_q;
      readback_done_q    <= readback_capture_q;
    end
  end

  always_ff @(posedge clock_e2) begin
    stream_bin_e2_q <= stream_bin_e1;
  end

  // --------------------------------------------------------------------------
  // Write port and table clear
  // --------------------------------------------------------------------------

  // Any 64 consecutive reset cycles write every row, whatever the start
  // value. The explicit wrap lets a four-state simulation, in which the
  // counter powers up unknown, start the walk from zero.
  always_ff @(posedge core_clk) begin
    if (core_reset && clear_row_q != 6'd63) begin
      clear_row_q <= clear_row_q + 6'd1;
    end
    else begin
      clear_row_q <= '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_enable_q <= 2'b11;
    end
    else begin
      write_enable_q <= {update_write_next & update_bin_next[6], update_write_next & ~update_bin_next[6]};
    end
  end

  always_ff @(posedge clock_write) begin
    if (core_reset) begin
      write_row_q <= clear_row_q;
    end
    else begin
      write_row_q <= update_bin_next[5:0];
    end
  end

  // U is zero while the reset lasts, so the clear needs no data mux.
  assign write_data = {4'b0000, update_word};

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  hdmc_table_ram u_ram_b0_c0 (
    .rclk      (core_clk),
    .wclk      (core_clk),
    .ren_in    (read_enable_q[0]),
    .wen_in    (write_enable_q[0]),
    .raddr_in  (row_bank0_q),
    .waddr_in  (write_row_q),
    .wdata_in  (write_data[63:0]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_bank0[63:0])
  );

  hdmc_table_ram u_ram_b0_c1 (
    .rclk      (core_clk),
    .wclk      (core_clk),
    .ren_in    (read_enable_q[0]),
    .wen_in    (write_enable_q[0]),
    .raddr_in  (row_bank0_q),
    .waddr_in  (write_row_q),
    .wdata_in  (write_data[127:64]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_bank0[127:64])
  );

  hdmc_table_ram u_ram_b0_c2 (
    .rclk      (core_clk),
    .wclk      (core_clk),
    .ren_in    (read_enable_q[0]),
    .wen_in    (write_enable_q[0]),
    .raddr_in  (row_bank0_q),
    .waddr_in  (write_row_q),
    .wdata_in  (write_data[191:128]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_bank0[191:128])
  );

  hdmc_table_ram u_ram_b0_c3 (
    .rclk      (core_clk),
    .wclk      (core_clk),
    .ren_in    (read_enable_q[0]),
    .wen_in    (write_enable_q[0]),
    .raddr_in  (row_bank0_q),
    .waddr_in  (write_row_q),
    .wdata_in  (write_data[255:192]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_bank0[255:192])
  );

  hdmc_table_ram u_ram_b1_c0 (
    .rclk      (core_clk),
    .wclk      (core_clk),
    .ren_in    (read_enable_q[1]),
    .wen_in    (write_enable_q[1]),
    .raddr_in  (row_bank1_q),
    .waddr_in  (write_row_q),
    .wdata_in  (write_data[63:0]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_bank1[63:0])
  );

  hdmc_table_ram u_ram_b1_c1 (
    .rclk      (core_clk),
    .wclk      (core_clk),
    .ren_in    (read_enable_q[1]),
    .wen_in    (write_enable_q[1]),
    .raddr_in  (row_bank1_q),
    .waddr_in  (write_row_q),
    .wdata_in  (write_data[127:64]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_bank1[127:64])
  );

  hdmc_table_ram u_ram_b1_c2 (
    .rclk      (core_clk),
    .wclk      (core_clk),
    .ren_in    (read_enable_q[1]),
    .wen_in    (write_enable_q[1]),
    .raddr_in  (row_bank1_q),
    .waddr_in  (write_row_q),
    .wdata_in  (write_data[191:128]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_bank1[191:128])
  );

  hdmc_table_ram u_ram_b1_c3 (
    .rclk      (core_clk),
    .wclk      (core_clk),
    .ren_in    (read_enable_q[1]),
    .wen_in    (write_enable_q[1]),
    .raddr_in  (row_bank1_q),
    .waddr_in  (write_row_q),
    .wdata_in  (write_data[255:192]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_bank1[255:192])
  );

  // --------------------------------------------------------------------------
  // E3 forward compare and selects
  // --------------------------------------------------------------------------

  // A bank collides when the write captured at the read edge hits its row.
  // The selects are registered here so that W and the readback register
  // see only an and-or of the macro outputs after the read.
  assign write_collide[0] = write_enable_q[0] & (write_row_q == row_bank0_q);
  assign write_collide[1] = write_enable_q[1] & (write_row_q == row_bank1_q);

  assign stream_select_next[0] = ~stream_bin_e2_q[6] & ~write_collide[0];
  assign stream_select_next[1] = stream_bin_e2_q[6] & ~write_collide[1];
  assign stream_select_next[2] = stream_bin_e2_q[6] ? write_collide[1] : write_collide[0];

  assign readback_select_next[0] = ~readback_bin_q[6] & ~write_collide[0];
  assign readback_select_next[1] = readback_bin_q[6] & ~write_collide[1];
  assign readback_select_next[2] = readback_bin_q[6] ? write_collide[1] : write_collide[0];

  always_ff @(posedge clock_e3) begin
    if (core_reset) begin
      stream_bin_e3_q <= '0;
      stream_select_q <= '0;
    end
    else begin
      stream_bin_e3_q <= stream_bin_e2_q;
      stream_select_q <= stream_select_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      readback_select_q <= '0;
    end
    else if (readback_read_q) begin
      readback_select_q <= readback_select_next;
    end
  end

  // --------------------------------------------------------------------------
  // E4 weight register and readback capture
  // --------------------------------------------------------------------------

  always_ff @(posedge clock_e4) begin
    weights_e4_q <= ({WORD_WIDTH{stream_select_q[0]}} & read_bank0[WORD_WIDTH-1:0])
                  | ({WORD_WIDTH{stream_select_q[1]}} & read_bank1[WORD_WIDTH-1:0])
                  | ({WORD_WIDTH{stream_select_q[2]}} & last_word);
  end

  always_ff @(posedge clock_readback) begin
    readback_word_q <= ({WORD_WIDTH{readback_select_q[0]}} & read_bank0[WORD_WIDTH-1:0])
                     | ({WORD_WIDTH{readback_select_q[1]}} & read_bank1[WORD_WIDTH-1:0])
                     | ({WORD_WIDTH{readback_select_q[2]}} & last_word);
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign weights_e4       = weights_e4_q;
  assign stream_valid_e3  = stream_valid_e3_q;
  assign stream_bin_e3    = stream_bin_e3_q;
  assign readback_done    = readback_done_q;
  assign readback_timeout = readback_timeout_q;
  assign readback_word    = readback_word_q;

endmodule
