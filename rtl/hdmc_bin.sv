// ============================================================================
// hdmc_bin.sv : X0 trunk, first difference D0 and middle valids
// ============================================================================

module hdmc_bin (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        valid_e2,
  input  logic [14:0] x0_e2,
  output logic        valid_e3,
  output logic        valid_e4,
  output logic        valid_e5,
  output logic        valid_e6,
  output logic [14:0] x0_e3,
  output logic [15:0] d0_e3,
  output logic [14:0] x0_e5,
  output logic [15:0] d0_e5,
  output logic [18:0] y0_e6
);

  // ==========================================================================
  // Stage clocks and valids
  // ==========================================================================

  logic clock_e3;
  logic clock_e4;
  logic clock_e5;
  logic clock_e6;

  hdmc_clock_gate u_gate_e3 (
    .clk         (core_clk),
    .enable      (valid_e2 | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clock_e3)
  );

  hdmc_clock_gate u_gate_e4 (
    .clk         (core_clk),
    .enable      (valid_e3 | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clock_e4)
  );

  hdmc_clock_gate u_gate_e5 (
    .clk         (core_clk),
    .enable      (valid_e4 | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clock_e5)
  );

  hdmc_clock_gate u_gate_e6 (
    .clk         (core_clk),
    .enable      (valid_e5 | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clock_e6)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      valid_e3 <= 1'b0;
      valid_e4 <= 1'b0;
      valid_e5 <= 1'b0;
      valid_e6 <= 1'b0;
    end
    else begin
      valid_e3 <= valid_e2;
      valid_e4 <= valid_e3;
      valid_e5 <= valid_e4;
      valid_e6 <= valid_e5;
    end
  end

  // ==========================================================================
  // First difference (E3)
  // ==========================================================================

  // Set by the first valid vector after reset, so that its D0 is zero
  logic previous_seen;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      previous_seen <= 1'b0;
    end
    else if (valid_e2) begin
      previous_seen <= 1'b1;
    end
  end

  // x0_e3 is also the previous X0: it moves only with a valid vector
  logic [15:0] difference;

  assign difference = 16'($signed(x0_e2)) - 16'($signed(x0_e3));

  always_ff @(posedge clock_e3) begin
    x0_e3 <= x0_e2;
    d0_e3 <= previous_seen ? difference : 16'd0;
  end

  // ==========================================================================
  // Trunk to E6
  // ==========================================================================

  logic [14:0] x0_e4;
  logic [15:0] d0_e4;

  always_ff @(posedge clock_e4) begin
    x0_e4 <= x0_e3;
    d0_e4 <= d0_e3;
  end

  always_ff @(posedge clock_e5) begin
    x0_e5 <= x0_e4;
    d0_e5 <= d0_e4;
  end

  // y[0] = 8 * X0 carries the +32 of the output rounding, because y[0]
  // enters every inverse sum with a plus sign. This keeps the constant out
  // of the E8 adders.
  always_ff @(posedge clock_e6) begin
    y0_e6 <= {16'($signed(x0_e5)) + 16'd4, 3'b000};
  end

endmodule
