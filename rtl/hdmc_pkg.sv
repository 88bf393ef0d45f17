// ============================================================================
// hdmc_pkg.sv : widths and codes shared by all units
// ============================================================================

// Not every unit uses every constant
/* verilator lint_off UNUSEDPARAM */
package hdmc_pkg;

  // --------------------------------------------------------------------------
  // Datapath widths
  // --------------------------------------------------------------------------

  localparam int LANES            = 8;
  localparam int COMPONENTS       = 7;
  localparam int SAMPLE_WIDTH     = 12;
  localparam int COMPONENT_WIDTH  = 15;
  localparam int DIFFERENCE_WIDTH = 16;
  localparam int CANCEL_WIDTH     = 19;
  localparam int WEIGHT_WIDTH     = 18;
  localparam int OFFSET_WIDTH     = 18;
  localparam int TERMS            = 2;
  localparam int SLICE_WIDTH      = TERMS * WEIGHT_WIDTH;
  localparam int WORD_WIDTH       = COMPONENTS * SLICE_WIDTH;

  // --------------------------------------------------------------------------
  // Coefficient table
  // --------------------------------------------------------------------------

  localparam int BINS             = 128;
  localparam int BIN_WIDTH        = 7;
  localparam int BANKS            = 2;
  localparam int ROWS             = 64;
  localparam int ROW_WIDTH        = 6;
  localparam int MACRO_COLUMNS    = 4;
  localparam int MACRO_WIDTH      = 64;
  localparam int READBACK_TIMEOUT = 1024;

  // --------------------------------------------------------------------------
  // Packet channel
  // --------------------------------------------------------------------------

  localparam int PACKET_WIDTH     = 16;
  localparam int REGISTER_WIDTH   = 32;
  localparam int LOAD_WORDS       = 16;

  localparam logic [3:0] HEADER_CODE   = 4'hA;
  localparam logic [3:0] RESPONSE_CODE = 4'h5;

  localparam logic [3:0] OPCODE_REGISTER_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_REGISTER_READ  = 4'd2;
  localparam logic [3:0] OPCODE_TABLE_LOAD     = 4'd3;
  localparam logic [3:0] OPCODE_TABLE_READBACK = 4'd4;

  localparam logic [7:0] STATUS_OK          = 8'h00;
  localparam logic [7:0] STATUS_BAD_CODE    = 8'h01;
  localparam logic [7:0] STATUS_BAD_OPCODE  = 8'h02;
  localparam logic [7:0] STATUS_BAD_ADDRESS = 8'h03;
  localparam logic [7:0] STATUS_TIMEOUT     = 8'h04;
  localparam logic [7:0] STATUS_CORE_RESET  = 8'h05;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  localparam logic [7:0] ADDRESS_CONTROL      = 8'h00;
  localparam logic [7:0] ADDRESS_WSTEP        = 8'h01;
  localparam logic [7:0] ADDRESS_OSTEP        = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS       = 8'h03;
  localparam logic [7:0] ADDRESS_OFFSET_FIRST = 8'h11;
  localparam logic [7:0] ADDRESS_OFFSET_LAST  = 8'h17;

  localparam logic       FREEZE_RESET = 1'b1;
  localparam logic [3:0] WSTEP_RESET  = 4'd10;
  localparam logic [3:0] OSTEP_RESET  = 4'd4;

endpackage
/* verilator lint_on UNUSEDPARAM */
