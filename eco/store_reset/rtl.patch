diff -ruN a/rtl/heron_regs.sv b/rtl/heron_regs.sv
--- a/rtl/heron_regs.sv
+++ b/rtl/heron_regs.sv
@@ -54,7 +54,7 @@
     localparam logic [1:0]  RESPONSE_SLVERR = 2'd2;
     localparam logic [1:0]  RESPONSE_DECERR = 2'd3;
 
-    localparam logic [31:0] BLOCK_ID        = 32'h4845_0002;
+    localparam logic [31:0] BLOCK_ID        = 32'h4845_0003;
 
     localparam logic [9:0]  INDEX_ID        = 10'd0;
     localparam logic [9:0]  INDEX_CONFIG    = 10'd1;
diff -ruN a/rtl/heron_sequence.sv b/rtl/heron_sequence.sv
--- a/rtl/heron_sequence.sv
+++ b/rtl/heron_sequence.sv
@@ -56,7 +56,9 @@
         assign reading = read && read_word[0] == MACRO;
         assign porting = port_grant && port_macro == MACRO;
         assign macro_enable[m] = reading || porting;
-        assign macro_write[m] = porting && state == STORE;
+        // No write while the port's reset is high. The register block clears the request's word and data at the
+        // clk edge at which port_reset rises, one edge before the state machine leaves STORE (Resets).
+        assign macro_write[m] = porting && state == STORE && !port_reset;
         assign macro_address[m] = reading ? read_word[8:1] : request_word[8:1];
 
         heron_sram_256x64 u_sram (
