Release 1.1 RTL: the STREAM_STATUS core register and the ID revision

--- a/rtl/ahb_bridge.sv
+++ b/rtl/ahb_bridge.sv
@@ -54,7 +54,7 @@
     localparam logic [2:0] PHASE_ERROR = 3'd3;
     localparam logic [2:0] PHASE_ERROR_LAST = 3'd4;
 
-    localparam logic [31:0] ID_VALUE = 32'h4842_0100;
+    localparam logic [31:0] ID_VALUE = 32'h4842_0101;
 
     logic        accept;
     logic        address_clk;
--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -50,6 +50,12 @@
     input  logic [9:0]  rcv_level,
     output logic [31:0] write_data,
 
+    // Stream handshakes
+    input  logic        mic_valid,
+    input  logic        mic_ready,
+    input  logic        rcv_valid,
+    input  logic        rcv_ready,
+
     // Interrupt sources
     output logic        irq_halt_ebreak,
     output logic        irq_halt_illegal,
@@ -80,6 +86,11 @@
     logic        program_irq_q;
     logic        halt_ebreak_q;
     logic        halt_illegal_q;
+    logic        write_stream_status;
+    logic [1:0]  stream_event;
+    logic [1:0]  stream_clear;
+    logic [1:0]  stream_status_q;
+    logic        rcv_started_q;
 
     // Merge the program and host write ports
     assign write_enable = creg_write | host_write;
@@ -100,6 +111,7 @@
     assign mic_count_write = write_enable & (write_index == 6'd25);
     assign rcv_address_write = write_enable & (write_index == 6'd26);
     assign rcv_count_write = write_enable & (write_index == 6'd27);
+    assign write_stream_status = write_enable & (write_index == 6'd30);
 
     // Decode execution control, which only the host may write
     assign ctrl_start = host_write & write_ctrl & write_data[0];
@@ -207,6 +219,22 @@
     assign irq_halt_illegal = halt_illegal_q;
     assign irq_program = program_irq_q;
 
+    // Record lost stream samples, an event winning over a clear in the same cycle
+    // The receiver counts as dry only once it has presented a sample since the core reset.
+    assign stream_event[0] = mic_valid & ~mic_ready;
+    assign stream_event[1] = rcv_ready & ~rcv_valid & rcv_started_q;
+    assign stream_clear = write_stream_status ? write_data[1:0] : 2'd0;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            stream_status_q <= 2'd0;
+            rcv_started_q <= 1'b0;
+        end else begin
+            stream_status_q <= (stream_status_q & ~stream_clear) | stream_event;
+            rcv_started_q <= rcv_started_q | rcv_valid;
+        end
+    end
+
     // Build the read table shared by both read ports
     always_comb begin
         for (int i = 0; i < 64; i++) begin
@@ -227,6 +255,7 @@
         read_table[27] = {16'd0, rcv_count};
         read_table[28] = {22'd0, mic_level};
         read_table[29] = {22'd0, rcv_level};
+        read_table[30] = {30'd0, stream_status_q};
     end
 
     assign creg_rdata = read_table[creg_offset[7:2]];
--- a/rtl/dsp_core.sv
+++ b/rtl/dsp_core.sv
@@ -229,6 +229,10 @@
         .mic_level           (mic_level),
         .rcv_level           (rcv_level),
         .write_data          (register_write_data),
+        .mic_valid           (mic_valid),
+        .mic_ready           (mic_ready),
+        .rcv_valid           (rcv_valid),
+        .rcv_ready           (rcv_ready),
         .irq_halt_ebreak     (irq_halt_ebreak),
         .irq_halt_illegal    (irq_halt_illegal),
         .irq_program         (irq_program)
