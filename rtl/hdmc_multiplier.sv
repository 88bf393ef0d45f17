// ============================================================================
// hdmc_multiplier.sv : signed Dadda multiplier to carry-save form
// ============================================================================

// product_sum + product_carry equals multiplicand * multiplier + 2^(WIDTH-1)
// as unsigned numbers. The Baugh-Wooley term -2^(WIDTH-1) is left to the
// consumer, so every matrix bit is positive and no carry leaves the top column.

module hdmc_multiplier #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 15
) (
  input  logic [A_WIDTH-1:0]         multiplicand,
  input  logic [B_WIDTH-1:0]         multiplier,
  output logic [A_WIDTH+B_WIDTH-1:0] product_sum,
  output logic [A_WIDTH+B_WIDTH-1:0] product_carry
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;

  // Baugh-Wooley correction bits
  localparam logic [WIDTH-1:0] CORRECTION = (WIDTH'(1) << (A_WIDTH - 1))
                                          + (WIDTH'(1) << (B_WIDTH - 1));

  // ==========================================================================
  // Matrix shape
  // ==========================================================================

  function automatic int lowest_index(input int column);
    lowest_index = (column >= B_WIDTH) ? column - B_WIDTH + 1 : 0;
  endfunction

  function automatic int product_count(input int column);
    int highest;
    highest = (column < A_WIDTH) ? column : A_WIDTH - 1;
    product_count = highest - lowest_index(column) + 1;
  endfunction

  function automatic int initial_height(input int column);
    initial_height = product_count(column) + int'(CORRECTION[column]);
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

  // Height sequence 2, 3, 4, 6, 9, 13, 19, ...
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
  // Partial products
  // ==========================================================================

  for (genvar column = 0; column < WIDTH; column++) begin : g_product_column
    localparam int LOWEST = lowest_index(column);
    localparam int COUNT  = product_count(column);

    for (genvar row = 0; row < COUNT; row++) begin : g_product
      localparam int I = LOWEST + row;
      localparam int J = column - I;

      if ((I == A_WIDTH - 1) != (J == B_WIDTH - 1)) begin : g_inverted
        assign level[0].matrix[column][row] = ~(multiplicand[I] & multiplier[J]);
      end
      else begin : g_plain
        assign level[0].matrix[column][row] = multiplicand[I] & multiplier[J];
      end
    end

    if (CORRECTION[column]) begin : g_correction
      assign level[0].matrix[column][COUNT] = 1'b1;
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
      assign product_sum[column] = level[STAGES].matrix[column][0];
    end
    else begin : g_no_sum
      assign product_sum[column] = 1'b0;
    end

    if (FINAL_HEIGHT > 1) begin : g_carry
      assign product_carry[column] = level[STAGES].matrix[column][1];
    end
    else begin : g_no_carry
      assign product_carry[column] = 1'b0;
    end
  end

endmodule
