--- a/model/hdmc_model.py
+++ b/model/hdmc_model.py
@@ -10,15 +10,18 @@
 LATENCY        = 9
 READBACK_LIMIT = 1024
 
-ADDRESS_CONTROL = 0x00
-ADDRESS_WSTEP   = 0x01
-ADDRESS_OSTEP   = 0x02
-ADDRESS_STATUS  = 0x03
-ADDRESS_OFFSET  = 0x11
+ADDRESS_CONTROL  = 0x00
+ADDRESS_WSTEP    = 0x01
+ADDRESS_OSTEP    = 0x02
+ADDRESS_STATUS   = 0x03
+ADDRESS_REVISION = 0x04
+ADDRESS_OFFSET   = 0x11
 
 RESET_FREEZE = 1
+RESET_OTRACK = 0
 RESET_WSTEP  = 10
 RESET_OSTEP  = 4
+REVISION     = 0x0101
 
 ZERO_WORD = (0,) * WORD_FIELDS
 
@@ -209,6 +212,7 @@
         self.weight_clipped = False
 
         self.freeze = RESET_FREEZE
+        self.otrack = RESET_OTRACK
         self.wstep = RESET_WSTEP
         self.ostep = RESET_OSTEP
         self.status = 0
@@ -229,7 +233,9 @@
 
     def read_register(self, address):
         if address == ADDRESS_CONTROL:
-            return self.freeze
+            return self.freeze | self.otrack << 1
+        if address == ADDRESS_REVISION:
+            return REVISION
         if address == ADDRESS_WSTEP:
             return self.wstep
         if address == ADDRESS_OSTEP:
@@ -287,7 +293,7 @@
         if vector is not None:
             vector.corrected = inverse_transform(vector.y)
 
-        # E7 LMS update and offsets
+        # E7 LMS update and offsets, both from the CONTROL value before this edge
         vector = stage[6]
         next_update = INVALID_ENTRY
         next_offsets = list(self.offsets)
@@ -298,6 +304,7 @@
             gp, gd = vector.gains
             word, weight_clipped = update_word(base, vector.negative, gp, gd)
             next_update = (True, vector.bin, word)
+        if vector is not None and (not self.freeze or self.otrack):
             offset_step = 1 << self.ostep
             for k in range(COMPONENTS):
                 step = -offset_step if vector.negative[k] else offset_step
@@ -350,7 +357,8 @@
             vector.components = butterflies_low(vector.lanes)
 
         # commands
-        next_freeze, next_wstep, next_ostep = self.freeze, self.wstep, self.ostep
+        next_freeze, next_otrack = self.freeze, self.otrack
+        next_wstep, next_ostep = self.wstep, self.ostep
         status_clear = 0
         if command is not None:
             kind = command[0]
@@ -358,6 +366,7 @@
                 address, value = command[1], command[2]
                 if address == ADDRESS_CONTROL:
                     next_freeze = value & 1
+                    next_otrack = value >> 1 & 1
                 elif address == ADDRESS_WSTEP:
                     next_wstep = value & 15
                 elif address == ADDRESS_OSTEP:
@@ -398,7 +407,8 @@
         self.update = next_update
 
         self.offsets = next_offsets
-        self.freeze, self.wstep, self.ostep = next_freeze, next_wstep, next_ostep
+        self.freeze, self.otrack = next_freeze, next_otrack
+        self.wstep, self.ostep = next_wstep, next_ostep
         self.status = (self.status & ~status_clear) | status_set
 
         # pipeline advance and E0 input register
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -2,6 +2,7 @@
 # test_model.py : self-checks of the HDMC reference model
 # ============================================================================
 
+import math
 import os
 import random
 import sys
@@ -10,7 +11,7 @@
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 from hdmc_model import (HdmcModel, LATENCY, READBACK_LIMIT, ZERO_WORD, ADDRESS_CONTROL,
-                        ADDRESS_WSTEP, ADDRESS_OSTEP, ADDRESS_STATUS, ADDRESS_OFFSET,
+                        ADDRESS_WSTEP, ADDRESS_OSTEP, ADDRESS_STATUS, ADDRESS_REVISION, ADDRESS_OFFSET,
                         amplitude_bin, cancel, forward_transform, inverse_transform,
                         pack_word, unpack_word)
 
@@ -263,6 +264,106 @@
 
 
 # ============================================================================
