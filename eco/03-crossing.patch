Release 1.1 crossing testbench: the ID revision

--- a/tb/crossing_tb.sv
+++ b/tb/crossing_tb.sv
@@ -7,7 +7,7 @@
   localparam logic [15:0] ID = 16'h4000;
   localparam logic [15:0] BRIDGE = 16'h400C;
   localparam logic [15:0] DMEM_BASE = 16'h2000;
-  localparam logic [31:0] ID_VALUE = 32'h4842_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4842_0101;
 
   localparam realtime FABRIC_PERIOD = 20.0;
   localparam realtime CORE_FAST = 8.7;
