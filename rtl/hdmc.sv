// ============================================================================
// hdmc.sv : Hadamard-domain mismatch canceller top level
// ============================================================================

module hdmc (
  input  logic        core_clk,
  input  logic        pkt_clk,
  input  logic        core_rst_n,
  input  logic        pkt_rst_n,
  input  logic [95:0] smp_in_data,
  input  logic        smp_in_valid,
  output logic [95:0] smp_out_data,
  output logic        smp_out_valid,
  input  logic [15:0] cmd_in_data,
  input  logic        cmd_in_valid,
  output logic        cmd_in_ready,
  output logic [15:0] cmd_out_data,
  output logic        cmd_out_valid,
  input  logic        cmd_out_ready,
  input  logic        scan_en,
  input  logic        test_mode,
  // The flow stitches the chains into the netlist
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  assign scan_out = 8'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset;
  logic pkt_reset;
  logic pkt_reset_in_core;
  logic core_reset_in_pkt;

  hdmc_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .test_mode (test_mode),
    .reset_n   (core_rst_n),
    .reset     (core_reset)
  );

  hdmc_reset_sync u_pkt_reset_sync (
    .clk       (pkt_clk),
    .test_mode (test_mode),
    .reset_n   (pkt_rst_n),
    .reset     (pkt_reset)
  );

  hdmc_sync u_pkt_reset_to_core (
    .clk      (core_clk),
    .data_in  (pkt_reset),
    .data_out (pkt_reset_in_core)
  );

  hdmc_sync u_core_reset_to_pkt (
    .clk      (pkt_clk),
    .data_in  (core_reset),
    .data_out (core_reset_in_pkt)
  );

  // ==========================================================================
  // Forward transform (E0 to E2)
  // ==========================================================================

  logic             valid_e0;
  logic             valid_e1;
  logic             valid_e2;
  logic [95:0]      sample_e0;
  logic [7:0][14:0] component_e2;
  logic [14:0]      x0_next;

  hdmc_align u_align (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .smp_in_data  (smp_in_data),
    .smp_in_valid (smp_in_valid),
    .sample_e0    (sample_e0),
    .valid_e0     (valid_e0)
  );

  hdmc_fwht u_fwht (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .sample_e0    (sample_e0),
    .valid_e0     (valid_e0),
    .valid_e1     (valid_e1),
    .valid_e2     (valid_e2),
    .component_e2 (component_e2),
    .x0_next      (x0_next)
  );

  // ==========================================================================
  // X0 trunk and first difference (E3 to E6)
  // ==========================================================================

  logic        valid_e3;
  logic        valid_e4;
  logic        valid_e5;
  logic        valid_e6;
  logic [14:0] x0_e3;
  logic [15:0] d0_e3;
  logic [14:0] x0_e5;
  logic [15:0] d0_e5;
  logic [18:0] y0_e6;

  hdmc_bin u_bin (
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .valid_e2   (valid_e2),
    .x0_e2      (component_e2[0]),
    .valid_e3   (valid_e3),
    .valid_e4   (valid_e4),
    .valid_e5   (valid_e5),
    .valid_e6   (valid_e6),
    .x0_e3      (x0_e3),
    .d0_e3      (d0_e3),
    .x0_e5      (x0_e5),
    .d0_e5      (d0_e5),
    .y0_e6      (y0_e6)
  );

  // ==========================================================================
  // Coefficient table and LMS update
  // ==========================================================================

  logic [251:0] weights_e4;
  logic         stream_valid_e3;
  logic [6:0]   stream_bin_e3;
  logic [251:0] update_word;
  logic         update_write_next;
  logic [6:0]   update_bin_next;
  logic [251:0] last_word;
  logic         readback_start;
  logic [6:0]   readback_bin;
  logic         readback_done;
  logic         readback_timeout;
  logic [251:0] readback_word;
  logic         load_start;
  logic [6:0]   load_bin;
  logic [251:0] load_word;
  logic         load_done;
  logic         weight_saturated;
  logic [7:1]   error_sign_e6;
  logic         freeze;
  logic [3:0]   wstep;

  hdmc_table u_table (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .stream_valid_e1   (valid_e1),
    .stream_x0_next    (x0_next),
    .weights_e4        (weights_e4),
    .stream_valid_e3   (stream_valid_e3),
    .stream_bin_e3     (stream_bin_e3),
    .update_word       (update_word),
    .update_write_next (update_write_next),
    .update_bin_next   (update_bin_next),
    .last_word         (last_word),
    .readback_start    (readback_start),
    .readback_bin      (readback_bin),
    .readback_done     (readback_done),
    .readback_timeout  (readback_timeout),
    .readback_word     (readback_word)
  );

  hdmc_lms u_lms (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .stream_valid_e3   (stream_valid_e3),
    .stream_bin_e3     (stream_bin_e3),
    .weights_e4        (weights_e4),
    .lms_valid_e6      (valid_e6),
    .error_sign_e6     (error_sign_e6),
    .x0_e5             (x0_e5),
    .d0_e5             (d0_e5),
    .freeze            (freeze),
    .wstep             (wstep),
    .load_start        (load_start),
    .load_bin          (load_bin),
    .load_word         (load_word),
    .load_done         (load_done),
    .weight_saturated  (weight_saturated),
    .update_word       (update_word),
    .update_write_next (update_write_next),
    .update_bin_next   (update_bin_next),
    .last_word         (last_word)
  );

  // ==========================================================================
  // Cancel slices (E3 to E6)
  // ==========================================================================

  logic [125:0]     offsets;
  logic [7:1][18:0] cancel_e6;

  for (genvar k = 1; k < 8; k++) begin : g_slice
    hdmc_cancel u_cancel (
      .core_clk     (core_clk),
      .core_reset   (core_reset),
      .scan_en      (scan_en),
      .valid_e2     (valid_e2),
      .valid_e3     (valid_e3),
      .valid_e4     (valid_e4),
      .valid_e5     (valid_e5),
      .component_e2 (component_e2[k]),
      .x0_e3        (x0_e3),
      .d0_e3        (d0_e3),
      .weights_e4   (weights_e4[36 * (k - 1) +: 36]),
      .offset       (offsets[18 * (k - 1) +: 18]),
      .cancel_e6    (cancel_e6[k])
    );

    assign error_sign_e6[k] = cancel_e6[k][18];
  end

  // ==========================================================================
  // Inverse transform and output (E7 to E9)
  // ==========================================================================

  logic             valid_e8;
  logic [7:0][11:0] corrected_e8;

  hdmc_ifwht u_ifwht (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .valid_e6     (valid_e6),
    .y0_e6        (y0_e6),
    .cancel_e6    (cancel_e6),
    .valid_e8     (valid_e8),
    .corrected_e8 (corrected_e8)
  );

  hdmc_output u_output (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .valid_e8      (valid_e8),
    .corrected_e8  (corrected_e8),
    .smp_out_data  (smp_out_data),
    .smp_out_valid (smp_out_valid)
  );

  // ==========================================================================
  // Configuration and packet channel
  // ==========================================================================

  logic         reg_write;
  logic [7:0]   reg_address;
  logic [31:0]  reg_write_data;
  logic [31:0]  reg_read_data;
  logic         request_toggle;
  logic [3:0]   request_opcode;
  logic [7:0]   request_address;
  logic [31:0]  request_data;
  logic [251:0] request_word;
  logic         acknowledge_toggle;
  logic         answer_timeout;
  logic [31:0]  answer_data;
  logic [251:0] answer_word;

  // OSTEP is applied inside hdmc_config
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]   ostep;
  /* verilator lint_on UNUSEDSIGNAL */

  hdmc_config u_config (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_read_data    (reg_read_data),
    .lms_valid_e6     (valid_e6),
    .error_sign_e6    (error_sign_e6),
    .weight_saturated (weight_saturated),
    .readback_timeout (readback_timeout),
    .freeze           (freeze),
    .wstep            (wstep),
    .ostep            (ostep),
    .offsets          (offsets)
  );

  hdmc_cross_core u_cross_core (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .pkt_reset_in_core  (pkt_reset_in_core),
    .request_toggle     (request_toggle),
    .request_opcode     (request_opcode),
    .request_address    (request_address),
    .request_data       (request_data),
    .request_word       (request_word),
    .acknowledge_toggle (acknowledge_toggle),
    .answer_timeout     (answer_timeout),
    .answer_data        (answer_data),
    .answer_word        (answer_word),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .reg_read_data      (reg_read_data),
    .load_start         (load_start),
    .load_bin           (load_bin),
    .load_word          (load_word),
    .load_done          (load_done),
    .readback_start     (readback_start),
    .readback_bin       (readback_bin),
    .readback_done      (readback_done),
    .readback_timeout   (readback_timeout),
    .readback_word      (readback_word)
  );

  hdmc_packet u_packet (
    .pkt_clk            (pkt_clk),
    .pkt_reset          (pkt_reset),
    .core_reset_in_pkt  (core_reset_in_pkt),
    .scan_en            (scan_en),
    .cmd_in_data        (cmd_in_data),
    .cmd_in_valid       (cmd_in_valid),
    .cmd_in_ready       (cmd_in_ready),
    .cmd_out_data       (cmd_out_data),
    .cmd_out_valid      (cmd_out_valid),
    .cmd_out_ready      (cmd_out_ready),
    .request_toggle     (request_toggle),
    .request_opcode     (request_opcode),
    .request_address    (request_address),
    .request_data       (request_data),
    .request_word       (request_word),
    .acknowledge_toggle (acknowledge_toggle),
    .answer_timeout     (answer_timeout),
    .answer_data        (answer_data),
    .answer_word        (answer_word)
  );

endmodule
