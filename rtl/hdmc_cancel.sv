// ============================================================================
// hdmc_cancel.sv : cancel slice of one Hadamard component
// ============================================================================

module hdmc_cancel (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        valid_e2,
  input  logic        valid_e3,
  input  logic        valid_e4,
  input  logic        valid_e5,
  input  logic [14:0] component_e2,
  input  logic [14:0] x0_e3,
  input  logic [15:0] d0_e3,
  input  logic [35:0] weights_e4,
  input  logic [17:0] offset,
  output logic [18:0] cancel_e6
);

  // ==========================================================================
  // Stage clocks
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

  // ==========================================================================
  // Operand pipeline
  // ==========================================================================

  logic [14:0] component_e3;
  logic [14:0] component_e4;
  logic [14:0] x0_e4;
  logic [15:0] d0_e4;

  always_ff @(posedge clock_e3) begin
    component_e3 <= component_e2;
  end

  // Each slice keeps its own copy of X0 and D0 at E4, so that the trunk from
  // hdmc_bin has a whole cycle and the multiplier inputs stay local.
  always_ff @(posedge clock_e4) begin
    component_e4 <= component_e3;
    x0_e4        <= x0_e3;
    d0_e4        <= d0_e3;
  end

  // ==========================================================================
  // Products and component to carry-save form (E5)
  // ==========================================================================

  // The tree adds the plus-one of the negated offset row as well, so that
  // E6 has only three rows to reduce.
  localparam logic [35:0] OFFSET_PLUS_ONE = 36'd1 << 9;

  logic [35:0] partial_sum;
  logic [35:0] partial_carry;

  hdmc_multiplier #(
    .WIDTH  (36),
    .ADDEND (OFFSET_PLUS_ONE)
  ) u_products (
    .weight_x0     (weights_e4[17:0]),
    .x0            (x0_e4),
    .weight_d0     (weights_e4[35:18]),
    .d0            (d0_e4),
    .component     (component_e4),
    .partial_sum   (partial_sum),
    .partial_carry (partial_carry)
  );

  logic [35:0] partial_sum_e5;
  logic [35:0] partial_carry_e5;

  always_ff @(posedge clock_e5) begin
    partial_sum_e5   <= partial_sum;
    partial_carry_e5 <= partial_carry;
  end

  // ==========================================================================
  // Offset and final adder (E6)
  // ==========================================================================

  // S = X*2^17 - wp*X0 - wd*D0 - c*2^9, modulo 2^36, with -c = ~c + 1
  logic [35:0] row_offset;
  logic [35:0] offset_sum;
  logic [35:0] offset_carry;
  logic [34:0] offset_majority;

  assign row_offset      = {{9{~offset[17]}}, ~offset, 9'd0};
  assign offset_sum      = partial_sum_e5 ^ partial_carry_e5 ^ row_offset;
  assign offset_majority = 35'((partial_sum_e5 & partial_carry_e5)
                             | (partial_sum_e5 & row_offset)
                             | (partial_carry_e5 & row_offset));
  assign offset_carry    = {offset_majority, 1'b0};

  logic [35:14] cancel_sum;

  hdmc_prefix_adder #(
    .WIDTH      (36),
    .RESULT_LOW (14)
  ) u_final_adder (
    .augend (offset_sum),
    .addend (offset_carry),
    .total  (cancel_sum)
  );

  // Shift by 14 and saturate to 19 bits
  logic        overflow;
  logic [18:0] cancel_next;

  assign overflow    = (cancel_sum[35:32] != 4'b0000) && (cancel_sum[35:32] != 4'b1111);
  assign cancel_next = overflow ? {cancel_sum[35], {18{~cancel_sum[35]}}} : cancel_sum[32:14];

  always_ff @(posedge clock_e6) begin
    cancel_e6 <= cancel_next;
  end

endmodule
