// ============================================================================
// hdmc_lms.sv : sign-error weight update with update history
// ============================================================================

module hdmc_lms
  import hdmc_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_reset,
  input  logic                        scan_en,
  input  logic                        stream_valid_e3,
  input  logic [BIN_WIDTH-1:0]        stream_bin_e3,
  input  logic [WORD_WIDTH-1:0]       weights_e4,
  input  logic                        lms_valid_e6,
  input  logic [7:1]                  error_sign_e6,
  input  logic [COMPONENT_WIDTH-1:0]  x0_e5,
  input  logic [DIFFERENCE_WIDTH-1:0] d0_e5,
  input  logic                        freeze,
  input  logic [3:0]                  wstep,
  input  logic                        load_start,
  input  logic [BIN_WIDTH-1:0]        load_bin,
  input  logic [WORD_WIDTH-1:0]       load_word,
  output logic                        load_done,
  output logic                        weight_saturated,
  output logic [WORD_WIDTH-1:0]       update_word,
  output logic                        update_write_next,
  output logic [BIN_WIDTH-1:0]        update_bin_next,
  output logic [WORD_WIDTH-1:0]       last_word
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic                  valid_e4_q;
  logic                  valid_e5_q;
  logic [BIN_WIDTH-1:0]  bin_e4_q;
  logic [BIN_WIDTH-1:0]  bin_e5_q;
  logic [BIN_WIDTH-1:0]  bin_e6_q;
  logic [WORD_WIDTH-1:0] weights_e5_q;
  logic [WORD_WIDTH-1:0] weights_e6_q;

  logic [4:0] base_select_next;
  logic       match_update;
  logic       match_last;
  logic       match_hold1;
  logic       match_hold2;

  logic [COMPONENT_WIDTH-1:0]  gain_p_q;
  logic [DIFFERENCE_WIDTH-1:0] gain_d_q;
  logic [WEIGHT_WIDTH-1:0]     gain_p;
  logic [WEIGHT_WIDTH-1:0]     gain_d;
  logic [WORD_WIDTH-1:0]       step_word;
  logic [2*COMPONENTS-1:0]     field_saturated;

  logic                  lms_write;
  logic                  update_valid_q;
  logic [BIN_WIDTH-1:0]  update_bin_q;
  logic [WORD_WIDTH-1:0] update_word_q;
  logic                  last_valid_q;
  logic [BIN_WIDTH-1:0]  last_bin_q;
  logic [WORD_WIDTH-1:0] last_word_q;
  logic                  hold1_valid_q;
  logic [BIN_WIDTH-1:0]  hold1_bin_q;
  logic [WORD_WIDTH-1:0] hold1_word_q;
  logic [WORD_WIDTH-1:0] hold2_word_q;

  logic                    load_written_q;
  logic                    load_done_q;
  logic                    step_taken_q;
  logic [2*COMPONENTS-1:0] field_saturated_q;

  logic clock_e4;
  logic clock_e5;
  logic clock_e6;
  logic clock_update;
  logic clock_last;
  logic clock_hold1;
  logic clock_hold2;

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  hdmc_clock_gate u_gate_e4 (
    .clk         (core_clk),
    .enable      (stream_valid_e3 | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clock_e4)
  );

  hdmc_clock_gate u_gate_e5 (
    .clk         (core_clk),
    .enable      (valid_e4_q | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clock_e5)
  );

  hdmc_clock_gate u_gate_e6 (
    .clk         (core_clk),
    .enable      (valid_e5_q | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clock_e6)
  );

  hdmc_clock_gate u_gate_update (
    .clk         (core_clk),
    .enable      (update_write_next | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clock_update)
  );

  hdmc_clock_gate u_gate_last (
    .clk         (core_clk),
    .enable      (update_valid_q | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clock_last)
  );

  hdmc_clock_gate u_gate_hold1 (
    .clk         (core_clk),
    .enable      (last_valid_q | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clock_hold1)
  );

  hdmc_clock_gate u_gate_hold2 (
    .clk         (core_clk),
    .enable      (hold1_valid_q | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clock_hold2)
  );

  // --------------------------------------------------------------------------
  // Bin and weight pipeline E4 to E6
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      valid_e4_q <= 1'b0;
      valid_e5_q <= 1'b0;
    end
    else begin
      valid_e4_q <= stream_valid_e3;
      valid_e5_q <= valid_e4_q;
    end
  end

  always_ff @(posedge clock_e4) begin
    bin_e4_q <= stream_bin_e3;
  end

  always_ff @(posedge clock_e5) begin
    bin_e5_q     <= bin_e4_q;
    weights_e5_q <= weights_e4;
  end

  // --------------------------------------------------------------------------
  // Update source
  // --------------------------------------------------------------------------

  assign lms_write         = lms_valid_e6 & ~freeze;
  assign update_write_next = load_start | lms_write;
  assign update_bin_next   = load_start ? load_bin : bin_e6_q;

  // --------------------------------------------------------------------------
  // Base select, one stage ahead
  // --------------------------------------------------------------------------

  // The vector in E5 is compared with the history as it will stand in its
  // E6 cycle (U then takes the word formed now, LW takes U, and so on), so
  // that the base select reaches the E7 adders as a register output.
  assign match_update = update_write_next & (update_bin_next == bin_e5_q);
  assign match_last   = update_valid_q & (update_bin_q == bin_e5_q);
  assign match_hold1  = last_valid_q & (last_bin_q == bin_e5_q);
  assign match_hold2  = hold1_valid_q & (hold1_bin_q == bin_e5_q);

  assign base_select_next[0] = match_update;
  assign base_select_next[1] = ~match_update & match_last;
  assign base_select_next[2] = ~match_update & ~match_last & match_hold1;
  assign base_select_next[3] = ~match_update & ~match_last & ~match_hold1 & match_hold2;
  assign base_select_next[4] = ~match_update & ~match_last & ~match_hold1 & ~match_hold2;

  always_ff @(posedge clock_e6) begin
    bin_e6_q     <= bin_e5_q;
    weights_e6_q <= weights_e5_q;
  end

  // --------------------------------------------------------------------------
  // Step magnitudes E6
  // --------------------------------------------------------------------------

  // WSTEP is read here, one edge before the update, to keep the shifter out
  // of the E7 adders.
  always_ff @(posedge clock_e6) begin
    gain_p_q <= COMPONENT_WIDTH'(signed'(x0_e5) >>> wstep);
    gain_d_q <= DIFFERENCE_WIDTH'(signed'(d0_e5) >>> wstep);
  end

  // --------------------------------------------------------------------------
  // Weight update E7
  // --------------------------------------------------------------------------

  // sat18(base + gain) and sat18(base - gain) are formed in parallel, and
  // the error sign picks one at the end. An overflow always has the sign
  // of the base.
  function automatic logic [WEIGHT_WIDTH:0] step_field(input logic [WEIGHT_WIDTH-1:0] base,
                                                       input logic [WEIGHT_WIDTH-1:0] gain,
                                                       input logic                    negate);
    logic [WEIGHT_WIDTH:0]   sum_plus;
    logic [WEIGHT_WIDTH:0]   sum_minus;
    logic                    overflow_plus;
    logic                    overflow_minus;
    logic [WEIGHT_WIDTH-1:0] limit;
    logic [WEIGHT_WIDTH-1:0] result_plus;
    logic [WEIGHT_WIDTH-1:0] result_minus;

    sum_plus       = {base[WEIGHT_WIDTH-1], base} + {gain[WEIGHT_WIDTH-1], gain};
    sum_minus      = {base[WEIGHT_WIDTH-1], base} - {gain[WEIGHT_WIDTH-1], gain};
    overflow_plus  = sum_plus[WEIGHT_WIDTH] ^ sum_plus[WEIGHT_WIDTH-1];
    overflow_minus = sum_minus[WEIGHT_WIDTH] ^ sum_minus[WEIGHT_WIDTH-1];
    limit          = {base[WEIGHT_WIDTH-1], {(WEIGHT_WIDTH - 1){~base[WEIGHT_WIDTH-1]}}};
    result_plus    = overflow_plus ? limit : sum_plus[WEIGHT_WIDTH-1:0];
    result_minus   = overflow_minus ? limit : sum_minus[WEIGHT_WIDTH-1:0];
    step_field     = negate ? {overflow_minus, result_minus} : {overflow_plus, result_plus};
  endfunction

  assign gain_p = WEIGHT_WIDTH'(signed'(gain_p_q));
  assign gain_d = WEIGHT_WIDTH'(signed'(gain_d_q));

  for (genvar k = 0; k < COMPONENTS; k++) begin : component
    logic [4:0]              base_select_q;
    logic [SLICE_WIDTH-1:0]  base_slice;
    logic                    negate;

    // Each component has its own copy of the base select, so that one copy
    // drives 36 bits of the base mux. The keep attribute on the process
    // stops synthesis from merging the copies (on the variable it does not).
    (* keep *)
    always_ff @(posedge clock_e6) begin
      if (core_reset) begin
        base_select_q <= '0;
      end
      else begin
        base_select_q <= base_select_next;
      end
    end

    assign base_slice = ({SLICE_WIDTH{base_select_q[0]}} & update_word_q[SLICE_WIDTH * k +: SLICE_WIDTH])
                      | ({SLICE_WIDTH{base_select_q[1]}} & last_word_q[SLICE_WIDTH * k +: SLICE_WIDTH])
                      | ({SLICE_WIDTH{base_select_q[2]}} & hold1_word_q[SLICE_WIDTH * k +: SLICE_WIDTH])
                      | ({SLICE_WIDTH{base_select_q[3]}} & hold2_word_q[SLICE_WIDTH * k +: SLICE_WIDTH])
                      | ({SLICE_WIDTH{base_select_q[4]}} & weights_e6_q[SLICE_WIDTH * k +: SLICE_WIDTH]);

    assign negate = error_sign_e6[k + 1];

    assign {field_saturated[k], step_word[SLICE_WIDTH * k +: WEIGHT_WIDTH]} =
      step_field(base_slice[WEIGHT_WIDTH-1:0], gain_p, negate);
    assign {field_saturated[COMPONENTS + k], step_word[SLICE_WIDTH * k + WEIGHT_WIDTH +: WEIGHT_WIDTH]} =
      step_field(base_slice[SLICE_WIDTH-1:WEIGHT_WIDTH], gain_d, negate);
  end

  // --------------------------------------------------------------------------
  // Update register U
  // --------------------------------------------------------------------------

  // A load replaces the update of the vector at E7 on the same edge. U is
  // zero during reset, which is the word the table clear writes.
  always_ff @(posedge clock_update) begin
    if (core_reset) begin
      update_word_q <= '0;
      update_bin_q  <= '0;
    end
    else if (load_start) begin
      update_word_q <= load_word;
      update_bin_q  <= load_bin;
    end
    else begin
      update_word_q <= step_word;
      update_bin_q  <= bin_e6_q;
    end
  end

  // --------------------------------------------------------------------------
  // Update history LW, H1, H2
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      update_valid_q <= 1'b0;
      last_valid_q   <= 1'b0;
      hold1_valid_q  <= 1'b0;
    end
    else begin
      update_valid_q <= update_write_next;
      last_valid_q   <= update_valid_q;
      hold1_valid_q  <= last_valid_q;
    end
  end

  always_ff @(posedge clock_last) begin
    last_word_q <= update_word_q;
    last_bin_q  <= update_bin_q;
  end

  always_ff @(posedge clock_hold1) begin
    hold1_word_q <= last_word_q;
    hold1_bin_q  <= last_bin_q;
  end

  always_ff @(posedge clock_hold2) begin
    hold2_word_q <= hold1_word_q;
  end

  // --------------------------------------------------------------------------
  // Load handshake and saturation flag
  // --------------------------------------------------------------------------

  // The saturation bits are registered at E7 and combined after it, so
  // the STATUS bit is set one edge after the update.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      load_written_q    <= 1'b0;
      load_done_q       <= 1'b0;
      step_taken_q      <= 1'b0;
      field_saturated_q <= '0;
    end
    else begin
      load_written_q    <= load_start;
      load_done_q       <= load_written_q;
      step_taken_q      <= lms_write & ~load_start;
      field_saturated_q <= field_saturated;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign load_done        = load_done_q;
  assign weight_saturated = step_taken_q & (|field_saturated_q);
  assign update_word      = update_word_q;
  assign last_word        = last_word_q;

endmodule