+# Offset tracking and revision
+# ============================================================================
+
+def offsets_of(model):
+    return [model.read_register(ADDRESS_OFFSET + k) for k in range(7)]
+
+
+def test_revision_and_control_bits():
+    model = HdmcModel()
+    assert model.read_register(ADDRESS_REVISION) == 0x0101
+    assert model.read_register(ADDRESS_CONTROL) == 1
+    model.step(command=("write", ADDRESS_CONTROL, 0xFFFFFFFE))
+    assert model.read_register(ADDRESS_CONTROL) == 2
+    model.step(command=("write", ADDRESS_CONTROL, 0xFFFFFFFF))
+    assert model.read_register(ADDRESS_CONTROL) == 3
+    model.step(rst_n=0)
+    model.step(rst_n=0)
+    idle(model, 2)
+    assert model.read_register(ADDRESS_CONTROL) == 1
+
+
+def test_tracking_keeps_table():
+    # every vector steps the offsets, and no table write is made
+    model = HdmcModel()
+    stored = tuple(range(100, 114))
+    model.step(command=("load", BIN_RISING, stored))
+    model.step(command=("write", ADDRESS_CONTROL, 3))
+    idle(model, 3)
+    writes = 0
+    for _ in range(50):
+        model.step(RISING, True)
+        writes += model.update[0]
+    for _ in range(LATENCY + 2):
+        model.step()
+        writes += model.update[0]
+    assert writes == 0
+    assert model.table_word(BIN_RISING) == stored
+    assert offsets_of(model) == [50 * 16] * 7
+
+
+def test_otrack_without_freeze_changes_nothing():
+    rng = random.Random(15)
+    vectors = [[rng.randint(-900, 900) for _ in range(8)] for _ in range(600)]
+    results = []
+    for control in (0, 2):
+        model = adapting_model(wstep=3, ostep=8)
+        model.step(command=("write", ADDRESS_CONTROL, control))
+        outputs = [model.step(lanes, index % 5 != 2).data for index, lanes in enumerate(vectors)]
+        idle(model, LATENCY + 2)
+        table = [model.table_word(bin_index) for bin_index in range(128)]
+        results.append((outputs, table, offsets_of(model), model.read_register(ADDRESS_STATUS)))
+    assert results[0] == results[1]
+
+
+def test_one_control_value_per_vector():
+    # a CONTROL write at any edge around a vector gives its weight write and its
+    # offset step from the same value, the old one or the new one
+    for old, new in ((0, 1), (1, 0), (2, 1), (1, 2), (0, 3), (3, 0), (1, 3), (3, 2)):
+        for delay in range(16):
+            model = adapting_model(wstep=4, ostep=4)
+            model.step(command=("write", ADDRESS_CONTROL, old))
+            seen = []
+            for edge in range(24):
+                command = ("write", ADDRESS_CONTROL, new) if edge == delay else None
+                before = offsets_of(model)
+                model.step(RISING if edge < 12 else None, edge < 12, command=command)
+                if edge >= 7:
+                    seen.append((bool(model.update[0]), offsets_of(model) != before))
+            decisions = [(not control & 1, not control & 1 or bool(control & 2)) for control in (old, new)]
+            switch = next((index for index, pair in enumerate(seen) if pair != decisions[0]), len(seen))
+            assert all(pair == decisions[1] for pair in seen[switch:12]), (old, new, delay, seen)
+
+
+def test_tracking_clip_sets_status():
+    model = HdmcModel()
+    model.step(command=("write", ADDRESS_CONTROL, 3))
+    model.step(command=("write", ADDRESS_OFFSET, (1 << 17) - 10))
+    for _ in range(2):
+        model.step(RISING, True)
+    idle(model, LATENCY + 2)
+    assert model.read_register(ADDRESS_OFFSET) == (1 << 17) - 1
+    assert model.read_register(ADDRESS_STATUS) == 2
+
+
+def test_tracking_removes_rate_tone():
+    # a tone at fs/8 is the same vector every cycle, so tracking cancels all of it but X0
+    lanes = [round(60 * math.sin(2 * math.pi * m / 8 + 0.3)) for m in range(8)]
+    outputs = {}
+    for control in (1, 3):
+        model = HdmcModel()
+        model.step(command=("write", ADDRESS_OSTEP, 6))
+        model.step(command=("write", ADDRESS_CONTROL, control))
+        for _ in range(4000):
+            result = model.step(lanes, True)
+        outputs[control] = result.data
+    assert outputs[1] == lanes
+    assert max(outputs[3]) - min(outputs[3]) <= 1, outputs[3]
+
+
+# ============================================================================
 # Runner
 # ============================================================================
 
