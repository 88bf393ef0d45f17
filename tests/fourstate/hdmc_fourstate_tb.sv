// ============================================================================
// hdmc_fourstate_tb.sv : unknown values at the ports around resets
// ============================================================================

`timescale 1ps / 1ps

module hdmc_fourstate_tb;

  import hdmc_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int CORE_HIGH        = 444;
  localparam int CORE_LOW         = 445;
  localparam int PKT_HALF         = 1250;
  localparam int CORE_RESET_MIN   = 80;
  localparam int PKT_RESET_MIN    = 8;
  localparam int LATENCY          = 9;
  localparam int D0_STAGE         = 5;
  localparam int TRAFFIC_CYCLES   = 400;
  localparam int RESPONSE_TIMEOUT = 4000;
  localparam int ERROR_PRINTS     = 10;
  localparam logic [3:0] WSTEP_WRITTEN = 4'd7;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        core_clk      = 1'b0;
  logic        pkt_clk       = 1'b0;
  logic        core_rst_n    = 1'b0;
  logic        pkt_rst_n     = 1'b0;
  logic [95:0] smp_in_data   = '0;
  logic        smp_in_valid  = 1'b0;
  logic [95:0] smp_out_data;
  logic        smp_out_valid;
  logic [15:0] cmd_in_data   = '0;
  logic        cmd_in_valid  = 1'b0;
  logic        cmd_in_ready;
  logic [15:0] cmd_out_data;
  logic        cmd_out_valid;
  logic        cmd_out_ready = 1'b0;
  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;
  logic [7:0]  scan_in       = '0;
  logic [7:0]  scan_out;

  hdmc dut (
    .core_clk      (core_clk),
    .pkt_clk       (pkt_clk),
    .core_rst_n    (core_rst_n),
    .pkt_rst_n     (pkt_rst_n),
    .smp_in_data   (smp_in_data),
    .smp_in_valid  (smp_in_valid),
    .smp_out_data  (smp_out_data),
    .smp_out_valid (smp_out_valid),
    .cmd_in_data   (cmd_in_data),
    .cmd_in_valid  (cmd_in_valid),
    .cmd_in_ready  (cmd_in_ready),
    .cmd_out_data  (cmd_out_data),
    .cmd_out_valid (cmd_out_valid),
    .cmd_out_ready (cmd_out_ready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always begin
    #CORE_LOW core_clk = 1'b1;
    #CORE_HIGH core_clk = 1'b0;
  end

  always begin
    #PKT_HALF pkt_clk = ~pkt_clk;
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  int errors       = 0;
  int unknowns     = 0;
  int core_checked = 0;
  int pkt_checked  = 0;

  task automatic fail(input string message);
    errors++;
    unknowns++;
    if (errors <= ERROR_PRINTS) begin
      $display("ERROR %0t %s", $time, message);
    end
  endtask

  task automatic report(input string name, input bit passed);
    $display("CHECK %-24s %s", name, passed ? "PASS" : "FAIL");
    if (!passed) begin
      errors++;
    end
  endtask

  // ==========================================================================
  // Unknown values at the outputs
  // ==========================================================================

  // Checks start once the power-on reset of each side has ended and stay on
  // through the later resets, since every register resets synchronously.
  bit check_core = 1'b0;
  bit check_pkt  = 1'b0;

  always @(negedge core_clk) begin
    if (check_core) begin
      core_checked++;
      if ($isunknown(smp_out_valid)) fail("smp_out_valid unknown");
      if ($isunknown(smp_out_data)) fail($sformatf("smp_out_data unknown (%h)", smp_out_data));
      if ($isunknown(scan_out)) fail("scan_out unknown");
    end
  end

  always @(negedge pkt_clk) begin
    if (check_pkt) begin
      pkt_checked++;
      if ($isunknown(cmd_in_ready)) fail("cmd_in_ready unknown");
      if ($isunknown(cmd_out_valid)) fail("cmd_out_valid unknown");
      if (cmd_out_valid === 1'b1 && $isunknown(cmd_out_data)) fail($sformatf("cmd_out_data unknown (%h)", cmd_out_data));
    end
  end

  // ==========================================================================
  // Vector traffic
  // ==========================================================================

  int vector_seed   = 11;
  bit traffic       = 1'b0;
  bit vector_script = 1'b0;

  always @(negedge core_clk) begin
    if (!vector_script) begin
      smp_in_valid = traffic && ($random(vector_seed) & 3) != 0;
      smp_in_data  = {$random(vector_seed), $random(vector_seed), $random(vector_seed)};
    end
  end

  // ==========================================================================
  // Command traffic
  // ==========================================================================

  int          command_seed = 23;
  bit          command_hold = 1'b1;
  int          responses    = 0;
  logic [15:0] response_word [0:RESPONSE_TIMEOUT-1];

  always @(negedge pkt_clk) begin
    cmd_out_ready = ($random(command_seed) & 3) != 0;
  end

  always @(posedge pkt_clk) begin
    if (cmd_out_valid === 1'b1 && cmd_out_ready) begin
      response_word[responses % RESPONSE_TIMEOUT] <= cmd_out_data;
      responses <= responses + 1;
    end
  end

  function automatic logic [15:0] header(input logic [3:0] opcode, input logic [7:0] argument);
    return {opcode, HEADER_CODE, argument};
  endfunction

  // One word, held until taken. A hold aborts the command.
  task automatic send_word(input logic [15:0] word, output bit sent);
    @(negedge pkt_clk);
    sent = 1'b0;
    if (command_hold) begin
      cmd_in_valid = 1'b0;
      return;
    end
    cmd_in_data  = word;
    cmd_in_valid = 1'b1;
    forever begin
      @(posedge pkt_clk);
      if (cmd_in_ready === 1'b1) begin
        sent = 1'b1;
        return;
      end
      @(negedge pkt_clk);
      if (command_hold) begin
        cmd_in_valid = 1'b0;
        return;
      end
    end
  endtask

  task automatic send_command(input logic [3:0] opcode, input logic [7:0] argument, input int payload);
    bit sent;
    send_word(header(opcode, argument), sent);
    for (int i = 0; i < payload && sent; i++) begin
      send_word(16'($random(command_seed)), sent);
    end
  endtask

  task automatic send_write(input logic [7:0] address, input logic [31:0] value);
    bit sent;
    send_word(header(OPCODE_REGISTER_WRITE, address), sent);
    if (sent) send_word(value[31:16], sent);
    if (sent) send_word(value[15:0], sent);
  endtask

  // Writes, reads, loads and readbacks in turn. WSTEP is written only once,
  // so that a read after a pkt reset has one right answer.
  int command_step = 0;

  initial begin
    forever begin
      wait (!command_hold);
      if (command_step == 0) begin
        send_write(ADDRESS_WSTEP, 32'(WSTEP_WRITTEN));
      end
      else begin
        case (command_step % 8)
          1: send_write(ADDRESS_CONTROL, 32'd0);
          2: send_write(ADDRESS_OFFSET_FIRST, 32'h0000_0100);
          3: send_command(OPCODE_TABLE_LOAD, 8'd5, LOAD_WORDS);
          4: send_command(OPCODE_TABLE_READBACK, 8'd5, 0);
          5: send_command(OPCODE_REGISTER_READ, ADDRESS_STATUS, 0);
          6: send_write(ADDRESS_OSTEP, 32'd3);
          7: send_command(OPCODE_TABLE_READBACK, 8'd70, 0);
          default: send_write(ADDRESS_STATUS, 32'd7);
        endcase
      end
      command_step++;
      @(negedge pkt_clk);
      if (!command_hold) begin
        cmd_in_valid = 1'b0;
      end
      repeat ($unsigned($random(command_seed)) % 4) @(negedge pkt_clk);
    end
  end

  // ==========================================================================
  // Vector in the first accepted cycle
  // ==========================================================================

  // The pin rises between edges. The third rising edge after it is E0.
  task automatic first_vector(input string name);
    logic [95:0] vector;
    bit          passed;
    @(negedge core_clk);
    @(negedge core_clk);
    vector        = {$random(vector_seed), $random(vector_seed), $random(vector_seed)};
    smp_in_valid  = 1'b1;
    smp_in_data   = vector;
    @(negedge core_clk);
    vector_script = 1'b0;
    passed        = 1'b1;

    // D0 of the first vector after a core reset is zero
    repeat (D0_STAGE) @(negedge core_clk);
    if (dut.valid_e5 !== 1'b1 || dut.d0_e5 !== '0) begin
      $display("ERROR %0t %s: at E5 valid %b d0 %h", $time, name, dut.valid_e5, dut.d0_e5);
      passed = 1'b0;
    end

    // Frozen, with a cleared table, the vector comes out unchanged
    repeat (LATENCY - D0_STAGE - 1) @(negedge core_clk);
    if (smp_out_valid !== 1'b0) begin
      $display("ERROR %0t %s: valid %b one cycle early", $time, name, smp_out_valid);
      passed = 1'b0;
    end
    @(negedge core_clk);
    if (smp_out_valid !== 1'b1 || smp_out_data !== vector) begin
      $display("ERROR %0t %s: sent %h, got valid %b data %h", $time, name, vector, smp_out_valid, smp_out_data);
      passed = 1'b0;
    end
    report(name, passed);
  endtask

  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    vector_script = 1'b1;
    core_rst_n    = 1'b1;
  endtask

  // ==========================================================================
  // Command word in the first accepted cycle
  // ==========================================================================

  task automatic first_command(input string name);
    int          start;
    int          waited;
    bit          passed;
    logic [15:0] expected [0:2];
    @(negedge pkt_clk);
    @(negedge pkt_clk);
    start        = responses;
    cmd_in_data  = header(OPCODE_REGISTER_READ, ADDRESS_WSTEP);
    cmd_in_valid = 1'b1;
    #10;
    passed = cmd_in_ready === 1'b1;
    @(negedge pkt_clk);
    cmd_in_valid = 1'b0;
    waited = 0;
    while (responses < start + 3 && waited < RESPONSE_TIMEOUT) begin
      @(negedge pkt_clk);
      waited++;
    end
    expected[0] = {OPCODE_REGISTER_READ, RESPONSE_CODE, STATUS_OK};
    expected[1] = 16'd0;
    expected[2] = 16'(WSTEP_WRITTEN);
    passed = passed && responses >= start + 3;
    for (int i = 0; i < 3; i++) begin
      passed = passed && response_word[(start + i) % RESPONSE_TIMEOUT] === expected[i];
    end
    if (!passed) begin
      $display("ERROR %0t %s: ready %b, %0d words, got %h %h %h", $time, name, cmd_in_ready,
               responses - start, response_word[start % RESPONSE_TIMEOUT],
               response_word[(start + 1) % RESPONSE_TIMEOUT], response_word[(start + 2) % RESPONSE_TIMEOUT]);
    end
    report(name, passed);
  endtask

  task automatic pkt_reset(input int cycles);
    @(negedge pkt_clk);
    pkt_rst_n    = 1'b0;
    command_hold = 1'b1;
    repeat (cycles) @(negedge pkt_clk);
    pkt_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // A design that never answers ends here rather than at the runner's limit
  initial begin
    #50_000_000;
    fail("watchdog: sequence did not finish in 50 us");
    $display("SUMMARY core_cycles %0d pkt_cycles %0d responses %0d errors %0d",
             core_checked, pkt_checked, responses, errors);
    $finish;
  end

  initial begin
    // power-on, both resets at minimum length
    fork
      begin
        repeat (CORE_RESET_MIN) @(negedge core_clk);
        vector_script = 1'b1;
        core_rst_n    = 1'b1;
        fork
          first_vector("power_on_first_vector");
          begin
            repeat (3) @(posedge core_clk);
            check_core = 1'b1;
          end
        join
      end
      begin
        repeat (PKT_RESET_MIN) @(negedge pkt_clk);
        pkt_rst_n = 1'b1;
        repeat (3) @(posedge pkt_clk);
        check_pkt = 1'b1;
      end
    join

    // traffic
    traffic      = 1'b1;
    command_hold = 1'b0;
    wait (responses >= 12);
    repeat (TRAFFIC_CYCLES) @(negedge core_clk);

    // pkt reset alone
    pkt_reset(PKT_RESET_MIN);
    first_command("pkt_reset_first_command");
    command_hold = 1'b0;
    repeat (TRAFFIC_CYCLES) @(negedge core_clk);

    // core reset alone
    core_reset(CORE_RESET_MIN);
    first_vector("core_reset_first_vector");
    repeat (TRAFFIC_CYCLES) @(negedge core_clk);

    // both resets together
    command_hold = 1'b1;
    fork
      core_reset(CORE_RESET_MIN);
      pkt_reset(PKT_RESET_MIN);
    join
    first_vector("both_reset_first_vector");
    command_hold = 1'b0;
    repeat (TRAFFIC_CYCLES) @(negedge core_clk);

    report("outputs_known", unknowns == 0);
    $display("SUMMARY core_cycles %0d pkt_cycles %0d responses %0d errors %0d",
             core_checked, pkt_checked, responses, errors);
    $finish;
  end

endmodule
