// ============================================================================
// hdmc_align.sv : input register of the sample vector
// ============================================================================

module hdmc_align (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic [95:0] smp_in_data,
  input  logic        smp_in_valid,
  output logic [95:0] sample_e0,
  output logic        valid_e0
);

  logic clock_e0;

  hdmc_clock_gate u_gate_e0 (
    .clk         (core_clk),
    .enable      (smp_in_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clock_e0)
  );

  // Valid
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      valid_e0 <= 1'b0;
    end
    else begin
      valid_e0 <= smp_in_valid;
    end
  end

  // Samples
  always_ff @(posedge clock_e0) begin
    sample_e0 <= smp_in_data;
  end

endmodule
