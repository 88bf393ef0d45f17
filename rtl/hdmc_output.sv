// ============================================================================
// hdmc_output.sv : output register of the corrected vector
// ============================================================================

module hdmc_output (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        valid_e8,
  input  logic [95:0] corrected_e8,
  output logic [95:0] smp_out_data,
  output logic        smp_out_valid
);

  logic clock_e9;

  hdmc_clock_gate u_gate_e9 (
    .clk         (core_clk),
    .enable      (valid_e8 | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clock_e9)
  );

  // Valid
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      smp_out_valid <= 1'b0;
    end
    else begin
      smp_out_valid <= valid_e8;
    end
  end

  // Data holds the last vector while valid is low
  always_ff @(posedge clock_e9) begin
    if (core_reset) begin
      smp_out_data <= '0;
    end
    else begin
      smp_out_data <= corrected_e8;
    end
  end

endmodule
