// ============================================================================
// hdmc_fwht.sv : forward eight-point Hadamard transform
// ============================================================================

module hdmc_fwht (
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic             scan_en,
  input  logic [7:0][11:0] sample_e0,
  input  logic             valid_e0,
  output logic             valid_e1,
  output logic             valid_e2,
  output logic [7:0][14:0] component_e2,
  output logic [14:0]      x0_next
);

  // ==========================================================================
  // Stage clocks and valids
  // ==========================================================================

  logic clock_e1;
  logic clock_e2;

  hdmc_clock_gate u_gate_e1 (
    .clk         (core_clk),
    .enable      (valid_e0 | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clock_e1)
  );

  hdmc_clock_gate u_gate_e2 (
    .clk         (core_clk),
    .enable      (valid_e1 | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clock_e2)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      valid_e1 <= 1'b0;
      valid_e2 <= 1'b0;
    end
    else begin
      valid_e1 <= valid_e0;
      valid_e2 <= valid_e1;
    end
  end

  // ==========================================================================
  // Levels 1 and 2 (E1)
  // ==========================================================================

  // Butterfly (a, b) -> (a + b, a - b) with a at the lower index
  logic [7:0][12:0] level1;
  logic [7:0][13:0] level2;
  logic [7:0][13:0] level2_e1;

  for (genvar lane = 0; lane < 8; lane++) begin : g_level1
    if ((lane & 1) == 0) begin : g_sum
      assign level1[lane] = 13'($signed(sample_e0[lane])) + 13'($signed(sample_e0[lane + 1]));
    end
    else begin : g_difference
      assign level1[lane] = 13'($signed(sample_e0[lane - 1])) - 13'($signed(sample_e0[lane]));
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_level2
    if ((lane & 2) == 0) begin : g_sum
      assign level2[lane] = 14'($signed(level1[lane])) + 14'($signed(level1[lane + 2]));
    end
    else begin : g_difference
      assign level2[lane] = 14'($signed(level1[lane - 2])) - 14'($signed(level1[lane]));
    end
  end

  always_ff @(posedge clock_e1) begin
    level2_e1 <= level2;
  end

  // ==========================================================================
  // Level 3 (E2)
  // ==========================================================================

  logic [7:0][14:0] level3;

  for (genvar lane = 0; lane < 8; lane++) begin : g_level3
    if ((lane & 4) == 0) begin : g_sum
      assign level3[lane] = 15'($signed(level2_e1[lane])) + 15'($signed(level2_e1[lane + 4]));
    end
    else begin : g_difference
      assign level3[lane] = 15'($signed(level2_e1[lane - 4])) - 15'($signed(level2_e1[lane]));
    end
  end

  // The table unit forms the bin from X0 before the E2 edge
  assign x0_next = level3[0];

  always_ff @(posedge clock_e2) begin
    component_e2 <= level3;
  end

endmodule
