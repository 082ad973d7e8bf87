diff --git a/rtl/axi_regfile.sv b/rtl/axi_regfile.sv
index 09e9acc..77465a5 100644
--- a/rtl/axi_regfile.sv
+++ b/rtl/axi_regfile.sv
@@ -45,7 +45,7 @@ module axi_regfile #(
 );
 
   localparam int COUNT = TAPS * 8;
-  localparam logic [31:0] IDENTITY = 32'h5054_0300 + 32'(TAPS);
+  localparam logic [31:0] IDENTITY = 32'h5054_0400 + 32'(TAPS);
 
   localparam logic [5:0] ADDRESS_ID = 6'h00;
   localparam logic [5:0] ADDRESS_CONTROL = 6'h01;
