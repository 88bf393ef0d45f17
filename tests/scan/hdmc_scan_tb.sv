// ============================================================================
// hdmc_scan_tb.sv : scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns / 1ps

module hdmc_scan_tb;

  localparam int STREAM_MAX = 16384;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        core_clk      = 1'b0;
  logic        pkt_clk       = 1'b0;
  logic        core_rst_n    = 1'b1;
  logic        pkt_rst_n     = 1'b1;
  logic [95:0] smp_in_data   = '0;
  logic        smp_in_valid  = 1'b0;
  logic [95:0] smp_out_data;
  logic        smp_out_valid;
  logic [15:0] cmd_in_data   = '0;
  logic        cmd_in_valid  = 1'b0;
  logic        cmd_in_ready;
  logic [15:0] cmd_out_data;
  logic        cmd_out_valid;
  logic        cmd_out_ready = 1'b1;
  logic        scan_en       = 1'b1;
  logic        test_mode     = 1'b1;
  logic [7:0]  scan_in       = '0;
  logic [7:0]  scan_out;

  hdmc dut (
    .core_clk      (core_clk),
    .pkt_clk       (pkt_clk),
    .core_rst_n    (core_rst_n),
    .pkt_rst_n     (pkt_rst_n),
    .smp_in_data   (smp_in_data),
    .smp_in_valid  (smp_in_valid),
    .smp_out_data  (smp_out_data),
    .smp_out_valid (smp_out_valid),
    .cmd_in_data   (cmd_in_data),
    .cmd_in_valid  (cmd_in_valid),
    .cmd_in_ready  (cmd_in_ready),
    .cmd_out_data  (cmd_out_data),
    .cmd_out_valid (cmd_out_valid),
    .cmd_out_ready (cmd_out_ready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Shift
  // ==========================================================================

  logic  stream [0:STREAM_MAX-1];
  int    cycles;
  int    length;
  string stream_file;

  // Each process makes its own 10 ns clock. The chain output is taken in the
  // low phase, before the next bit is applied, so bit t of the log is the
  // state after t rising edges.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("length=%d", length)
        || !$value$plusargs("stream=%s", stream_file) || length > STREAM_MAX) begin
      $display("ERROR missing or bad +cycles, +length or +stream");
      $finish;
    end
    for (int t = 0; t < STREAM_MAX; t++) begin
      stream[t] = 1'b0;
    end
    $readmemb(stream_file, stream, 0, length - 1);

    fork
      begin
        #1;
        for (int t = 0; t < cycles; t++) begin
          $display("CORE %0d %b", t, scan_out[6:0]);
          scan_in[6:0] = {7{stream[t]}};
          #5 core_clk = 1'b1;
          #5 core_clk = 1'b0;
        end
      end
      begin
        #3.5;
        for (int t = 0; t < cycles; t++) begin
          $display("PKT %0d %b", t, scan_out[7]);
          scan_in[7] = stream[t];
          #5 pkt_clk = 1'b1;
          #5 pkt_clk = 1'b0;
        end
      end
    join
    $display("DONE %0d", cycles);
    $finish;
  end

endmodule
