--- a/rtl/hdmc_config.sv
+++ b/rtl/hdmc_config.sv
@@ -44,6 +44,7 @@
   logic [OFFSET_WIDTH-1:0] offset_next [COMPONENTS:1];
 
   logic                    freeze_q;
+  logic                    otrack_q;
   logic [3:0]              wstep_q;
   logic [3:0]              ostep_q;
   logic [2:0]              status_q;
@@ -70,7 +71,9 @@
 
   // c += e * 2^ostep, saturated to 18 bits. Both results come from
   // registers only, and the error sign from E6 picks one at the end.
-  assign offset_step = lms_valid_e6 && !freeze_q;
+  // The enable reads freeze and otrack at the same edge as the weight write
+  // reads freeze, so one CONTROL value decides both for each vector.
+  assign offset_step = lms_valid_e6 && (!freeze_q || otrack_q);
   assign step_size   = (OFFSET_WIDTH + 1)'(1) << ostep_q;
 
   always_comb begin
@@ -105,11 +108,13 @@
   always_ff @(posedge core_clk) begin
     if (core_reset) begin
       freeze_q <= FREEZE_RESET;
+      otrack_q <= OTRACK_RESET;
       wstep_q  <= WSTEP_RESET;
       ostep_q  <= OSTEP_RESET;
     end else begin
       if (write_control) begin
         freeze_q <= reg_write_data[0];
+        otrack_q <= reg_write_data[1];
       end
       if (write_wstep) begin
         wstep_q <= reg_write_data[3:0];
@@ -161,10 +166,11 @@
     reg_read_data = '0;
 
     case (reg_address)
-      ADDRESS_CONTROL: reg_read_data[0]   = freeze_q;
-      ADDRESS_WSTEP:   reg_read_data[3:0] = wstep_q;
-      ADDRESS_OSTEP:   reg_read_data[3:0] = ostep_q;
-      ADDRESS_STATUS:  reg_read_data[2:0] = status_q;
+      ADDRESS_CONTROL:  reg_read_data[1:0]  = {otrack_q, freeze_q};
+      ADDRESS_REVISION: reg_read_data[15:0] = REVISION;
+      ADDRESS_WSTEP:    reg_read_data[3:0]  = wstep_q;
+      ADDRESS_OSTEP:    reg_read_data[3:0]  = ostep_q;
+      ADDRESS_STATUS:   reg_read_data[2:0]  = status_q;
       default: begin
         for (int k = 1; k <= COMPONENTS; k++) begin
           if (reg_address == ADDRESS_OFFSET_FIRST + 8'(k - 1)) begin
--- a/rtl/hdmc_packet.sv
+++ b/rtl/hdmc_packet.sv
@@ -120,7 +120,9 @@
 
   assign header_opcode_known = header_opcode >= OPCODE_REGISTER_WRITE && header_opcode <= OPCODE_TABLE_READBACK;
 
+  // REVISION is read-only, so a write to it is a bad address
   assign header_address_valid = header_argument <= ADDRESS_STATUS
+                             || (header_argument == ADDRESS_REVISION && header_opcode == OPCODE_REGISTER_READ)
                              || (header_argument >= ADDRESS_OFFSET_FIRST && header_argument <= ADDRESS_OFFSET_LAST);
 
   always_comb begin
--- a/rtl/hdmc_pkg.sv
+++ b/rtl/hdmc_pkg.sv
@@ -66,12 +66,17 @@
   localparam logic [7:0] ADDRESS_WSTEP        = 8'h01;
   localparam logic [7:0] ADDRESS_OSTEP        = 8'h02;
   localparam logic [7:0] ADDRESS_STATUS       = 8'h03;
+  localparam logic [7:0] ADDRESS_REVISION     = 8'h04;
   localparam logic [7:0] ADDRESS_OFFSET_FIRST = 8'h11;
   localparam logic [7:0] ADDRESS_OFFSET_LAST  = 8'h17;
 
   localparam logic       FREEZE_RESET = 1'b1;
+  localparam logic       OTRACK_RESET = 1'b0;
   localparam logic [3:0] WSTEP_RESET  = 4'd10;
   localparam logic [3:0] OSTEP_RESET  = 4'd4;
 
+  // major 1, minor 1
+  localparam logic [15:0] REVISION    = 16'h0101;
+
 endpackage
 /* verilator lint_on UNUSEDPARAM */
