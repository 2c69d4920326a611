Bench checks and model entry for STREAM_STATUS and the 1.1 ID
diff -ruN -x __pycache__ a/model/core.py b/model/core.py
--- a/model/core.py
+++ b/model/core.py
@@ -430,7 +430,7 @@
         if offset in (r["MIC_DMA_ADDR"], r["RCV_DMA_ADDR"]):
             channel = "mic" if offset == r["MIC_DMA_ADDR"] else "rcv"
             return isa.DMEM_BASE + 8 * self.dma[channel][0]
-        if offset in (r["CORE_PC"], r["MIC_LEVEL"], r["RCV_LEVEL"]):
+        if offset in (r["CORE_PC"], r["MIC_LEVEL"], r["RCV_LEVEL"], r["STREAM_STATUS"]):
             return None
         if offset in (r["CORDIC_NUM"], r["CORDIC_DEN"], r["CORDIC_SQRT"]):
             raise ModelError(f"pc {self.pc:#06x}: load from write-only register {offset:#x}")
@@ -460,7 +460,7 @@
             self.dma[channel][0] = (value >> 3) & 0x3FF
         elif offset in (r["MIC_DMA_COUNT"], r["RCV_DMA_COUNT"]):
             self.run_dma("mic" if offset == r["MIC_DMA_COUNT"] else "rcv", value)
-        elif offset == r["CORE_PC"]:
+        elif offset in (r["CORE_PC"], r["STREAM_STATUS"]):
             pass
 
     def write_count_ctrl(self, value, execute_cycle):
diff -ruN -x __pycache__ a/model/isa.py b/model/isa.py
--- a/model/isa.py
+++ b/model/isa.py
@@ -68,7 +68,7 @@
     "CORDIC_NUM": 0x40, "CORDIC_DEN": 0x44, "CORDIC_SQRT": 0x48,
     "CORDIC_RESULT": 0x4C, "MIC_DMA_ADDR": 0x60, "MIC_DMA_COUNT": 0x64,
     "RCV_DMA_ADDR": 0x68, "RCV_DMA_COUNT": 0x6C, "MIC_LEVEL": 0x70,
-    "RCV_LEVEL": 0x74,
+    "RCV_LEVEL": 0x74, "STREAM_STATUS": 0x78,
 }
 CORE_REGISTER_BASE = 0x4100
 DMEM_BASE = 0x2000
diff -ruN -x __pycache__ a/tb/dsp_core_tb.sv b/tb/dsp_core_tb.sv
--- a/tb/dsp_core_tb.sv
+++ b/tb/dsp_core_tb.sv
@@ -22,10 +22,11 @@
   localparam logic [15:0] MIC_DMA_COUNT = 16'h4164;
   localparam logic [15:0] MIC_LEVEL     = 16'h4170;
   localparam logic [15:0] RCV_LEVEL     = 16'h4174;
+  localparam logic [15:0] STREAM_STATUS = 16'h4178;
   localparam logic [15:0] XREG_BASE     = 16'h4200;
   localparam logic [15:0] VREG_BASE     = 16'h4400;
 
-  localparam logic [31:0] ID_VALUE      = 32'h48420100;
+  localparam logic [31:0] ID_VALUE      = 32'h48420101;
   localparam logic [31:0] NOP           = 32'h00000013;
   localparam logic [31:0] EBREAK        = 32'h00100073;
 
@@ -678,6 +679,7 @@
   int          mic_valid_percent;
   int          rcv_ready_percent;
   bit          mic_enable;
+  bit          stream_direct;
 
   task automatic mic_source();
     bit offer;
