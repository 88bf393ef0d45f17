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
  logic [14:0] component_e5;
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
  // Products to carry-save form (E5)
  // ==========================================================================

  logic [32:0] product_x0_sum;
  logic [32:0] product_x0_carry;
  logic [33:0] product_d0_sum;
  logic [33:0] product_d0_carry;

  hdmc_multiplier #(
    .A_WIDTH (18),
    .B_WIDTH (15)
  ) u_product_x0 (
    .multiplicand  (weights_e4[17:0]),
    .multiplier    (x0_e4),
    .product_sum   (product_x0_sum),
    .product_carry (product_x0_carry)
  );

  hdmc_multiplier #(
    .A_WIDTH (18),
    .B_WIDTH (16)
  ) u_product_d0 (
    .multiplicand  (weights_e4[35:18]),
    .multiplier    (d0_e4),
    .product_sum   (product_d0_sum),
    .product_carry (product_d0_carry)
  );

  logic [32:0] product_x0_sum_e5;
  logic [32:0] product_x0_carry_e5;
  logic [33:0] product_d0_sum_e5;
  logic [33:0] product_d0_carry_e5;

  always_ff @(posedge clock_e5) begin
    product_x0_sum_e5   <= product_x0_sum;
    product_x0_carry_e5 <= product_x0_carry;
    product_d0_sum_e5   <= product_d0_sum;
    product_d0_carry_e5 <= product_d0_carry;
    component_e5        <= component_e4;
  end

  // ==========================================================================
  // Cancel sum (E6)
  // ==========================================================================

  // S = X*2^17 - wp*X0 - wd*D0 - c*2^9, modulo 2^36. Each negated row is the
  // inverse of its bits plus one, and each product carries its bias. The
  // constant collects the four plus-ones and the offset's plus-one (4 + 2^9),
  // the biases (2^32 + 2^33), the ones above the inverted product rows
  // (-2^34 - 2^35) and the inverted sign bit of X (-2^32).
  localparam logic [35:0] CANCEL_CONSTANT = 36'd4 + 36'd512
                                          + (36'd1 << 32) + (36'd1 << 33)
                                          - (36'd1 << 34) - (36'd1 << 35)
                                          - (36'd1 << 32);

  function automatic logic [35:0] majority(input logic [35:0] in_a, input logic [35:0] in_b, input logic [35:0] in_c);
    majority = (in_a & in_b) | (in_a & in_c) | (in_b & in_c);
  endfunction

  // Rows
  // X[k] enters as a 16-bit field with an inverted sign bit, which frees
  // bits 35:33 and 16:0 for the constant (bits 34, 33, 9 and 2), so that six
  // rows are reduced instead of seven.
  logic [35:0] row_component;
  logic [35:0] row_offset;
  logic [35:0] row_x0_sum;
  logic [35:0] row_x0_carry;
  logic [35:0] row_d0_sum;
  logic [35:0] row_d0_carry;

  assign row_component = CANCEL_CONSTANT
                       | {3'b000, ~component_e5[14], component_e5[14], component_e5[13:0], 17'd0};
  assign row_offset    = {{9{~offset[17]}}, ~offset, 9'd0};
  assign row_x0_sum    = {3'b000, ~product_x0_sum_e5};
  assign row_x0_carry  = {3'b000, ~product_x0_carry_e5};
  assign row_d0_sum    = {2'b00, ~product_d0_sum_e5};
  assign row_d0_carry  = {2'b00, ~product_d0_carry_e5};

  // Three carry-save levels
  logic [35:0] level1_sum_a;
  logic [35:0] level1_carry_a;
  logic [35:0] level1_sum_b;
  logic [35:0] level1_carry_b;
  logic [35:0] level2_sum;
  logic [35:0] level2_carry;
  logic [35:0] level3_sum;
  logic [35:0] level3_carry;
  logic [34:0] level1_majority_a;
  logic [34:0] level1_majority_b;
  logic [34:0] level2_majority;
  logic [34:0] level3_majority;

  assign level1_sum_a      = row_x0_sum ^ row_x0_carry ^ row_d0_sum;
  assign level1_majority_a = 35'(majority(row_x0_sum, row_x0_carry, row_d0_sum));
  assign level1_carry_a    = {level1_majority_a, 1'b0};

  assign level1_sum_b      = row_d0_carry ^ row_component ^ row_offset;
  assign level1_majority_b = 35'(majority(row_d0_carry, row_component, row_offset));
  assign level1_carry_b    = {level1_majority_b, 1'b0};

  assign level2_sum        = level1_sum_a ^ level1_carry_a ^ level1_sum_b;
  assign level2_majority   = 35'(majority(level1_sum_a, level1_carry_a, level1_sum_b));
  assign level2_carry      = {level2_majority, 1'b0};

  assign level3_sum        = level2_sum ^ level2_carry ^ level1_carry_b;
  assign level3_majority   = 35'(majority(level2_sum, level2_carry, level1_carry_b));
  assign level3_carry      = {level3_majority, 1'b0};

  // Final adder
  logic [35:14] cancel_sum;

  hdmc_prefix_adder #(
    .WIDTH      (36),
    .RESULT_LOW (14)
  ) u_final_adder (
    .augend (level3_sum),
    .addend (level3_carry),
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
