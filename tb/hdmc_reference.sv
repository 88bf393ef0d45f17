// ============================================================================
// hdmc_reference.sv : testbench reference model and trace store
// ============================================================================

package hdmc_reference;

  // ==========================================================================
  // Sizes and markers
  // ==========================================================================

  localparam int     TRACE_DEPTH = 4096;
  localparam int     TRACE_MASK  = TRACE_DEPTH - 1;
  localparam int     HISTORY     = 16;
  localparam int     HISTORY_MASK = HISTORY - 1;
  localparam longint NEVER       = -1;
  localparam longint FAR         = 64'h3fff_ffff_ffff_ffff;
  // Run random, seed 1, holds over 9,000 candidate states at once at 800 ps
  localparam int     MAX_CANDIDATES = 30000;

  localparam int REQUEST_REGISTER = 0;
  localparam int REQUEST_LOAD     = 1;

  localparam int CHECK_REGISTER = 0;
  localparam int CHECK_READBACK = 1;

  localparam int ADDRESS_CONTROL = 8'h00;
  localparam int ADDRESS_WSTEP   = 8'h01;
  localparam int ADDRESS_OSTEP   = 8'h02;
  localparam int ADDRESS_STATUS  = 8'h03;

  typedef logic [251:0] word_t;
  typedef longint       eight_t [8];

  // ==========================================================================
  // Trace of the core side, indexed by core edge
  // ==========================================================================

  // Vector captured at edge n (valid only when the core accepted it)
  bit          trace_in_valid  [TRACE_DEPTH];
  logic [95:0] trace_in_data   [TRACE_DEPTH];
  int          trace_bin       [TRACE_DEPTH];
  // Output launched at edge n, compared when trace_out_check is set
  bit          trace_out_check [TRACE_DEPTH];
  logic [95:0] trace_out_data  [TRACE_DEPTH];
  // Expected output from a vector file, indexed like the output trace
  bit          trace_file_check [TRACE_DEPTH];
  logic [95:0] trace_file_data  [TRACE_DEPTH];

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low  = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic bit negative_term(int k, int m);
    return 1'($countones(k & m) & 1);
  endfunction

  function automatic longint lane_of(logic [95:0] vector, int m);
    logic signed [11:0] value;
    value = vector[12*m +: 12];
    return longint'(value);
  endfunction

  function automatic void forward(input logic [95:0] vector, output eight_t component);
    for (int k = 0; k < 8; k++) begin
      component[k] = 0;
      for (int m = 0; m < 8; m++) begin
        if (negative_term(k, m)) component[k] -= lane_of(vector, m);
        else component[k] += lane_of(vector, m);
      end
    end
  endfunction

  function automatic longint x0_of(logic [95:0] vector);
    longint sum;
    sum = 0;
    for (int m = 0; m < 8; m++) sum += lane_of(vector, m);
    return sum;
  endfunction

  function automatic int bin_of_x0(longint x0);
    return int'((x0 + 16384) >>> 8);
  endfunction

  function automatic int bin_of(logic [95:0] vector);
    return bin_of_x0(x0_of(vector));
  endfunction

  function automatic longint weight_p(word_t word, int k);
    logic signed [17:0] value;
    value = word[36*(k-1) +: 18];
    return longint'(value);
  endfunction

  function automatic longint weight_d(word_t word, int k);
    logic signed [17:0] value;
    value = word[36*(k-1)+18 +: 18];
    return longint'(value);
  endfunction

  function automatic word_t uniform_word(longint wp, longint wd);
    word_t word;
    for (int k = 1; k <= 7; k++) begin
      word[36*(k-1) +: 18]    = 18'(wp);
      word[36*(k-1)+18 +: 18] = 18'(wd);
    end
    return word;
  endfunction

  // ==========================================================================
  // Stimulus helpers (class methods, so the simulator keeps them as calls)
  // ==========================================================================

  class stimulus;

    static longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

    // Random numbers (xorshift64*)
    static function void random_seed(longint unsigned seed);
      random_state = seed * 64'h2545_f491_4f6c_dd1d + 64'h9e37_79b9_7f4a_7c15;
      if (random_state == 0) random_state = 1;
    endfunction

    static function longint unsigned random_next();
      random_state ^= random_state >> 12;
      random_state ^= random_state << 25;
      random_state ^= random_state >> 27;
      return random_state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    // Uniform in [low, high]
    static function longint random_range(longint low, longint high);
      longint unsigned span;
      span = longint'(high - low + 1);
      return low + longint'((random_next() >> 8) % span);
    endfunction

    static function bit random_percent(int percent);
      return random_range(0, 99) < percent;
    endfunction

    static function word_t random_word(int magnitude);
      word_t word;
      for (int k = 1; k <= 7; k++) begin
        word[36*(k-1) +: 18]    = 18'(random_range(-magnitude, magnitude));
        word[36*(k-1)+18 +: 18] = 18'(random_range(-magnitude, magnitude));
      end
      return word;
    endfunction

    // Vector with the given lanes, clamped to 12 bits
    static function logic [95:0] pack_lanes(eight_t lanes);
      logic [95:0] vector;
      for (int m = 0; m < 8; m++) vector[12*m +: 12] = 12'(saturate(lanes[m], 12));
      return vector;
    endfunction

    // Vector whose X0 equals x0, with random spread between the lanes
    static function logic [95:0] vector_for_x0(longint x0, int spread);
      eight_t lanes;
      longint base;
      longint delta;
      int     i;
      int     j;
      if (x0 > 16376) x0 = 16376;
      if (x0 < -16384) x0 = -16384;
      base = x0 >>> 3;
      for (int m = 0; m < 8; m++) lanes[m] = base + ((m < (x0 - 8 * base)) ? 1 : 0);
      for (int n = 0; n < 12; n++) begin
        i = int'(random_range(0, 7));
        j = int'(random_range(0, 7));
        delta = random_range(-spread, spread);
        if (i != j && lanes[i] + delta <= 2047 && lanes[i] + delta >= -2048 &&
            lanes[j] - delta <= 2047 && lanes[j] - delta >= -2048) begin
          lanes[i] += delta;
          lanes[j] -= delta;
        end
      end
      return pack_lanes(lanes);
    endfunction

    static function logic [95:0] vector_in_bin(int bin, int spread);
      return vector_for_x0(longint'(bin) * 256 - 16384 + random_range(0, 255), spread);
    endfunction

    // Vector from the eight components (inverse transform, must divide exactly)
    static function logic [95:0] vector_from_components(eight_t component);
      eight_t lanes;
      for (int m = 0; m < 8; m++) begin
        lanes[m] = 0;
        for (int k = 0; k < 8; k++) begin
          if (negative_term(k, m)) lanes[m] -= component[k];
          else lanes[m] += component[k];
        end
        lanes[m] = lanes[m] / 8;
      end
      return pack_lanes(lanes);
    endfunction


  endclass

  function automatic void random_seed(longint unsigned seed);
    stimulus::random_seed(seed);
  endfunction

  function automatic longint unsigned random_next();
    return stimulus::random_next();
  endfunction

  function automatic longint random_range(longint low, longint high);
    return stimulus::random_range(low, high);
  endfunction

  function automatic bit random_percent(int percent);
    return stimulus::random_percent(percent);
  endfunction

  function automatic word_t random_word(int magnitude);
    return stimulus::random_word(magnitude);
  endfunction

  function automatic logic [95:0] pack_lanes(eight_t lanes);
    return stimulus::pack_lanes(lanes);
  endfunction

  function automatic logic [95:0] vector_for_x0(longint x0, int spread);
    return stimulus::vector_for_x0(x0, spread);
  endfunction

  function automatic logic [95:0] vector_in_bin(int bin, int spread);
    return stimulus::vector_in_bin(bin, spread);
  endfunction

  function automatic logic [95:0] vector_from_components(eight_t component);
    return stimulus::vector_from_components(component);
  endfunction

  function automatic longint word_hash(int bin, word_t word);
    longint unsigned hash;
    hash = 64'hcbf2_9ce4_8422_2325 ^ longint'(bin);
    for (int i = 0; i < 4; i++) begin
      hash ^= 64'(word >> (64 * i));
      hash *= 64'h0000_0100_0000_01b3;
      hash ^= hash >> 29;
    end
    return longint'(hash);
  endfunction

  function automatic longint mix(longint hash, longint value);
    longint unsigned result;
    result = longint'(hash) ^ longint'(value);
    result *= 64'h0000_0100_0000_01b3;
    result ^= result >> 31;
    return longint'(result);
  endfunction

  // ==========================================================================
  // Requests whose core edge is not known (register writes and loads)
  // ==========================================================================

  class branch_request;
    int     id;
    int     kind;
    int     address;
    logic [31:0] data;
    int     bin;
    word_t  word;
    longint low;
    longint high;
    bit     final_window;
    bit     may_drop;
    bit     spawned;
  endclass

  // ==========================================================================
  // Value checks over a window of core edges (register reads, readbacks)
  // ==========================================================================

  class value_check;
    int          id;
    int          kind;
    int          address;
    int          bin;
    logic [31:0] value;
    word_t       word;
    longint      low;
    longint      high;
    string       name;
  endclass

  // Sticky status bit set somewhere in [low, high] (readback timeout)
  class status_event;
    int     mask;
    longint low;
    longint high;
  endclass

  branch_request requests [$];
  value_check    checks   [$];
  status_event   status_events [$];
  longint        reinit_edges  [$];

  function automatic bit servable(longint serve_edge, int bin);
    int stream_bin;
    if (serve_edge < 2) return 1'b1;
    stream_bin = trace_bin[(serve_edge - 2) & TRACE_MASK];
    if (stream_bin < 0) return 1'b1;
    if ((stream_bin >> 6) != (bin >> 6)) return 1'b1;
    return stream_bin == bin;
  endfunction

  // ==========================================================================
  // One candidate state of the core (registers, table, pipeline)
  // ==========================================================================

  class hdmc_model;

    // Registers
    bit          freeze;
    int          wstep;
    int          ostep;
    longint      offset [8];
    bit   [2:0]  status_may;
    longint      status_sure [3];

    // Table (newest word of every bin) and its hash
    word_t       table_word [128];
    longint      table_hash;

    // Table slots of the last vectors, with the word they replaced
    longint      newest_slot;
    bit          slot_valid [HISTORY];
    int          slot_bin   [HISTORY];
    word_t       slot_old   [HISTORY];

    // Vector records from the cancel stage
    bit          record_valid    [HISTORY];
    int          record_bin      [HISTORY];
    longint      record_x0       [HISTORY];
    longint      record_d0       [HISTORY];
    bit   [7:1]  record_negative [HISTORY];
    int          record_wstep    [HISTORY];

    // First difference
    longint      previous_x0;
    bit          first;

    // Chosen edge of every request, matched checks
    longint      choice  [int];
    bit          matched [int];

    // Outcome
    bit          alive;
    string       death;
    longint      signature;
    int          outputs_compared;

    function new();
      reinit();
      alive = 1'b1;
      death = "";
      outputs_compared = 0;
    endfunction

    function void reinit();
      freeze = 1'b1;
      wstep  = 10;
      ostep  = 4;
      for (int k = 0; k < 8; k++) offset[k] = 0;
      status_may = '0;
      for (int b = 0; b < 3; b++) status_sure[b] = FAR;
      table_hash = 0;
      for (int bin = 0; bin < 128; bin++) begin
        table_word[bin] = '0;
        table_hash += word_hash(bin, '0);
      end
      for (int i = 0; i < HISTORY; i++) begin
        slot_valid[i]   = 1'b0;
        record_valid[i] = 1'b0;
      end
      newest_slot = -1000;
      previous_x0 = 0;
      first = 1'b1;
    endfunction

    function hdmc_model copy();
      hdmc_model other;
      other = new();
      other.freeze = freeze;
      other.wstep = wstep;
      other.ostep = ostep;
      other.offset = offset;
      other.status_may = status_may;
      other.status_sure = status_sure;
      other.table_word = table_word;
      other.table_hash = table_hash;
      other.newest_slot = newest_slot;
      other.slot_valid = slot_valid;
      other.slot_bin = slot_bin;
      other.slot_old = slot_old;
      other.record_valid = record_valid;
      other.record_bin = record_bin;
      other.record_x0 = record_x0;
      other.record_d0 = record_d0;
      other.record_negative = record_negative;
      other.record_wstep = record_wstep;
      other.previous_x0 = previous_x0;
      other.first = first;
      other.choice = choice;
      other.matched = matched;
      other.alive = alive;
      other.death = death;
      other.outputs_compared = outputs_compared;
      return other;
    endfunction

    // Word of a bin including only the slots up to and including the given one
    function word_t word_upto(int bin, longint last_slot);
      word_t word;
      word = table_word[bin];
      for (longint slot = newest_slot; slot > last_slot && slot > newest_slot - HISTORY; slot--) begin
        if (slot_valid[int'(slot) & HISTORY_MASK] && slot_bin[int'(slot) & HISTORY_MASK] == bin) begin
          word = slot_old[int'(slot) & HISTORY_MASK];
        end
      end
      return word;
    endfunction

    function void put_slot(longint slot, bit valid, int bin, word_t word);
      int index;
      index = int'(slot) & HISTORY_MASK;
      newest_slot = slot;
      slot_valid[index] = valid;
      if (valid) begin
        slot_bin[index] = bin;
        slot_old[index] = table_word[bin];
        table_hash = table_hash - word_hash(bin, table_word[bin]) + word_hash(bin, word);
        table_word[bin] = word;
      end
    endfunction

    function void set_status(int bit_index, longint sure_at);
      status_may[bit_index] = 1'b1;
      if (sure_at < status_sure[bit_index]) status_sure[bit_index] = sure_at;
    endfunction

    function logic [31:0] register_value(int address);
      case (address)
        ADDRESS_CONTROL: return {31'b0, freeze};
        ADDRESS_WSTEP:   return 32'(wstep);
        ADDRESS_OSTEP:   return 32'(ostep);
        default: begin
          if (address >= 8'h11 && address <= 8'h17) return 32'(offset[address - 8'h10]);
          return 32'hxxxx_xxxx;
        end
      endcase
    endfunction

    function bit register_matches(int address, logic [31:0] value, longint edge_at);
      bit sure;
      if (address == ADDRESS_STATUS) begin
        if (value[31:3] != 0) return 1'b0;
        for (int b = 0; b < 3; b++) begin
          sure = edge_at >= status_sure[b];
          if (value[b] && !status_may[b]) return 1'b0;
          if (!value[b] && sure) return 1'b0;
        end
        return 1'b1;
      end
      return register_value(address) === value;
    endfunction

    function void write_register(int address, logic [31:0] data);
      logic signed [17:0] value;
      case (address)
        ADDRESS_CONTROL: freeze = data[0];
        ADDRESS_WSTEP:   wstep = int'(data[3:0]);
        ADDRESS_OSTEP:   ostep = int'(data[3:0]);
        ADDRESS_STATUS: begin
          for (int b = 0; b < 3; b++) begin
            if (data[b]) begin
              status_may[b] = 1'b0;
              status_sure[b] = FAR;
            end
          end
        end
        default: begin
          value = data[17:0];
          offset[address - 8'h10] = longint'(value);
        end
      endcase
    endfunction

    function void kill(string reason);
      if (alive) begin
        alive = 1'b0;
        death = reason;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Everything that happens at core edge e
    // ------------------------------------------------------------------------
    function void step(longint e);
      longint      vector_e7;
      longint      vector_e5;
      int          index;
      bit          load_here;
      int          load_bin;
      word_t       load_word;
      bit   [7:1]  offset_written;
      word_t       base;
      word_t       update;
      longint      value;
      longint      gp;
      longint      gd;
      longint      sign;
      bit          weight_clamped;
      bit          offset_clamped;
      eight_t      component;
      longint      d0;
      longint      x0;
      int          bin;
      word_t       weights;
      longint      y [8];
      longint      s;
      longint      t;
      logic [95:0] predicted;
      logic [95:0] observed;
      bit   [7:1]  negative;
      branch_request request;
      value_check    check;

      if (!alive) return;

      // Core reset re-initialises everything
      foreach (reinit_edges[i]) begin
        if (reinit_edges[i] == e) reinit();
      end

      // Requests that land on this edge
      load_here = 1'b0;
      load_bin = 0;
      load_word = '0;
      offset_written = '0;
      foreach (requests[i]) begin
        request = requests[i];
        if (request.spawned && choice.exists(request.id) && choice[request.id] == e) begin
          if (request.kind == REQUEST_LOAD) begin
            load_here = 1'b1;
            load_bin = request.bin;
            load_word = request.word;
          end
          else if (request.address >= 8'h11 && request.address <= 8'h17) begin
            offset_written[request.address - 8'h10] = 1'b1;
          end
        end
      end

      // E7 of vector e-7: offsets and table slot
      vector_e7 = e - 7;
      index = int'(vector_e7) & HISTORY_MASK;
      weight_clamped = 1'b0;
      offset_clamped = 1'b0;
      if (record_valid[index] && !freeze) begin
        for (int k = 1; k <= 7; k++) begin
          if (!offset_written[k]) begin
            sign = record_negative[index][k] ? -1 : 1;
            value = offset[k] + sign * (longint'(1) <<< ostep);
            offset[k] = saturate(value, 18);
            if (offset[k] != value) offset_clamped = 1'b1;
          end
        end
      end
      if (load_here) begin
        put_slot(vector_e7, 1'b1, load_bin, load_word);
      end
      else if (record_valid[index] && !freeze) begin
        bin = record_bin[index];
        base = table_word[bin];
        update = base;
        gp = record_x0[index] >>> record_wstep[index];
        gd = record_d0[index] >>> record_wstep[index];
        for (int k = 1; k <= 7; k++) begin
          sign = record_negative[index][k] ? -1 : 1;
          value = weight_p(base, k) + sign * gp;
          if (saturate(value, 18) != value) weight_clamped = 1'b1;
          update[36*(k-1) +: 18] = 18'(saturate(value, 18));
          value = weight_d(base, k) + sign * gd;
          if (saturate(value, 18) != value) weight_clamped = 1'b1;
          update[36*(k-1)+18 +: 18] = 18'(saturate(value, 18));
        end
        put_slot(vector_e7, 1'b1, bin, update);
      end
      else begin
        put_slot(vector_e7, 1'b0, 0, '0);
      end
      if (weight_clamped) set_status(0, e + 2);
      if (offset_clamped) set_status(1, e + 2);

      // Step magnitudes of vector e-6 take WSTEP at its E6 edge, before this edge's writes
      record_wstep[int'(e - 6) & HISTORY_MASK] = wstep;

      // Register writes at this edge (after the LMS step, so a write wins)
      foreach (requests[i]) begin
        request = requests[i];
        if (request.spawned && request.kind == REQUEST_REGISTER && choice.exists(request.id) &&
            choice[request.id] == e) begin
          write_register(request.address, request.data);
        end
      end

      // Readback timeouts
      foreach (status_events[i]) begin
        if (status_events[i].low == e) set_status(2, status_events[i].high);
      end

      // Cancel stage of vector e-5 (its E6 sees the offsets after this edge)
      vector_e5 = e - 5;
      index = int'(vector_e5) & HISTORY_MASK;
      if (vector_e5 >= 0 && trace_in_valid[int'(vector_e5) & TRACE_MASK]) begin
        forward(trace_in_data[int'(vector_e5) & TRACE_MASK], component);
        x0 = component[0];
        bin = bin_of_x0(x0);
        d0 = first ? 0 : x0 - previous_x0;
        previous_x0 = x0;
        first = 1'b0;
        weights = word_upto(bin, vector_e5 - 5);
        y[0] = x0 * 8;
        for (int k = 1; k <= 7; k++) begin
          s = component[k] * 131072 - weight_p(weights, k) * x0 - weight_d(weights, k) * d0 - offset[k] * 512;
          y[k] = saturate(s >>> 14, 19);
          negative[k] = y[k] < 0;
        end
        for (int m = 0; m < 8; m++) begin
          t = 0;
          for (int k = 0; k < 8; k++) begin
            if (negative_term(k, m)) t -= y[k];
            else t += y[k];
          end
          predicted[12*m +: 12] = 12'(saturate((t + 32) >>> 6, 12));
        end
        record_valid[index] = 1'b1;
        record_bin[index] = bin;
        record_x0[index] = x0;
        record_d0[index] = d0;
        record_negative[index] = negative;
        if (trace_out_check[int'(vector_e5 + 9) & TRACE_MASK]) begin
          observed = trace_out_data[int'(vector_e5 + 9) & TRACE_MASK];
          outputs_compared++;
          if (observed !== predicted) begin
            kill($sformatf("output at edge %0d (input edge %0d, bin %0d): expected %h, got %h",
                           vector_e5 + 9, vector_e5, bin, predicted, observed));
          end
        end
      end
      else begin
        record_valid[index] = 1'b0;
      end

      // Value checks over their windows
      foreach (checks[i]) begin
        check = checks[i];
        if (e >= check.low && e <= check.high) begin
          if (!matched.exists(check.id)) matched[check.id] = 1'b0;
          if (check.kind == CHECK_REGISTER) begin
            if (register_matches(check.address, check.value, e)) matched[check.id] = 1'b1;
          end
          else if (servable(e - 1, check.bin)) begin
            if (word_upto(check.bin, e - 8) === check.word) matched[check.id] = 1'b1;
          end
          if (e == check.high && !matched[check.id]) begin
            if (check.kind == CHECK_REGISTER) begin
              kill($sformatf("%s: register 0x%02h read 0x%08h, held 0x%08h in edges %0d..%0d",
                             check.name, check.address, check.value, register_value(check.address),
                             check.low, check.high));
            end
            else begin
              kill($sformatf("%s: readback of bin %0d returned %h, table held %h in edges %0d..%0d",
                             check.name, check.bin, check.word, word_upto(check.bin, e - 8),
                             check.low, check.high));
            end
          end
        end
      end
    endfunction

    function void update_signature(longint e);
      longint hash;
      int     index;
      hash = table_hash;
      hash = mix(hash, longint'(freeze));
      hash = mix(hash, longint'(wstep));
      hash = mix(hash, longint'(ostep));
      for (int k = 1; k <= 7; k++) hash = mix(hash, offset[k]);
      hash = mix(hash, longint'(status_may));
      for (int b = 0; b < 3; b++) hash = mix(hash, status_sure[b]);
      for (longint slot = newest_slot; slot > newest_slot - 6; slot--) begin
        index = int'(slot) & HISTORY_MASK;
        hash = mix(hash, longint'(slot_valid[index]));
        if (slot_valid[index]) hash = mix(hash, word_hash(slot_bin[index], slot_old[index]));
      end
      for (longint vector = e - 5; vector > e - 8; vector--) begin
        index = int'(vector) & HISTORY_MASK;
        hash = mix(hash, longint'(record_valid[index]));
        if (record_valid[index]) begin
          hash = mix(hash, longint'(record_bin[index]));
          hash = mix(hash, record_x0[index]);
          hash = mix(hash, record_d0[index]);
          hash = mix(hash, longint'(record_negative[index]));
          if (vector < e - 5) hash = mix(hash, longint'(record_wstep[index]));
        end
      end
      hash = mix(hash, previous_x0);
      hash = mix(hash, longint'(first));
      foreach (requests[i]) begin
        if (requests[i].spawned && choice.exists(requests[i].id) && choice[requests[i].id] > e) begin
          hash = mix(hash, longint'(requests[i].id));
          hash = mix(hash, choice[requests[i].id]);
        end
      end
      foreach (checks[i]) begin
        if (e >= checks[i].low - 1 && e < checks[i].high && matched.exists(checks[i].id)) begin
          hash = mix(hash, longint'(checks[i].id) * 2 + longint'(matched[checks[i].id]));
        end
      end
      signature = hash;
    endfunction

  endclass

  // ==========================================================================
  // Pool of candidate states
  // ==========================================================================

  class candidate_pool;

    hdmc_model candidates [$];
    longint    model_edge;
    int        next_request;
    int        next_check;
    int        largest;
    string     last_death;

    function new();
      hdmc_model first_model;
      first_model = new();
      candidates.push_back(first_model);
      model_edge = 0;
      next_request = 0;
      next_check = 0;
      largest = 1;
      last_death = "";
    endfunction

    function branch_request add_request(int kind, int address, logic [31:0] data, int bin, word_t word,
                                        longint low, longint high, bit final_window);
      branch_request request;
      request = new();
      request.id = next_request++;
      request.kind = kind;
      request.address = address;
      request.data = data;
      request.bin = bin;
      request.word = word;
      request.low = low;
      request.high = high;
      request.final_window = final_window;
      request.may_drop = 1'b0;
      request.spawned = 1'b0;
      requests.push_back(request);
      return request;
    endfunction

    function value_check add_check(int kind, int address, int bin, logic [31:0] value, word_t word,
                                   longint low, longint high, string name);
      value_check check;
      check = new();
      check.id = next_check++;
      check.kind = kind;
      check.address = address;
      check.bin = bin;
      check.value = value;
      check.word = word;
      check.low = low;
      check.high = high;
      check.name = name;
      checks.push_back(check);
      return check;
    endfunction

    // Close a request's window once its response (or a reset) fixes it
    function void settle(branch_request request, longint high, bit may_drop);
      hdmc_model kept [$];
      if (request.final_window) begin
        if (high < request.high) request.high = high;
        request.may_drop = request.may_drop && may_drop;
      end
      else begin
        request.high = high;
        request.may_drop = may_drop;
      end
      request.final_window = 1'b1;
      high = request.high;
      may_drop = request.may_drop;
      if (!request.spawned) return;
      foreach (candidates[i]) begin
        if (candidates[i].choice[request.id] > high) continue;
        if (candidates[i].choice[request.id] == NEVER && !may_drop) continue;
        kept.push_back(candidates[i]);
      end
      candidates = kept;
    endfunction

    function string spawn(branch_request request);
      hdmc_model grown [$];
      hdmc_model other;
      longint    high;
      high = request.final_window ? request.high : request.low + 400;
      foreach (candidates[i]) begin
        for (longint edge_at = request.low; edge_at <= high; edge_at++) begin
          other = candidates[i].copy();
          other.choice[request.id] = edge_at;
          grown.push_back(other);
        end
        if (request.may_drop || !request.final_window) begin
          other = candidates[i].copy();
          other.choice[request.id] = NEVER;
          grown.push_back(other);
        end
      end
      candidates = grown;
      request.spawned = 1'b1;
      if (candidates.size() > MAX_CANDIDATES) begin
        return $sformatf("reference ambiguity: %0d candidate states at edge %0d", candidates.size(), model_edge);
      end
      return "";
    endfunction

    // Advance every candidate by one core edge
    function string advance(longint e);
      hdmc_model kept [$];
      int        seen [longint];
      bit        open_request;
      string     reason;
      model_edge = e;
      foreach (requests[i]) begin
        if (!requests[i].spawned && requests[i].low <= e) begin
          if (requests[i].low < e) return $sformatf("request %0d registered after its window opened", i);
          reason = spawn(requests[i]);
          if (reason != "") return reason;
        end
      end
      foreach (candidates[i]) begin
        candidates[i].step(e);
        if (candidates[i].alive) kept.push_back(candidates[i]);
        else last_death = candidates[i].death;
      end
      candidates = kept;
      if (candidates.size() == 0) return last_death;
      if (candidates.size() > largest) largest = candidates.size();

      // Drop requests and checks that lie wholly behind
      for (int i = requests.size() - 1; i >= 0; i--) begin
        if (requests[i].spawned && requests[i].final_window && requests[i].high < e) requests.delete(i);
      end
      for (int i = checks.size() - 1; i >= 0; i--) begin
        if (checks[i].high < e) checks.delete(i);
      end

      // Merge identical candidates while no request window is still open
      if (candidates.size() > 1) begin
        open_request = 1'b0;
        foreach (requests[i]) begin
          if (requests[i].spawned && !requests[i].final_window) open_request = 1'b1;
        end
        if (!open_request) begin
          kept.delete();
          foreach (candidates[i]) begin
            candidates[i].update_signature(e);
            if (!seen.exists(candidates[i].signature)) begin
              seen[candidates[i].signature] = 1;
              kept.push_back(candidates[i]);
            end
          end
          candidates = kept;
        end
      end
      return "";
    endfunction

    // Word of a bin as the first surviving candidate holds it now
    function word_t newest_word(int bin);
      return candidates[0].table_word[bin];
    endfunction

  endclass

endpackage