--- /dev/null
+++ b/model/tracking.py
@@ -0,0 +1,129 @@
+# ============================================================================
+# tracking.py : offset tracking with freeze set during traffic
+# ============================================================================
+
+import argparse
+import copy
+import os
+import sys
+import time
+
+import numpy as np
+
+sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+from hdmc_model import HdmcModel, ADDRESS_CONTROL, ADDRESS_OSTEP, ADDRESS_OFFSET
+from adaptation import HADAMARD, quantize, spur_powers, stream
+
+SEED            = 20261223
+WINDOW          = 4096
+TRAFFIC_VECTORS = 1 << 17
+OFFSET_SPREAD   = 4.0
+DRIFT_SPREAD    = 4.0
+TONE_CYCLES     = 301
+TONE_AMPLITUDE  = 1000.0
+RATE_VECTORS    = 1 << 14
+RATE_AMPLITUDE  = 64.0
+OSTEP           = 6
+
+
+# ============================================================================
+# Inputs
+# ============================================================================
+
+def tone(first_vector, vectors, cycles, amplitude, phase=0.3):
+    # cycles per window of WINDOW vectors; a multiple of WINDOW is a multiple of fs/8
+    time_index = np.arange(8 * first_vector, 8 * (first_vector + vectors)).reshape(vectors, 8).astype(float)
+    return amplitude * np.sin(2 * np.pi * cycles / (8.0 * WINDOW) * time_index + phase)
+
+
+def lane_offsets(start, drift, first_vector, vectors):
+    # each lane moves linearly from its start by its drift over the traffic
+    position = (first_vector + np.arange(vectors)) / TRAFFIC_VECTORS
+    return start[None, :] + position[:, None] * drift[None, :]
+
+
+# ============================================================================
+# Model runs
+# ============================================================================
+
+def calibrated_model(start):
+    # OFFSETk hold the lane offsets in the components, in units of 2^-8 X LSB,
+    # as a complete calibration would leave them. The table stays zero.
+    model = HdmcModel()
+    model.step(command=("write", ADDRESS_OSTEP, OSTEP))
+    for k, value in enumerate(HADAMARD[1:] @ start):
+        model.step(command=("write", ADDRESS_OFFSET + k, int(round(256 * value))))
+    return model
+
+
+def traffic(model, otrack, vectors, cycles, amplitude, start, drift):
+    # first and last output windows, and STATUS at the end
+    model.step(command=("write", ADDRESS_CONTROL, 1 | otrack << 1))
+    first = None
+    for block in range(0, vectors, WINDOW):
+        ideal = tone(block, WINDOW, cycles, amplitude)
+        converted = quantize(ideal + lane_offsets(start, drift, block, WINDOW))
+        output = stream(model, converted)
+        if first is None:
+            first = output
+    model.step(command=("write", ADDRESS_CONTROL, 1))
+    return first, output, model.status
+
+
+def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--seed", type=int, default=SEED)
+    args = parser.parse_args()
+    begin = time.time()
+    rng = np.random.default_rng(args.seed)
+
+    start = rng.uniform(-OFFSET_SPREAD, OFFSET_SPREAD, 8)
+    start -= start.mean()
+    drift = rng.uniform(-DRIFT_SPREAD, DRIFT_SPREAD, 8)
+    drift -= drift.mean()
+    calibrated = calibrated_model(start)
+    print("seed %d, offsets written at their exact start values, table zero, OSTEP %d" % (args.seed, OSTEP))
+    print("lane offsets at the start (LSB):", " ".join("%5.2f" % value for value in start))
+    print("lane drift over the traffic (LSB):", " ".join("%5.2f" % value for value in drift))
+    print()
+
+    # Test tone with drifting offsets
+    print("Test tone, %d cycles in %d samples (%.1f MHz at 9 GS/s), %.0f LSB, %d vectors"
+          % (TONE_CYCLES, 8 * WINDOW, 9000.0 * TONE_CYCLES / (8 * WINDOW), TONE_AMPLITUDE, TRAFFIC_VECTORS))
+    print("  case                 offset spurs, first window  last window  tone, last window  STATUS")
+    first_in = quantize(tone(0, WINDOW, TONE_CYCLES, TONE_AMPLITUDE) + lane_offsets(start, drift, 0, WINDOW))
+    last_in = quantize(tone(TRAFFIC_VECTORS - WINDOW, WINDOW, TONE_CYCLES, TONE_AMPLITUDE)
+                       + lane_offsets(start, drift, TRAFFIC_VECTORS - WINDOW, WINDOW))
+    rows = [("input", spur_powers(first_in, TONE_CYCLES), spur_powers(last_in, TONE_CYCLES), None)]
+    for otrack in (0, 1):
+        first, last, status = traffic(copy.deepcopy(calibrated), otrack, TRAFFIC_VECTORS,
+                                      TONE_CYCLES, TONE_AMPLITUDE, start, drift)
+        rows.append(("otrack %d" % otrack, spur_powers(first, TONE_CYCLES), spur_powers(last, TONE_CYCLES), status))
+    for name, first, last, status in rows:
+        print("  %-20s %8.1f dBFS               %6.1f dBFS  %6.1f dBFS        %s"
+              % (name, first[2], last[2], last[0], "-" if status is None else "0x%x" % status))
+        label = name.replace(" ", "")
+        print("FIGURE drift_%s_spurs_first_dbfs %.2f" % (label, first[2]))
+        print("FIGURE drift_%s_spurs_last_dbfs %.2f" % (label, last[2]))
+    print()
+
+    # Tone at the sub-converter rate, a constant in the components
+    print("Tone at fs/8 (1.125 GHz), %.0f LSB, %d vectors, no drift" % (RATE_AMPLITUDE, RATE_VECTORS))
+    print("  case                 tone line, first window  last window  STATUS")
+    rate_in = quantize(tone(0, WINDOW, WINDOW, RATE_AMPLITUDE) + start)
+    level = spur_powers(rate_in, WINDOW)[0]
+    print("  %-20s %8.1f dBFS            %6.1f dBFS  -" % ("input", level, level))
+    for otrack in (0, 1):
+        first, last, status = traffic(copy.deepcopy(calibrated), otrack, RATE_VECTORS, WINDOW,
+                                      RATE_AMPLITUDE, start, np.zeros(8))
+        first_level = max(spur_powers(first, WINDOW)[0], -200.0)
+        last_level = max(spur_powers(last, WINDOW)[0], -200.0)
+        print("  otrack %d             %8.1f dBFS            %6.1f dBFS  0x%x" % (otrack, first_level, last_level, status))
+        print("FIGURE rate_otrack%d_tone_first_dbfs %.2f" % (otrack, first_level))
+        print("FIGURE rate_otrack%d_tone_last_dbfs %.2f" % (otrack, last_level))
+    print("  -200 dBFS stands for no line at all: the output lanes are equal in every vector.")
+    print("run time %.1f s" % (time.time() - begin))
+
+
+if __name__ == "__main__":
+    main()
--- a/tb/hdmc_reference.sv
+++ b/tb/hdmc_reference.sv
@@ -22,10 +22,13 @@
   localparam int CHECK_REGISTER = 0;
   localparam int CHECK_READBACK = 1;
 
-  localparam int ADDRESS_CONTROL = 8'h00;
-  localparam int ADDRESS_WSTEP   = 8'h01;
-  localparam int ADDRESS_OSTEP   = 8'h02;
-  localparam int ADDRESS_STATUS  = 8'h03;
+  localparam int ADDRESS_CONTROL  = 8'h00;
+  localparam int ADDRESS_WSTEP    = 8'h01;
+  localparam int ADDRESS_OSTEP    = 8'h02;
+  localparam int ADDRESS_STATUS   = 8'h03;
+  localparam int ADDRESS_REVISION = 8'h04;
+
+  localparam logic [31:0] REVISION = 32'h0000_0101;
 
   typedef logic [251:0] word_t;
   typedef longint       eight_t [8];
@@ -106,6 +109,31 @@
     return longint'(value);
   endfunction
 
+  // Cancel and inverse transform of one vector, with the error signs
+  function automatic logic [95:0] corrected(eight_t component, longint d0, word_t weights,
+                                            eight_t offsets, output bit [7:1] negative);
+    logic [95:0] vector;
+    longint      y [8];
+    longint      sum;
+    longint      x0;
+    x0 = component[0];
+    y[0] = x0 * 8;
+    for (int k = 1; k <= 7; k++) begin
+      sum = component[k] * 131072 - weight_p(weights, k) * x0 - weight_d(weights, k) * d0 - offsets[k] * 512;
+      y[k] = saturate(sum >>> 14, 19);
+      negative[k] = y[k] < 0;
+    end
+    for (int m = 0; m < 8; m++) begin
+      sum = 0;
+      for (int k = 0; k < 8; k++) begin
+        if (negative_term(k, m)) sum -= y[k];
+        else sum += y[k];
+      end
+      vector[12*m +: 12] = 12'(saturate((sum + 32) >>> 6, 12));
+    end
+    return vector;
+  endfunction
+
   function automatic word_t uniform_word(longint wp, longint wd);
     word_t word;
     for (int k = 1; k <= 7; k++) begin
@@ -326,6 +354,7 @@
 
     // Registers
     bit          freeze;
+    bit          otrack;
     int          wstep;
     int          ostep;
     longint      offset [8];
@@ -373,6 +402,7 @@
 
     function void reinit();
       freeze = 1'b1;
+      otrack = 1'b0;
       wstep  = 10;
       ostep  = 4;
       for (int k = 0; k < 8; k++) offset[k] = 0;