@@ -696,9 +698,14 @@
       if (core_reset_edges >= 3 && mic_ready !== 1'b0)
         fail("mic_ready high while the core domain is in reset");
       ready_seen = mic_ready === 1'b1;
-      offer = mic_enable && mic_queue.size() > 0 && random_below(1, 100) < mic_valid_percent;
-      mic_valid = offer;
-      mic_data = offer ? mic_queue[0] : random_word(1)[15:0];
+      // Leave mic_valid to the test while it drives the ports itself
+      if (stream_direct) begin
+        offer = 1'b0;
+      end else begin
+        offer = mic_enable && mic_queue.size() > 0 && random_below(1, 100) < mic_valid_percent;
+        mic_valid = offer;
+        mic_data = offer ? mic_queue[0] : random_word(1)[15:0];
+      end
     end
   endtask
 
@@ -713,6 +720,8 @@
     resets_seen = 0;
     forever begin
       @(posedge core_clk);
+      if (stream_direct)
+        ready_driven = rcv_ready === 1'b1;
       if (ready_driven && valid_seen) begin
         rcv_received++;
         if (rcv_expect.size() == 0) begin
@@ -738,9 +747,11 @@
       if (valid_seen && $isunknown(rcv_data))
         fail("rcv_data unknown while rcv_valid is high");
       // Take no sample before the first reset has acted, since a netlist powers up at random
-      ready_driven = random_below(2, 100) < rcv_ready_percent;
-      ready_driven = ready_driven && outputs_checked;
-      rcv_ready = ready_driven;
+      if (!stream_direct) begin
+        ready_driven = random_below(2, 100) < rcv_ready_percent;
+        ready_driven = ready_driven && outputs_checked;
+        rcv_ready = ready_driven;
+      end
     end
   endtask
 
@@ -806,6 +817,10 @@
     return op_s(7'b0100011, 3'b010, rs1, rs2, imm);
   endfunction
 
+  function automatic logic [31:0] sb(input int rs2, input int rs1, input int imm);
+    return op_s(7'b0100011, 3'b000, rs1, rs2, imm);
+  endfunction
+
   function automatic logic [31:0] vst(input int vs, input int rs1, input int imm);
     return op_s(7'b0001011, 3'b100, rs1, vs, imm);
   endfunction
@@ -1410,6 +1425,7 @@
     mic_valid_percent = 70;
     rcv_ready_percent = 70;
     mic_enable = 1'b0;
+    stream_direct = 1'b0;
     background_stop = 1'b1;
     background_reads = 0;
     injected_bank0_ns = 0.0;
diff -ruN -x __pycache__ a/tb/dsp_core_tests.svh b/tb/dsp_core_tests.svh
--- a/tb/dsp_core_tests.svh
+++ b/tb/dsp_core_tests.svh
@@ -188,6 +188,8 @@
     expect_word(16'h4124, 32'h0, "unlisted core register");
     expect_word(MIC_LEVEL, 32'h0, "MIC_LEVEL");
     expect_word(RCV_LEVEL, 32'h0, "RCV_LEVEL");
+    write_word(STREAM_STATUS, 32'hFFFF_FFFF);
+    expect_word(STREAM_STATUS, 32'h0, "STREAM_STATUS with no sample lost since reset");
     expect_status(32'h0, "after reset");
   endtask
 
@@ -390,8 +392,8 @@
   // Set the core registers away from their reset values, reset the core
   // domain alone and read them back
   task automatic check_core_reset_values();
-    logic [15:0] registers [15];
-    logic [31:0] values [15];
+    logic [15:0] registers [16];
+    logic [31:0] values [16];
 
     mic_queue.delete();
     for (int i = 0; i < 6; i++)
@@ -413,10 +415,10 @@
     reset_core_quietly();
 
     registers = '{CORE_STATUS, CORE_PC, COUNT_CTRL, CYCLE_COUNT, SIMD_COUNT, MASK0, MASK1, PROG_IRQ,
-                  16'h414C, 16'h4160, MIC_DMA_COUNT, 16'h4168, 16'h416C, MIC_LEVEL, RCV_LEVEL};
+                  16'h414C, 16'h4160, MIC_DMA_COUNT, 16'h4168, 16'h416C, MIC_LEVEL, RCV_LEVEL, STREAM_STATUS};
     values = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
-               32'h0, 32'h2000, 32'h0, 32'h2000, 32'h0, 32'h0, 32'h0};
-    for (int i = 0; i < 15; i++)
+               32'h0, 32'h2000, 32'h0, 32'h2000, 32'h0, 32'h0, 32'h0, 32'h0};
+    for (int i = 0; i < 16; i++)
       expect_word(registers[i], values[i], "core register after a core reset");
     expect_word(IRQ_STATUS, 32'h4, "IRQ_STATUS after a core reset");
     write_word(IRQ_STATUS, 32'h7);
@@ -795,6 +797,611 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Stream status
+  // ---------------------------------------------------------------------------
+
+  // One bundle per slot after the store that restarts the microphone channel
+  localparam int TIMELINE_SLOTS = 32;
+  localparam int TIMELINE_EDGES = 24;
+  localparam int SLOT_NOP       = 0;
+  localparam int SLOT_LEVEL     = 1;
+  localparam int SLOT_STATUS    = 2;
+  localparam int SLOT_STORE_X6  = 3;
+  localparam int SLOT_STORE_X8  = 4;
+  localparam int SLOT_BYTE_X4   = 5;
+
+  int          slot_kind     [TIMELINE_SLOTS + 1];
+  int          slot_register [TIMELINE_SLOTS + 1];
+  bit          plan_mic      [TIMELINE_EDGES + 1];
+  bit          plan_rcv      [TIMELINE_EDGES + 1];
+  bit          seen_mic_valid [TIMELINE_EDGES + 1];
+  bit          seen_mic_ready [TIMELINE_EDGES + 1];
+  bit          seen_rcv_ready [TIMELINE_EDGES + 1];
+  bit          seen_rcv_valid [TIMELINE_EDGES + 1];
+  logic [31:0] timeline_x4 = '0;
+  logic [31:0] timeline_x6 = '0;
+  int          anchor_delay = -1;
+  int          timeline_fall = -1;
+  bit          timeline_fall_exact = 1'b0;
+  bit          timeline_anchored = 1'b0;
+  bit          timeline_done = 1'b0;
+  int          status_tag = 0;
+  int          status_refused = 0;
+  bit          status_reads_done = 1'b0;
+  int          status_kept = 0;
+  int          status_trials = 0;
+
+  function automatic int timeline_register(input int index);
+    int registers [11];
+    registers = '{1, 2, 3, 7, 9, 10, 11, 12, 13, 14, 15};
+    return index < 11 ? registers[index] : 0;
+  endfunction
+
+  // Restart the microphone channel for one word to 0x2100, then run the slots
+  task automatic build_timeline();
+    int loads;
+    own_length = 0;
+    emit(lui(5, 4), NOP);
+    emit(lui(7, 2), NOP);
+    emit(addi(7, 7, 'h100), NOP);
+    emit(addi(8, 0, 1), NOP);
+    emit(sw(7, 5, 'h160), NOP);
+    emit(sw(8, 5, 'h164), NOP);
+    loads = 0;
+    for (int i = 1; i <= TIMELINE_SLOTS; i++) begin
+      slot_register[i] = 0;
+      if (slot_kind[i] == SLOT_LEVEL || slot_kind[i] == SLOT_STATUS) begin
+        slot_register[i] = timeline_register(loads);
+        loads++;
+        if (slot_register[i] == 0)
+          fail("timeline program has more loads than registers");
+      end
+      case (slot_kind[i])
+        SLOT_LEVEL:    emit(lw(slot_register[i], 5, 'h170), NOP);
+        SLOT_STATUS:   emit(lw(slot_register[i], 5, 'h178), NOP);
+        SLOT_STORE_X6: emit(sw(6, 5, 'h178), NOP);
+        SLOT_STORE_X8: emit(sw(8, 5, 'h178), NOP);
+        SLOT_BYTE_X4:  emit(sb(4, 5, 'h178), NOP);
+        default:       emit(NOP, NOP);
+      endcase
+    end
+    emit(EBREAK, NOP);
+  endtask
+
+  // Start the receiver channel for one word from 0x2200 and wait for it
+  task automatic build_receiver_start();
+    own_length = 0;
+    emit(lui(5, 4), NOP);
+    emit(lui(7, 2), NOP);
+    emit(addi(7, 7, 'h200), NOP);
+    emit(addi(8, 0, 1), NOP);
+    emit(sw(7, 5, 'h168), NOP);
+    emit(sw(8, 5, 'h16C), NOP);
+    emit(lw(9, 5, 'h16C), NOP);
+    emit(bne(9, 0, -8), NOP);
+    emit(EBREAK, NOP);
+  endtask
+
+  function automatic void clear_timeline();
+    for (int i = 0; i <= TIMELINE_SLOTS; i++)
+      slot_kind[i] = SLOT_NOP;
+    for (int j = 0; j <= TIMELINE_EDGES; j++) begin
+      plan_mic[j] = 1'b0;
+      plan_rcv[j] = 1'b0;
+    end
+    // Refill the four places that the restart frees
+    for (int j = 1; j <= 4; j++)
+      plan_mic[j] = 1'b1;
+    // Check the anchor in every run
+    if (anchor_delay >= 2) begin
+      slot_kind[anchor_delay - 1] = SLOT_LEVEL;
+      slot_kind[anchor_delay] = SLOT_LEVEL;
+    end
+    timeline_x4 = '0;
+    timeline_x6 = '0;
+  endfunction
+
+  // Take the rising edge of mic_ready as edge 0, then drive the planned
+  // inputs for each later edge and record the ports there
+  task automatic drive_timeline();
+    int waited;
+    timeline_anchored = 1'b0;
+    waited = 0;
+    while (!timeline_anchored && waited < 600) begin
+      @(posedge core_clk);
+      #(DRIVE_DELAY);
+      waited++;
+      timeline_anchored = mic_ready === 1'b1;
+    end
+    if (timeline_anchored) begin
+      for (int j = 1; j <= TIMELINE_EDGES; j++) begin
+        mic_valid = plan_mic[j];
+        mic_data = random_word(1)[15:0];
+        rcv_ready = plan_rcv[j];
+        seen_mic_valid[j] = plan_mic[j];
+        seen_mic_ready[j] = mic_ready === 1'b1;
+        seen_rcv_ready[j] = plan_rcv[j];
+        seen_rcv_valid[j] = rcv_valid === 1'b1;
+        @(posedge core_clk);
+        #(DRIVE_DELAY);
+      end
+    end
+    mic_valid = 1'b0;
+    rcv_ready = 1'b0;
+    timeline_done = 1'b1;
+  endtask
+
+  // Run the timeline program once and check every load. With anchor_delay
+  // below zero the MIC_LEVEL loads only report the first slot that saw the
+  // restart take a word.
+  task automatic run_timeline(input string label, input logic [1:0] start_value);
+    logic [1:0]  state [TIMELINE_EDGES + 1];
+    int          level;
+    int          level_before;
+    logic [1:0]  clear;
+    logic [31:0] value;
+    logic [31:0] expected;
+    string       levels;
+    string       loaded;
+    string       wanted;
+    bit          halted;
+    bit          high_before;
+    bit          fallen;
+    int          edge_index;
+    int          errors_before;
+
+    errors_before = error_count;
+    build_timeline();
+    load_own_program();
+    dmem_known[32] = 1'b0;
+    write_word(XREG_BASE + 16'h10, timeline_x4);
+    write_word(XREG_BASE + 16'h18, timeline_x6);
+    write_word(CORE_PC, 32'h0);
+    expect_word(MIC_LEVEL, 32'd512, {label, ": MIC_LEVEL before the start"});
+    expect_word(STREAM_STATUS, 32'(start_value), {label, ": STREAM_STATUS before the start"});
+    if (mic_ready !== 1'b0)
+      fail($sformatf("%s: mic_ready high before the restart", label));
+
+    timeline_done = 1'b0;
+    fork
+      drive_timeline();
+    join_none
+    start_core();
+    wait_halt(4000, halted);
+    wait (timeline_done);
+    if (!halted)
+      fail($sformatf("%s: no halt", label));
+    if (!timeline_anchored) begin
+      fail($sformatf("%s: mic_ready never rose after the restart", label));
+      return;
+    end
+
+    // Check the planned port events
+    for (int j = 1; j <= TIMELINE_EDGES; j++) begin
+      if (plan_mic[j] && j <= 4 && !seen_mic_ready[j])
+        fail($sformatf("%s: mic_ready low at edge %0d, the refill was refused", label, j));
+      if (plan_mic[j] && j > 4 && seen_mic_ready[j])
+        fail($sformatf("%s: mic_ready high at edge %0d, the planned overrun did not occur", label, j));
+      if (plan_rcv[j] && seen_rcv_valid[j])
+        fail($sformatf("%s: rcv_valid high at edge %0d, the planned underrun did not occur", label, j));
+    end
+
+    for (int i = 1; i <= anchor_delay && i <= TIMELINE_SLOTS; i++)
+      if (slot_kind[i] >= SLOT_STORE_X6)
+        fail($sformatf("%s: store in slot %0d comes before the anchor", label, i));
+
+    // Apply the register rule edge by edge
+    state[0] = start_value;
+    level = 508;
+    for (int j = 1; j <= TIMELINE_EDGES; j++) begin
+      clear = 2'b00;
+      for (int i = 1; i <= TIMELINE_SLOTS; i++)
+        if (anchor_delay >= 0 && i - anchor_delay == j)
+          case (slot_kind[i])
+            SLOT_STORE_X6: clear = timeline_x6[1:0];
+            SLOT_STORE_X8: clear = 2'b01;
+            default: ;
+          endcase
+      state[j] = (state[j - 1] & ~clear)
+               | {seen_rcv_ready[j] && !seen_rcv_valid[j], seen_mic_valid[j] && !seen_mic_ready[j]};
+      level += seen_mic_valid[j] && seen_mic_ready[j] ? 1 : 0;
+    end
+
+    // Compare each load, which sees the edges before its own cycle
+    levels = "";
+    loaded = "";
+    wanted = "";
+    level_before = 512;
+    high_before = 1'b0;
+    fallen = 1'b0;
+    timeline_fall = -1;
+    timeline_fall_exact = 1'b0;
+    for (int i = 1; i <= TIMELINE_SLOTS; i++) begin
+      if (slot_kind[i] != SLOT_LEVEL && slot_kind[i] != SLOT_STATUS) begin
+        high_before = 1'b0;
+        continue;
+      end
+      read_word(XREG_BASE + 16'(4 * slot_register[i]), value);
+      if (slot_kind[i] == SLOT_LEVEL) begin
+        levels = {levels, $sformatf(" %0d", value)};
+        // Expect one fall from 512 to 508, then the refill
+        if (value == 32'd508 && level_before == 512 && !fallen)
+          fallen = 1'b1;
+        else if (value < 32'd508 || value > 32'd512 || int'(value) < level_before)
+          fail($sformatf("%s: MIC_LEVEL %0d in slot %0d after %0d", label, value, i, level_before));
+        if (anchor_delay < 0 && value < 32'd512 && timeline_fall < 0) begin
+          timeline_fall = i;
+          timeline_fall_exact = high_before;
+        end
+        if (anchor_delay >= 0 && i < anchor_delay && value !== 32'd512)
+          fail($sformatf("%s: MIC_LEVEL %0d in slot %0d, before the restart took its word", label, value, i));
+        if (anchor_delay >= 0 && i == anchor_delay && value !== 32'd508)
+          fail($sformatf("%s: MIC_LEVEL %0d in slot %0d, expected the fall to 508 there", label, value, i));
+        level_before = int'(value);
+        high_before = value == 32'd512;
+        continue;
+      end
+      high_before = 1'b0;
+      edge_index = i - 1 - anchor_delay;
+      if (anchor_delay < 0 || edge_index > TIMELINE_EDGES) begin
+        fail($sformatf("%s: STREAM_STATUS load in slot %0d has no recorded edge", label, i));
+        continue;
+      end
+      expected = 32'(state[edge_index < 0 ? 0 : edge_index]);
+      loaded = {loaded, $sformatf(" %0d", value)};
+      wanted = {wanted, $sformatf(" %0d", expected)};
+      if (value !== expected)
+        fail($sformatf("%s: STREAM_STATUS load in slot %0d (after edge %0d) gave 0x%08h, expected 0x%08h",
+                       label, i, edge_index, value, expected));
+    end
+    note($sformatf("%s: MIC_LEVEL loads%s", label, levels));
+    if (loaded.len() > 0)
+      note($sformatf("%s: STREAM_STATUS loads%s, expected%s", label, loaded, wanted));
+    expect_word(STREAM_STATUS, 32'(state[TIMELINE_EDGES]), {label, ": STREAM_STATUS read after the halt"});
+    expect_word(MIC_LEVEL, 32'(level), {label, ": MIC_LEVEL after the refill"});
+    write_word(IRQ_STATUS, 32'h7);
+    note($sformatf("timeline %s: %s", label, error_count == errors_before ? "passed" : "FAILED"));
+  endtask
+
+  // mic_ready rises one cycle after MIC_LEVEL falls below 512, so the
+  // first load that sees the fall runs in the cycle that ends at the rise.
+  // Find that slot with loads in every other slot, then in every slot.
+  task automatic find_anchor();
+    int first;
+    anchor_delay = -1;
+    clear_timeline();
+    for (int i = 1; i <= 11; i++)
+      slot_kind[2 * i] = SLOT_LEVEL;
+    run_timeline("restart, MIC_LEVEL in every other slot", 2'b00);
+    if (timeline_fall < 0) begin
+      fail("no load saw MIC_LEVEL fall after the restart");
+      return;
+    end
+    first = timeline_fall > 9 ? timeline_fall - 8 : 1;
+    clear_timeline();
+    for (int i = first; i <= first + 10; i++)
+      slot_kind[i] = SLOT_LEVEL;
+    run_timeline("restart, MIC_LEVEL in every slot", 2'b00);
+    if (timeline_fall < 2 || !timeline_fall_exact) begin
+      fail("the slot in which MIC_LEVEL falls after the restart was not found");
+      return;
+    end
+    anchor_delay = timeline_fall;
+    note($sformatf("MIC_LEVEL falls in slot %0d, so mic_ready rises at the end of that slot", anchor_delay));
+  endtask
+
+  // Offer a sample at every edge at which mic_ready is high, so that the
+  // buffer fills with no sample lost
+  task automatic fill_mic_buffer(input string label);
+    int  accepted;
+    int  low_edges;
+    int  waited;
+    bit  offered;
+    bit  ready_before;
+    accepted = 0;
+    low_edges = 0;
+    waited = 0;
+    offered = 1'b0;
+    ready_before = 1'b0;
+    while (low_edges < 8 && waited < 3000) begin
+      @(posedge core_clk);
+      if (offered && ready_before)
+        accepted++;
+      #(DRIVE_DELAY);
+      waited++;
+      ready_before = mic_ready === 1'b1;
+      low_edges = ready_before ? 0 : low_edges + 1;
+      offered = ready_before;
+      mic_valid = offered;
+      mic_data = random_word(1)[15:0];
+    end
+    mic_valid = 1'b0;
+    expect_word(MIC_LEVEL, 32'd512, {label, ": MIC_LEVEL with a full buffer"});
+    note($sformatf("%s: %0d samples fill the microphone buffer", label, accepted));
+  endtask
+
+  // Send one word through the receiver with rcv_ready high throughout, so
+  // that the queue runs dry under a waiting receiver
+  task automatic present_receiver_word(input string label);
+    logic [63:0] word;
+    realtime     limit;
+    bit          halted;
+    word = {random_word(1), random_word(1)};
+    write_word(DMEM_BASE + 16'h0200, word[31:0]);
+    write_word(DMEM_BASE + 16'h0204, word[63:32]);
+    dmem_shadow[64] = word;
+    dmem_known[64] = 1'b1;
+    for (int i = 0; i < 4; i++)
+      rcv_expect.push_back(word[16 * i +: 16]);
+    build_receiver_start();
+    load_own_program();
+    write_word(CORE_PC, 32'h0);
+    @(posedge core_clk);
+    #(DRIVE_DELAY);
+    rcv_ready = 1'b1;
+    start_core();
+    wait_halt(2000, halted);
+    if (!halted)
+      fail($sformatf("%s: receiver program did not halt", label));
+    limit = $realtime + 400 * core_period;
+    while (rcv_expect.size() > 0 && $realtime < limit)
+      @(posedge core_clk);
+    if (rcv_expect.size() > 0)
+      fail($sformatf("%s: %0d receiver samples never arrived", label, rcv_expect.size()));
+    wait_core(8);
+    write_word(IRQ_STATUS, 32'h7);
+    write_word(CORE_PC, 32'h0);
+  endtask
+
+  task automatic check_stream_status();
+    logic [31:0] value;
+    int          s;
+
+    stream_direct = 1'b1;
+    mic_enable = 1'b0;
+    @(posedge core_clk);
+    #(DRIVE_DELAY);
+    mic_valid = 1'b0;
+    rcv_ready = 1'b1;
+    read_word(STREAM_STATUS, value);
+    note($sformatf("STREAM_STATUS 0x%08h after the passthrough", value));
+
+    note("idle receiver after a core reset");
+    reset_core_quietly();
+    wait_core(32);
+    expect_word(STREAM_STATUS, 32'h0, "STREAM_STATUS with rcv_ready high and no sample presented since the core reset");
+
+    note("receiver queue runs dry");
+    present_receiver_word("receiver word");
+    expect_word(STREAM_STATUS, 32'h2, "STREAM_STATUS after the receiver queue ran dry under rcv_ready");
+    @(posedge core_clk);
+    #(DRIVE_DELAY);
+    rcv_ready = 1'b0;
+    write_word(STREAM_STATUS, 32'hFFFF_FFFD);
+    expect_word(STREAM_STATUS, 32'h2, "STREAM_STATUS after a host write of 0 to bit 1");
+    expect_refusal(STREAM_STATUS, 1'b1, BYTE, "byte write to STREAM_STATUS");
+    expect_word(STREAM_STATUS, 32'h2, "STREAM_STATUS after a refused byte write");
+    write_word(STREAM_STATUS, 32'h2);
+    expect_word(STREAM_STATUS, 32'h0, "STREAM_STATUS after a host write of 1 to bit 1");
+
+    note("microphone buffer filled, then one sample offered");
+    fill_mic_buffer("stream status");
+    expect_word(STREAM_STATUS, 32'h0, "STREAM_STATUS after filling the buffer without loss");
+    @(posedge core_clk);
+    #(DRIVE_DELAY);
+    if (mic_ready !== 1'b0)
+      fail("mic_ready high with a full buffer");
+    mic_valid = 1'b1;
+    @(posedge core_clk);
+    #(DRIVE_DELAY);
+    mic_valid = 1'b0;
+    expect_word(STREAM_STATUS, 32'h1, "STREAM_STATUS after a sample met mic_ready low");
+    expect_word(MIC_LEVEL, 32'd512, "MIC_LEVEL after the lost sample");
+    write_word(STREAM_STATUS, 32'h2);
+    expect_word(STREAM_STATUS, 32'h1, "STREAM_STATUS after a host write of 0 to bit 0");
+    write_word(STREAM_STATUS, 32'h1);
+    expect_word(STREAM_STATUS, 32'h0, "STREAM_STATUS after a host write of 1 to bit 0");
+
+    note("timeline of MIC_LEVEL around a restart of the microphone channel");
+    find_anchor();
+    if (anchor_delay < 0) begin
+      stream_direct = 1'b0;
+      return;
+    end
+    s = anchor_delay;
+
+    // Set each bit at its own edge, then store 0, a byte and 1
+    note("timeline: each bit set at its own edge");
+    clear_timeline();
+    plan_mic[5] = 1'b1;
+    plan_rcv[6] = 1'b1;
+    slot_kind[s + 5] = SLOT_STATUS;
+    slot_kind[s + 6] = SLOT_STATUS;
+    slot_kind[s + 7] = SLOT_STATUS;
+    slot_kind[s + 8] = SLOT_STORE_X6;
+    slot_kind[s + 9] = SLOT_STATUS;
+    slot_kind[s + 10] = SLOT_BYTE_X4;
+    slot_kind[s + 11] = SLOT_STATUS;
+    slot_kind[s + 12] = SLOT_STORE_X8;
+    slot_kind[s + 13] = SLOT_STATUS;
+    timeline_x4 = 32'h3;
+    timeline_x6 = 32'h0;
+    run_timeline("set at the edge, stores of 0, of a byte and of 1", 2'b00);
+    write_word(STREAM_STATUS, 32'h1);
+    expect_word(STREAM_STATUS, 32'h2, "STREAM_STATUS after a host write of 1 to bit 0, which was clear");
+    write_word(STREAM_STATUS, 32'h2);
+    expect_word(STREAM_STATUS, 32'h0, "STREAM_STATUS after a host write of 1 to bit 1");
+
+    // Set both bits one edge before the clear
+    note("timeline: events one edge before the clear");
+    clear_timeline();
+    plan_mic[7] = 1'b1;
+    plan_rcv[7] = 1'b1;
+    slot_kind[s + 7] = SLOT_STATUS;
+    slot_kind[s + 8] = SLOT_STORE_X6;
+    slot_kind[s + 9] = SLOT_STATUS;
+    timeline_x6 = 32'h3;
+    run_timeline("events at edge 7, clear at edge 8", 2'b00);
+
+    // Set one bit at the clear's own edge
+    note("timeline: event and clear on the same edge");
+    clear_timeline();
+    plan_rcv[6] = 1'b1;
+    plan_mic[8] = 1'b1;
+    slot_kind[s + 7] = SLOT_STATUS;
+    slot_kind[s + 8] = SLOT_STORE_X6;
+    slot_kind[s + 9] = SLOT_STATUS;
+    timeline_x6 = 32'h3;
+    run_timeline("MIC_OVERRUN at the clear's edge", 2'b00);
+    write_word(STREAM_STATUS, 32'h3);
+    expect_word(STREAM_STATUS, 32'h0, "STREAM_STATUS after a host write of 3");
+
+    clear_timeline();
+    plan_mic[6] = 1'b1;
+    plan_rcv[8] = 1'b1;
+    slot_kind[s + 7] = SLOT_STATUS;
+    slot_kind[s + 8] = SLOT_STORE_X6;
+    slot_kind[s + 9] = SLOT_STATUS;
+    timeline_x6 = 32'h3;
+    run_timeline("RCV_UNDERRUN at the clear's edge", 2'b00);
+    write_word(STREAM_STATUS, 32'h3);
+    expect_word(STREAM_STATUS, 32'h0, "STREAM_STATUS after a host write of 3");
+
+    // Set both bits again one edge after the clear
+    note("timeline: events one edge after the clear");
+    clear_timeline();
+    plan_mic[5] = 1'b1;
+    plan_rcv[5] = 1'b1;
+    plan_mic[9] = 1'b1;
+    plan_rcv[9] = 1'b1;
+    slot_kind[s + 7] = SLOT_STATUS;
+    slot_kind[s + 8] = SLOT_STORE_X6;
+    slot_kind[s + 9] = SLOT_STATUS;
+    slot_kind[s + 10] = SLOT_STATUS;
+    timeline_x6 = 32'h3;
+    run_timeline("clear at edge 8, events at edges 5 and 9", 2'b00);
+    write_word(STREAM_STATUS, 32'h3);
+    expect_word(STREAM_STATUS, 32'h0, "STREAM_STATUS after a host write of 3");
+
+    stream_direct = 1'b0;
+  endtask
+
+  // Hold the decimator off with a full buffer, set both bits, reset the
+  // core domain alone and offer samples at the edges around the release.
+  // Edge 2 after core_rst_n rises releases the internal reset and records
+  // nothing, and edge 3 is the first that can record.
+  task automatic status_reset_trial(input int trial);
+    bit          offer [1:6];
+    bit          ready_after [1:6];
+    logic [31:0] value;
+    logic [31:0] expected;
+    int          accepted;
+    bit          halted;
+    string       label;
+
+    case (trial)
+      0: begin
+        offer = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
+        label = "mic_valid low from the release edge";
+      end
+      1: begin
+        offer = '{1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0};
+        label = "mic_valid high at the release edge";
+      end
+      2: begin
+        offer = '{1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};
+        label = "mic_valid high until the first edge after the release";
+      end
+      default: begin
+        offer = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1};
+        label = "mic_valid held high past the release";
+      end
+    endcase
+    expected = offer[3] ? 32'h1 : 32'h0;
+    label = $sformatf("core reset %0d, %s", trial, label);
+
+    // Set both bits with the decimator held off
+    stream_direct = 1'b1;
+    mic_enable = 1'b0;
+    present_receiver_word(label);
+    fill_mic_buffer(label);
+    @(posedge core_clk);
+    #(DRIVE_DELAY);
+    mic_valid = 1'b1;
+    wait_core(4);
+    expect_word(STREAM_STATUS, 32'h3, {label, ": STREAM_STATUS before the reset"});
+
+    // Reset in mid-cycle with mic_valid and rcv_ready held high
+    @(posedge core_clk);
+    #(core_half);
+    core_rst_n = 1'b0;
+    wait_core(5);
+    #(core_half);
+    core_rst_n = 1'b1;
+    core_release_time = $realtime;
+
+    // Read STREAM_STATUS until the bridge lets a read through
+    status_reads_done = 1'b0;
+    fork
+      begin
+        status_refused = 0;
+        do begin
+          status_tag = bus_post(STREAM_STATUS, 1'b0, WORD, '0, 0, 0, 1'b0, 1'b0);
+          bus_wait(status_tag);
+          if (result_error[status_tag])
+            status_refused++;
+        end while (result_error[status_tag] && status_refused < 200);
+        status_reads_done = 1'b1;
+      end
+    join_none
+
+    // Offer at each edge from the first after the rise
+    accepted = 0;
+    for (int k = 1; k <= 6; k++) begin
+      mic_valid = offer[k];
+      mic_data = random_word(1)[15:0];
+      @(posedge core_clk);
+      if (offer[k] && k > 3 && ready_after[k - 1])
+        accepted++;
+      #(DRIVE_DELAY);
+      ready_after[k] = mic_ready === 1'b1;
+    end
+    mic_valid = 1'b0;
+    if (ready_after[1] || ready_after[2])
+      fail($sformatf("%s: mic_ready high before the first edge after the release", label));
+    if (!ready_after[3])
+      fail($sformatf("%s: mic_ready did not rise at the first edge after the release", label));
+
+    wait (status_reads_done);
+    if (result_error[status_tag])
+      fail($sformatf("%s: STREAM_STATUS never readable after the reset", label));
+    else if (result_data[status_tag] !== expected)
+      fail($sformatf("%s: first STREAM_STATUS read after the reset gave 0x%08h, expected 0x%08h",
+                     label, result_data[status_tag], expected));
+    note($sformatf("%s: first read through the bridge gave 0x%08h after %0d refused", label,
+                   result_data[status_tag], status_refused));
+    expect_word(MIC_LEVEL, 32'(accepted), {label, ": MIC_LEVEL after the release"});
+
+    // Load it in the first bundle after START
+    own_length = 0;
+    emit(lw(1, 5, 'h178), NOP);
+    emit(EBREAK, NOP);
+    load_own_program();
+    write_word(XREG_BASE + 16'h14, 32'h4000);
+    write_word(XREG_BASE + 16'h4, 32'hFFFF_FFFF);
+    start_core();
+    wait_halt(200, halted);
+    if (!halted)
+      fail($sformatf("%s: no halt after the load", label));
+    expect_word(XREG_BASE + 16'h4, expected, {label, ": STREAM_STATUS loaded in the first bundle"});
+    expect_word(STREAM_STATUS, expected, {label, ": STREAM_STATUS after the program"});
+    write_word(STREAM_STATUS, 32'h3);
+    write_word(IRQ_STATUS, 32'h7);
+    rcv_ready = 1'b0;
+    stream_direct = 1'b0;
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Core reset alone
   // ---------------------------------------------------------------------------
 
@@ -1080,6 +1687,10 @@
 
     note("accumulators in test mode");
     check_test_mode_accumulators();
+
+    note("stream status around core resets");
+    for (int trial = 0; trial < 4; trial++)
+      status_reset_trial(trial);
   endtask
 
   // Write the accumulators with VWACC and read them with VMVA, once
@@ -1169,6 +1780,8 @@
     bit          error;
     int          tag_a;
     int          tags [4];
+    int          first_tag;
+    logic [31:0] status_before;
     realtime     release_time;
     string       label;
 
@@ -1184,6 +1797,7 @@
     label = $sformatf("fabric reset %0d (%s, %0d cycles)", trial, kind == 0 ? "pending write" : kind == 1 ? "pending read" : "idle", width);
 
     write_word(IRQ_ENABLE, 32'h7);
+    read_word(STREAM_STATUS, status_before);
     tag_a = -1;
     if (kind == 0)
       tag_a = bus_post(address_a, 1'b1, WORD, new_a, 0, 0, 1'b0, 1'b0);
@@ -1195,10 +1809,16 @@
     @(posedge fabric_clk);
     #0.5;
     fabric_rst_n = 1'b0;
+    // Put the STREAM_STATUS read into the first cycle after every other reset
+    if (trial % 2 == 1)
+      status_tag = bus_post(STREAM_STATUS, 1'b0, WORD, '0, 0, 0, 1'b0, 1'b0);
     tags[0] = bus_post(address_b, 1'b1, WORD, new_b, 0, 0, 1'b0, 1'b0);
     tags[1] = bus_post(address_b, 1'b0, WORD, '0, 0, 0, 1'b0, 1'b0);
     tags[2] = bus_post(IRQ_ENABLE, 1'b0, WORD, '0, 0, 0, 1'b0, 1'b0);
     tags[3] = bus_post(IRQ_STATUS, 1'b0, WORD, '0, 0, 0, 1'b0, 1'b0);
+    if (trial % 2 == 0)
+      status_tag = bus_post(STREAM_STATUS, 1'b0, WORD, '0, 0, 0, 1'b0, 1'b0);
+    first_tag = trial % 2 == 1 ? status_tag : tags[0];
     repeat (width) @(posedge fabric_clk);
     #0.5;
     fabric_rst_n = 1'b1;
@@ -1209,10 +1829,21 @@
       if (result_error[tags[i]] || result_aborted[tags[i]])
         fail($sformatf("%s: transfer %0d after the reset did not end with OKAY", label, i));
     end
+    bus_wait(status_tag);
     if (tag_a >= 0 && !result_aborted[tag_a] && result_end[tag_a] > release_time)
       fail($sformatf("%s: pending transfer was not cut by the reset", label));
-    if (result_accept[tags[0]] - release_time > 2.0 * FABRIC_HALF)
+    if (result_accept[first_tag] - release_time > 2.0 * FABRIC_HALF)
       fail($sformatf("%s: address phase in the first cycle after the reset was not taken", label));
+
+    // A fabric reset keeps every bit of STREAM_STATUS, and nothing clears one here
+    if (result_error[status_tag] || result_aborted[status_tag])
+      fail($sformatf("%s: STREAM_STATUS read after the reset did not end with OKAY", label));
+    else if ((result_data[status_tag] & status_before) !== status_before || result_data[status_tag][1] !== 1'b1)
+      fail($sformatf("%s: STREAM_STATUS 0x%08h after the reset, 0x%08h before it", label,
+                     result_data[status_tag], status_before));
+    else if (status_before != 0)
+      status_kept++;
+    status_trials++;
     if (result_data[tags[1]] !== new_b)
       fail($sformatf("%s: read after the reset gave 0x%08h, the write before it 0x%08h", label, result_data[tags[1]], new_b));
     if (result_data[tags[2]] !== 32'h0)
@@ -1283,6 +1914,17 @@
     load_dmem(image);
     mic_valid_percent = 80;
     rcv_ready_percent = 60;
+    note("RCV_UNDERRUN set before the fabric resets");
+    stream_direct = 1'b1;
+    present_receiver_word("fabric reset");
+    @(posedge core_clk);
+    #(DRIVE_DELAY);
+    rcv_ready = 1'b0;
+    stream_direct = 1'b0;
+    expect_word(STREAM_STATUS, 32'h2, "STREAM_STATUS before the fabric resets");
+    status_kept = 0;
+    status_trials = 0;
+
     mic_sent = 0;
     rcv_received = 0;
     start_passthrough(0, 64 * 8);
@@ -1299,6 +1941,10 @@
     for (int trial = 12; trial < 18; trial++)
       fabric_reset_trial(trial);
 
+    note($sformatf("STREAM_STATUS kept its set bits through %0d fabric resets", status_kept));
+    if (status_kept != status_trials)
+      fail("STREAM_STATUS was not set before every fabric reset");
+
     note("streams after the fabric resets");
     drain_streams(20000, "streams");
     expect_status(32'h1, "after the fabric resets");
@@ -1370,6 +2016,9 @@
     expect_word(MIC_LEVEL, 32'h0, "MIC_LEVEL at the end");
     expect_word(RCV_LEVEL, 32'h0, "RCV_LEVEL at the end");
     mic_enable = 1'b0;
+
+    note("stream status");
+    check_stream_status();
   endtask
 
   // ---------------------------------------------------------------------------
