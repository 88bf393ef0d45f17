// ============================================================================
// hdmc_config.sv : configuration registers and offset adaptation
// ============================================================================

module hdmc_config
  import hdmc_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              core_reset,
  input  logic                              reg_write,
  input  logic [7:0]                        reg_address,
  // Bits above the widest register are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [REGISTER_WIDTH-1:0]         reg_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [REGISTER_WIDTH-1:0]         reg_read_data,
  input  logic                              lms_valid_e6,
  input  logic [COMPONENTS:1]               error_sign_e6,
  input  logic                              weight_saturated,
  input  logic                              readback_timeout,
  output logic                              freeze,
  output logic [3:0]                        wstep,
  output logic [3:0]                        ostep,
  output logic [COMPONENTS*OFFSET_WIDTH-1:0] offsets
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic                    write_control;
  logic                    write_wstep;
  logic                    write_ostep;
  logic                    write_status;
  logic [COMPONENTS:1]     write_offset;
  logic                    offset_step;
  logic [OFFSET_WIDTH:0]   step_size;
  logic [COMPONENTS:1]     saturated_plus;
  logic [COMPONENTS:1]     saturated_minus;
  logic [OFFSET_WIDTH-1:0] offset_plus [COMPONENTS:1];
  logic [OFFSET_WIDTH-1:0] offset_minus [COMPONENTS:1];
  logic [COMPONENTS:1]     step_saturated;
  logic [COMPONENTS:1]     step_applied;
  logic [OFFSET_WIDTH-1:0] offset_next [COMPONENTS:1];

  logic                    freeze_q;
  logic [3:0]              wstep_q;
  logic [3:0]              ostep_q;
  logic [2:0]              status_q;
  logic [OFFSET_WIDTH-1:0] offset_q [COMPONENTS:1];

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------

  assign write_control = reg_write && reg_address == ADDRESS_CONTROL;
  assign write_wstep   = reg_write && reg_address == ADDRESS_WSTEP;
  assign write_ostep   = reg_write && reg_address == ADDRESS_OSTEP;
  assign write_status  = reg_write && reg_address == ADDRESS_STATUS;

  always_comb begin
    for (int k = 1; k <= COMPONENTS; k++) begin
      write_offset[k] = reg_write && reg_address == ADDRESS_OFFSET_FIRST + 8'(k - 1);
    end
  end

  // --------------------------------------------------------------------------
  // Offset step
  // --------------------------------------------------------------------------

  // c += e * 2^ostep, saturated to 18 bits. Both results come from
  // registers only, and the error sign from E6 picks one at the end.
  assign offset_step = lms_valid_e6 && !freeze_q;
  assign step_size   = (OFFSET_WIDTH + 1)'(1) << ostep_q;

  always_comb begin
    for (int k = 1; k <= COMPONENTS; k++) begin
      logic [OFFSET_WIDTH:0]   sum_plus;
      logic [OFFSET_WIDTH:0]   sum_minus;
      logic [OFFSET_WIDTH-1:0] limit;

      sum_plus  = {offset_q[k][OFFSET_WIDTH-1], offset_q[k]} + step_size;
      sum_minus = {offset_q[k][OFFSET_WIDTH-1], offset_q[k]} - step_size;
      limit     = {offset_q[k][OFFSET_WIDTH-1], {(OFFSET_WIDTH - 1){~offset_q[k][OFFSET_WIDTH-1]}}};

      saturated_plus[k]  = sum_plus[OFFSET_WIDTH] != sum_plus[OFFSET_WIDTH-1];
      saturated_minus[k] = sum_minus[OFFSET_WIDTH] != sum_minus[OFFSET_WIDTH-1];
      offset_plus[k]     = saturated_plus[k] ? limit : sum_plus[OFFSET_WIDTH-1:0];
      offset_minus[k]    = saturated_minus[k] ? limit : sum_minus[OFFSET_WIDTH-1:0];
    end
  end

  always_comb begin
    for (int k = 1; k <= COMPONENTS; k++) begin
      offset_next[k]    = error_sign_e6[k] ? offset_minus[k] : offset_plus[k];
      step_saturated[k] = error_sign_e6[k] ? saturated_minus[k] : saturated_plus[k];
      step_applied[k]   = offset_step && !write_offset[k];
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      freeze_q <= FREEZE_RESET;
      wstep_q  <= WSTEP_RESET;
      ostep_q  <= OSTEP_RESET;
    end else begin
      if (write_control) begin
        freeze_q <= reg_write_data[0];
      end
      if (write_wstep) begin
        wstep_q <= reg_write_data[3:0];
      end
      if (write_ostep) begin
        ostep_q <= reg_write_data[3:0];
      end
    end
  end

  // A new event at the edge of a clearing write keeps its bit set
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      status_q <= '0;
    end else begin
      if (write_status) begin
        status_q <= status_q & ~reg_write_data[2:0];
      end
      if (weight_saturated) begin
        status_q[0] <= 1'b1;
      end
      if (|(step_applied & step_saturated)) begin
        status_q[1] <= 1'b1;
      end
      if (readback_timeout) begin
        status_q[2] <= 1'b1;
      end
    end
  end

  // A register write wins over the LMS step at the same edge
  always_ff @(posedge core_clk) begin
    for (int k = 1; k <= COMPONENTS; k++) begin
      if (core_reset) begin
        offset_q[k] <= '0;
      end else if (write_offset[k]) begin
        offset_q[k] <= reg_write_data[OFFSET_WIDTH-1:0];
      end else if (offset_step) begin
        offset_q[k] <= offset_next[k];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read mux
  // --------------------------------------------------------------------------

  always_comb begin
    reg_read_data = '0;

    case (reg_address)
      ADDRESS_CONTROL: reg_read_data[0]   = freeze_q;
      ADDRESS_WSTEP:   reg_read_data[3:0] = wstep_q;
      ADDRESS_OSTEP:   reg_read_data[3:0] = ostep_q;
      ADDRESS_STATUS:  reg_read_data[2:0] = status_q;
      default: begin
        for (int k = 1; k <= COMPONENTS; k++) begin
          if (reg_address == ADDRESS_OFFSET_FIRST + 8'(k - 1)) begin
            reg_read_data = REGISTER_WIDTH'(signed'(offset_q[k]));
          end
        end
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign freeze = freeze_q;
  assign wstep  = wstep_q;
  assign ostep  = ostep_q;

  always_comb begin
    for (int k = 1; k <= COMPONENTS; k++) begin
      offsets[(k-1)*OFFSET_WIDTH +: OFFSET_WIDTH] = offset_q[k];
    end
  end

endmodule