@@ -396,6 +426,7 @@
       hdmc_model other;
       other = new();
       other.freeze = freeze;
+      other.otrack = otrack;
       other.wstep = wstep;
       other.ostep = ostep;
       other.offset = offset;
@@ -455,9 +486,10 @@
 
     function logic [31:0] register_value(int address);
       case (address)
-        ADDRESS_CONTROL: return {31'b0, freeze};
-        ADDRESS_WSTEP:   return 32'(wstep);
-        ADDRESS_OSTEP:   return 32'(ostep);
+        ADDRESS_CONTROL:  return {30'b0, otrack, freeze};
+        ADDRESS_REVISION: return REVISION;
+        ADDRESS_WSTEP:    return 32'(wstep);
+        ADDRESS_OSTEP:    return 32'(ostep);
         default: begin
           if (address >= 8'h11 && address <= 8'h17) return 32'(offset[address - 8'h10]);
           return 32'hxxxx_xxxx;
@@ -482,7 +514,10 @@
     function void write_register(int address, logic [31:0] data);
       logic signed [17:0] value;
       case (address)
-        ADDRESS_CONTROL: freeze = data[0];
+        ADDRESS_CONTROL: begin
+          freeze = data[0];
+          otrack = data[1];
+        end
         ADDRESS_WSTEP:   wstep = int'(data[3:0]);
         ADDRESS_OSTEP:   ostep = int'(data[3:0]);
         ADDRESS_STATUS: begin
@@ -531,9 +566,6 @@
       longint      x0;
       int          bin;
       word_t       weights;
-      longint      y [8];
-      longint      s;
-      longint      t;
       logic [95:0] predicted;
       logic [95:0] observed;
       bit   [7:1]  negative;
@@ -566,12 +598,13 @@
         end
       end
 
-      // E7 of vector e-7: offsets and table slot
+      // E7 of vector e-7: offsets and table slot. Both decisions read
+      // freeze and otrack as they stand before this edge's writes.
       vector_e7 = e - 7;
       index = int'(vector_e7) & HISTORY_MASK;
       weight_clamped = 1'b0;
       offset_clamped = 1'b0;
-      if (record_valid[index] && !freeze) begin
+      if (record_valid[index] && (!freeze || otrack)) begin
         for (int k = 1; k <= 7; k++) begin
           if (!offset_written[k]) begin
             sign = record_negative[index][k] ? -1 : 1;
@@ -635,20 +668,7 @@
         previous_x0 = x0;
         first = 1'b0;
         weights = word_upto(bin, vector_e5 - 5);
-        y[0] = x0 * 8;
-        for (int k = 1; k <= 7; k++) begin
-          s = component[k] * 131072 - weight_p(weights, k) * x0 - weight_d(weights, k) * d0 - offset[k] * 512;
-          y[k] = saturate(s >>> 14, 19);
-          negative[k] = y[k] < 0;
-        end
-        for (int m = 0; m < 8; m++) begin
-          t = 0;
-          for (int k = 0; k < 8; k++) begin
-            if (negative_term(k, m)) t -= y[k];
-            else t += y[k];
-          end
-          predicted[12*m +: 12] = 12'(saturate((t + 32) >>> 6, 12));
-        end
+        predicted = corrected(component, d0, weights, offset, negative);
         record_valid[index] = 1'b1;
         record_bin[index] = bin;
         record_x0[index] = x0;
@@ -699,6 +719,7 @@
       int     index;
       hash = table_hash;
       hash = mix(hash, longint'(freeze));
+      hash = mix(hash, longint'(otrack));
       hash = mix(hash, longint'(wstep));
       hash = mix(hash, longint'(ostep));
       for (int k = 1; k <= 7; k++) hash = mix(hash, offset[k]);
--- a/tb/hdmc_tb.sv
+++ b/tb/hdmc_tb.sv
@@ -217,6 +217,8 @@
   longint      clamp_high_lanes  = 0;
   longint      clamp_low_lanes   = 0;
   bit          model_running     = 1'b1;
+  bit          recording         = 1'b0;
+  logic [95:0] recorded [$];
 
   candidate_pool pool;
   initial pool = new();
@@ -398,6 +400,7 @@
     last_out_data = data;
     trace_out_check[index] = 1'b1;
     trace_out_data[index]  = data;
+    if (recording) recorded.push_back(data);
     for (int m = 0; m < 8; m++) begin
       lane = data[12*m +: 12];
       if (lane == 2047) clamp_high_lanes++;
@@ -1536,6 +1539,7 @@
   task automatic run_core_reset();
     longint      rise;
     int          transfers;
+    logic [31:0] value;
     wait_ready();
     load_table(50, random_word(40000));
     write_register(8'h12, 5000);
@@ -1571,6 +1575,39 @@
     expect_readback(50, '0);
     core_cycles(100);
 
+    // Reset while the offsets track with freeze set. A read of CONTROL waits
+    // at the port through the reset and is taken in its first ready cycle.
+    stream_drain();
+    expect_identity = 1'b0;
+    for (int k = 1; k <= 7; k++) write_register(8'h10 + k, 32'(random_range(-60000, 60000)));
+    write_register(ADDRESS_OSTEP, 9);
+    write_register(ADDRESS_CONTROL, 3);
+    stream_gap = 0;
+    stream_mode = STREAM_RANDOM;
+    core_cycles(120);
+    fork
+      begin
+        core_reset();
+        expect_identity = 1'b1;
+      end
+      begin
+        while (!core_pin_low || ready_seen !== 1'b0) @(negedge pkt_clk);
+        read_register(ADDRESS_CONTROL, value);
+      end
+    join
+    rise = core_rise_edge;
+    if (value !== 32'h1) fail($sformatf("CONTROL reads 0x%08h in the first cycle after a core reset", value));
+    if (accepted_core[0] > rise + 20) fail($sformatf("read taken at core edge %0d, the core reset ended at %0d", accepted_core[0], rise));
+    if (!trace_in_valid[int'(rise + 2) & TRACE_MASK] || trace_in_valid[int'(rise + 1) & TRACE_MASK]) begin
+      fail("the stream did not test the first accepted cycle after the core reset");
+    end
+    wait_ready();
+    for (int k = 1; k <= 7; k++) expect_register(8'h10 + k, 32'h0);
+    expect_register(ADDRESS_STATUS, 32'h0);
+    core_cycles(200);
+    expect_register(ADDRESS_CONTROL, 32'h1);
+    for (int k = 1; k <= 7; k++) expect_register(8'h10 + k, 32'h0);
+
     // Reset with the stream idle, then D0 of the first vector must be zero
     stream_drain();
     core_reset();
@@ -1721,7 +1758,7 @@
         address = 8'h11 + int'(random_range(0, 6));
         read_register(address, value);
       end
-      5: read_register(int'(random_range(0, 3)), value);
+      5: read_register(int'(random_range(0, 4)), value);
       6: begin
         address = 8'h11 + int'(random_range(0, 6));
         if (offset_writes) write_register(address, 32'(random_range(-130000, 130000)));
@@ -1795,15 +1832,28 @@
     raw_command('{header(4, 128)}, STATUS_ADDRESS, "readback of bin 128");
     raw_command('{header(4, 255)}, STATUS_ADDRESS, "readback of bin 255");
 
+    // REVISION reads, and its writes are bad addresses that change nothing
+    expect_register(ADDRESS_REVISION, REVISION);
+    raw_command('{header(1, 8'h04), 16'h0000, 16'h0003}, STATUS_ADDRESS, "write of REVISION");
+    raw_command('{header(1, 8'h04), 16'hffff, 16'hfefe}, STATUS_ADDRESS, "write of REVISION");
+    expect_register(ADDRESS_REVISION, REVISION);
+
     // Bad register addresses
-    raw_command('{header(1, 8'h04), 16'h0000, 16'h0003}, STATUS_ADDRESS, "write of address 0x04");
+    raw_command('{header(1, 8'h05), 16'h0000, 16'h0002}, STATUS_ADDRESS, "write of address 0x05");
     raw_command('{header(1, 8'h10), 16'h0000, 16'h0100}, STATUS_ADDRESS, "write of address 0x10");
     raw_command('{header(1, 8'h18), 16'h0001, 16'h0000}, STATUS_ADDRESS, "write of address 0x18");
+    raw_command('{header(1, 8'h84), 16'h0000, 16'h0003}, STATUS_ADDRESS, "write of address 0x84");
     raw_command('{header(1, 8'hff), 16'hffff, 16'hffff}, STATUS_ADDRESS, "write of address 0xff");
