// ============================================================================
// hdmc_packet.sv : command parser, responder and pkt side of crossing
// ============================================================================

module hdmc_packet
  import hdmc_pkg::*;
(
  input  logic                      pkt_clk,
  input  logic                      pkt_reset,
  input  logic                      core_reset_in_pkt,
  input  logic                      scan_en,
  input  logic [PACKET_WIDTH-1:0]   cmd_in_data,
  input  logic                      cmd_in_valid,
  output logic                      cmd_in_ready,
  output logic [PACKET_WIDTH-1:0]   cmd_out_data,
  output logic                      cmd_out_valid,
  input  logic                      cmd_out_ready,
  output logic                      request_toggle,
  output logic [3:0]                request_opcode,
  output logic [7:0]                request_address,
  output logic [REGISTER_WIDTH-1:0] request_data,
  output logic [WORD_WIDTH-1:0]     request_word,
  input  logic                      acknowledge_toggle,
  input  logic                      answer_timeout,
  input  logic [REGISTER_WIDTH-1:0] answer_data,
  input  logic [WORD_WIDTH-1:0]     answer_word
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  localparam int BUFFER_WIDTH = LOAD_WORDS * PACKET_WIDTH;

  typedef enum logic [2:0] {
    STATE_HEADER,
    STATE_PAYLOAD,
    STATE_ISSUE,
    STATE_WAIT,
    STATE_RESPOND,
    STATE_DISCARD
  } state_t;

  logic                      acknowledge_sync;
  logic                      answered;
  logic                      in_fire;
  logic                      out_fire;
  logic [3:0]                header_opcode;
  logic [3:0]                header_code;
  logic [7:0]                header_argument;
  logic                      header_opcode_known;
  logic                      header_address_valid;
  logic                      header_argument_valid;

  state_t                    state_next;
  logic [4:0]                word_count_next;
  logic                      discard_next;
  logic                      request_next;
  logic                      start_response;
  logic [7:0]                response_status;
  logic [4:0]                response_words;
  logic [3:0]                response_opcode;
  logic                      capture_answer;
  logic                      send_data;

  logic                      data_shift;
  logic                      data_capture;
  logic                      buffer_shift;
  logic                      buffer_capture;
  logic                      buffer_enable;
  logic                      buffer_clk;

  state_t                    state_q;
  logic [4:0]                word_count_q;
  logic                      argument_error_q;
  logic                      discard_q;
  logic                      request_q;
  logic [PACKET_WIDTH-1:0]   out_data_q;
  logic                      out_valid_q;
  logic [3:0]                opcode_q;
  logic [7:0]                address_q;
  logic [REGISTER_WIDTH-1:0] data_q;
  logic [BUFFER_WIDTH-1:0]   buffer_q;

  // --------------------------------------------------------------------------
  // Acknowledge synchronizer
  // --------------------------------------------------------------------------

  hdmc_sync u_acknowledge_sync (
    .clk      (pkt_clk),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_sync)
  );

  assign answered = acknowledge_sync == request_q;

  // --------------------------------------------------------------------------
  // Handshakes
  // --------------------------------------------------------------------------

  always_comb begin
    cmd_in_ready = 1'b0;
    if (!pkt_reset && !core_reset_in_pkt) begin
      cmd_in_ready = state_q == STATE_HEADER || state_q == STATE_PAYLOAD || state_q == STATE_DISCARD;
    end
  end

  assign in_fire       = cmd_in_valid && cmd_in_ready;
  assign out_fire      = out_valid_q && cmd_out_ready;
  assign cmd_out_valid = out_valid_q && !pkt_reset;
  assign cmd_out_data  = out_data_q;

  // --------------------------------------------------------------------------
  // Header decode
  // --------------------------------------------------------------------------

  assign header_opcode   = cmd_in_data[15:12];
  assign header_code     = cmd_in_data[11:8];
  assign header_argument = cmd_in_data[7:0];

  assign header_opcode_known = header_opcode >= OPCODE_REGISTER_WRITE && header_opcode <= OPCODE_TABLE_READBACK;

  assign header_address_valid = header_argument <= ADDRESS_STATUS
                             || (header_argument >= ADDRESS_OFFSET_FIRST && header_argument <= ADDRESS_OFFSET_LAST);

  always_comb begin
    if (header_opcode == OPCODE_REGISTER_WRITE || header_opcode == OPCODE_REGISTER_READ) begin
      header_argument_valid = header_address_valid;
    end else begin
      header_argument_valid = header_argument < 8'(BINS);
    end
  end

  // --------------------------------------------------------------------------
  // Command sequence
  // --------------------------------------------------------------------------

  always_comb begin
    state_next      = state_q;
    word_count_next = word_count_q;
    discard_next    = discard_q;
    request_next    = request_q;
    start_response  = 1'b0;
    response_status = STATUS_OK;
    response_words  = '0;
    capture_answer  = 1'b0;
    send_data       = 1'b0;

    case (state_q)
      STATE_HEADER: begin
        if (in_fire) begin
          if (header_code != HEADER_CODE) begin
            start_response  = 1'b1;
            response_status = STATUS_BAD_CODE;
            discard_next    = 1'b1;
          end else if (!header_opcode_known) begin
            start_response  = 1'b1;
            response_status = STATUS_BAD_OPCODE;
            discard_next    = 1'b1;
          end else if (header_opcode == OPCODE_REGISTER_WRITE) begin
            state_next      = STATE_PAYLOAD;
            word_count_next = 5'd1;
          end else if (header_opcode == OPCODE_TABLE_LOAD) begin
            state_next      = STATE_PAYLOAD;
            word_count_next = 5'(LOAD_WORDS - 1);
          end else if (!header_argument_valid) begin
            start_response  = 1'b1;
            response_status = STATUS_BAD_ADDRESS;
          end else begin
            state_next = STATE_ISSUE;
          end
        end
      end

      // A bad address or bin is answered only after the whole payload
      STATE_PAYLOAD: begin
        if (in_fire) begin
          word_count_next = word_count_q - 5'd1;
          if (word_count_q == '0) begin
            if (argument_error_q) begin
              start_response  = 1'b1;
              response_status = STATUS_BAD_ADDRESS;
            end else begin
              state_next = STATE_ISSUE;
            end
          end
        end
      end

      // Issue only once the previous request is answered
      STATE_ISSUE: begin
        if (core_reset_in_pkt) begin
          start_response  = 1'b1;
          response_status = STATUS_CORE_RESET;
        end else if (answered) begin
          request_next = !request_q;
          state_next   = STATE_WAIT;
        end
      end

      STATE_WAIT: begin
        if (core_reset_in_pkt) begin
          start_response  = 1'b1;
          response_status = STATUS_CORE_RESET;
        end else if (answered) begin
          start_response = 1'b1;
          capture_answer = 1'b1;
          if (answer_timeout) begin
            response_status = STATUS_TIMEOUT;
          end else if (opcode_q == OPCODE_REGISTER_READ) begin
            response_words = 5'(REGISTER_WIDTH / PACKET_WIDTH);
          end else if (opcode_q == OPCODE_TABLE_READBACK) begin
            response_words = 5'(LOAD_WORDS);
          end
        end
      end

      STATE_RESPOND: begin
        if (out_fire) begin
          if (word_count_q == '0 && discard_q) begin
            state_next = STATE_DISCARD;
          end else if (word_count_q == '0) begin
            state_next = STATE_HEADER;
          end else begin
            send_data       = 1'b1;
            word_count_next = word_count_q - 5'd1;
          end
        end
      end

      default: begin
      end
    endcase

    if (start_response) begin
      state_next      = STATE_RESPOND;
      word_count_next = response_words;
    end
  end

  assign response_opcode = state_q == STATE_HEADER ? header_opcode : opcode_q;

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  always_ff @(posedge pkt_clk) begin
    if (pkt_reset) begin
      state_q          <= STATE_HEADER;
      word_count_q     <= '0;
      argument_error_q <= 1'b0;
      discard_q        <= 1'b0;
      out_valid_q      <= 1'b0;
      out_data_q       <= '0;
    end else begin
      state_q      <= state_next;
      word_count_q <= word_count_next;
      discard_q    <= discard_next;

      if (state_q == STATE_HEADER && in_fire) begin
        argument_error_q <= !header_argument_valid;
      end

      if (start_response) begin
        out_valid_q <= 1'b1;
        out_data_q  <= {response_opcode, RESPONSE_CODE, response_status};
      end else if (send_data) begin
        out_data_q <= opcode_q == OPCODE_REGISTER_READ ? data_q[REGISTER_WIDTH-1 -: PACKET_WIDTH]
                                                       : buffer_q[PACKET_WIDTH-1:0];
      end else if (state_q == STATE_RESPOND && out_fire) begin
        out_valid_q <= 1'b0;
      end
    end
  end

  // Either reset returns the toggle to zero, as the core side does with its acknowledge
  always_ff @(posedge pkt_clk) begin
    if (pkt_reset || core_reset_in_pkt) begin
      request_q <= 1'b0;
    end else begin
      request_q <= request_next;
    end
  end

  // --------------------------------------------------------------------------
  // Held request and answer
  // --------------------------------------------------------------------------

  // These are never reset, because the core side may still sample them in the
  // first core cycles of a pkt reset. They change only while a command is received.
  always_ff @(posedge pkt_clk) begin
    if (state_q == STATE_HEADER && in_fire) begin
      opcode_q  <= header_opcode;
      address_q <= header_argument;
    end
  end

  assign data_shift   = (state_q == STATE_PAYLOAD && in_fire && opcode_q == OPCODE_REGISTER_WRITE)
                     || (send_data && opcode_q == OPCODE_REGISTER_READ);
  assign data_capture = capture_answer && opcode_q == OPCODE_REGISTER_READ;

  always_ff @(posedge pkt_clk) begin
    if (data_capture) begin
      data_q <= answer_data;
    end else if (data_shift) begin
      data_q <= {data_q[REGISTER_WIDTH-PACKET_WIDTH-1:0], cmd_in_data};
    end
  end

  // Load words shift in from the top and readback words out at the bottom
  assign buffer_shift   = (state_q == STATE_PAYLOAD && in_fire && opcode_q == OPCODE_TABLE_LOAD)
                       || (send_data && opcode_q == OPCODE_TABLE_READBACK);
  assign buffer_capture = capture_answer && opcode_q == OPCODE_TABLE_READBACK;
  assign buffer_enable  = buffer_shift || buffer_capture;

  hdmc_clock_gate u_buffer_gate (
    .clk         (pkt_clk),
    .enable      (buffer_enable),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (buffer_capture) begin
      buffer_q <= {{(BUFFER_WIDTH - WORD_WIDTH){1'b0}}, answer_word};
    end else begin
      buffer_q <= {cmd_in_data, buffer_q[BUFFER_WIDTH-1:PACKET_WIDTH]};
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign request_toggle  = request_q;
  assign request_opcode  = opcode_q;
  assign request_address = address_q;
  assign request_data    = data_q;
  assign request_word    = buffer_q[WORD_WIDTH-1:0];

endmodule
