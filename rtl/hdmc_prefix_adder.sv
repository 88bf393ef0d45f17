// ============================================================================
// hdmc_prefix_adder.sv : Kogge-Stone adder for the cancel sum
// ============================================================================

// Only bits RESULT_LOW and up of the sum are formed. The lower bits still
// take part in the carries.

module hdmc_prefix_adder #(
  parameter int WIDTH      = 36,
  parameter int RESULT_LOW = 0
) (
  input  logic [WIDTH-1:0]          augend,
  input  logic [WIDTH-1:0]          addend,
  output logic [WIDTH-1:RESULT_LOW] total
);

  function automatic int level_count(input int width);
    level_count = 0;
    for (int span = 1; span < width; span = 2 * span) begin
      level_count++;
    end
  endfunction

  localparam int LEVELS = level_count(WIDTH);

  logic [WIDTH-1:0] bit_propagate;

  assign bit_propagate = augend ^ addend;

  // Prefix levels
  for (genvar level = 0; level <= LEVELS; level++) begin : generate_level
    logic group [WIDTH];
  end

  for (genvar level = 0; level < LEVELS; level++) begin : propagate_level
    logic group [WIDTH];
  end

  for (genvar index = 0; index < WIDTH; index++) begin : g_input
    assign generate_level[0].group[index]  = augend[index] & addend[index];
    assign propagate_level[0].group[index] = bit_propagate[index];
  end

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);

    for (genvar index = 0; index < WIDTH; index++) begin : g_bit
      if (index >= SPAN) begin : g_combine
        assign generate_level[level].group[index] = generate_level[level - 1].group[index]
                                                  | (propagate_level[level - 1].group[index]
                                                     & generate_level[level - 1].group[index - SPAN]);
      end
      else begin : g_keep
        assign generate_level[level].group[index] = generate_level[level - 1].group[index];
      end

      if (level < LEVELS && index >= SPAN) begin : g_propagate
        assign propagate_level[level].group[index] = propagate_level[level - 1].group[index]
                                                   & propagate_level[level - 1].group[index - SPAN];
      end
      else if (level < LEVELS) begin : g_propagate_keep
        assign propagate_level[level].group[index] = propagate_level[level - 1].group[index];
      end
    end
  end

  // Sum bits
  for (genvar index = RESULT_LOW; index < WIDTH; index++) begin : g_sum
    if (index == 0) begin : g_first
      assign total[index] = bit_propagate[index];
    end
    else begin : g_next
      assign total[index] = bit_propagate[index] ^ generate_level[LEVELS].group[index - 1];
    end
  end

endmodule