-    raw_command('{header(2, 8'h04)}, STATUS_ADDRESS, "read of address 0x04");
+    raw_command('{header(2, 8'h05)}, STATUS_ADDRESS, "read of address 0x05");
+    raw_command('{header(2, 8'h10)}, STATUS_ADDRESS, "read of address 0x10");
+    raw_command('{header(2, 8'h18)}, STATUS_ADDRESS, "read of address 0x18");
     raw_command('{header(2, 8'h20)}, STATUS_ADDRESS, "read of address 0x20");
+    raw_command('{header(2, 8'h84)}, STATUS_ADDRESS, "read of address 0x84");
+    raw_command('{header(2, 8'hff)}, STATUS_ADDRESS, "read of address 0xff");
     expect_register(ADDRESS_CONTROL, 32'h1);
     expect_register(ADDRESS_WSTEP, 32'd10);
+    expect_register(ADDRESS_OSTEP, 32'd4);
+    expect_register(ADDRESS_STATUS, 32'h0);
     for (int k = 1; k <= 7; k++) expect_register(8'h10 + k, 32'h0);
 
     // Bad header code: everything after it is swallowed until the packet reset
@@ -1832,6 +1882,157 @@
   endtask
 
   // ==========================================================================
+  // CONTROL writes against the vectors in flight
+  // ==========================================================================
+
+  localparam int     TRIAL_VECTORS = 40;
+  localparam int     TRIAL_BIN     = 8;
+  localparam int     TRIAL_WSTEP   = 2;
+  localparam int     TRIAL_OSTEP   = 11;
+  localparam longint TRIAL_OFFSET  = -20000;
+
+  word_t trial_word [128];
+
+  // Weight write and offset step that one CONTROL value gives a valid vector
+  function automatic bit [1:0] decisions(logic [1:0] control);
+    return {!control[0], !control[0] || control[1]};
+  endfunction
+
+  // One CONTROL write into a gapless run of vectors, one bin each. The edge of
+  // the write is E5, E6, E7 and E8 of four successive vectors. The outputs show
+  // which vectors stepped the offsets, and the readback of each bin shows which
+  // wrote their weights. Both must switch at the same vector from the old value
+  // to the new one.
+  task automatic control_trial(logic [1:0] previous, logic [1:0] control);
+    logic [95:0] vectors [TRIAL_VECTORS];
+    longint      d0 [TRIAL_VECTORS];
+    bit [7:1]    signs [TRIAL_VECTORS];
+    bit          stepped [TRIAL_VECTORS];
+    bit          written [TRIAL_VECTORS];
+    eight_t      component;
+    eight_t      offsets;
+    eight_t      moved;
+    bit [7:1]    still_signs;
+    bit [7:1]    moved_signs;
+    logic [95:0] still_out;
+    logic [95:0] moved_out;
+    logic [7:0]  status;
+    word_t       word;
+    longint      x0;
+    longint      previous_x0;
+    longint      step_size;
+    int          bin;
+    int          switch_at;
+    bit [1:0]    old_choice;
+    bit [1:0]    new_choice;
+    bit [1:0]    seen;
+
+    // Known offsets, stream idle
+    for (int k = 1; k <= 7; k++) write_register(8'h10 + k, 32'(TRIAL_OFFSET));
+    for (int k = 0; k < 8; k++) offsets[k] = TRIAL_OFFSET;
+
+    previous_x0 = last_valid_x0;
+    for (int j = 0; j < TRIAL_VECTORS; j++) begin
+      x0 = longint'(TRIAL_BIN + j) * 256 - 16256;
+      vectors[j] = constant_vector(x0, 400);
+      d0[j] = inputs_accepted == 0 && j == 0 ? 0 : x0 - previous_x0;
+      previous_x0 = x0;
+      queue_vector(vectors[j]);
+    end
+
+    recorded.delete();
+    recording = 1'b1;
+    fork
+      run_queue();
+      begin
+        core_cycles(8 + int'(random_range(0, 3)));
+        write_register(ADDRESS_CONTROL, 32'(control));
+      end
+    join
+    recording = 1'b0;
+    if (recorded.size() != TRIAL_VECTORS) fail($sformatf("%0d outputs for %0d trial vectors", recorded.size(), TRIAL_VECTORS));
+
+    // Offset steps from the outputs. Vector u is cancelled with the steps of
+    // vectors up to u-2, so its output tells whether vector u-2 stepped.
+    step_size = longint'(1) <<< TRIAL_OSTEP;
+    for (int u = 0; u < TRIAL_VECTORS; u++) begin
+      forward(vectors[u], component);
+      word = trial_word[TRIAL_BIN + u];
+      still_out = corrected(component, d0[u], word, offsets, still_signs);
+      if (u < 2) begin
+        if (still_out !== recorded[u]) fail($sformatf("trial vector %0d: output %h, expected %h", u, recorded[u], still_out));
+        signs[u] = still_signs;
+        continue;
+      end
+      moved = offsets;
+      for (int k = 1; k <= 7; k++) moved[k] = saturate(offsets[k] + (signs[u-2][k] ? -step_size : step_size), 18);
+      moved_out = corrected(component, d0[u], word, moved, moved_signs);
+      if (moved_out === recorded[u] && still_out !== recorded[u]) begin
+        stepped[u-2] = 1'b1;
+        offsets = moved;
+        signs[u] = moved_signs;
+      end
+      else if (still_out === recorded[u] && moved_out !== recorded[u]) begin
+        stepped[u-2] = 1'b0;
+        signs[u] = still_signs;
+      end
+      else begin
+        fail($sformatf("trial vector %0d: output %h is neither %h (vector %0d stepped) nor %h (not stepped)",
+                       u, recorded[u], moved_out, u - 2, still_out));
+      end
+    end
+
+    // The last two vectors are judged by the offsets read afterwards
+    new_choice = decisions(control);
+    for (int v = TRIAL_VECTORS - 2; v < TRIAL_VECTORS; v++) begin
+      stepped[v] = new_choice[0];
+      if (new_choice[0]) begin
+        for (int k = 1; k <= 7; k++) offsets[k] = saturate(offsets[k] + (signs[v][k] ? -step_size : step_size), 18);
+      end
+    end
+    for (int k = 1; k <= 7; k++) expect_register(8'h10 + k, 32'(offsets[k]));
+
+    // Weight writes from the readback of every bin
+    for (int v = 0; v < TRIAL_VECTORS; v++) begin
+      bin = TRIAL_BIN + v;
+      readback(bin, word, status, STATUS_OK);
+      written[v] = word !== trial_word[bin];
+      trial_word[bin] = word;
+    end
+
+    // One switch from the old decisions to the new ones
+    old_choice = decisions(previous);
+    switch_at = TRIAL_VECTORS;
+    for (int v = 0; v < TRIAL_VECTORS; v++) begin
+      seen = {written[v], stepped[v]};
+      if (switch_at == TRIAL_VECTORS && seen != old_choice) switch_at = v;
+      if (switch_at < TRIAL_VECTORS && seen != new_choice) begin
+        fail($sformatf("CONTROL 0x%0h to 0x%0h: vector %0d wrote its weights %0d and stepped the offsets %0d",
+                       previous, control, v, written[v], stepped[v]));
+      end
+    end
+    if (switch_at < 2 || switch_at > TRIAL_VECTORS - 3) begin
+      fail($sformatf("CONTROL 0x%0h to 0x%0h switched at trial vector %0d, outside the run", previous, control, switch_at));
+    end
+    $display("CONTROL 0x%0h to 0x%0h: vectors from %0d on used the new value", previous, control, switch_at);
+  endtask
+
+  // Each value follows one that differs from it in at least one decision
+  task automatic control_trials();
+    logic [1:0] values [7] = '{2'h1, 2'h3, 2'h2, 2'h1, 2'h0, 2'h3, 2'h0};
+    logic [1:0] previous;
+    foreach (trial_word[bin]) trial_word[bin] = '0;
+    write_register(ADDRESS_WSTEP, TRIAL_WSTEP);
+    write_register(ADDRESS_OSTEP, TRIAL_OSTEP);
+    write_register(ADDRESS_CONTROL, 0);
+    previous = 2'h0;
+    foreach (values[i]) begin
+      control_trial(previous, values[i]);
+      previous = values[i];
+    end
+  endtask
+
+  // ==========================================================================
   // Run: registers
   // ==========================================================================
 
@@ -1843,7 +2044,136 @@
     int          bin;
     eight_t      component;
     longint      limit;
+    logic [7:0]  status;
+    int          tracked_bins [4] = '{12, 50, 77, 115};
+    word_t       tracked_words [4];
+    logic [95:0] vector_up;
+    logic [95:0] vector_down;
+    int          equal_bins [4] = '{30, 31, 95, 96};
+    word_t       equal_words [4];
+    longint      equal_offsets [8];
+    logic [95:0] equal_vectors [$];
+    logic [95:0] equal_outputs [$];
+    logic [95:0] primer;
+    logic [31:0] pass_offsets [2][8];
+    logic [31:0] pass_status [2];
+    word_t       pass_words [2][4];
     wait_ready();
+
+    // CONTROL against the vectors in flight, on the cleared table
+    control_trials();
+
+    // CONTROL write of 0x3 with no vector in flight
+    core_cycles(LATENCY + 12);
+    write_register(ADDRESS_CONTROL, 3);
+    expect_register(ADDRESS_CONTROL, 32'h3);
+
+    // Offsets track with freeze set, and every visited bin keeps its loaded word
+    foreach (tracked_bins[i]) begin
+      tracked_words[i] = random_word(60000);
+      load_table(tracked_bins[i], tracked_words[i]);
+    end
+    for (int k = 1; k <= 7; k++) write_register(8'h10 + k, 32'(random_range(-60000, 60000)));
+    write_register(ADDRESS_OSTEP, 7);
+    stream_bin_list.delete();
+    foreach (tracked_bins[i]) stream_bin_list.push_back(tracked_bins[i]);
+    stream_spread = 400;
+    stream_gap = 10;
+    stream_mode = STREAM_BINS;
+    core_cycles(300);
+    stream_drain();
+    write_register(ADDRESS_CONTROL, 1);
+    for (int k = 1; k <= 7; k++) read_register(8'h10 + k, value);
+    foreach (tracked_bins[i]) expect_readback(tracked_bins[i], tracked_words[i]);
+
+    // Step count while tracking: 50 vectors step every offset up and 30 down
+    vector_up = constant_vector(4096, 400);
+    vector_down = constant_vector(4096, -400);
+    bin = bin_of(vector_up);
+    load_table(bin, '0);
+    for (int k = 1; k <= 7; k++) write_register(8'h10 + k, 0);
+    write_register(ADDRESS_OSTEP, 8);
+    write_register(ADDRESS_CONTROL, 3);
+    for (int i = 0; i < 50; i++) queue_vector(vector_up);
+    for (int i = 0; i < 30; i++) queue_vector(vector_down);
+    run_queue();
+    write_register(ADDRESS_CONTROL, 1);
+    for (int k = 1; k <= 7; k++) expect_register(8'h10 + k, 32'(20 * 256));
+    expect_readback(bin, '0);
+
+    // OFFSET3 written while the offsets track and dither by visible steps. The
+    // write wins at its edge, so OFFSET3 stays on the lattice of the written value.
+    for (int k = 1; k <= 7; k++) write_register(8'h10 + k, 90000);
+    write_register(ADDRESS_OSTEP, 12);
+    write_register(ADDRESS_CONTROL, 3);
+    for (int i = 0; i < 100; i++) queue_vector(vector_up);
+    fork
+      run_queue();
+      begin
+        core_cycles(40);
+        write_register(8'h13, 100001);
+      end
+    join
+    write_register(ADDRESS_CONTROL, 1);
+    read_register(8'h13, value);
+    if ((longint'(signed'(value)) - 100001) % 4096 != 0) fail($sformatf("OFFSET3 reads %0d after a write of 100001 into steps of 4096", signed'(value)));
+    read_register(8'h11, value);
+    if ((longint'(signed'(value)) - 90000) % 4096 != 0) fail($sformatf("OFFSET1 reads %0d after steps of 4096 from 90000", signed'(value)));
+    expect_readback(bin, '0);
+
+    // otrack with freeze clear changes nothing. The same vectors run from the
+    // same state with CONTROL 0x0 and then 0x2. The run before each pass ends
+    // with the same vector, so both passes start from the same D0.
+    primer = vector_in_bin(equal_bins[0], 300);
+    queue_vector(primer);
+    run_queue();
+    foreach (equal_bins[i]) equal_words[i] = random_word(40000);
+    for (int k = 1; k <= 7; k++) equal_offsets[k] = random_range(-50000, 50000);
+    equal_vectors.delete();
+    for (int i = 0; i < 160; i++) equal_vectors.push_back(vector_in_bin(equal_bins[int'(random_range(0, 3))], 300));
+    equal_vectors.push_back(primer);
+    write_register(ADDRESS_WSTEP, 3);
+    write_register(ADDRESS_OSTEP, 9);
+    for (int pass = 0; pass < 2; pass++) begin
+      foreach (equal_bins[i]) load_table(equal_bins[i], equal_words[i]);
+      for (int k = 1; k <= 7; k++) write_register(8'h10 + k, 32'(equal_offsets[k]));
+      write_register(ADDRESS_STATUS, 32'h7);
+      write_register(ADDRESS_CONTROL, pass ? 2 : 0);
+      expect_register(ADDRESS_CONTROL, pass ? 32'h2 : 32'h0);
+      recorded.delete();
+      recording = 1'b1;
+      foreach (equal_vectors[i]) queue_vector(equal_vectors[i]);
+      run_queue();
+      recording = 1'b0;
+      write_register(ADDRESS_CONTROL, 1);
+      for (int k = 1; k <= 7; k++) read_register(8'h10 + k, pass_offsets[pass][k]);
+      read_register(ADDRESS_STATUS, pass_status[pass]);
+      foreach (equal_bins[i]) begin
+        readback(equal_bins[i], word, status, STATUS_OK);
+        pass_words[pass][i] = word;
+      end
+      if (pass == 0) equal_outputs = recorded;
+    end
+    if (recorded.size() != equal_vectors.size() || equal_outputs.size() != equal_vectors.size()) begin
+      fail($sformatf("%0d and %0d outputs for %0d vectors", equal_outputs.size(), recorded.size(), equal_vectors.size()));
+    end
+    foreach (recorded[i]) begin
+      if (recorded[i] !== equal_outputs[i]) fail($sformatf("vector %0d: %h with otrack set, %h with it clear", i, recorded[i], equal_outputs[i]));
+    end
+    for (int k = 1; k <= 7; k++) begin
+      if (pass_offsets[1][k] !== pass_offsets[0][k]) begin
+        fail($sformatf("OFFSET%0d: 0x%08h with otrack set, 0x%08h with it clear", k, pass_offsets[1][k], pass_offsets[0][k]));
+      end
+    end
+    if (pass_status[1] !== pass_status[0]) fail($sformatf("STATUS: 0x%08h with otrack set, 0x%08h with it clear", pass_status[1], pass_status[0]));
+    foreach (equal_bins[i]) begin
+      if (pass_words[1][i] !== pass_words[0][i]) fail($sformatf("bin %0d: %h with otrack set, %h with it clear", equal_bins[i], pass_words[1][i], pass_words[0][i]));
+    end
+    write_register(ADDRESS_STATUS, 32'h7);
+    write_register(ADDRESS_WSTEP, 10);
+    write_register(ADDRESS_OSTEP, 4);
+    for (int k = 1; k <= 7; k++) write_register(8'h10 + k, 0);
+
     stream_gap = 0;
     stream_amplitude = 1800;
     stream_spread = 400;
@@ -1885,8 +2215,12 @@
     expect_register(8'h17, 32'hfffe_0000);
     write_register(8'h17, 32'h0);
     write_register(ADDRESS_CONTROL, 32'hffff_fffe);
+    expect_register(ADDRESS_CONTROL, 32'h2);
+    write_register(ADDRESS_CONTROL, 32'hffff_fffc);
     expect_register(ADDRESS_CONTROL, 32'h0);
     write_register(ADDRESS_CONTROL, 32'hffff_ffff);
+    expect_register(ADDRESS_CONTROL, 32'h3);
+    write_register(ADDRESS_CONTROL, 32'hffff_fffd);
     expect_register(ADDRESS_CONTROL, 32'h1);
     write_register(ADDRESS_WSTEP, 32'hffff_fff7);
     expect_register(ADDRESS_WSTEP, 32'd7);
@@ -1983,6 +2317,12 @@
     longint      high_x0;
     longint      weight_limit;
     longint      weight_start;
+    eight_t      component;
+    longint      limit;
+    word_t       word;
+    logic [7:0]  status;
+    int          full_bins [9];
+    word_t       full_words [9];
     wait_ready();
 
     // Extreme weights in every bin that a full-scale input reaches
@@ -2029,6 +2369,48 @@
     for (int k = 1; k <= 7; k++) read_register(8'h10 + k, value);
     read_register(ADDRESS_STATUS, value);
 
+    // Full-scale stream while the offsets track, so that they clip
+    core_cycles(20);
+    for (int positive = 0; positive <= 8; positive++) begin
+      full_bins[positive] = bin_of_x0(2047 * positive - 2048 * (8 - positive));
+      readback(full_bins[positive], word, status, STATUS_OK);
+      full_words[positive] = word;
+    end
+    write_register(ADDRESS_STATUS, 32'h7);
+    write_register(ADDRESS_CONTROL, 3);
+    stream_mode = STREAM_FULL;
+    core_cycles(300);
+    stream_drain();
+    write_register(ADDRESS_CONTROL, 1);
+    expect_register(ADDRESS_STATUS, 32'h2);
+    for (int positive = 0; positive <= 8; positive++) expect_readback(full_bins[positive], full_words[positive]);
+
+    // One offset clips alone upwards and downwards while tracking
+    write_register(ADDRESS_STATUS, 32'h7);
+    write_register(ADDRESS_OSTEP, 4);
+    for (int k = 1; k <= 7; k++) write_register(8'h10 + k, 0);
+    load_table(64, '0);
+    write_register(ADDRESS_CONTROL, 3);
+    for (int up = 0; up < 2; up++) begin
+      limit = up ? 131071 : -131072;
+      for (int j = 0; j < 8; j++) component[j] = 0;
+      component[5] = up ? 2000 : -2000;
+      write_register(8'h15, 32'(up ? limit - 16 : limit + 16));
+      queue_vector(vector_from_components(component), 1);
+      run_queue();
+      expect_register(8'h15, 32'(limit));
+      expect_register(ADDRESS_STATUS, 32'h0);
+      queue_vector(vector_from_components(component), 1);
+      run_queue();
+      expect_register(8'h15, 32'(limit));
+      expect_register(ADDRESS_STATUS, 32'h2);
+      write_register(ADDRESS_STATUS, 32'h2);
+      expect_register(ADDRESS_STATUS, 32'h0);
+      write_register(8'h15, 0);
+    end
+    write_register(ADDRESS_CONTROL, 1);
+    expect_readback(64, '0);
+
     // Cancel sum overflow, one slice at a time
     // Each slice k has its own pair of bins with both weights at -2^17 and
     // zeros elsewhere. A low vector, a high one and the low one again take
@@ -2092,9 +2474,15 @@
       // Settings change with the stream paused, so no vector sits in the window
       stream_mode = STREAM_IDLE;
       core_cycles(16);
-      choice = int'(random_range(0, 3));
+      // Offsets written only while they hold still (freeze set, otrack clear)
+      choice = int'(random_range(0, 4));
       offset_writes = choice == 0;
-      write_register(ADDRESS_CONTROL, offset_writes ? 1 : 0);
+      case (choice)
+        0:       write_register(ADDRESS_CONTROL, 1);
+        1:       write_register(ADDRESS_CONTROL, 3);
+        2:       write_register(ADDRESS_CONTROL, 2);
+        default: write_register(ADDRESS_CONTROL, 0);
+      endcase
       if (random_percent(50)) write_register(ADDRESS_WSTEP, int'(random_range(1, 6)));
       if (random_percent(50)) write_register(ADDRESS_OSTEP, int'(random_range(8, 12)));
       core_cycles(16);
--- a/tests/fourstate/README.rst
+++ b/tests/fourstate/README.rst
@@ -19,7 +19,10 @@
 ``cmd_out_data`` is checked whenever ``cmd_out_valid`` is high. Random vectors
 (three in four cycles valid) and a repeating list of commands run throughout:
 register writes and reads, a table load and two readbacks, with the freeze bit
-cleared so that the table is trained.
+cleared so that the table is trained. CONTROL is read once before its first
+write, so that a CONTROL bit without a reset gives an unknown response word.
+The offset registers alone would not show it, because an unknown step enable
+leaves them holding their value in simulation.
 
 2 Checks
 --------
@@ -71,3 +74,7 @@
 A second copy, in which ``previous_seen`` in ``hdmc_bin.sv`` lost its reset,
 fails the three vector checks (``at E6 valid 1 d0 f9ca`` after the core
 reset).
+
+A third copy, of release 1.1, in which ``otrack_q`` in ``hdmc_config.sv`` lost
+its reset, fails ``outputs_known``. The last word of the response to the CONTROL
+read before the first CONTROL write is unknown (``cmd_out_data unknown (000X)``).
--- a/tests/fourstate/hdmc_fourstate_tb.sv
+++ b/tests/fourstate/hdmc_fourstate_tb.sv
@@ -214,11 +214,15 @@
   // so that a read after a pkt reset has one right answer.
   int command_step = 0;
 
+  // CONTROL is read before its first write. An unknown bit there shows in the
+  // response, though the offset registers hold their value when the step
+  // enable is unknown.
   initial begin
     forever begin
       wait (!command_hold);
       if (command_step == 0) begin
         send_write(ADDRESS_WSTEP, 32'(WSTEP_WRITTEN));
+        send_command(OPCODE_REGISTER_READ, ADDRESS_CONTROL, 0);
       end
       else begin
         case (command_step % 8)
