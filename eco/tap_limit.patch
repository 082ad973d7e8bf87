diff -ru a/rtl/axi_regfile.sv b/rtl/axi_regfile.sv
--- a/rtl/axi_regfile.sv	2026-12-24 12:04:04.472980198 +0000
+++ b/rtl/axi_regfile.sv	2026-12-24 12:04:04.672767315 +0000
@@ -44,7 +44,7 @@
 );
 
   localparam int COUNT = TAPS * 8;
-  localparam logic [31:0] IDENTITY = 32'h5054_0100 + 32'(TAPS);
+  localparam logic [31:0] IDENTITY = 32'h5054_0200 + 32'(TAPS);
 
   localparam logic [5:0] ADDRESS_ID = 6'h00;
   localparam logic [5:0] ADDRESS_CONTROL = 6'h01;
@@ -100,8 +100,9 @@
 
   logic        phase_q;
   logic        phase;
-  logic [1:0]  clear;
-  logic [1:0]  flag_q;
+  logic        limit_event;
+  logic [2:0]  clear;
+  logic [2:0]  flag_q;
 
   // address decode
   assign is_id = (address_q == ADDRESS_ID);
@@ -227,7 +228,7 @@
     end else if (is_start) begin
       read_value[5:0] = start_q;
     end else if (is_status) begin
-      read_value[1:0] = flag_q;
+      read_value[2:0] = flag_q;
     end else if (is_tap) begin
       read_value = 32'(signed'(tap_value));
     end else begin
@@ -312,14 +313,24 @@
   assign tap_write = tap_command & phase;
   assign tap_index = tap_offset[4:0];
   assign tap_data = data_q;
-  assign clear = data_q[1:0] & {2{clear_command & phase}};
+  assign clear = data_q[2:0] & {3{clear_command & phase}};
+
+  // an accumulator on either rail
+  always_comb begin
+    limit_event = 1'b0;
+    for (int i = 0; i < COUNT; i++) begin
+      if (accumulator_q[18*i +: 18] == 18'h1ffff || accumulator_q[18*i +: 18] == 18'h20000) begin
+        limit_event = 1'b1;
+      end
+    end
+  end
 
   // status flags, core domain
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
-      flag_q <= 2'b00;
+      flag_q <= 3'b000;
     end else begin
-      flag_q <= {underflow, overflow} | (flag_q & ~clear);
+      flag_q <= {limit_event, underflow, overflow} | (flag_q & ~clear);
     end
   end
 
