// ============================================================================
// hdmc_cross_core.sv : core side of the command crossing
// ============================================================================

module hdmc_cross_core
  import hdmc_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_reset,
  input  logic                      pkt_reset_in_core,
  input  logic                      request_toggle,
  input  logic [3:0]                request_opcode,
  input  logic [7:0]                request_address,
  input  logic [REGISTER_WIDTH-1:0] request_data,
  input  logic [WORD_WIDTH-1:0]     request_word,
  output logic                      acknowledge_toggle,
  output logic                      answer_timeout,
  output logic [REGISTER_WIDTH-1:0] answer_data,
  output logic [WORD_WIDTH-1:0]     answer_word,
  output logic                      reg_write,
  output logic [7:0]                reg_address,
  output logic [REGISTER_WIDTH-1:0] reg_write_data,
  input  logic [REGISTER_WIDTH-1:0] reg_read_data,
  output logic                      load_start,
  output logic [BIN_WIDTH-1:0]      load_bin,
  output logic [WORD_WIDTH-1:0]     load_word,
  input  logic                      load_done,
  output logic                      readback_start,
  output logic [BIN_WIDTH-1:0]      readback_bin,
  input  logic                      readback_done,
  input  logic                      readback_timeout,
  input  logic [WORD_WIDTH-1:0]     readback_word
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic                      request_sync;
  logic                      take;
  logic                      finish;

  logic                      busy_q;
  logic                      dropped_q;
  logic                      acknowledge_q;
  logic                      reg_write_q;
  logic                      reg_read_q;
  logic                      load_start_q;
  logic                      readback_start_q;
  logic                      answer_timeout_q;
  logic [REGISTER_WIDTH-1:0] answer_data_q;

  // --------------------------------------------------------------------------
  // Request synchronizer
  // --------------------------------------------------------------------------

  hdmc_sync u_request_sync (
    .clk      (core_clk),
    .data_in  (request_toggle),
    .data_out (request_sync)
  );

  // --------------------------------------------------------------------------
  // Take and finish
  // --------------------------------------------------------------------------

  assign take   = !busy_q && request_sync != acknowledge_q && !pkt_reset_in_core;
  assign finish = busy_q && (reg_write_q || reg_read_q || load_done || readback_done || readback_timeout);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      busy_q           <= 1'b0;
      reg_write_q      <= 1'b0;
      reg_read_q       <= 1'b0;
      load_start_q     <= 1'b0;
      readback_start_q <= 1'b0;
    end else begin
      reg_write_q      <= take && request_opcode == OPCODE_REGISTER_WRITE;
      reg_read_q       <= take && request_opcode == OPCODE_REGISTER_READ;
      load_start_q     <= take && request_opcode == OPCODE_TABLE_LOAD;
      readback_start_q <= take && request_opcode == OPCODE_TABLE_READBACK;
      if (take) begin
        busy_q <= 1'b1;
      end else if (finish) begin
        busy_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || pkt_reset_in_core) begin
      acknowledge_q <= 1'b0;
    end else if (finish && !dropped_q) begin
      acknowledge_q <= !acknowledge_q;
    end
  end

  // A command that a pkt reset overtakes still runs to its end, but is not answered
  always_ff @(posedge core_clk) begin
    if (core_reset || finish) begin
      dropped_q <= 1'b0;
    end else if (busy_q && pkt_reset_in_core) begin
      dropped_q <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Answer
  // --------------------------------------------------------------------------

  // Held for the packet side, so a core reset leaves it alone
  always_ff @(posedge core_clk) begin
    if (finish) begin
      answer_timeout_q <= readback_timeout;
    end
    if (reg_read_q) begin
      answer_data_q <= reg_read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign acknowledge_toggle = acknowledge_q;
  assign answer_timeout     = answer_timeout_q;
  assign answer_data        = answer_data_q;
  assign answer_word        = readback_word;

  assign reg_write      = reg_write_q;
  assign reg_address    = request_address;
  assign reg_write_data = request_data;

  assign load_start = load_start_q;
  assign load_bin   = request_address[BIN_WIDTH-1:0];
  assign load_word  = request_word;

  assign readback_start = readback_start_q;
  assign readback_bin   = request_address[BIN_WIDTH-1:0];

endmodule
