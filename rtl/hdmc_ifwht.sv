// ============================================================================
// hdmc_ifwht.sv : inverse Hadamard transform with rounding
// ============================================================================

module hdmc_ifwht (
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic             scan_en,
  input  logic             valid_e6,
  input  logic [18:0]      y0_e6,
  input  logic [7:1][18:0] cancel_e6,
  output logic             valid_e8,
  output logic [7:0][11:0] corrected_e8
);

  // ==========================================================================
  // Stage clocks and valids
  // ==========================================================================

  logic valid_e7;
  logic clock_e7;
  logic clock_e8;

  hdmc_clock_gate u_gate_e7 (
    .clk         (core_clk),
    .enable      (valid_e6 | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clock_e7)
  );

  hdmc_clock_gate u_gate_e8 (
    .clk         (core_clk),
    .enable      (valid_e7 | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clock_e8)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      valid_e7 <= 1'b0;
      valid_e8 <= 1'b0;
    end
    else begin
      valid_e7 <= valid_e6;
      valid_e8 <= valid_e7;
    end
  end

  // ==========================================================================
  // Levels 1 and 2 (E7)
  // ==========================================================================

  // y[0] arrives as 8 * X0 + 32, so every T[m] comes with its rounding
  // constant
  logic [7:0][18:0] cancel;

  assign cancel = {cancel_e6, y0_e6};

  logic [7:0][19:0] level1;
  logic [7:0][20:0] level2;
  logic [7:0][20:0] level2_e7;

  for (genvar lane = 0; lane < 8; lane++) begin : g_level1
    if ((lane & 1) == 0) begin : g_sum
      assign level1[lane] = 20'($signed(cancel[lane])) + 20'($signed(cancel[lane + 1]));
    end
    else begin : g_difference
      assign level1[lane] = 20'($signed(cancel[lane - 1])) - 20'($signed(cancel[lane]));
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_level2
    if ((lane & 2) == 0) begin : g_sum
      assign level2[lane] = 21'($signed(level1[lane])) + 21'($signed(level1[lane + 2]));
    end
    else begin : g_difference
      assign level2[lane] = 21'($signed(level1[lane - 2])) - 21'($signed(level1[lane]));
    end
  end

  always_ff @(posedge clock_e7) begin
    level2_e7 <= level2;
  end

  // ==========================================================================
  // Level 3, rounding and saturation (E8)
  // ==========================================================================

  // x'[m] = sat12((T[m] + 32) >>> 6)
  logic [7:0][21:0] rounded;
  logic [7:0][11:0] corrected;

  for (genvar lane = 0; lane < 8; lane++) begin : g_level3
    if ((lane & 4) == 0) begin : g_sum
      assign rounded[lane] = 22'($signed(level2_e7[lane])) + 22'($signed(level2_e7[lane + 4]));
    end
    else begin : g_difference
      assign rounded[lane] = 22'($signed(level2_e7[lane - 4])) - 22'($signed(level2_e7[lane]));
    end

    logic overflow;

    assign overflow = (rounded[lane][21:17] != 5'b00000) && (rounded[lane][21:17] != 5'b11111);
    assign corrected[lane] = overflow ? {rounded[lane][21], {11{~rounded[lane][21]}}} : rounded[lane][17:6];
  end

  always_ff @(posedge clock_e8) begin
    corrected_e8 <= corrected;
  end

endmodule
