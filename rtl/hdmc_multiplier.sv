// ============================================================================
// hdmc_multiplier.sv : Dadda tree of both cancel products
// ============================================================================

// partial_sum + partial_carry equals
//   component * 2^17 - weight_x0 * x0 - weight_d0 * d0 + ADDEND  (mod 2^WIDTH).
// A subtracted partial product bit enters inverted with -1 in its column,
// except the Baugh-Wooley mixed-sign bits, which are negative in the product
// and so enter plain. These -1s, the sign bit of the component and ADDEND
// are folded into one constant row.

module hdmc_multiplier
  import hdmc_pkg::*;
#(
  parameter int               WIDTH  = 36,
  parameter logic [WIDTH-1:0] ADDEND = '0
) (
  input  logic [WEIGHT_WIDTH-1:0]     weight_x0,
  input  logic [COMPONENT_WIDTH-1:0]  x0,
  input  logic [WEIGHT_WIDTH-1:0]     weight_d0,
  input  logic [DIFFERENCE_WIDTH-1:0] d0,
  input  logic [COMPONENT_WIDTH-1:0]  component,
  output logic [WIDTH-1:0]            partial_sum,
  output logic [WIDTH-1:0]            partial_carry
);

  localparam int A_WIDTH         = WEIGHT_WIDTH;
  localparam int COMPONENT_SHIFT = WEIGHT_WIDTH - 1;
  localparam int COMPONENT_TOP   = COMPONENT_SHIFT + COMPONENT_WIDTH - 1;

  // ==========================================================================
  // Matrix shape
  // ==========================================================================

  function automatic int lowest_index(input int column, input int b_width);
    lowest_index = (column >= b_width) ? column - b_width + 1 : 0;
  endfunction

  function automatic int product_count(input int column, input int b_width);
    int highest;
    highest = (column < A_WIDTH) ? column : A_WIDTH - 1;
    product_count = (highest >= lowest_index(column, b_width)) ? highest - lowest_index(column, b_width) + 1 : 0;
  endfunction

  function automatic bit mixed_sign(input int i, input int j, input int b_width);
    mixed_sign = (i == A_WIDTH - 1) != (j == b_width - 1);
  endfunction

  function automatic logic [WIDTH-1:0] inversion_constant(input int b_width);
    inversion_constant = '0;
    for (int i = 0; i < A_WIDTH; i++) begin
      for (int j = 0; j < b_width; j++) begin
        if (!mixed_sign(i, j, b_width)) begin
          inversion_constant = inversion_constant - (WIDTH'(1) << (i + j));
        end
      end
    end
  endfunction

  localparam logic [WIDTH-1:0] CONSTANT = ADDEND
                                        + inversion_constant(COMPONENT_WIDTH)
                                        + inversion_constant(DIFFERENCE_WIDTH)
                                        - (WIDTH'(1) << COMPONENT_TOP);

  function automatic int component_count(input int column);
    component_count = (column >= COMPONENT_SHIFT && column <= COMPONENT_TOP) ? 1 : 0;
  endfunction

  function automatic int initial_height(input int column);
    initial_height = product_count(column, COMPONENT_WIDTH)
                   + product_count(column, DIFFERENCE_WIDTH)
                   + component_count(column)
                   + int'(CONSTANT[column]);
  endfunction

  function automatic int tallest_column();
    tallest_column = 0;
    for (int column = 0; column < WIDTH; column++) begin
      if (initial_height(column) > tallest_column) begin
        tallest_column = initial_height(column);
      end
    end
  endfunction

  localparam int MAX_HEIGHT = tallest_column();

  // ==========================================================================
  // Dadda schedule
  // ==========================================================================

  // Height sequence 2, 3, 4, 6, 9, 13, 19, 28, 42, ...
  function automatic int dadda_height(input int level);
    dadda_height = 2;
    for (int step = 1; step < level; step++) begin
      dadda_height = (3 * dadda_height) / 2;
    end
  endfunction

  function automatic int stage_count();
    stage_count = 0;
    while (dadda_height(stage_count + 1) < MAX_HEIGHT) begin
      stage_count++;
    end
  endfunction

  localparam int STAGES = stage_count();

  localparam int ITEM_HEIGHT  = 0;
  localparam int ITEM_FULL    = 1;
  localparam int ITEM_HALF    = 2;
  localparam int ITEM_CARRIES = 3;
  localparam int FIELD        = 8;
  localparam int TABLE_BITS   = (STAGES + 1) * WIDTH * FIELD;

  // Runs the whole reduction and records one figure for every stage and
  // column: the height on entry, the full and half adders, or the carries
  // received from the column below. Stage STAGES holds the final two rows.
  function automatic logic [TABLE_BITS-1:0] schedule(input int item);
    int height [WIDTH];
    int carries;
    int excess;
    int target;
    int full;
    int half;
    logic [FIELD-1:0] figure;
    schedule = '0;
    for (int column = 0; column < WIDTH; column++) begin
      height[column] = initial_height(column);
    end
    for (int stage = 0; stage <= STAGES; stage++) begin
      target = dadda_height(STAGES - stage);
      carries = 0;
      for (int column = 0; column < WIDTH; column++) begin
        excess = height[column] + carries - target;
        full = (stage < STAGES && excess > 0) ? excess / 2 : 0;
        half = (stage < STAGES && excess > 0) ? excess % 2 : 0;
        case (item)
          ITEM_HEIGHT: figure = FIELD'(height[column]);
          ITEM_FULL:   figure = FIELD'(full);
          ITEM_HALF:   figure = FIELD'(half);
          default:     figure = FIELD'(carries);
        endcase
        schedule[(stage * WIDTH + column) * FIELD +: FIELD] = figure;
        height[column] = height[column] + carries - 2 * full - half;
        carries = full + half;
      end
    end
  endfunction

  localparam logic [TABLE_BITS-1:0] HEIGHTS  = schedule(ITEM_HEIGHT);
  localparam logic [TABLE_BITS-1:0] FULLS    = schedule(ITEM_FULL);
  localparam logic [TABLE_BITS-1:0] HALVES   = schedule(ITEM_HALF);
  localparam logic [TABLE_BITS-1:0] CARRIES  = schedule(ITEM_CARRIES);

  function automatic int lookup(input logic [TABLE_BITS-1:0] table_bits, input int stage, input int column);
    lookup = int'(table_bits[(stage * WIDTH + column) * FIELD +: FIELD]);
  endfunction

  // Bits that a column keeps unreduced in a stage
  function automatic int passed_count(input int stage, input int column);
    passed_count = lookup(HEIGHTS, stage, column)
                 - 3 * lookup(FULLS, stage, column)
                 - 2 * lookup(HALVES, stage, column);
  endfunction

  // level[stage].matrix[column][row]; each stage lists a column as kept bits,
  // then carries from the column below, then its own sums, so that the next
  // stage takes the earliest bits first
  for (genvar stage = 0; stage <= STAGES; stage++) begin : level
    logic matrix [0:WIDTH-1][0:MAX_HEIGHT-1];
  end

  // ==========================================================================
  // Matrix rows
  // ==========================================================================

  for (genvar column = 0; column < WIDTH; column++) begin : g_matrix_column
    localparam int X0_LOWEST      = lowest_index(column, COMPONENT_WIDTH);
    localparam int X0_COUNT       = product_count(column, COMPONENT_WIDTH);
    localparam int D0_LOWEST      = lowest_index(column, DIFFERENCE_WIDTH);
    localparam int D0_COUNT       = product_count(column, DIFFERENCE_WIDTH);
    localparam int COMPONENT_BITS = component_count(column);
    localparam int CONSTANT_ROW   = X0_COUNT + D0_COUNT + COMPONENT_BITS;

    // Product with X0
    for (genvar row = 0; row < X0_COUNT; row++) begin : g_product_x0
      localparam int I = X0_LOWEST + row;
      localparam int J = column - I;

      if (mixed_sign(I, J, COMPONENT_WIDTH)) begin : g_plain
        assign level[0].matrix[column][row] = weight_x0[I] & x0[J];
      end
      else begin : g_inverted
        assign level[0].matrix[column][row] = ~(weight_x0[I] & x0[J]);
      end
    end

    // Product with D0
    for (genvar row = 0; row < D0_COUNT; row++) begin : g_product_d0
      localparam int I = D0_LOWEST + row;
      localparam int J = column - I;

      if (mixed_sign(I, J, DIFFERENCE_WIDTH)) begin : g_plain
        assign level[0].matrix[column][X0_COUNT + row] = weight_d0[I] & d0[J];
      end
      else begin : g_inverted
        assign level[0].matrix[column][X0_COUNT + row] = ~(weight_d0[I] & d0[J]);
      end
    end

    // Component, sign bit inverted
    if (column == COMPONENT_TOP) begin : g_component_sign
      assign level[0].matrix[column][X0_COUNT + D0_COUNT] = ~component[column - COMPONENT_SHIFT];
    end
    else if (COMPONENT_BITS > 0) begin : g_component
      assign level[0].matrix[column][X0_COUNT + D0_COUNT] = component[column - COMPONENT_SHIFT];
    end

    if (CONSTANT[column]) begin : g_constant
      assign level[0].matrix[column][CONSTANT_ROW] = 1'b1;
    end
  end

  // ==========================================================================
  // Column reduction
  // ==========================================================================

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    for (genvar column = 0; column < WIDTH; column++) begin : g_column
      localparam int FULL_ADDERS = lookup(FULLS, stage, column);
      localparam int HALF_ADDERS = lookup(HALVES, stage, column);
      localparam int USED        = 3 * FULL_ADDERS + 2 * HALF_ADDERS;
      localparam int PASSED      = passed_count(stage, column);
      localparam int SUM_ROW     = PASSED + lookup(CARRIES, stage, column);
      localparam int CARRY_ROW   = (column + 1 < WIDTH) ? passed_count(stage, column + 1) : 0;

      // Kept bits
      for (genvar row = 0; row < PASSED; row++) begin : g_pass
        assign level[stage + 1].matrix[column][row] = level[stage].matrix[column][USED + row];
      end

      // Full adders
      for (genvar index = 0; index < FULL_ADDERS; index++) begin : g_full
        logic in_a;
        logic in_b;
        logic in_c;

        assign in_a = level[stage].matrix[column][3 * index];
        assign in_b = level[stage].matrix[column][3 * index + 1];
        assign in_c = level[stage].matrix[column][3 * index + 2];

        assign level[stage + 1].matrix[column][SUM_ROW + index] = in_a ^ in_b ^ in_c;

        if (column + 1 < WIDTH) begin : g_carry
          assign level[stage + 1].matrix[column + 1][CARRY_ROW + index] =
            (in_a & in_b) | (in_a & in_c) | (in_b & in_c);
        end
      end

      // Half adders
      for (genvar index = 0; index < HALF_ADDERS; index++) begin : g_half
        logic in_a;
        logic in_b;

        assign in_a = level[stage].matrix[column][3 * FULL_ADDERS + 2 * index];
        assign in_b = level[stage].matrix[column][3 * FULL_ADDERS + 2 * index + 1];

        assign level[stage + 1].matrix[column][SUM_ROW + FULL_ADDERS + index] = in_a ^ in_b;

        if (column + 1 < WIDTH) begin : g_carry
          assign level[stage + 1].matrix[column + 1][CARRY_ROW + FULL_ADDERS + index] = in_a & in_b;
        end
      end
    end
  end

  // ==========================================================================
  // Two-row result
  // ==========================================================================

  for (genvar column = 0; column < WIDTH; column++) begin : g_result
    localparam int FINAL_HEIGHT = lookup(HEIGHTS, STAGES, column);

    if (FINAL_HEIGHT > 0) begin : g_sum
      assign partial_sum[column] = level[STAGES].matrix[column][0];
    end
    else begin : g_no_sum
      assign partial_sum[column] = 1'b0;
    end

    if (FINAL_HEIGHT > 1) begin : g_carry
      assign partial_carry[column] = level[STAGES].matrix[column][1];
    end
    else begin : g_no_carry
      assign partial_carry[column] = 1'b0;
    end
  end

endmodule
