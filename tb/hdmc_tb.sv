// ============================================================================
// hdmc_tb.sv : self-checking top-level testbench of the canceller
// ============================================================================

`timescale 1ns / 1ps

module hdmc_tb;

  import hdmc_reference::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  LATENCY        = 9;
  localparam int  LATENCY_LIMIT  = 12;
  localparam int  MODEL_LAG      = 1200;
  localparam int  CORE_RESET_MIN = 80;
  localparam int  PKT_RESET_MIN  = 8;
  localparam real PKT_PERIOD     = 2.5;
  localparam int  TIMEOUT_CYCLES = 1024;
  localparam int  WORKLOAD_SIZE  = 2048;
  localparam int  EDGE_VECTORS   = 24000;

  localparam int STATUS_OK       = 8'h00;
  localparam int STATUS_CODE     = 8'h01;
  localparam int STATUS_OPCODE   = 8'h02;
  localparam int STATUS_ADDRESS  = 8'h03;
  localparam int STATUS_TIMEOUT  = 8'h04;
  localparam int STATUS_RESET    = 8'h05;
  localparam int STATUS_ABORTED  = 8'hff;

  localparam int STREAM_IDLE     = 0;
  localparam int STREAM_RANDOM   = 1;
  localparam int STREAM_WAVE     = 2;
  localparam int STREAM_CONSTANT = 3;
  localparam int STREAM_FULL     = 4;
  localparam int STREAM_QUEUE    = 5;
  localparam int STREAM_FILE     = 6;
  localparam int STREAM_BINS     = 7;
  localparam int STREAM_EDGE     = 8;

  localparam int CORE_RUNNING   = 0;
  localparam int CORE_IN_RESET  = 1;
  localparam int CORE_UNCERTAIN = 2;

  string test_name;
  int    seed;
  string workload_path;
  bit    verbose;
  bit    capture_mode = 1'b0;

  // Edges that the reset synchronizers add; test_mode bypasses them
  function automatic int sync_lag();
    return capture_mode ? 0 : 2;
  endfunction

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
  logic        cmd_out_ready = 1'b1;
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

  real core_period;

  initial begin : core_clock
    longint period_ps;
    real    high_time;
    real    low_time;
    core_period = 0.889;
    void'($value$plusargs("period_ns=%f", core_period));
    period_ps = longint'(core_period * 1000.0 + 0.5);
    high_time = real'(period_ps / 2) / 1000.0;
    low_time  = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_time) core_clk = 1'b1;
      #(high_time) core_clk = 1'b0;
    end
  end

  // The packet clock phase follows the seed, so that runs meet the core edges differently
  initial begin : pkt_clock
    int  clock_seed;
    real phase;
    clock_seed = 1;
    void'($value$plusargs("seed=%d", clock_seed));
    phase = 0.05 + real'((clock_seed * 7919) % 2300) / 1000.0;
    #(phase);
    forever begin
      #(PKT_PERIOD / 2.0) pkt_clk = 1'b1;
      #(PKT_PERIOD / 2.0) pkt_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Failure and watchdog
  // ==========================================================================

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (core edge %0d, time %0t)", reason, core_cycle, $realtime);
    $fatal(1, reason);
  endfunction

  initial begin : watchdog
    #(200_000.0);
    fail("watchdog: run did not finish within 200 us");
  end

  // ==========================================================================
  // Core side: reset pin, stream source, output monitor, reference
  // ==========================================================================

  longint core_cycle       = 0;
  longint core_fall_edge   = 1;
  longint core_rise_edge   = -1;
  bit     core_pin_low     = 1'b1;
  int     core_reset_left  = CORE_RESET_MIN;
  int     core_reset_ask   = 0;
  bit     both_reset_ask   = 1'b0;
  int     core_reset_count = 0;
  real    core_fall_time   = 0.0;
  real    core_rise_time   = -1.0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // State of the core at edge n as the pins imply it
  function automatic int core_state(longint n);
    if (n >= core_fall_edge && (core_pin_low || n < core_rise_edge)) begin
      if (!capture_mode && n <= core_fall_edge + 2) return CORE_UNCERTAIN;
      return CORE_IN_RESET;
    end
    if (!core_pin_low && n >= core_rise_edge && n < core_rise_edge + sync_lag()) return CORE_IN_RESET;
    return CORE_RUNNING;
  endfunction

  function automatic bit core_settled();
    return !core_pin_low && core_rise_time >= 0.0 && $realtime > core_rise_time + 12.0 * PKT_PERIOD;
  endfunction

  // Stream source
  int          stream_mode      = STREAM_IDLE;
  int          stream_gap       = 0;
  longint      stream_amplitude = 1800;
  int          stream_spread    = 200;
  int          stream_period    = 64;
  logic [95:0] stream_constant  = '0;
  int          stream_bin_list [$];
  logic [96:0] stream_queue [$];
  longint      stream_phase     = 0;
  int          file_index       = 0;
  logic [191:0] workload_memory [WORKLOAD_SIZE];
  longint      last_valid_x0    = 0;
  word_t       edge_table [128];
  longint      edge_wp [128][8];
  longint      edge_wd [128][8];
  longint      edge_offset [8];
  longint      edge_hits        = 0;

  // Output monitor
  bit          judging          = 1'b0;
  logic [95:0] last_out_data    = '0;
  longint      accepted_edges [$];
  longint      latency_low      = 1000;
  longint      latency_high     = -1;
  longint      outputs_seen     = 0;
  longint      inputs_accepted  = 0;
  bit          expect_identity  = 1'b0;
  bit          identity_once    = 1'b0;
  bit          measuring        = 1'b0;
  longint      measured_edges   = 0;
  longint      measured_outputs = 0;
  longint      first_file_output = -1;
  longint      last_file_output  = -1;
  longint      file_outputs      = 0;
  longint      clamp_high_lanes  = 0;
  longint      clamp_low_lanes   = 0;
  bit          model_running     = 1'b1;

  candidate_pool pool;
  initial pool = new();

  // Low 14 bits of the cancel sum S[k] (X[k] * 2^17 adds nothing there)
  function automatic int cancel_residue(int bin, int k, longint x0, longint d0);
    return int'((-edge_wp[bin][k] * x0 - edge_wd[bin][k] * d0 - edge_offset[k] * 512) & 16383);
  endfunction

  // Full-scale vector whose X0 puts some S[k] within 4 of a multiple of 2^14, so that an
  // error in a low column of the product tree moves y[k] across the >>>14 truncation
  function automatic logic [95:0] edge_vector();
    eight_t      lanes;
    logic [95:0] vector;
    longint      target;
    longint      low;
    longint      high;
    longint      delta;
    longint      x0;
    int          lane;
    int          residue;
    int          bin;
    target = random_range(-16384, 16376);
    vector = vector_for_x0(target, 1500);
    for (int m = 0; m < 8; m++) lanes[m] = lane_of(vector, m);
    lane = int'(random_range(0, 7));
    low  = -2048 - lanes[lane];
    high = 2047 - lanes[lane];
    delta = random_range(low, high);
    for (int tries = 0; tries <= high - low; tries++) begin
      x0 = target + delta;
      bin = bin_of_x0(x0);
      for (int k = 1; k < 8; k++) begin
        residue = cancel_residue(bin, k, x0, x0 - last_valid_x0);
        if (residue < 4 || residue >= 16380) begin
          lanes[lane] += delta;
          edge_hits++;
          return pack_lanes(lanes);
        end
      end
      delta = (delta == high) ? low : delta + 1;
    end
    return vector;
  endfunction

  function automatic logic [95:0] next_vector(output bit valid);
    eight_t      lanes;
    longint      common;
    longint      position;
    logic [96:0] item;
    int          pick;
    valid = 1'b0;
    case (stream_mode)
      STREAM_RANDOM: begin
        valid = !random_percent(stream_gap);
        common = random_range(-stream_amplitude, stream_amplitude);
        for (int m = 0; m < 8; m++) lanes[m] = common + random_range(-stream_spread, stream_spread);
        return pack_lanes(lanes);
      end
      STREAM_WAVE: begin
        valid = !random_percent(stream_gap);
        position = stream_phase % stream_period;
        stream_phase++;
        if (position < stream_period / 2) common = -stream_amplitude + (4 * stream_amplitude * position) / stream_period;
        else common = 3 * stream_amplitude - (4 * stream_amplitude * position) / stream_period;
        for (int m = 0; m < 8; m++) lanes[m] = common + random_range(-stream_spread, stream_spread);
        return pack_lanes(lanes);
      end
      STREAM_CONSTANT: begin
        valid = !random_percent(stream_gap);
        return stream_constant;
      end
      STREAM_FULL: begin
        valid = !random_percent(stream_gap);
        for (int m = 0; m < 8; m++) lanes[m] = random_percent(50) ? 2047 : -2048;
        return pack_lanes(lanes);
      end
      STREAM_BINS: begin
        valid = !random_percent(stream_gap);
        pick = int'(random_range(0, stream_bin_list.size() - 1));
        pick = stream_bin_list[pick];
        return vector_in_bin(pick, stream_spread);
      end
      STREAM_EDGE: begin
        valid = 1'b1;
        return edge_vector();
      end
      STREAM_QUEUE: begin
        if (stream_queue.size() > 0) begin
          item = stream_queue.pop_front();
          valid = item[96];
          return item[95:0];
        end
      end
      STREAM_FILE: begin
        if (file_index < WORKLOAD_SIZE) begin
          valid = 1'b1;
          return workload_memory[file_index][95:0];
        end
      end
      default: ;
    endcase
    return 96'(random_next()) ^ (96'(random_next()) << 48);
  endfunction

  task automatic drive_stream(longint n);
    bit          valid;
    logic [95:0] data;
    int          state;
    int          index;
    data = next_vector(valid);
    smp_in_valid = valid;
    smp_in_data  = data;
    state = core_state(n);
    index = int'(n) & TRACE_MASK;
    trace_in_valid[index] = valid && state == CORE_RUNNING;
    trace_in_data[index]  = data;
    trace_bin[index]      = trace_in_valid[index] ? bin_of(data) : -1;
    trace_file_check[int'(n + LATENCY) & TRACE_MASK] = 1'b0;
    trace_out_check[int'(n + LATENCY) & TRACE_MASK]  = 1'b0;
    if (trace_in_valid[index]) begin
      last_valid_x0 = x0_of(data);
      accepted_edges.push_back(n);
      inputs_accepted++;
      if (stream_mode == STREAM_FILE) begin
        trace_file_check[int'(n + LATENCY) & TRACE_MASK] = 1'b1;
        trace_file_data[int'(n + LATENCY) & TRACE_MASK]  = workload_memory[file_index][191:96];
      end
    end
    if (stream_mode == STREAM_FILE && valid) file_index++;
  endtask

  task automatic monitor_output(longint n);
    bit          valid;
    logic [95:0] data;
    int          state;
    int          index;
    longint      source;
    logic signed [11:0] lane;
    valid = smp_out_valid;
    data  = smp_out_data;
    state = core_state(n);
    index = int'(n) & TRACE_MASK;
    trace_out_check[index] = 1'b0;
    if (state == CORE_UNCERTAIN) return;
    if (state == CORE_IN_RESET) begin
      if (n >= core_fall_edge + (capture_mode ? 0 : 3)) begin
        judging = 1'b1;
        if (valid !== 1'b0) fail($sformatf("smp_out_valid is %b at edge %0d while the core is in reset", valid, n));
        if (data !== '0) fail($sformatf("smp_out_data is %h at edge %0d during core reset (must reset to 0)", data, n));
        last_out_data = '0;
      end
      return;
    end
    if (!judging) return;
    if (measuring) begin
      measured_edges++;
      if (valid === 1'b1) measured_outputs++;
    end

    // Valid pattern and latency
    source = n - LATENCY;
    if (valid !== trace_in_valid[int'(source) & TRACE_MASK]) begin
      fail($sformatf("smp_out_valid is %b at edge %0d, but the input at edge %0d was %0saccepted",
                     valid, n, source, trace_in_valid[int'(source) & TRACE_MASK] ? "" : "not "));
    end
    if (!valid) begin
      if (data !== last_out_data) fail($sformatf("smp_out_data changed to %h at edge %0d while smp_out_valid is low", data, n));
      return;
    end
    if (accepted_edges.size() == 0) fail($sformatf("output at edge %0d without an accepted input", n));
    source = accepted_edges.pop_front();
    if (n - source < latency_low) latency_low = n - source;
    if (n - source > latency_high) latency_high = n - source;
    if (n - source != LATENCY || n - source > LATENCY_LIMIT) begin
      fail($sformatf("latency %0d cycles for the input at edge %0d", n - source, source));
    end
    outputs_seen++;
    last_out_data = data;
    trace_out_check[index] = 1'b1;
    trace_out_data[index]  = data;
    for (int m = 0; m < 8; m++) begin
      lane = data[12*m +: 12];
      if (lane == 2047) clamp_high_lanes++;
      if (lane == -2048) clamp_low_lanes++;
    end
    if ((expect_identity || identity_once) && data !== trace_in_data[int'(n - LATENCY) & TRACE_MASK]) begin
      fail($sformatf("output %h at edge %0d is not the input %h (cleared table, zero offsets)",
                     data, n, trace_in_data[int'(n - LATENCY) & TRACE_MASK]));
    end
    identity_once = 1'b0;
    if (trace_file_check[index]) begin
      if (data !== trace_file_data[index]) begin
        fail($sformatf("workload vector %0d: expected %h from the vector file, got %h at edge %0d",
                       file_outputs, trace_file_data[index], data, n));
      end
      if (first_file_output < 0) first_file_output = n;
      last_file_output = n;
      file_outputs++;
    end
  endtask

  task automatic core_pins(longint n);
    int index;
    if (core_reset_ask > 0 && !core_pin_low) begin
      core_rst_n = 1'b0;
      core_pin_low = 1'b1;
      core_fall_edge = n + 1;
      core_fall_time = $realtime;
      core_reset_left = core_reset_ask;
      core_reset_ask = 0;
      core_reset_count++;

      // Vectors still in flight may or may not come out, and the reset wipes their updates
      for (longint edge_at = n - LATENCY + 1; edge_at <= n; edge_at++) begin
        index = int'(edge_at) & TRACE_MASK;
        trace_in_valid[index] = 1'b0;
        trace_bin[index] = -1;
      end
      accepted_edges.delete();
      reinit_edges.push_back(n + 1 + 10);
      settle_open_requests(n + 3);
      if (both_reset_ask) begin
        both_reset_ask = 1'b0;

        // A pin that acts directly must not move on a pkt_clk edge, so it waits for a falling one
        if (capture_mode) pkt_reset_ask = 1;
        else pkt_pins_fall();
      end
    end
    else if (core_pin_low) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        core_rst_n = 1'b1;
        core_pin_low = 1'b0;
        core_rise_edge = n + 1;
        core_rise_time = $realtime;
      end
    end
  endtask

  function automatic void advance_model(longint e);
    string reason;
    reason = pool.advance(e);
    if (reason != "") fail(reason);
  endfunction

  always @(negedge core_clk) begin : core_side
    longint n;
    n = core_cycle;
    if (n > 0) monitor_output(n);
    core_pins(n);
    drive_stream(n + 1);
    if (model_running && n - MODEL_LAG >= 0) advance_model(n - MODEL_LAG);
  end

  // ==========================================================================
  // Packet side: reset pin, handshakes, response collection
  // ==========================================================================

  longint      pkt_cycle       = 0;
  longint      pkt_fall_edge   = 1;
  longint      pkt_rise_edge   = -1;
  bit          pkt_pin_low     = 1'b1;
  real         pkt_fall_time   = 0.0;
  int          pkt_reset_ask   = 0;
  int          pkt_reset_count = 0;
  int          pkt_reset_cycles = PKT_RESET_MIN;
  bit          pulse_armed     = 1'b0;
  logic [15:0] pulse_header    = '0;
  event        pulse_offered;
  bit          ready_seen      = 1'b0;
  bit          out_valid_seen  = 1'b0;
  logic [15:0] out_data_seen   = '0;
  bit          hold_pending    = 1'b0;
  logic [15:0] hold_data       = '0;
  bit          out_backpressure = 1'b0;
  bit          input_gaps      = 1'b0;
  int          in_transfers    = 0;
  longint      in_core_edge    = 0;
  longint      in_pkt_edge     = 0;
  bit          expecting       = 1'b0;
  longint      pkt_grace_edge  = 3;
  logic [15:0] response_data [$];
  longint      response_core [$];
  longint      response_pkt  [$];

  // Header of the next command, offered right after the last word of the current one
  bit          chain_armed     = 1'b0;
  logic [15:0] chain_header    = '0;
  bit          chain_pending   = 1'b0;
  logic [15:0] chain_offered   = '0;
  int          chain_count     = 0;
  bit          chain_guard     = 1'b0;
  int          chain_pairs     = 0;
  longint      chain_release   = 0;

  function automatic void pkt_pins_fall();
    pkt_rst_n = 1'b0;
    pkt_pin_low = 1'b1;
    pkt_fall_edge = pkt_cycle + 1;
    pkt_fall_time = $realtime;
    pkt_reset_count++;
    cmd_in_valid = 1'b0;
    hold_pending = 1'b0;
    chain_armed = 1'b0;
    chain_pending = 1'b0;
    chain_guard = 1'b0;
    settle_open_requests(core_cycle + 32);

    // Words in the two edges before the reset acts may or may not arrive
    expecting = 1'b0;
    response_data.delete();
    response_core.delete();
    response_pkt.delete();
    pkt_grace_edge = pkt_cycle + 3;
  endfunction

  function automatic bit pkt_in_reset(longint p);
    if (capture_mode) return p >= pkt_fall_edge && (pkt_pin_low || p < pkt_rise_edge);
    if (p < pkt_fall_edge + 3) return 1'b0;
    return pkt_pin_low || p <= pkt_rise_edge + 1;
  endfunction

  always @(negedge pkt_clk) begin : pkt_side
    longint p;
    bit     pin_moved;

    // Reset pin (minimum length in time, so a fall on a core edge works too)
    pin_moved = 1'b0;
    if (pkt_pin_low && $realtime >= pkt_fall_time + pkt_reset_cycles * PKT_PERIOD - 0.001) begin
      pkt_rst_n = 1'b1;
      pkt_pin_low = 1'b0;
      pkt_rise_edge = pkt_cycle + 1;
      pkt_reset_cycles = PKT_RESET_MIN;
      pin_moved = 1'b1;

      // Header offered with the rising pin, taken as a chained header by the waiting command
      if (pulse_armed) begin
        pulse_armed = 1'b0;
        chain_pending = 1'b1;
        chain_count = in_transfers;
        chain_offered = pulse_header;
        chain_release = pkt_rise_edge - 1;
        cmd_in_valid = 1'b1;
        cmd_in_data = pulse_header;
        -> pulse_offered;
      end
    end
    if (pkt_reset_ask > 0 && !pkt_pin_low) begin
      pkt_reset_ask = 0;
      pkt_pins_fall();
      pin_moved = 1'b1;
    end

    // With test_mode set the pin reaches cmd_in_ready and cmd_out_valid without a
    // register, so the ports are sampled once they have followed it
    if (capture_mode && pin_moved) #(0.01);

    // Outputs for the coming edge
    p = pkt_cycle + 1;
    ready_seen     = cmd_in_ready;
    out_valid_seen = cmd_out_valid;
    out_data_seen  = cmd_out_data;
    if (pkt_in_reset(p)) begin
      if (cmd_in_ready !== 1'b0) fail($sformatf("cmd_in_ready high at pkt edge %0d while the packet side is in reset", p));
      if (cmd_out_valid !== 1'b0) fail($sformatf("cmd_out_valid high at pkt edge %0d while the packet side is in reset", p));
      ready_seen = 1'b0;
      out_valid_seen = 1'b0;
    end
    if (core_pin_low && $realtime > core_fall_time + 3.0 * core_period + 4.0 * PKT_PERIOD) begin
      if (cmd_in_ready !== 1'b0) fail($sformatf("cmd_in_ready high at pkt edge %0d while the core is in reset", p));
    end
    if (!pkt_pin_low && p == pkt_rise_edge + sync_lag() && core_settled()) begin
      if (cmd_in_ready !== 1'b1) fail($sformatf("cmd_in_ready low at pkt edge %0d, edge %0d after pkt_rst_n rose", p, sync_lag() + 1));
    end

    // Response held while not taken
    if (hold_pending && !pkt_pin_low) begin
      if (cmd_out_valid !== 1'b1 || cmd_out_data !== hold_data) begin
        fail($sformatf("cmd_out word %h withdrawn or changed to %h/%b before it was taken", hold_data, cmd_out_data, cmd_out_valid));
      end
    end
    cmd_out_ready = out_backpressure ? random_percent(55) : 1'b1;
    hold_pending = out_valid_seen === 1'b1 && !cmd_out_ready;
    hold_data = out_data_seen;
  end

  always @(posedge pkt_clk) begin : pkt_transfers
    pkt_cycle = pkt_cycle + 1;
    if (cmd_in_valid && ready_seen === 1'b1 && chain_guard) begin
      fail($sformatf("word %h taken at pkt edge %0d before the response of the previous command was complete",
                     cmd_in_data, pkt_cycle));
    end
    if (cmd_in_valid && ready_seen === 1'b1) begin
      in_transfers++;
      in_core_edge = core_cycle;
      in_pkt_edge = pkt_cycle;
    end
    if (verbose && cmd_in_valid && ready_seen === 1'b1) begin
      $display("pkt edge %0d core edge %0d: word in %h", pkt_cycle, core_cycle, cmd_in_data);
    end
    if (verbose && out_valid_seen === 1'b1 && cmd_out_ready) begin
      $display("pkt edge %0d core edge %0d: word out %h", pkt_cycle, core_cycle, out_data_seen);
    end
    if (out_valid_seen === 1'b1 && cmd_out_ready && pkt_cycle > pkt_grace_edge) begin
      if (!expecting) fail($sformatf("unexpected response word %h at pkt edge %0d", out_data_seen, pkt_cycle));
      response_data.push_back(out_data_seen);
      response_core.push_back(core_cycle);
      response_pkt.push_back(pkt_cycle);
    end
  end

  // ==========================================================================
  // Command tasks
  // ==========================================================================

  longint accepted_core [$];
  longint accepted_pkt  [$];

  function automatic logic [15:0] header(int opcode, int address);
    return {4'(opcode), 4'hA, 8'(address)};
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic pkt_cycles(int count);
    repeat (count) @(negedge pkt_clk);
  endtask

  // Present words in order; returns early when a packet reset cuts in
  task automatic send_words(logic [15:0] words [$], output bit aborted);
    int     index;
    int     count;
    int     waited;
    bit     presenting;
    bit     chained;
    int     resets;
    index = 0;
    presenting = 1'b0;
    waited = 0;
    count = 0;
    aborted = 1'b0;
    resets = pkt_reset_count;
    accepted_core.delete();
    accepted_pkt.delete();
    chained = chain_pending;
    if (chain_pending) begin
      if (words[0] !== chain_offered) fail($sformatf("chained header %h, but the command starts with %h", chain_offered, words[0]));
      presenting = 1'b1;
      count = chain_count;
      chain_pending = 1'b0;
      chain_pairs++;
    end
    while (index < words.size()) begin
      @(negedge pkt_clk);
      if (pkt_reset_count != resets) begin
        cmd_in_valid = 1'b0;
        aborted = 1'b1;
        return;
      end
      if (presenting && in_transfers != count) begin
        if (chained && index == 0 && in_pkt_edge != chain_release + 1) begin
          fail($sformatf("held header %h taken at pkt edge %0d, not at the edge after the last response word (%0d)",
                         words[0], in_pkt_edge, chain_release));
        end
        accepted_core.push_back(in_core_edge);
        accepted_pkt.push_back(in_pkt_edge);
        index++;
        presenting = 1'b0;
        if (index == words.size()) break;
      end
      if (!presenting) begin
        if (input_gaps && random_percent(25)) begin
          cmd_in_valid = 1'b0;
          continue;
        end
        cmd_in_valid = 1'b1;
        cmd_in_data = words[index];
        count = in_transfers;
        presenting = 1'b1;
      end
      waited++;
      if (waited > 4000) fail($sformatf("word %0d of a command (%h) not accepted within 4000 pkt cycles", index, words[0]));
    end
    if (chain_armed) begin
      chain_armed = 1'b0;
      chain_pending = 1'b1;
      chain_guard = 1'b1;
      chain_count = in_transfers;
      chain_offered = chain_header;
      cmd_in_valid = 1'b1;
      cmd_in_data = chain_header;
      return;
    end
    cmd_in_valid = 1'b0;
    cmd_in_data = 16'(random_next());
  endtask

  // Wait for count response words; returns early on a packet reset
  task automatic wait_words(int count, int limit, output bit aborted);
    int waited;
    int resets;
    waited = 0;
    resets = pkt_reset_count;
    aborted = 1'b0;
    while (response_data.size() < count) begin
      @(negedge pkt_clk);
      if (pkt_reset_count != resets) begin
        aborted = 1'b1;
        return;
      end
      waited++;
      if (waited > limit) fail($sformatf("response word %0d not seen within %0d pkt cycles", response_data.size(), limit));
    end
  endtask

  // Command in two halves, so that requests are known before their answer
  int command_pkt_resets;
  int command_core_resets;

  task automatic command_send(logic [15:0] words [$], output bit aborted);
    while (expecting) @(negedge pkt_clk);
    if (pulse_armed) begin
      pkt_reset_cycles = 1;
      pkt_reset_ask = 1;
      @(pulse_offered);
    end
    response_data.delete();
    response_core.delete();
    response_pkt.delete();
    expecting = 1'b1;
    command_pkt_resets = pkt_reset_count;
    command_core_resets = core_reset_count;
    send_words(words, aborted);
    if (aborted) expecting = 1'b0;
  endtask

  task automatic command_receive(logic [15:0] first_word, int data_words, output logic [7:0] status);
    bit aborted;
    int limit;
    limit = (first_word[15:12] == 4'd4) ? 1400 : 400;
    status = STATUS_ABORTED;
    wait_words(1, limit, aborted);
    if (aborted) begin
      expecting = 1'b0;
      return;
    end
    if (response_data[0][15:8] !== {first_word[15:12], 4'h5}) begin
      fail($sformatf("status word %h for command header %h (expected opcode %0d and code 5)",
                     response_data[0], first_word, first_word[15:12]));
    end
    if (response_pkt[0] <= accepted_pkt[accepted_pkt.size() - 1]) begin
      fail($sformatf("status word %h came before the last word of command %h was accepted", response_data[0], first_word));
    end
    status = response_data[0][7:0];
    if (status == STATUS_OK && data_words > 0) begin
      wait_words(1 + data_words, 200, aborted);
      if (aborted) status = STATUS_ABORTED;
    end
    expecting = 1'b0;
    if (chain_guard && response_pkt.size() > 0) chain_release = response_pkt[response_pkt.size() - 1];
    chain_guard = 1'b0;
  endtask

  task automatic command(logic [15:0] words [$], int data_words, output logic [7:0] status);
    bit aborted;
    status = STATUS_ABORTED;
    command_send(words, aborted);
    if (!aborted) command_receive(words[0], data_words, status);
  endtask

  // First core edge after the last word of the command was accepted
  function automatic longint window_low();
    longint low;
    low = accepted_core[accepted_core.size() - 1] + 1;
    if (low - 12 <= pool.model_edge) fail("reference lag too short for a command window");
    return low;
  endfunction

  function automatic bit cut_by_reset();
    return core_reset_count != command_core_resets || pkt_reset_count != command_pkt_resets;
  endfunction

  function automatic void judge_status(logic [7:0] status, logic [7:0] expected, string name);
    if (status == expected) return;
    if (status == STATUS_RESET && core_reset_count != command_core_resets) return;
    if (status == STATUS_ABORTED && cut_by_reset()) return;
    fail($sformatf("%s: status 0x%02h, expected 0x%02h", name, status, expected));
  endfunction

  // Requests still open when a reset falls may or may not have executed
  function automatic void settle_open_requests(longint high);
    foreach (requests[i]) begin
      if (!requests[i].final_window) pool.settle(requests[i], high, 1'b1);
    end
  endfunction

  // Register write; LMS settings may take effect for any vector the window rule allows
  task automatic execute_write(int address, logic [31:0] value, logic [7:0] expected);
    logic [7:0]    status;
    logic [15:0]   words [$];
    longint        low;
    bit            aborted;
    bit            lms_setting;
    bit            valid_address;
    branch_request request;
    words = '{header(1, address), value[31:16], value[15:0]};
    command_send(words, aborted);
    if (aborted) begin
      judge_status(STATUS_ABORTED, expected, $sformatf("write of register 0x%02h", address));
      return;
    end
    valid_address = address <= ADDRESS_STATUS || (address >= 8'h11 && address <= 8'h17);
    lms_setting = address <= ADDRESS_OSTEP;
    request = null;
    if (valid_address) begin
      low = window_low() - (lms_setting ? 4 : 1);
      request = pool.add_request(REQUEST_REGISTER, address, value, 0, '0, low, low + 400, 1'b0);
    end
    command_receive(words[0], 0, status);
    judge_status(status, expected, $sformatf("write of register 0x%02h", address));
    if (request != null && status == STATUS_OK) begin
      pool.settle(request, response_core[0] + (lms_setting ? 8 : 1), 1'b0);
    end
    else if (request != null && !request.final_window) begin
      pool.settle(request, low + 400, 1'b1);
    end
  endtask

  task automatic execute_read(int address, output logic [31:0] value, input logic [7:0] expected);
    logic [7:0] status;
    value_check check;
    command('{header(2, address)}, 2, status);
    judge_status(status, expected, $sformatf("read of register 0x%02h", address));
    value = 'x;
    if (status != STATUS_OK) return;
    value = {response_data[1], response_data[2]};
    if (core_reset_count != command_core_resets) return;
    check = pool.add_check(CHECK_REGISTER, address, 0, value, '0, window_low() - 1, response_core[0] + 1,
                           $sformatf("read at pkt edge %0d", response_pkt[0]));
  endtask


  task automatic execute_load(int bin, word_t word, logic [7:0] expected, output logic [7:0] status);
    logic [255:0]  full;
    logic [15:0]   words [$];
    longint        low;
    bit            aborted;
    branch_request request;
    full = {4'(random_next()), word};
    words.push_back(header(3, bin));
    for (int i = 0; i < 16; i++) words.push_back(full[16*i +: 16]);
    command_send(words, aborted);
    status = STATUS_ABORTED;
    if (aborted) begin
      judge_status(STATUS_ABORTED, expected, $sformatf("load of bin %0d", bin));
      return;
    end
    request = null;
    if (bin < 128) begin
      low = window_low() - 1;
      request = pool.add_request(REQUEST_LOAD, 0, '0, bin, word, low, low + 400, 1'b0);
    end
    command_receive(words[0], 0, status);
    judge_status(status, expected, $sformatf("load of bin %0d", bin));
    if (request != null && status == STATUS_OK) pool.settle(request, response_core[0] + 1, 1'b0);
    else if (request != null && !request.final_window) pool.settle(request, low + 400, 1'b1);
  endtask

  // Readback; a timeout is judged against the stream that the bench drove
  task automatic execute_readback(int bin, output word_t word, output logic [7:0] status, input int expected);
    longint      low;
    longint      high;
    logic [255:0] full;
    value_check  check;
    status_event timeout_event;
    command('{header(4, bin)}, 16, status);
    word = 'x;
    if (bin > 127) begin
      judge_status(status, STATUS_ADDRESS, $sformatf("readback of bin %0d", bin));
      return;
    end
    if (expected >= 0) judge_status(status, 8'(expected), $sformatf("readback of bin %0d", bin));
    if (cut_by_reset()) return;
    low = window_low();
    high = response_core[0];
    if (status == STATUS_OK) begin
      for (int i = 0; i < 16; i++) full[16*i +: 16] = response_data[1 + i];
      if (full[255:252] !== 4'b0) fail($sformatf("readback of bin %0d: bits 255:252 read %b", bin, full[255:252]));
      word = full[251:0];
      if (high - low > TIMEOUT_CYCLES + 80) fail($sformatf("readback of bin %0d answered after %0d core cycles", bin, high - low));
      check = pool.add_check(CHECK_READBACK, 0, bin, '0, word, low - 1, high + 1,
                             $sformatf("readback at pkt edge %0d", response_pkt[0]));
    end
    else if (status == STATUS_TIMEOUT) begin
      if (high - low < TIMEOUT_CYCLES - 2 || high - low > TIMEOUT_CYCLES + 80) begin
        fail($sformatf("readback of bin %0d timed out after %0d core cycles", bin, high - low));
      end
      for (longint edge_at = low + 8; edge_at <= low + TIMEOUT_CYCLES - 24; edge_at++) begin
        if (servable(edge_at, bin)) begin
          fail($sformatf("readback of bin %0d timed out, but core edge %0d could serve it", bin, edge_at));
        end
      end
      timeout_event = new();
      timeout_event.mask = 4;
      timeout_event.low = low - 1;
      timeout_event.high = high + 1;
      status_events.push_back(timeout_event);
    end
    else begin
      fail($sformatf("readback of bin %0d: status 0x%02h", bin, status));
    end
  endtask


  // Raw words with one expected status and nothing else
  task automatic execute_raw(logic [15:0] words [$], logic [7:0] expected, string name);
    logic [7:0] status;
    command(words, 0, status);
    if (status !== expected) fail($sformatf("%s: status 0x%02h, expected 0x%02h", name, status, expected));
  endtask


  // ==========================================================================
  // Command engine (one process, so the command code is built once)
  // ==========================================================================

  localparam int ACTION_WRITE    = 0;
  localparam int ACTION_READ     = 1;
  localparam int ACTION_LOAD     = 2;
  localparam int ACTION_READBACK = 3;
  localparam int ACTION_RAW      = 4;
  localparam int ACTION_SEND     = 5;
  localparam int ACTION_DISCARD  = 6;

  class command_item;
    int          action;
    int          address;
    logic [31:0] value;
    word_t       word;
    logic [15:0] words [$];
    logic [7:0]  expected;
    int          expected_status;
    logic [7:0]  status;
    bit          aborted;
    bit          done;
    string       name;
    command_item chain;
  endclass

  command_item command_queue [$];
  bit          engine_busy = 1'b0;

  function automatic logic [15:0] first_word(command_item item);
    case (item.action)
      ACTION_WRITE:    return header(1, item.address);
      ACTION_READ:     return header(2, item.address);
      ACTION_LOAD:     return header(3, item.address);
      ACTION_READBACK: return header(4, item.address);
      default:         return item.words[0];
    endcase
  endfunction

  task automatic run_item(command_item item);
    logic [31:0] value;
    word_t       word;
    logic [7:0]  status;
    bit          aborted;
    case (item.action)
      ACTION_WRITE: execute_write(item.address, item.value, item.expected);
      ACTION_READ: begin
        execute_read(item.address, value, item.expected);
        item.value = value;
      end
      ACTION_LOAD: begin
        execute_load(item.address, item.word, item.expected, status);
        item.status = status;
      end
      ACTION_READBACK: begin
        execute_readback(item.address, word, status, item.expected_status);
        item.word = word;
        item.status = status;
      end
      ACTION_RAW: execute_raw(item.words, item.expected, item.name);
      default: begin
        while (expecting) @(negedge pkt_clk);
        response_data.delete();
        response_core.delete();
        response_pkt.delete();
        expecting = item.action == ACTION_SEND;
        send_words(item.words, aborted);
        item.aborted = aborted;
      end
    endcase
    if (verbose) begin
      $display("command %0d 0x%02h value %h status %h at core edge %0d", item.action, item.address,
               item.value, item.status, core_cycle);
    end
  endtask

  initial begin : command_engine
    command_item head;
    command_item item;
    forever begin
      while (command_queue.size() == 0) @(negedge pkt_clk);
      head = command_queue.pop_front();
      engine_busy = 1'b1;
      item = head;
      while (item != null) begin
        if (item.chain != null) begin
          chain_header = first_word(item.chain);
          chain_armed = 1'b1;
        end
        run_item(item);
        chain_armed = 1'b0;
        item = item.chain;
      end
      engine_busy = 1'b0;
      head.done = 1'b1;
    end
  end

  task automatic submit(command_item item);
    item.done = 1'b0;
    command_queue.push_back(item);
    while (!item.done) @(negedge pkt_clk);
  endtask

  task automatic wait_engine();
    while (engine_busy || command_queue.size() > 0) @(negedge pkt_clk);
  endtask

  task automatic write_register(int address, logic [31:0] value, logic [7:0] expected = STATUS_OK);
    command_item item;
    item = new();
    item.action = ACTION_WRITE;
    item.address = address;
    item.value = value;
    item.expected = expected;
    submit(item);
  endtask

  task automatic read_register(int address, output logic [31:0] value, input logic [7:0] expected = STATUS_OK);
    command_item item;
    item = new();
    item.action = ACTION_READ;
    item.address = address;
    item.expected = expected;
    submit(item);
    value = item.value;
  endtask

  task automatic expect_register(int address, logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) fail($sformatf("register 0x%02h read 0x%08h, expected 0x%08h", address, value, expected));
  endtask

  task automatic load_table(int bin, word_t word, logic [7:0] expected = STATUS_OK);
    command_item item;
    item = new();
    item.action = ACTION_LOAD;
    item.address = bin;
    item.word = word;
    item.expected = expected;
    submit(item);
  endtask

  task automatic readback(int bin, output word_t word, output logic [7:0] status, input int expected = -1);
    command_item item;
    item = new();
    item.action = ACTION_READBACK;
    item.address = bin;
    item.expected_status = expected;
    submit(item);
    word = item.word;
    status = item.status;
  endtask

  task automatic expect_readback(int bin, word_t expected);
    word_t      word;
    logic [7:0] status;
    readback(bin, word, status, STATUS_OK);
    if (word !== expected) fail($sformatf("readback of bin %0d: %h, expected %h", bin, word, expected));
  endtask

  task automatic any_readback(int bin);
    word_t      word;
    logic [7:0] status;
    readback(bin, word, status);
  endtask

  task automatic raw_command(logic [15:0] words [$], logic [7:0] expected, string name);
    command_item item;
    item = new();
    item.action = ACTION_RAW;
    item.words = words;
    item.expected = expected;
    item.name = name;
    submit(item);
  endtask

  function automatic command_item new_command(int action, int address, logic [31:0] value = '0, word_t word = '0);
    command_item item;
    item = new();
    item.action = action;
    item.address = address;
    item.value = value;
    item.word = word;
    item.expected = STATUS_OK;
    item.expected_status = -1;
    return item;
  endfunction

  // Words only; the caller cuts the command with a reset, or no answer may come
  task automatic send_only(logic [15:0] words [$], bit answer_allowed = 1'b1);
    command_item item;
    item = new();
    item.action = answer_allowed ? ACTION_SEND : ACTION_DISCARD;
    item.words = words;
    submit(item);
  endtask

  // ==========================================================================
  // Reset control
  // ==========================================================================

  task automatic core_reset(int cycles = CORE_RESET_MIN);
    int resets;
    resets = core_reset_count;
    core_reset_ask = cycles;
    while (core_reset_count == resets || core_pin_low) @(negedge core_clk);
  endtask

  task automatic pkt_reset();
    int resets;
    resets = pkt_reset_count;
    pkt_reset_ask = 1;
    while (pkt_reset_count == resets || pkt_pin_low) @(negedge pkt_clk);
  endtask

  // Packet reset with a register read waiting, so it goes in at the first edge allowed
  task automatic pkt_reset_then_read(int address, logic [31:0] expected);
    int resets;
    resets = pkt_reset_count;
    pkt_reset_ask = 1;
    while (pkt_reset_count == resets) @(negedge pkt_clk);
    expect_register(address, expected);
    if (accepted_pkt[0] != pkt_rise_edge + sync_lag()) begin
      fail($sformatf("header taken at pkt edge %0d, not at edge %0d, the first after pkt_rst_n rose and the reset ended",
                     accepted_pkt[0], pkt_rise_edge + sync_lag()));
    end
  endtask

  // One-cycle pulse on pkt_rst_n, sent by the command itself, whose header is offered as the pin rises
  task automatic pulse_then_command(command_item item);
    wait_engine();
    pulse_header = first_word(item);
    pulse_armed = 1'b1;
    submit(item);
  endtask

  task automatic both_resets();
    int resets;
    resets = core_reset_count;
    both_reset_ask = 1'b1;
    core_reset_ask = CORE_RESET_MIN;
    while (core_reset_count == resets || core_pin_low || pkt_pin_low) @(negedge core_clk);
  endtask

  // Wait until the core accepts vectors and the packet side can be used
  task automatic wait_ready();
    while (core_pin_low || pkt_pin_low) @(negedge core_clk);
    while (!core_settled()) @(negedge core_clk);
    pkt_cycles(4);
  endtask

  task automatic stream_drain();
    stream_mode = STREAM_IDLE;
    core_cycles(LATENCY + 12);
  endtask

  task automatic queue_vector(logic [95:0] vector, int gaps_after = 0);
    stream_queue.push_back({1'b1, vector});
    repeat (gaps_after) stream_queue.push_back({1'b0, 96'(random_next())});
  endtask

  task automatic run_queue();
    stream_mode = STREAM_QUEUE;
    while (stream_queue.size() > 0) @(negedge core_clk);
    core_cycles(LATENCY + 12);
    stream_mode = STREAM_IDLE;
  endtask

  // Stop the stimulus, let the reference catch up and report
  task automatic finish_test();
    value_check pending_check;
    stream_mode = STREAM_IDLE;
    core_cycles(40);
    if (expecting) fail("a command is still outstanding at the end of the run");
    model_running = 1'b0;
    for (longint e = pool.model_edge + 1; e <= core_cycle - LATENCY - 4; e++) advance_model(e);
    foreach (checks[i]) begin
      pending_check = checks[i];
      if (pending_check.high > pool.model_edge) fail($sformatf("check '%s' was never reached", pending_check.name));
    end
    if (outputs_seen == 0) fail("no output vector was seen");
    if (latency_low != latency_high) fail("latency was not constant");
    $display("reference: %0d outputs compared, at most %0d candidate states, %0d remain",
             pool.candidates[0].outputs_compared, pool.largest, pool.candidates.size());
    $display("FIGURE latency_cycles %0d", latency_high);
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Helpers for the runs
  // ==========================================================================

  // Constant vector with the given components (each a multiple of the lane sum rules)
  function automatic logic [95:0] constant_vector(longint x0, longint xk);
    eight_t component;
    component[0] = x0;
    for (int k = 1; k < 8; k++) component[k] = xk;
    return vector_from_components(component);
  endfunction

  function automatic void print_throughput(longint first_edge, longint last_edge, longint count);
    longint rate;
    rate = (1000 * count + (last_edge - first_edge + 1) / 2) / (last_edge - first_edge + 1);
    $display("FIGURE vectors_per_kcycle %0d", rate);
  endfunction

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    int    file;
    int    lines;
    string text;
    file = $fopen(workload_path, "r");
    if (file == 0) fail($sformatf("vector file %s not found", workload_path));
    lines = 0;
    while ($fgets(text, file) > 0) begin
      if (text.len() >= 48 && text.substr(0, 1) != "//") lines++;
    end
    $fclose(file);
    if (lines != WORKLOAD_SIZE) fail($sformatf("vector file %s holds %0d vectors, not %0d", workload_path, lines, WORKLOAD_SIZE));
    $readmemh(workload_path, workload_memory);
    wait_ready();
    write_register(ADDRESS_WSTEP, 8);
    write_register(ADDRESS_OSTEP, 3);
    write_register(ADDRESS_CONTROL, 0);
    core_cycles(4);
    file_index = 0;
    stream_mode = STREAM_FILE;
    while (file_index < WORKLOAD_SIZE) @(negedge core_clk);
    stream_drain();
    if (file_outputs != WORKLOAD_SIZE) fail($sformatf("%0d of %0d workload vectors came out", file_outputs, WORKLOAD_SIZE));
    print_throughput(first_file_output, last_file_output, file_outputs);
    finish_test();
  endtask

  // ==========================================================================
  // Run: cleared table passes every vector unchanged
  // ==========================================================================

  task automatic run_identity();
    wait_ready();
    expect_identity = 1'b1;
    expect_register(ADDRESS_CONTROL, 32'h1);
    expect_register(ADDRESS_WSTEP, 32'd10);
    expect_register(ADDRESS_OSTEP, 32'd4);
    expect_register(ADDRESS_STATUS, 32'h0);
    for (int k = 1; k <= 7; k++) expect_register(8'h10 + k, 32'h0);
    stream_gap = 30;
    stream_amplitude = 2047;
    stream_spread = 600;
    stream_mode = STREAM_RANDOM;
    expect_readback(0, '0);
    expect_readback(63, '0);
    stream_mode = STREAM_WAVE;
    stream_amplitude = 1900;
    stream_spread = 100;
    expect_readback(64, '0);
    expect_readback(127, '0);
    core_cycles(300);
    stream_mode = STREAM_FULL;
    stream_gap = 50;
    core_cycles(300);
    stream_mode = STREAM_RANDOM;
    stream_gap = 10;
    core_cycles(300);

    // Frozen table with full-range weights in every bin, long stream at the rounding edges
    stream_drain();
    expect_identity = 1'b0;
    for (int bin = 0; bin < 128; bin++) begin
      edge_table[bin] = random_word(131071);
      for (int k = 1; k < 8; k++) begin
        edge_wp[bin][k] = weight_p(edge_table[bin], k);
        edge_wd[bin][k] = weight_d(edge_table[bin], k);
      end
      load_table(bin, edge_table[bin]);
    end
    edge_offset[0] = 0;
    for (int k = 1; k < 8; k++) begin
      edge_offset[k] = random_range(-131072, 131071);
      write_register(8'h10 + k, 32'(edge_offset[k]));
    end
    expect_register(ADDRESS_CONTROL, 32'h1);
    stream_mode = STREAM_EDGE;
    core_cycles(EDGE_VECTORS);
    stream_drain();
    $display("edge stream: %0d of %0d vectors put a cancel sum at a rounding edge", edge_hits, EDGE_VECTORS);
    if (edge_hits < EDGE_VECTORS / 2) fail($sformatf("only %0d edge vectors found", edge_hits));
    finish_test();
  endtask

  // ==========================================================================
  // Run: loads and readbacks inside a continuous stream
  // ==========================================================================

  // Set where a pkt reset drops a readback that waits for its serving edge
  bit pkt_reset_drops = 1'b0;

  task automatic run_readback();
    int         load_bins [6] = '{3, 40, 63, 64, 90, 126};
    word_t      loaded [6];
    word_t      word;
    logic [7:0] status;
    logic [31:0] value;
    status_event timeout_event;
    string       outcome;
    wait_ready();
    stream_gap = 0;
    stream_amplitude = 1800;
    stream_spread = 150;
    stream_period = 48;
    stream_mode = STREAM_WAVE;
    core_cycles(20);
    measuring = 1'b1;

    // Loads and readbacks on an input that crosses zero
    foreach (load_bins[i]) begin
      loaded[i] = random_word(20000);
      load_table(load_bins[i], loaded[i]);
    end
    foreach (load_bins[i]) expect_readback(load_bins[i], loaded[i]);
    expect_readback(20, '0);
    expect_readback(100, '0);

    // Constant input in bank 1: own bin served, other bank served, other bin of bank 1 times out
    stream_constant = vector_in_bin(90, 200);
    stream_mode = STREAM_CONSTANT;
    core_cycles(12);
    expect_readback(90, loaded[4]);
    expect_readback(40, loaded[1]);
    readback(126, word, status, STATUS_TIMEOUT);
    expect_register(ADDRESS_STATUS, 32'h4);
    write_register(ADDRESS_STATUS, 32'h4);
    expect_register(ADDRESS_STATUS, 32'h0);

    // A readback that the core has started runs on through a pkt reset and times out,
    // although the next command names a bin that could be served. Where the pkt
    // reset drops the waiting readback, nothing of it remains and bit 2 stays clear.
    send_only('{header(4, 126)});
    timeout_event = new();
    timeout_event.mask = 4;
    timeout_event.low = core_cycle + 1;
    timeout_event.high = core_cycle + TIMEOUT_CYCLES + 40;
    if (!pkt_reset_drops) status_events.push_back(timeout_event);
    pkt_cycles(20);
    pkt_reset();
    expect_readback(3, loaded[0]);
    read_register(ADDRESS_STATUS, value);
    if (value[2] !== !pkt_reset_drops) begin
      outcome = pkt_reset_drops ? "was dropped" : "timed out";
      fail($sformatf("STATUS reads 0x%08h after a readback overtaken by a pkt reset %s", value, outcome));
    end
    write_register(ADDRESS_STATUS, 32'h4);
    expect_register(ADDRESS_STATUS, 32'h0);

    // Same while the bin adapts
    write_register(ADDRESS_WSTEP, 3);
    write_register(ADDRESS_OSTEP, 10);
    write_register(ADDRESS_CONTROL, 0);
    core_cycles(30);
    any_readback(90);
    expect_readback(3, loaded[0]);
    any_readback(90);

    // Constant input in bank 0
    stream_constant = vector_in_bin(40, 200);
    core_cycles(12);
    any_readback(40);
    any_readback(126);
    readback(3, word, status, STATUS_TIMEOUT);
    write_register(ADDRESS_CONTROL, 1);
    core_cycles(20);
    any_readback(40);
    any_readback(90);
    read_register(ADDRESS_STATUS, value);
    if (value[2] !== 1'b1) fail("STATUS bit 2 not set after a readback timeout");

    measuring = 1'b0;
    if (measured_outputs != measured_edges) begin
      fail($sformatf("%0d outputs in %0d cycles of a gapless stream", measured_outputs, measured_edges));
    end
    print_throughput(1, measured_edges, measured_outputs);
    finish_test();
  endtask

  // ==========================================================================
  // Run: forwarding, update base, step count, loads in mid-stream
  // ==========================================================================

  task automatic run_forwarding();
    int          bin_a;
    int          bin_b;
    int          bin_c;
    int          bin_k;
    logic [95:0] vector_k;
    word_t       word;
    word_t       load_word;
    logic [7:0]  status;
    longint      difference;

    wait_ready();
    bin_a = 40;
    bin_c = 41;
    bin_b = 90;
    load_table(bin_a, random_word(30000));
    load_table(bin_b, random_word(30000));
    load_table(bin_c, random_word(30000));
    write_register(ADDRESS_WSTEP, 3);
    write_register(ADDRESS_OSTEP, 9);
    write_register(ADDRESS_CONTROL, 0);

    // Every read-after-write distance, with gaps or other vectors between
    for (int kind = 0; kind < 3; kind++) begin
      for (int distance = 1; distance <= 9; distance++) begin
        queue_vector(vector_in_bin(bin_a, 300));
        for (int i = 1; i < distance; i++) begin
          if (kind == 0) stream_queue.push_back({1'b0, 96'(random_next())});
          else if (kind == 1) queue_vector(vector_in_bin(bin_c, 300));
          else queue_vector(vector_in_bin(bin_b, 300));
        end
        queue_vector(vector_in_bin(bin_a, 300), 2);
      end
    end
    for (int i = 0; i < 40; i++) queue_vector(vector_in_bin(random_percent(60) ? bin_a : bin_c, 300), random_percent(20) ? 1 : 0);
    for (int i = 0; i < 24; i++) queue_vector(vector_in_bin(bin_a, 300));
    run_queue();
    write_register(ADDRESS_CONTROL, 1);
    any_readback(bin_a);
    any_readback(bin_b);
    any_readback(bin_c);

    // Step count: 100 vectors of one bin with every error positive add exactly 100 steps
    vector_k = constant_vector(4096, 400);
    bin_k = bin_of(vector_k);
    load_table(bin_k, '0);
    for (int k = 1; k <= 7; k++) write_register(8'h10 + k, 0);
    write_register(ADDRESS_WSTEP, 8);
    write_register(ADDRESS_OSTEP, 4);
    for (int i = 0; i < 6; i++) queue_vector(vector_k);
    run_queue();
    write_register(ADDRESS_CONTROL, 0);
    for (int i = 0; i < 100; i++) queue_vector(vector_k);
    run_queue();
    write_register(ADDRESS_CONTROL, 1);
    readback(bin_k, word, status, STATUS_OK);
    for (int k = 1; k <= 7; k++) begin
      if (weight_p(word, k) != 100 * 16 || weight_d(word, k) != 0) begin
        fail($sformatf("bin %0d component %0d after 100 same-bin updates: wp %0d (%0d steps of 16), wd %0d",
                       bin_k, k, weight_p(word, k), weight_p(word, k) / 16, weight_d(word, k)));
      end
    end
    expect_register(8'h11, 32'd1600);
    $display("step count: bin %0d took %0d steps in 100 vectors", bin_k, weight_p(word, 1) / 16);

    // Loads in mid-stream with freeze clear; later words must descend from the load
    write_register(ADDRESS_WSTEP, 4);
    write_register(ADDRESS_CONTROL, 0);
    stream_constant = vector_k;
    stream_gap = 0;
    stream_mode = STREAM_CONSTANT;
    for (int round = 0; round < 4; round++) begin
      core_cycles(int'(random_range(10, 40)));
      pkt_cycles(int'(random_range(0, 3)));
      load_word = uniform_word(random_range(-40000, 40000) & ~longint'(255), 0);
      load_table(bin_k, load_word);
    end
    core_cycles(30);
    write_register(ADDRESS_CONTROL, 1);
    core_cycles(20);
    readback(bin_k, word, status, STATUS_OK);
    for (int k = 1; k <= 7; k++) begin
      difference = weight_p(word, k) - weight_p(load_word, k);
      if (difference % 256 != 0 || weight_d(word, k) != 0) begin
        fail($sformatf("bin %0d component %0d: wp %0d does not descend from the loaded %0d in steps of 256",
                       bin_k, k, weight_p(word, k), weight_p(load_word, k)));
      end
    end
    finish_test();
  endtask

  // ==========================================================================
  // Run: core reset alone in mid-traffic
  // ==========================================================================

  task automatic run_core_reset();
    longint      rise;
    int          transfers;
    wait_ready();
    load_table(50, random_word(40000));
    write_register(8'h12, 5000);
    write_register(ADDRESS_WSTEP, 5);
    write_register(ADDRESS_CONTROL, 0);
    stream_gap = 0;
    stream_amplitude = 1500;
    stream_spread = 300;
    stream_mode = STREAM_RANDOM;
    core_cycles(150);

    // Reset with a readback in flight and vectors on every cycle
    fork
      any_readback(50);
      begin
        pkt_cycles(int'(random_range(1, 6)));
        core_reset();
      end
    join
    rise = core_rise_edge;
    expect_identity = 1'b1;
    core_cycles(30);
    if (!trace_in_valid[int'(rise + 2) & TRACE_MASK] || trace_in_valid[int'(rise + 1) & TRACE_MASK]) begin
      fail("the stream did not test the first accepted cycle after the core reset");
    end
    wait_ready();
    expect_register(ADDRESS_CONTROL, 32'h1);
    expect_register(ADDRESS_WSTEP, 32'd10);
    expect_register(ADDRESS_OSTEP, 32'd4);
    expect_register(8'h12, 32'h0);
    expect_register(ADDRESS_STATUS, 32'h0);
    stream_gap = 50;
    expect_readback(50, '0);
    core_cycles(100);

    // Reset with the stream idle, then D0 of the first vector must be zero
    stream_drain();
    core_reset();
    wait_ready();
    expect_identity = 1'b0;
    load_table(60, uniform_word(0, 60000));
    queue_vector(vector_in_bin(60, 300), 3);
    queue_vector(vector_in_bin(60, 300), 3);
    identity_once = 1'b1;
    run_queue();
    if (identity_once) fail("no output for the first vector after the core reset");

    // Reset in each cycle of a load crossing; the load never survives the clear
    stream_gap = 20;
    stream_mode = STREAM_RANDOM;
    for (int delay = 0; delay < 12; delay++) begin
      fork
        load_table(70 + delay, random_word(40000));
        begin
          transfers = in_transfers;
          while (in_transfers < transfers + 17) @(negedge pkt_clk);
          pkt_cycles(delay);
          core_reset();
        end
      join
      wait_ready();
      expect_readback(70 + delay, '0);
    end

    // Reset from seven words before the end of a load until after its issue.
    // Words that wait for the reset to end are taken after it, and the load
    // then executes on the cleared table. A load taken whole before the pkt
    // side sees the reset is answered 0x05 or OK, and is lost in the clear.
    for (int delay = 0; delay < 30; delay++) begin
      command_item item;
      bit          late;
      item = new();
      item.action = ACTION_LOAD;
      item.address = 90 + delay;
      item.word = random_word(40000);
      item.expected = STATUS_OK;
      fork
        submit(item);
        begin
          transfers = in_transfers;
          while (in_transfers < transfers + 10) @(negedge pkt_clk);
          core_cycles(delay);
          core_reset();
          late = in_transfers < transfers + 17;
        end
      join
      if (late && item.status != STATUS_OK) begin
        fail($sformatf("load of bin %0d finished after the core reset with status 0x%02h", 90 + delay, item.status));
      end
      if (verbose) $display("core reset %0d cycles into the load tail: status %02h, words after the reset %0d",
                            delay, item.status, late);
      wait_ready();
      expect_readback(90 + delay, late ? item.word : '0);

      // The reference keeps one candidate state per edge of an open load
      // window, so each window is closed before the next load starts.
      core_cycles(420);
    end
    core_cycles(50);
    finish_test();
  endtask

  // ==========================================================================
  // Run: packet reset alone, at each payload word and in each cycle of a crossing
  // ==========================================================================

  task automatic run_pkt_reset();
    logic [15:0]   words [$];
    logic [255:0]  full;
    logic [31:0]   value;
    longint        low;
    branch_request request;

    wait_ready();
    write_register(ADDRESS_WSTEP, 6);
    write_register(ADDRESS_OSTEP, 8);
    write_register(ADDRESS_CONTROL, 0);
    stream_gap = 0;
    stream_amplitude = 1500;
    stream_spread = 300;
    stream_mode = STREAM_RANDOM;

    // A load cut after each payload word, then a command in the first cycle after the reset
    for (int sent = 0; sent < 16; sent++) begin
      full = {4'hf, random_word(60000)};
      words.delete();
      words.push_back(header(3, 77));
      for (int i = 0; i < 16; i++) words.push_back(full[16*i +: 16]);
      words = words[0:sent];
      send_only(words);
      pkt_cycles(int'(random_range(0, 2)));
      pkt_reset_then_read(ADDRESS_WSTEP, 32'd6);
    end

    // Freeze for the crossing cases, so offsets change only by the writes
    write_register(ADDRESS_CONTROL, 1);
    any_readback(77);
    for (int delay = 0; delay < 15; delay++) begin
      value = 32'(random_range(-120000, 120000));
      send_only('{header(1, 8'h13), value[31:16], value[15:0]});
      low = window_low() - 1;
      request = pool.add_request(REQUEST_REGISTER, 8'h13, value, 0, '0, low, low + 400, 1'b0);
      pkt_cycles(delay);
      if (response_data.size() > 0) begin
        if (response_data[0] !== 16'h1500) fail($sformatf("status %h for an offset write", response_data[0]));
        pool.settle(request, response_core[0] + 1, 1'b0);
      end
      pkt_reset();
      read_register(8'h13, value);
      core_cycles(int'(random_range(0, 5)));
    end

    // A readback cut in each cycle of its crossing and of its answer
    out_backpressure = 1'b1;
    for (int delay = 0; delay < 16; delay++) begin
      send_only('{header(4, 77)});
      pkt_cycles(delay);
      pkt_reset_then_read(ADDRESS_WSTEP, 32'd6);
    end
    out_backpressure = 1'b0;
    any_readback(77);
    finish_test();
  endtask

  // ==========================================================================
  // Run: both resets together from a busy state
  // ==========================================================================

  // An offset write into an adapting stream can leave states that no output tells apart
  bit offset_writes = 1'b1;

  task automatic random_command();
    int          choice;
    int          bin;
    int          address;
    logic [31:0] value;
    choice = int'(random_range(0, 9));
    bin = int'(random_range(0, 127));
    case (choice)
      0, 1: load_table(bin, random_word(int'(random_range(1000, 60000))));
      2, 3: any_readback(bin);
      4: begin
        address = 8'h11 + int'(random_range(0, 6));
        read_register(address, value);
      end
      5: read_register(int'(random_range(0, 3)), value);
      6: begin
        address = 8'h11 + int'(random_range(0, 6));
        if (offset_writes) write_register(address, 32'(random_range(-130000, 130000)));
        else read_register(address, value);
      end
      default: pkt_cycles(int'(random_range(1, 20)));
    endcase
  endtask

  bit traffic_on = 1'b0;

  task automatic run_both_resets();
    wait_ready();
    write_register(ADDRESS_WSTEP, int'(random_range(2, 8)));
    write_register(ADDRESS_OSTEP, int'(random_range(6, 12)));
    stream_gap = 10;
    stream_amplitude = 1800;
    stream_spread = 250;
    stream_mode = STREAM_RANDOM;
    input_gaps = 1'b1;
    out_backpressure = 1'b1;
    repeat (12) random_command();
    traffic_on = 1'b1;
    fork
      while (traffic_on) random_command();
      begin
        core_cycles(int'(random_range(20, 200)));
        while (!(engine_busy && expecting)) @(negedge core_clk);
        core_cycles(int'(random_range(0, 12)));
        traffic_on = 1'b0;
        both_resets();
      end
    join
    wait_engine();
    wait_ready();
    input_gaps = 1'b0;
    out_backpressure = 1'b0;
    expect_identity = 1'b1;
    core_cycles(LATENCY + 4);
    expect_register(ADDRESS_CONTROL, 32'h1);
    expect_register(ADDRESS_WSTEP, 32'd10);
    expect_register(ADDRESS_OSTEP, 32'd4);
    expect_register(ADDRESS_STATUS, 32'h0);
    for (int k = 1; k <= 7; k++) expect_register(8'h10 + k, 32'h0);
    stream_gap = 40;
    for (int i = 0; i < 6; i++) expect_readback(int'(random_range(0, 127)), '0);
    core_cycles(100);
    finish_test();
  endtask

  // ==========================================================================
  // Run: packet errors
  // ==========================================================================

  task automatic run_packet_errors();
    logic [15:0] words [$];
    word_t       kept;

    wait_ready();
    kept = random_word(50000);
    load_table(72, kept);
    stream_gap = 30;
    stream_mode = STREAM_RANDOM;

    // Bin above 127: the payload is consumed, one status, nothing changes
    words.delete();
    words.push_back(header(3, 200));
    for (int i = 0; i < 16; i++) words.push_back(16'(random_next()));
    raw_command(words, STATUS_ADDRESS, "load of bin 200");
    expect_readback(72, kept);
    raw_command('{header(4, 128)}, STATUS_ADDRESS, "readback of bin 128");
    raw_command('{header(4, 255)}, STATUS_ADDRESS, "readback of bin 255");

    // Bad register addresses
    raw_command('{header(1, 8'h04), 16'h0000, 16'h0003}, STATUS_ADDRESS, "write of address 0x04");
    raw_command('{header(1, 8'h10), 16'h0000, 16'h0100}, STATUS_ADDRESS, "write of address 0x10");
    raw_command('{header(1, 8'h18), 16'h0001, 16'h0000}, STATUS_ADDRESS, "write of address 0x18");
    raw_command('{header(1, 8'hff), 16'hffff, 16'hffff}, STATUS_ADDRESS, "write of address 0xff");
    raw_command('{header(2, 8'h04)}, STATUS_ADDRESS, "read of address 0x04");
    raw_command('{header(2, 8'h20)}, STATUS_ADDRESS, "read of address 0x20");
    expect_register(ADDRESS_CONTROL, 32'h1);
    expect_register(ADDRESS_WSTEP, 32'd10);
    for (int k = 1; k <= 7; k++) expect_register(8'h10 + k, 32'h0);

    // Bad header code: everything after it is swallowed until the packet reset
    for (int trial = 0; trial < 4; trial++) begin
      logic [3:0] code;
      code = (trial == 0) ? 4'h0 : (trial == 1) ? 4'h5 : (trial == 2) ? 4'hb : 4'hf;
      words = '{{4'h1, code, 8'h01}};
      raw_command(words, STATUS_CODE, $sformatf("header code %h", code));
      send_only('{header(1, 8'h01), 16'h0000, 16'h0002, header(2, 8'h01), header(4, 8'h05)}, 1'b0);
      pkt_cycles(40);
      pkt_reset_then_read(ADDRESS_WSTEP, 32'd10);
    end

    // Unknown opcodes with a good code
    for (int trial = 0; trial < 4; trial++) begin
      int opcode;
      opcode = (trial == 0) ? 0 : (trial == 1) ? 5 : (trial == 2) ? 9 : 15;
      raw_command('{header(opcode, 8'h01)}, STATUS_OPCODE, $sformatf("opcode %0d", opcode));
      send_only('{header(1, 8'h11), 16'h0000, 16'h0100, header(3, 8'h05), 16'h1234}, 1'b0);
      pkt_cycles(40);
      pkt_reset_then_read(8'h11, 32'h0);
    end
    expect_readback(5, '0);
    expect_readback(72, kept);
    finish_test();
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  task automatic run_registers();
    logic [31:0] value;
    command_item chain [6];
    logic [31:0] written;
    word_t       word;
    int          bin;
    eight_t      component;
    longint      limit;
    wait_ready();
    stream_gap = 0;
    stream_amplitude = 1800;
    stream_spread = 400;
    stream_mode = STREAM_RANDOM;

    // Commands back to back, each next header held valid through the response before it
    input_gaps = 1'b1;
    out_backpressure = 1'b1;
    for (int round = 0; round < 6; round++) begin
      bin = int'(random_range(0, 127));
      word = random_word(100000);
      written = 32'(random_range(-131072, 131071));
      chain[0] = new_command(ACTION_WRITE, 8'h14, written);
      chain[1] = new_command(ACTION_READ, 8'h14);
      chain[2] = new_command(ACTION_LOAD, bin, '0, word);
      chain[3] = new_command(ACTION_READBACK, bin);
      chain[4] = new_command(ACTION_WRITE, 8'h14, 32'(round));
      chain[5] = new_command(ACTION_READ, 8'h14);
      for (int i = 0; i < 5; i++) chain[i].chain = chain[i + 1];
      submit(chain[0]);
      if (chain[1].value !== written) fail($sformatf("chained read of OFFSET4: 0x%08h, written 0x%08h", chain[1].value, written));
      if (chain[3].status == STATUS_OK && chain[3].word !== word) begin
        fail($sformatf("chained readback of bin %0d: %h, loaded %h", bin, chain[3].word, word));
      end
      if (chain[5].value !== 32'(round)) fail($sformatf("chained read of OFFSET4: 0x%08h, written %0d", chain[5].value, round));
    end
    input_gaps = 1'b0;
    out_backpressure = 1'b0;
    if (chain_pairs != 30) fail($sformatf("%0d of 30 commands started from a held header", chain_pairs));

    // Widths, sign extension and unused bits
    write_register(8'h13, 32'(-40000));
    expect_register(8'h13, 32'hffff_63c0);
    write_register(8'h15, 32'h1235_5678);
    expect_register(8'h15, 32'h0001_5678);
    write_register(8'h16, 32'h0003_ffff);
    expect_register(8'h16, 32'hffff_ffff);
    write_register(8'h17, 32'h7ffe_0000);
    expect_register(8'h17, 32'hfffe_0000);
    write_register(8'h17, 32'h0);
    write_register(ADDRESS_CONTROL, 32'hffff_fffe);
    expect_register(ADDRESS_CONTROL, 32'h0);
    write_register(ADDRESS_CONTROL, 32'hffff_ffff);
    expect_register(ADDRESS_CONTROL, 32'h1);
    write_register(ADDRESS_WSTEP, 32'hffff_fff7);
    expect_register(ADDRESS_WSTEP, 32'd7);
    write_register(ADDRESS_OSTEP, 32'h0000_0010);
    expect_register(ADDRESS_OSTEP, 32'd0);
    expect_register(ADDRESS_STATUS, 32'h0);

    // Offsets adapting around zero, read as whole 32-bit values
    for (int k = 1; k <= 7; k++) write_register(8'h10 + k, 0);
    write_register(ADDRESS_OSTEP, 10);
    write_register(ADDRESS_WSTEP, 2);
    stream_bin_list = '{20, 100};
    stream_spread = 500;
    stream_mode = STREAM_BINS;
    write_register(ADDRESS_CONTROL, 0);
    for (int round = 0; round < 3; round++) begin
      for (int k = 1; k <= 7; k++) read_register(8'h10 + k, value);
    end

    // Freeze and step changes in mid-stream
    write_register(ADDRESS_CONTROL, 1);
    any_readback(20);
    any_readback(100);
    write_register(ADDRESS_WSTEP, 3);
    write_register(ADDRESS_CONTROL, 0);
    core_cycles(40);
    write_register(ADDRESS_OSTEP, 9);
    core_cycles(40);
    write_register(ADDRESS_WSTEP, 1);
    core_cycles(40);
    write_register(ADDRESS_CONTROL, 1);
    any_readback(20);
    any_readback(100);
    for (int k = 1; k <= 7; k++) read_register(8'h10 + k, value);

    // Offset saturation sets STATUS bit 1; a write of 0 keeps it, a write of 1 clears it
    stream_mode = STREAM_IDLE;
    core_cycles(20);
    write_register(ADDRESS_OSTEP, 15);
    write_register(8'h11, 32'(131071 - 10));
    stream_constant = constant_vector(0, 2000);
    for (int i = 0; i < 4; i++) queue_vector(stream_constant, 1);
    write_register(ADDRESS_CONTROL, 0);
    run_queue();
    write_register(ADDRESS_CONTROL, 1);
    expect_register(8'h11, 32'd131071);
    read_register(ADDRESS_STATUS, value);
    if (value[1] !== 1'b1) fail($sformatf("STATUS reads 0x%08h after an offset saturated", value));
    write_register(ADDRESS_STATUS, 32'h0);
    read_register(ADDRESS_STATUS, value);
    if (value[1] !== 1'b1) fail("a STATUS write of 0 cleared bit 1");
    write_register(ADDRESS_STATUS, 32'h2);
    expect_register(ADDRESS_STATUS, 32'h0);

    // Every offset saturates alone, upwards and downwards, with STATUS read and cleared between
    for (int k = 1; k < 8; k++) write_register(8'h10 + k, 0);
    load_table(64, '0);
    write_register(ADDRESS_WSTEP, 10);
    write_register(ADDRESS_OSTEP, 4);
    write_register(ADDRESS_CONTROL, 0);
    for (int k = 1; k < 8; k++) begin
      for (int up = 0; up < 2; up++) begin
        limit = up ? 131071 : -131072;
        for (int j = 0; j < 8; j++) component[j] = 0;
        component[k] = up ? 2000 : -2000;
        write_register(8'h10 + k, 32'(up ? limit - 16 : limit + 16));
        queue_vector(vector_from_components(component), 1);
        run_queue();
        expect_register(8'h10 + k, 32'(limit));
        expect_register(ADDRESS_STATUS, 32'h0);
        queue_vector(vector_from_components(component), 1);
        run_queue();
        expect_register(8'h10 + k, 32'(limit));
        read_register(ADDRESS_STATUS, value);
        if (value !== 32'h2) fail($sformatf("STATUS reads 0x%08h after offset %0d saturated %0swards", value, k, up ? "up" : "down"));
        write_register(ADDRESS_STATUS, 32'h2);
        expect_register(ADDRESS_STATUS, 32'h0);
        write_register(8'h10 + k, 0);
      end
    end
    write_register(ADDRESS_CONTROL, 1);
    finish_test();
  endtask

  // ==========================================================================
  // Run: saturation of outputs, weights and offsets
  // ==========================================================================

  task automatic run_saturation();
    logic [31:0] value;
    eight_t      lanes;
    logic [95:0] vector;
    word_t       slice_word;
    longint      high_x0;
    longint      weight_limit;
    longint      weight_start;
    wait_ready();

    // Extreme weights in every bin that a full-scale input reaches
    for (int positive = 0; positive <= 8; positive++) begin
      longint x0;
      x0 = 2047 * positive - 2048 * (8 - positive);
      load_table(bin_of_x0(x0), uniform_word(positive % 2 ? -131072 : 131071, positive % 3 ? 131071 : -131072));
    end
    stream_gap = 10;
    stream_mode = STREAM_FULL;
    core_cycles(400);
    if (clamp_high_lanes == 0 || clamp_low_lanes == 0) begin
      fail($sformatf("outputs did not reach both limits (%0d at 2047, %0d at -2048)", clamp_high_lanes, clamp_low_lanes));
    end
    expect_register(ADDRESS_STATUS, 32'h0);

    // Weights saturate with the largest step
    stream_mode = STREAM_IDLE;
    core_cycles(20);
    for (int m = 0; m < 8; m++) lanes[m] = (m < 4) ? 2047 : 0;
    vector = pack_lanes(lanes);
    load_table(bin_of(vector), '0);
    write_register(ADDRESS_WSTEP, 0);
    write_register(ADDRESS_OSTEP, 0);
    write_register(ADDRESS_CONTROL, 0);
    for (int i = 0; i < 40; i++) queue_vector(vector, i % 3);
    run_queue();
    read_register(ADDRESS_STATUS, value);
    if (value[0] !== 1'b1) fail($sformatf("STATUS reads 0x%08h after weights saturated", value));
    write_register(ADDRESS_CONTROL, 1);
    any_readback(bin_of(vector));
    write_register(ADDRESS_STATUS, 32'h7);
    expect_register(ADDRESS_STATUS, 32'h0);

    // Full-scale stream while adapting
    write_register(ADDRESS_WSTEP, 1);
    write_register(ADDRESS_OSTEP, 14);
    write_register(ADDRESS_CONTROL, 0);
    stream_gap = 0;
    stream_mode = STREAM_FULL;
    core_cycles(300);
    write_register(ADDRESS_CONTROL, 1);
    stream_mode = STREAM_IDLE;
    for (int k = 1; k <= 7; k++) read_register(8'h10 + k, value);
    read_register(ADDRESS_STATUS, value);

    // Cancel sum overflow, one slice at a time
    // Each slice k has its own pair of bins with both weights at -2^17 and
    // zeros elsewhere. A low vector, a high one and the low one again take
    // S[k] past both 19-bit limits from the X0 and D0 terms alone, whatever
    // the stream before has left.
    write_register(ADDRESS_CONTROL, 1);
    for (int k = 1; k <= 7; k++) write_register(8'h10 + k, 0);
    for (int k = 1; k <= 7; k++) begin
      slice_word = '0;
      slice_word[36*(k-1) +: 36] = {18'h2_0000, 18'h2_0000};
      load_table(k - 1, slice_word);
      load_table(128 - k, slice_word);
    end
    for (int k = 1; k <= 7; k++) begin
      high_x0 = 16376 - 256 * (k - 1);
      queue_vector(constant_vector(-high_x0, 0));
      queue_vector(constant_vector(high_x0, 0));
      queue_vector(constant_vector(-high_x0, 0));
    end
    run_queue();

    // Every weight field steps into both limits
    // In bin 64 the error sign follows X[k], which keeps the sign of D0,
    // and X0 is 248 or 0, so no update moves a field back and each one
    // overflows. The vector in bin 63 goes first to fix D0 of the next.
    write_register(ADDRESS_WSTEP, 0);
    write_register(ADDRESS_OSTEP, 0);
    for (int up = 1; up >= 0; up--) begin
      weight_limit = up ? 131071 : -131072;
      weight_start = up ? weight_limit - 1000 : weight_limit + 1000;
      load_table(64, uniform_word(weight_start, weight_start));
      write_register(ADDRESS_STATUS, 32'h7);
      write_register(ADDRESS_CONTROL, 0);
      queue_vector(constant_vector(-8, 0));
      for (int i = 0; i < 12; i++) begin
        queue_vector(constant_vector(248, up ? 1600 : -1600), i % 2);
        queue_vector(constant_vector(0, up ? -1600 : 1600));
      end
      run_queue();
      write_register(ADDRESS_CONTROL, 1);
      expect_register(ADDRESS_STATUS, 32'h1);
      expect_readback(64, uniform_word(weight_limit, weight_limit));
    end
    finish_test();
  endtask

  // ==========================================================================
  // Run: random traffic and commands
  // ==========================================================================

  task automatic run_random();
    int choice;
    wait_ready();
    input_gaps = 1'b1;
    out_backpressure = 1'b1;
    stream_amplitude = 1800;
    stream_spread = 300;
    write_register(ADDRESS_WSTEP, int'(random_range(1, 6)));
    write_register(ADDRESS_OSTEP, int'(random_range(8, 12)));
    for (int round = 0; round < 20; round++) begin
      // Settings change with the stream paused, so no vector sits in the window
      stream_mode = STREAM_IDLE;
      core_cycles(16);
      choice = int'(random_range(0, 3));
      offset_writes = choice == 0;
      write_register(ADDRESS_CONTROL, offset_writes ? 1 : 0);
      if (random_percent(50)) write_register(ADDRESS_WSTEP, int'(random_range(1, 6)));
      if (random_percent(50)) write_register(ADDRESS_OSTEP, int'(random_range(8, 12)));
      core_cycles(16);
      stream_gap = int'(random_range(0, 40));
      case (int'(random_range(0, 3)))
        0: stream_mode = STREAM_RANDOM;
        1: stream_mode = STREAM_WAVE;
        2: begin
          stream_bin_list = '{int'(random_range(0, 63)), int'(random_range(64, 127)), int'(random_range(0, 127))};
          stream_mode = STREAM_BINS;
        end
        default: begin
          stream_constant = vector_in_bin(int'(random_range(0, 127)), 300);
          stream_mode = STREAM_CONSTANT;
          stream_gap = int'(random_range(5, 40));
        end
      endcase
      repeat (int'(random_range(2, 5))) random_command();
      core_cycles(int'(random_range(0, 100)));
    end
    stream_mode = STREAM_IDLE;
    core_cycles(16);
    write_register(ADDRESS_CONTROL, 1);
    finish_test();
  endtask

  // ==========================================================================
  // Run: scan capture setting (test_mode 1, scan_en 0), resets straight from the pins
  // ==========================================================================

  task automatic adapt_on_bins(int bin_set [4], int cycles);
    for (int k = 1; k <= 7; k++) write_register(8'h10 + k, 32'(random_range(-20000, 20000)));
    write_register(ADDRESS_WSTEP, int'(random_range(3, 6)));
    write_register(ADDRESS_OSTEP, int'(random_range(8, 11)));
    write_register(ADDRESS_CONTROL, 0);
    stream_bin_list.delete();
    foreach (bin_set[i]) stream_bin_list.push_back(bin_set[i]);
    stream_spread = 300;
    stream_gap = 0;
    stream_mode = STREAM_BINS;
    core_cycles(cycles);
    stream_mode = STREAM_IDLE;
    core_cycles(16);
    write_register(ADDRESS_CONTROL, 1);
  endtask

  task automatic expect_cleared(int bin_set [4]);
    expect_register(ADDRESS_CONTROL, 32'h1);
    expect_register(ADDRESS_WSTEP, 32'd10);
    expect_register(ADDRESS_OSTEP, 32'd4);
    expect_register(ADDRESS_STATUS, 32'h0);
    for (int k = 1; k <= 7; k++) expect_register(8'h10 + k, 32'h0);
    foreach (bin_set[i]) expect_readback(bin_set[i], '0);
  endtask

  task automatic run_capture();
    int           bin_set [4] = '{12, 55, 70, 118};
    word_t        loaded [4];
    logic [15:0]  words [$];
    logic [255:0] full;
    longint       rise;
    command_item  item;

    wait_ready();
    foreach (bin_set[i]) begin
      loaded[i] = random_word(30000);
      load_table(bin_set[i], loaded[i]);
    end
    adapt_on_bins(bin_set, 300);

    // Core reset in a gapless stream. Outputs are judged from the first edge
    // after the pin falls, and the vector of the first edge after it rises is taken.
    stream_mode = STREAM_BINS;
    core_cycles(40);
    core_reset();
    rise = core_rise_edge;
    expect_identity = 1'b1;
    core_cycles(LATENCY + 20);
    if (!trace_in_valid[int'(rise) & TRACE_MASK] || trace_in_valid[int'(rise - 1) & TRACE_MASK]) begin
      fail("the stream did not offer a vector at the first edge after core_rst_n rose");
    end
    wait_ready();
    expect_cleared(bin_set);
    stream_drain();
    expect_identity = 1'b0;

    // Both resets together after a new load and adaptation
    foreach (bin_set[i]) load_table(bin_set[i], random_word(30000));
    adapt_on_bins(bin_set, 200);
    stream_mode = STREAM_BINS;
    core_cycles(20);
    both_resets();
    wait_ready();
    expect_identity = 1'b1;
    expect_cleared(bin_set);
    stream_drain();
    expect_identity = 1'b0;

    // Packet reset in the middle of a load; the next header goes in at the first edge after the rise
    foreach (bin_set[i]) load_table(bin_set[i], loaded[i]);
    stream_mode = STREAM_BINS;
    full = {4'h0, random_word(30000)};
    words.delete();
    words.push_back(header(3, bin_set[2]));
    for (int i = 0; i < 9; i++) words.push_back(full[16*i +: 16]);
    send_only(words);
    pkt_cycles(2);
    pkt_reset_then_read(ADDRESS_WSTEP, 32'd10);
    expect_readback(bin_set[2], loaded[2]);

    // One-cycle pulses, each after an odd count of commands since the last
    // reset. The pulse returns the request toggle to 0 while the synchronized
    // acknowledge still reads 1 for one more cycle, so a read or readback
    // taken at the rise waits for it in the issue state. A write or load gets
    // there after its payload, when the acknowledge has cleared. The pulse is
    // shorter than the minimum length, so only the order and values of the
    // answers are judged.
    write_register(8'h14, 32'(-5000));
    item = new_command(ACTION_READ, 8'h14);
    pulse_then_command(item);
    if (item.value !== 32'(-5000)) fail($sformatf("read of OFFSET4 after a pulse: 0x%08h, written 0x%08h", item.value, 32'(-5000)));
    item = new_command(ACTION_READBACK, bin_set[0]);
    pulse_then_command(item);
    if (item.status !== STATUS_OK || item.word !== loaded[0]) begin
      fail($sformatf("readback of bin %0d after a pulse: status 0x%02h, %h", bin_set[0], item.status, item.word));
    end
    item = new_command(ACTION_WRITE, 8'h14, 32'd777);
    pulse_then_command(item);
    item = new_command(ACTION_LOAD, bin_set[3], '0, full[251:0]);
    pulse_then_command(item);
    expect_register(8'h14, 32'd777);
    expect_readback(bin_set[3], full[251:0]);

    // Adaptation with the loaded words after all resets
    adapt_on_bins(bin_set, 200);
    finish_test();
  endtask

  // ==========================================================================
  // Runs: resets against a readback in the crossing
  // ==========================================================================

  localparam int CROSSING_BIN = 99;
  localparam int WAITING_BIN  = 100;

  // Word with no zero weight, so that a cleared word or that of another row shows
  function automatic word_t full_word(int magnitude);
    word_t word;
    bit    zero;
    do begin
      word = random_word(magnitude);
      zero = 1'b0;
      for (int k = 1; k <= 7; k++) zero |= weight_p(word, k) == 0 || weight_d(word, k) == 0;
    end while (zero);
    return word;
  endfunction

  // Core reset from the header of a readback until after its answer, at every
  // core edge up to 5 pkt_clk cycles after the edge that takes the header. The
  // answer is 0x05 with no data, or OK with the word loaded before the reset.
  // The second pass reads the bin's bank with the stream.
  task automatic core_reset_readback();
    word_t        loaded;
    logic [255:0] full;
    command_item  item;
    int           transfers;
    real          header_time;
    real          fall_offset;
    real          first_offset;
    int           answered_ok;
    int           answered_reset;
    int           steps;
    wait_ready();
    answered_ok = 0;
    answered_reset = 0;
    steps = 0;
    for (int pass = 0; pass < 2; pass++) begin
      fall_offset = 0.0;
      for (int delay = 0; fall_offset <= 5.0; delay++) begin
        loaded = full_word(60000);
        load_table(CROSSING_BIN, loaded);
        if (pass == 1) begin
          stream_bin_list = '{CROSSING_BIN, 70, 120};
          stream_spread = 200;
          stream_gap = 30;
          stream_mode = STREAM_BINS;
          core_cycles(20);
        end
        item = new_command(ACTION_READBACK, CROSSING_BIN);
        transfers = in_transfers;
        fork
          submit(item);
          begin
            wait (in_transfers != transfers);
            header_time = $realtime;
            core_cycles(delay);
            core_reset();
          end
        join
        fall_offset = (core_fall_time - header_time) / PKT_PERIOD;
        if (steps == 0) first_offset = fall_offset;
        steps++;
        if (verbose) $display("core_rst_n fell %0.2f pkt cycles after the header: status 0x%02h", fall_offset, item.status);
        if (item.status == STATUS_OK) begin
          for (int i = 0; i < 16; i++) full[16*i +: 16] = response_data[1 + i];
          if (full !== {4'h0, loaded}) begin
            fail($sformatf("readback of bin %0d answered OK with %h, loaded %h, core_rst_n fell %0.2f pkt cycles after the header",
                           CROSSING_BIN, full, loaded, fall_offset));
          end
          answered_ok++;
        end
        else if (item.status == STATUS_RESET) begin
          answered_reset++;
        end
        else begin
          fail($sformatf("readback of bin %0d answered 0x%02h, core_rst_n fell %0.2f pkt cycles after the header",
                         CROSSING_BIN, item.status, fall_offset));
        end
        stream_mode = STREAM_IDLE;
        wait_ready();
      end
    end
    $display("core reset against a readback: %0d falls from %0.2f to %0.2f pkt cycles after the header, %0d answered OK, %0d answered 0x05",
             steps, first_offset, fall_offset, answered_ok, answered_reset);
    if (answered_ok == 0 || answered_reset == 0) fail("the core resets did not reach both answers");
  endtask

  // Pkt reset 10 to 110 pkt_clk cycles after the header of a readback that no
  // edge can serve. The next command is answered within 16 pkt_clk cycles, and
  // the dropped readback never times out. The stream runs on through the final
  // wait, so that a readback left pending would time out rather than be served.
  task automatic pkt_reset_readback();
    logic [31:0] value;
    longint      answer;
    wait_ready();
    stream_bin_list = '{64, 90, WAITING_BIN - 1, WAITING_BIN + 1, 127};
    stream_spread = 200;
    stream_gap = 0;
    stream_mode = STREAM_BINS;
    core_cycles(20);
    for (int delay = 10; delay <= 110; delay += 4) begin
      send_only('{header(4, WAITING_BIN)});
      pkt_cycles(delay);
      pkt_reset();
      read_register(ADDRESS_CONTROL, value);
      answer = response_pkt[0] - accepted_pkt[accepted_pkt.size() - 1];
      if (verbose) $display("pkt reset %0d pkt cycles after the readback: CONTROL read answered after %0d pkt cycles", delay, answer);
      if (value !== 32'h1) fail($sformatf("CONTROL reads 0x%08h after a pkt reset dropped a readback", value));
      if (answer > 16) begin
        fail($sformatf("read of CONTROL answered %0d pkt cycles after its header, after a pkt reset %0d pkt cycles into a waiting readback",
                       answer, delay));
      end
    end
    pkt_cycles(700);
    expect_register(ADDRESS_STATUS, 32'h0);
    stream_mode = STREAM_IDLE;
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin : main
    test_name = "workload";
    seed = 1;
    workload_path = "tests/cases/workload.hex";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("workload=%s", workload_path));
    verbose = $test$plusargs("verbose");
    if (test_name == "capture") begin
      capture_mode = 1'b1;
      test_mode = 1'b1;
      scan_en = 1'b0;
    end
    random_seed(longint'(seed) * 1000003 + longint'(test_name.len()));
    for (int i = 0; i < TRACE_DEPTH; i++) begin
      trace_in_valid[i] = 1'b0;
      trace_bin[i] = -1;
      trace_out_check[i] = 1'b0;
      trace_file_check[i] = 1'b0;
    end
    $display("run %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
    case (test_name)
      "workload":      run_workload();
      "identity":      run_identity();
      "readback":      run_readback();
      "forwarding":    run_forwarding();
      "core_reset":    run_core_reset();
      "pkt_reset":     run_pkt_reset();
      "both_resets":   run_both_resets();
      "packet_errors": run_packet_errors();
      "registers":     run_registers();
      "saturation":    run_saturation();
      "random":        run_random();
      "capture":       run_capture();

      // Each sweep goes ahead of the run that it extends, so that a release
      // that adds them keeps its twelve runs
      "core_reset_readback": begin
        core_reset_readback();
        run_core_reset();
      end
      "pkt_reset_readback": begin
        pkt_reset_drops = 1'b1;
        pkt_reset_readback();
        run_readback();
      end
      default:         fail($sformatf("unknown run %s", test_name));
    endcase
  end

endmodule
