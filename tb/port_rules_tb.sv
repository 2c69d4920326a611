// Port rules testbench

`timescale 1ns/1ps

module port_rules_tb;

  // Address map
  localparam logic [15:0] ID            = 16'h4000;
  localparam logic [15:0] IRQ_STATUS    = 16'h4004;
  localparam logic [15:0] IRQ_ENABLE    = 16'h4008;
  localparam logic [15:0] BRIDGE        = 16'h400C;
  localparam logic [15:0] CORE_CTRL     = 16'h4100;
  localparam logic [15:0] CORE_STATUS   = 16'h4104;
  localparam logic [15:0] CORE_PC       = 16'h4108;
  localparam logic [15:0] PROG_IRQ      = 16'h4120;
  localparam logic [15:0] MIC_DMA_ADDR  = 16'h4160;
  localparam logic [15:0] MIC_DMA_COUNT = 16'h4164;
  localparam logic [15:0] RCV_DMA_ADDR  = 16'h4168;
  localparam logic [15:0] RCV_DMA_COUNT = 16'h416C;
  localparam logic [15:0] MIC_LEVEL     = 16'h4170;
  localparam logic [15:0] STREAM_STATUS = 16'h4178;
  localparam logic [15:0] STREAM_IRQ_ENABLE = 16'h417C;
  localparam logic [15:0] XREG_BASE     = 16'h4200;

  // Instruction words
  localparam logic [31:0] NOP    = 32'h0000_0013;
  localparam logic [31:0] EBREAK = 32'h0010_0073;
  localparam logic [31:0] ECALL  = 32'h0000_0073;
  localparam logic [31:0] SPIN   = 32'h0000_006F;

  // Core register offsets from x14
  localparam int OFFSET_PROG_IRQ  = 'h20;
  localparam int OFFSET_MIC_ADDR  = 'h60;
  localparam int OFFSET_MIC_COUNT = 'h64;
  localparam int OFFSET_RCV_ADDR  = 'h68;
  localparam int OFFSET_RCV_COUNT = 'h6C;

  // Bench timing
  localparam realtime FABRIC_PERIOD  = 20.0;
  localparam realtime DRIVE_DELAY    = 1.0;
  localparam realtime CORE_OFFSET    = 4.1;
  localparam int      TRANSFER_LIMIT = 2000;
  localparam int      POLL_LIMIT     = 200;
  localparam int      PROGRAM_BUNDLES = 64;

  // Words that no DMA transfer can leave behind
  localparam logic [31:0] MARK = 32'hA5A5_5A5A;

  // Ports
  logic        core_clk;
  logic        core_rst_n;
  logic [15:0] mic_data;
  logic        mic_valid;
  logic        mic_ready;
  logic [15:0] rcv_data;
  logic        rcv_valid;
  logic        rcv_ready;
  logic        fabric_clk;
  logic        fabric_rst_n;
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic [7:0]  scan_out;

  // The only slave on the bus sees its own ready
  assign hready = hreadyout;

`ifdef PORT_RULES_2K
  dsp_core_2k dut (
`else
  dsp_core dut (
`endif
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .mic_data     (mic_data),
    .mic_valid    (mic_valid),
    .mic_ready    (mic_ready),
    .rcv_data     (rcv_data),
    .rcv_valid    (rcv_valid),
    .rcv_ready    (rcv_ready),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .irq          (irq),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  string test_name = "bench";
  int    test_errors;
  string test_reason;
  int    shown_limit;

  function automatic void note(input string message);
    $display("port rules: %s: %0.3f us: %s", test_name, $realtime / 1000.0, message);
  endfunction

  function automatic void fail(input string message);
    test_errors++;
    if (test_errors <= shown_limit)
      $display("port rules: %s: %0.3f us: MISMATCH %s", test_name, $realtime / 1000.0, message);
    else if (test_errors == shown_limit + 1)
      $display("port rules: %s: further mismatches are counted, not shown", test_name);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // A new core period starts a fixed time after a fabric edge, after one
  // stretched low phase, so that the two clocks never share an edge.
  real     period_ns;
  realtime core_period = 0.0;
  realtime core_offset = CORE_OFFSET;
  bit      core_restart = 1'b0;

  initial begin
    fabric_clk = 1'b0;
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  initial begin
    core_clk = 1'b0;
    wait (core_period > 0.0);
    forever begin
      if (core_restart) begin
        @(posedge fabric_clk);
        #(core_offset);
        core_restart = 1'b0;
      end
      #(core_period / 2.0) core_clk = 1'b1;
      #(core_period / 2.0) core_clk = 1'b0;
    end
  end

  task automatic set_core_period(input realtime period);
    if (period == core_period)
      return;
    core_period = period;
    core_restart = 1'b1;
    wait (!core_restart);
    repeat (2) @(posedge core_clk);
    note($sformatf("core_clk period %0.2f ns", period));
  endtask

  // Move the core edges against the fabric edges between runs
  task automatic shift_core_phase(input realtime offset);
    core_offset = offset;
    core_restart = 1'b1;
    wait (!core_restart);
    repeat (2) @(posedge core_clk);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fabric(input int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------

  // One process runs every transfer, so that a test can act while one is pending
  logic [15:0] bus_address;
  bit          bus_write;
  logic [31:0] bus_wdata;
  bit          bus_busy = 1'b0;
  bit          bus_error;
  bit          bus_hung;
  logic [31:0] bus_rdata;
  int          bus_cycles;
  realtime     bus_accept_time;
  realtime     bus_end_time;
  event        bus_accepted;

  task automatic drive_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 16'h0000;
    hwrite = 1'b0;
    hsize = 3'b010;
  endtask

  task automatic bus_server();
    bit error_first;
    forever begin
      wait (bus_busy);
      error_first = 1'b0;
      bus_error = 1'b0;
      bus_hung = 1'b0;
      bus_cycles = 0;
      bus_rdata = 'x;

      // Present the address phase
      @(posedge fabric_clk);
      #(DRIVE_DELAY);
      hsel = 1'b1;
      haddr = bus_address;
      htrans = 2'b10;
      hwrite = bus_write;
      hsize = 3'b010;
      if (hready !== 1'b1)
        fail($sformatf("hready is %b in the address phase of 0x%04h", hready, bus_address));
      @(posedge fabric_clk);
      bus_accept_time = $realtime;
      -> bus_accepted;
      #(DRIVE_DELAY);
      drive_idle();
      hwdata = bus_write ? bus_wdata : 32'h0BAD_F00D;

      // Follow the data phase to its last cycle
      forever begin
        bus_cycles++;
        if (hreadyout === 1'b1) begin
          bus_error = hresp === 1'b1;
          bus_rdata = hrdata;
          if (bus_error && !error_first)
            fail($sformatf("ERROR response to 0x%04h without its first cycle", bus_address));
          if (!bus_error && error_first)
            fail($sformatf("ERROR response to 0x%04h ended with OKAY", bus_address));
          if (bus_cycles == 1)
            fail($sformatf("transfer to 0x%04h ended without a wait state", bus_address));
          break;
        end
        if (hreadyout !== 1'b0 || $isunknown(hresp)) begin
          fail($sformatf("hreadyout %b hresp %b in the data phase of 0x%04h", hreadyout, hresp, bus_address));
          bus_hung = 1'b1;
          break;
        end
        if (hresp === 1'b1)
          error_first = 1'b1;
        if (bus_cycles >= TRANSFER_LIMIT) begin
          fail($sformatf("transfer to 0x%04h did not end in %0d fabric cycles", bus_address, TRANSFER_LIMIT));
          bus_hung = 1'b1;
          break;
        end
        @(posedge fabric_clk);
        #(DRIVE_DELAY);
      end

      @(posedge fabric_clk);
      bus_end_time = $realtime;
      #(DRIVE_DELAY);
      hwdata = 32'h0BAD_F00D;
      bus_busy = 1'b0;
    end
  endtask

  task automatic bus_start(input logic [15:0] address, input bit write, input logic [31:0] data);
    wait (!bus_busy);
    bus_address = address;
    bus_write = write;
    bus_wdata = data;
    bus_busy = 1'b1;
  endtask

  task automatic bus_finish();
    wait (!bus_busy);
  endtask

  function automatic string response();
    if (bus_hung)
      return "no end";
    return bus_error ? "ERROR" : "OKAY";
  endfunction

  task automatic write_reg(input logic [15:0] address, input logic [31:0] value);
    bus_start(address, 1'b1, value);
    bus_finish();
    if (bus_error || bus_hung)
      fail($sformatf("write of 0x%08h to 0x%04h ended with %s", value, address, response()));
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] value);
    bus_start(address, 1'b0, '0);
    bus_finish();
    value = bus_rdata;
    if (bus_error || bus_hung) begin
      fail($sformatf("read of 0x%04h ended with %s", address, response()));
      value = 'x;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets and core control
  // ---------------------------------------------------------------------------

  // Poll BRIDGE until the core domain is out of reset
  task automatic wait_alive();
    int tries;
    tries = 0;
    do begin
      bus_start(BRIDGE, 1'b0, '0);
      bus_finish();
      tries++;
    end while ((bus_error || bus_hung || bus_rdata[0] !== 1'b1) && tries < POLL_LIMIT);
    if (bus_error || bus_hung || bus_rdata[0] !== 1'b1)
      fail($sformatf("BRIDGE bit 0 not 1 after %0d reads", tries));
  endtask

  task automatic core_reset();
    @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 1'b0;
    wait_core(3);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    wait_core(3);
    wait_alive();
  endtask

  // Poll CORE_STATUS until the running bit is clear
  task automatic wait_halt(output logic [31:0] status);
    int tries;
    tries = 0;
    do begin
      read_reg(CORE_STATUS, status);
      tries++;
    end while (status[0] !== 1'b0 && tries < POLL_LIMIT);
    if (status[0] !== 1'b0)
      fail($sformatf("core still running after %0d reads of CORE_STATUS (0x%08h)", tries, status));
  endtask

  task automatic start_at(input int bundle);
    write_reg(CORE_PC, 32'(8 * bundle));
    write_reg(CORE_CTRL, 32'h1);
  endtask

  // Program bundles, scalar slot written where it changes, SIMD slot a NOP
  logic [31:0] scalar_shadow [PROGRAM_BUNDLES];
  bit          scalar_known  [PROGRAM_BUNDLES];
  bit          simd_known    [PROGRAM_BUNDLES];

  task automatic put_bundle(input int bundle, input logic [31:0] scalar);
    if (!simd_known[bundle]) begin
      write_reg(16'(8 * bundle + 4), NOP);
      simd_known[bundle] = 1'b1;
    end
    if (!scalar_known[bundle] || scalar_shadow[bundle] !== scalar) begin
      write_reg(16'(8 * bundle), scalar);
      scalar_shadow[bundle] = scalar;
      scalar_known[bundle] = 1'b1;
    end
  endtask

  task automatic write_x(input int index, input logic [31:0] value);
    write_reg(XREG_BASE + 16'(4 * index), value);
  endtask

  // ---------------------------------------------------------------------------
  // Instruction encoding
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] sw(input int rs2, input int rs1, input int imm);
    return {imm[11:5], rs2[4:0], rs1[4:0], 3'b010, imm[4:0], 7'b0100011};
  endfunction

  function automatic logic [31:0] lw(input int rd, input int rs1, input int imm);
    return {imm[11:0], rs1[4:0], 3'b010, rd[4:0], 7'b0000011};
  endfunction

  // ---------------------------------------------------------------------------
  // Streams
  // ---------------------------------------------------------------------------

  // Microphone source: 0 leaves mic_valid to the test, 1 offers a counter
  // in every cycle, 2 offers it until mic_limit samples have been taken
  int          mic_mode = 0;
  int          mic_limit;
  int          mic_taken = 0;
  logic [15:0] mic_next = 16'h0000;
  bit          mic_ready_seen = 1'b0;
  bit          mic_record = 1'b0;
  realtime     mic_rise_times [$];

  task automatic mic_source();
    bit ready_before;
    ready_before = 1'b0;
    forever begin
      @(posedge core_clk);
      if (mic_valid === 1'b1 && mic_ready_seen) begin
        mic_taken++;
        mic_next++;
      end
      #(DRIVE_DELAY);
      ready_before = mic_ready_seen;
      mic_ready_seen = mic_ready === 1'b1;
      if (mic_record && mic_ready_seen && !ready_before)
        mic_rise_times.push_back($realtime);
      if (mic_mode == 1 || mic_mode == 2) begin
        mic_valid = mic_mode == 1 || mic_taken < mic_limit;
        mic_data = mic_next;
      end
    end
  endtask

  // Receiver sink, which records every sample it takes
  bit          rcv_take = 1'b0;
  logic [15:0] rcv_samples [$];

  task automatic rcv_sink();
    bit          valid_seen;
    logic [15:0] data_seen;
    valid_seen = 1'b0;
    data_seen = '0;
    forever begin
      @(posedge core_clk);
      if (rcv_ready === 1'b1 && valid_seen)
        rcv_samples.push_back(data_seen);
      #(DRIVE_DELAY);
      valid_seen = rcv_valid === 1'b1;
      data_seen = rcv_data;
      rcv_ready = rcv_take;
    end
  endtask

  // ---------------------------------------------------------------------------
  // irq_halt_restart
  // ---------------------------------------------------------------------------

  localparam int      HALT_BUNDLE   = 40;
  localparam int      RESTARTS      = 24;
  localparam realtime SECOND_PERIOD = 8.70;

  // Start once, then restart on the same bundle with pc left in place
  task automatic halt_restarts(input realtime period, output int status_misses, output int irq_misses);
    logic [31:0] value;

    set_core_period(period);
    write_reg(IRQ_STATUS, 32'h7);
    write_reg(IRQ_ENABLE, 32'h2);
    status_misses = 0;
    irq_misses = 0;
    for (int run = 0; run <= RESTARTS; run++) begin
      shift_core_phase(1.0 + run * FABRIC_PERIOD / (RESTARTS + 1));
      if (run == 0)
        start_at(HALT_BUNDLE);
      else
        write_reg(CORE_CTRL, 32'h1);
      wait_halt(value);
      if (value !== 32'h4)
        fail($sformatf("%0.2f ns run %0d: CORE_STATUS 0x%08h after the halt, expected 0x4", period, run, value));
      wait_fabric(5);
      read_reg(IRQ_STATUS, value);
      if (value !== 32'h2) begin
        if (run > 0)
          status_misses++;
        fail($sformatf("%0.2f ns run %0d: IRQ_STATUS 0x%08h after the halt, expected 0x2", period, run, value));
      end
      if (irq !== 1'b1) begin
        if (run > 0)
          irq_misses++;
        fail($sformatf("%0.2f ns run %0d: irq %b with IRQ_ENABLE bit 1 set and the halt recorded", period, run, irq));
      end

      // Clear the cause, which must then read 0 with irq low
      write_reg(IRQ_STATUS, 32'h2);
      read_reg(IRQ_STATUS, value);
      if (value !== 32'h0)
        fail($sformatf("%0.2f ns run %0d: IRQ_STATUS 0x%08h after its clear", period, run, value));
      if (irq !== 1'b0)
        fail($sformatf("%0.2f ns run %0d: irq still high after the clear", period, run));
    end
    shift_core_phase(CORE_OFFSET);
    write_reg(IRQ_ENABLE, 32'h0);
    note($sformatf("core_clk %0.2f ns, %0d restarts: IRQ_STATUS without bit 1 in %0d, irq low in %0d", period,
                   RESTARTS, status_misses, irq_misses));
  endtask

  // Run at the bench period and at 8.70 ns as well. At 8.00 ns the
  // two-cycle low that a restart makes always spans a fabric edge in a
  // simulation without delays, because START reaches the core through a
  // synchronizer at a fixed phase.
  task automatic test_irq_halt_restart();
    realtime periods [$];
    int status_misses;
    int irq_misses;
    string counts;

    core_reset();
    put_bundle(HALT_BUNDLE, ECALL);
    periods.push_back(period_ns);
    if (period_ns < SECOND_PERIOD - 0.001 || period_ns > SECOND_PERIOD + 0.001)
      periods.push_back(SECOND_PERIOD);
    counts = "";
    foreach (periods[i]) begin
      halt_restarts(periods[i], status_misses, irq_misses);
      counts = {counts, $sformatf(" %0d of %0d restarts at %0.2f ns (irq low in %0d);", status_misses, RESTARTS,
                                  periods[i], irq_misses)};
    end
    set_core_period(period_ns);
    if (test_errors > 0)
      test_reason = {"IRQ_STATUS missed the illegal halt in", counts};
  endtask

  // ---------------------------------------------------------------------------
  // irq_program_pulse and irq_program_repeat
  // ---------------------------------------------------------------------------

  // A pulse is PROG_IRQ high for one bundle from a low level, a repeat is
  // PROG_IRQ low for one bundle from a high level. Both end with EBREAK.
  task automatic program_irq_runs(input bit repeat_edge, input realtime period, input int runs, output int misses);
    int bundle;
    logic [31:0] value;

    bundle = repeat_edge ? 48 : 44;
    set_core_period(period);
    put_bundle(bundle, repeat_edge ? sw(0, 14, OFFSET_PROG_IRQ) : sw(1, 14, OFFSET_PROG_IRQ));
    put_bundle(bundle + 1, repeat_edge ? sw(1, 14, OFFSET_PROG_IRQ) : sw(0, 14, OFFSET_PROG_IRQ));
    put_bundle(bundle + 2, EBREAK);
    write_x(1, 32'h1);
    write_x(14, 32'h4100);
    misses = 0;

    for (int run = 0; run < runs; run++) begin
      shift_core_phase(1.0 + run * FABRIC_PERIOD / runs);
      write_reg(CORE_PC, 32'(8 * bundle));
      if (repeat_edge) begin
        write_reg(PROG_IRQ, 32'h1);
        wait_fabric(8);
      end
      write_reg(IRQ_STATUS, 32'h7);
      read_reg(IRQ_STATUS, value);
      if (value !== 32'h0)
        fail($sformatf("%0.2f ns run %0d: IRQ_STATUS 0x%08h after its clear, before START", period, run, value));
      write_reg(CORE_CTRL, 32'h1);
      wait_halt(value);
      if (value !== 32'h2)
        fail($sformatf("%0.2f ns run %0d: CORE_STATUS 0x%08h after the halt, expected 0x2", period, run, value));
      wait_fabric(5);
      read_reg(IRQ_STATUS, value);
      if (value !== 32'h5) begin
        misses++;
        fail($sformatf("%0.2f ns run %0d: IRQ_STATUS 0x%08h, expected 0x5", period, run, value));
      end
    end
    shift_core_phase(CORE_OFFSET);
    write_reg(PROG_IRQ, 32'h0);
    write_reg(IRQ_STATUS, 32'h7);
    note($sformatf("core_clk %0.2f ns: bit 2 missing in %0d of %0d runs", period, misses, runs));
  endtask

  task automatic test_irq_program(input bit repeat_edge);
    realtime periods [2];
    int misses [2];
    periods[0] = repeat_edge ? 10.1 : 10.0;
    periods[1] = repeat_edge ? 15.0 : 9.0;
    core_reset();
    for (int i = 0; i < 2; i++)
      program_irq_runs(repeat_edge, periods[i], 16, misses[i]);
    set_core_period(period_ns);
    if (test_errors > 0)
      test_reason = $sformatf("IRQ_STATUS not 0x5 in %0d of 16 runs at %0.1f ns and %0d of 16 at %0.1f ns",
                              misses[0], periods[0], misses[1], periods[1]);
  endtask

  // ---------------------------------------------------------------------------
  // mic_ready_511
  // ---------------------------------------------------------------------------

  task automatic test_mic_ready_511();
    logic [31:0] level;
    logic [31:0] status;
    int lows;
    int late_highs;
    int tries;
    bit taken;

    set_core_period(period_ns);
    mic_mode = 0;
    mic_valid = 1'b0;
    core_reset();
    write_reg(STREAM_STATUS, 32'h3);

    // Fill the idle buffer with 511 samples
    tries = 0;
    while (!mic_ready_seen && tries < 100) begin
      @(posedge core_clk);
      #(DRIVE_DELAY + 0.1);
      tries++;
    end
    mic_taken = 0;
    mic_limit = 511;
    mic_mode = 2;
    tries = 0;
    while (mic_taken < 511 && tries < 4000) begin
      @(posedge core_clk);
      tries++;
    end
    #(DRIVE_DELAY + 0.1);
    mic_mode = 0;
    mic_valid = 1'b0;
    if (mic_taken != 511)
      fail($sformatf("%0d samples taken while filling, expected 511", mic_taken));
    note($sformatf("511 samples taken in %0d core cycles", tries));

    // Watch mic_ready for 40 cycles with mic_valid low
    lows = 0;
    fork
      for (int cycle = 0; cycle < 40; cycle++) begin
        @(posedge core_clk);
        #(DRIVE_DELAY + 0.1);
        if (mic_ready !== 1'b1)
          lows++;
      end
      read_reg(MIC_LEVEL, level);
    join
    if (level !== 32'd511)
      fail($sformatf("MIC_LEVEL reads %0d with 511 samples taken", level));
    if (lows > 0)
      fail($sformatf("mic_ready low in %0d of 40 cycles with 511 samples in the buffer", lows));
    note($sformatf("MIC_LEVEL %0d, mic_ready low in %0d of 40 cycles", level, lows));

    // Offer the 512th sample for one edge, as the decimator does
    mic_data = mic_next;
    mic_valid = 1'b1;
    @(posedge core_clk);
    taken = mic_ready_seen;
    #(DRIVE_DELAY + 0.1);
    mic_valid = 1'b0;
    if (!taken)
      fail("the 512th sample met mic_ready low");
    if (mic_ready !== 1'b0)
      fail("mic_ready still high after the 512th sample was taken");
    late_highs = 0;
    for (int cycle = 0; cycle < 20; cycle++) begin
      @(posedge core_clk);
      #(DRIVE_DELAY + 0.1);
      if (mic_ready !== 1'b0)
        late_highs++;
    end
    if (late_highs > 0)
      fail($sformatf("mic_ready high in %0d of 20 cycles with the buffer full", late_highs));

    read_reg(MIC_LEVEL, level);
    read_reg(STREAM_STATUS, status);
    if (level !== 32'd512)
      fail($sformatf("MIC_LEVEL reads %0d after the 512th sample, expected 512", level));
    if (status[0] !== 1'b0)
      fail("MIC_OVERRUN set although no sample met mic_ready low");
    note($sformatf("512th sample %s, MIC_LEVEL %0d, STREAM_STATUS 0x%08h", taken ? "taken" : "lost", level, status));
    if (test_errors > 0)
      test_reason = $sformatf("mic_ready low in %0d of 40 cycles at 511 samples, 512th sample %s, MIC_OVERRUN %b",
                              lows, taken ? "taken" : "lost", status[0]);
    core_reset();
  endtask

  // ---------------------------------------------------------------------------
  // dma_address_store
  // ---------------------------------------------------------------------------

  localparam int MIC_WORDS  = 6;
  localparam int SPAN_WORDS = MIC_WORDS + 2;
  localparam int RCV_WORDS  = 8;
  localparam int RCV_SPAN   = RCV_WORDS + 4;
  localparam int COUNT_START = 8;
  localparam int COUNT_STORED = 3;
  localparam int COUNT_SPAN = COUNT_START + COUNT_STORED + 3;
  localparam logic [15:0] MIC_OLD  = 16'h2400;
  localparam logic [15:0] MIC_NEW  = 16'h3400;
  localparam logic [15:0] RCV_OLD  = 16'h2800;
  localparam logic [15:0] RCV_NEW  = 16'h3800;
  localparam logic [15:0] RCV_OLD_FIRST = 16'h1000;
  localparam logic [15:0] RCV_NEW_FIRST = 16'h6000;

  int dma_points;
  int dma_bad_points;

  // Old-span words of each address point by delay, -1 where unknown. A count
  // store at delay d lands on the cycle of the address store at delay d + 1.
  int mic_split [64];
  int rcv_split [64];

  logic [31:0] span_old [COUNT_SPAN];
  logic [31:0] span_new [COUNT_SPAN];

  function automatic bit mic_word_valid(input logic [31:0] value);
    return !$isunknown(value) && value[31:16] == value[15:0] + 16'd1;
  endfunction

  task automatic mark_span(input logic [15:0] base, input int words);
    for (int i = 0; i < words; i++)
      write_reg(base + 16'(8 * i), MARK);
  endtask

  task automatic read_span(input logic [15:0] base, input int words, input bit to_new);
    logic [31:0] value;
    for (int i = 0; i < words; i++) begin
      read_reg(base + 16'(8 * i), value);
      if (to_new)
        span_new[i] = value;
      else
        span_old[i] = value;
    end
  endtask

  // Count the leading channel words of a span and check what follows
  function automatic int mic_run(input bit from_new, input int words, output string problem);
    int run;
    logic [31:0] value;
    problem = "";
    run = 0;
    for (int i = 0; i < words; i++) begin
      value = from_new ? span_new[i] : span_old[i];
      if (run == i && mic_word_valid(value)) begin
        run++;
        if (i > 0 && value[15:0] != (from_new ? span_new[i - 1][15:0] : span_old[i - 1][15:0]) + 16'd4)
          problem = $sformatf("word %0d holds sample %0d, not the one four after word %0d", i, value[15:0], i - 1);
      end else if (value !== MARK && problem == "") begin
        problem = $sformatf("word %0d holds 0x%08h after %0d channel words", i, value, run);
      end
    end
    return run;
  endfunction

  // Wait until a channel's count reads 0 and the core has halted
  task automatic wait_channel(input logic [15:0] count_address, output bit done);
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      read_reg(count_address, value);
      tries++;
    end while (value !== 32'h0 && tries < POLL_LIMIT);
    done = value === 32'h0;
    if (!done)
      fail($sformatf("count at 0x%04h still %0d after %0d reads", count_address, value, tries));
    wait_halt(value);
  endtask

  // Find the word period of the microphone channel from the mic_ready rises
  // that each word frees, with the buffer full and the source offering
  task automatic measure_mic_period(output int period);
    bit done;
    int intervals [64];
    int best;
    for (int i = 0; i < 64; i++)
      intervals[i] = 0;
    mic_rise_times.delete();
    write_reg(MIC_DMA_ADDR, 32'(MIC_OLD));
    mic_record = 1'b1;
    write_reg(MIC_DMA_COUNT, 32'd12);
    wait_channel(MIC_DMA_COUNT, done);
    mic_record = 1'b0;
    for (int i = 1; i < mic_rise_times.size(); i++) begin
      int cycles;
      cycles = int'((mic_rise_times[i] - mic_rise_times[i - 1]) / core_period + 0.5);
      if (cycles < 64)
        intervals[cycles]++;
    end
    period = 0;
    best = 0;
    for (int i = 0; i < 64; i++)
      if (intervals[i] > best) begin
        best = intervals[i];
        period = i;
      end
    note($sformatf("microphone words every %0d core cycles (%0d of %0d intervals between mic_ready rises)",
                   period, best, mic_rise_times.size() - 1));
    if (period < 4) begin
      fail("no word period found from mic_ready");
      period = 16;
    end
  endtask

  // Program: start the channel, `delay` NOPs, then the second store
  task automatic place_store_program(input int count_offset, input int delay, input int second_offset,
                                     input int second_register, input bit loads, input int address_offset);
    int bundle;
    bundle = 0;
    put_bundle(bundle++, sw(2, 14, count_offset));
    for (int i = 0; i < delay; i++)
      put_bundle(bundle++, NOP);
    if (loads)
      put_bundle(bundle++, lw(5, 14, address_offset));
    put_bundle(bundle++, sw(second_register, 14, second_offset));
    if (loads)
      put_bundle(bundle++, lw(6, 14, address_offset));
    put_bundle(bundle++, EBREAK);
  endtask

  task automatic wait_mic_full();
    logic [31:0] level;
    int tries;
    tries = 0;
    do begin
      read_reg(MIC_LEVEL, level);
      tries++;
    end while (level !== 32'd512 && tries < 40);
    if (level !== 32'd512)
      fail($sformatf("microphone buffer at %0d samples, not full, before a point", level));
  endtask

  // Judge one microphone point: old span, then the new span from its first word
  task automatic judge_mic_split(input string label, input int span_words, input int expected_words,
                                 output int old_words);
    string problem_old;
    string problem_new;
    int new_words;
    bit bad;
    old_words = mic_run(1'b0, span_words, problem_old);
    new_words = mic_run(1'b1, span_words, problem_new);
    bad = 1'b0;
    if (problem_old != "") begin
      fail($sformatf("%s: old span %s", label, problem_old));
      bad = 1'b1;
    end
    if (problem_new != "") begin
      fail($sformatf("%s: new span %s", label, problem_new));
      bad = 1'b1;
    end
    if (old_words + new_words != expected_words) begin
      fail($sformatf("%s: %0d words at the old address and %0d at the new, expected %0d in all", label, old_words,
                     new_words, expected_words));
      bad = 1'b1;
    end
    if (old_words > 0 && new_words > 0 && span_new[0][15:0] != span_old[old_words - 1][15:0] + 16'd4) begin
      fail($sformatf("%s: the new address starts with sample %0d, after sample %0d at the old", label,
                     span_new[0][15:0], span_old[old_words - 1][15:0]));
      bad = 1'b1;
    end
    dma_points++;
    if (bad)
      dma_bad_points++;
  endtask

  // Microphone address stored by the program at every offset
  task automatic mic_address_by_program(input int word_period, output int bad);
    bit done;
    int old_words;
    int bad_before_point;
    int outcomes [SPAN_WORDS + 1];
    int bad_before;
    string summary;
    bad_before = dma_bad_points;
    foreach (outcomes[i])
      outcomes[i] = 0;
    write_x(2, MIC_WORDS);
    write_x(3, 32'(MIC_NEW));
    write_x(14, 32'h4100);
    for (int delay = 0; delay <= 2 * word_period; delay++) begin
      wait_mic_full();
      mark_span(MIC_OLD, SPAN_WORDS);
      mark_span(MIC_NEW, SPAN_WORDS);
      place_store_program(OFFSET_MIC_COUNT, delay, OFFSET_MIC_ADDR, 3, 1'b0, 0);
      write_reg(MIC_DMA_ADDR, 32'(MIC_OLD));
      start_at(0);
      wait_channel(MIC_DMA_COUNT, done);
      read_span(MIC_OLD, SPAN_WORDS, 1'b0);
      read_span(MIC_NEW, SPAN_WORDS, 1'b1);
      bad_before_point = dma_bad_points;
      judge_mic_split($sformatf("mic, program store %0d cycles after the start", delay + 1), SPAN_WORDS, MIC_WORDS,
                      old_words);
      mic_split[delay] = dma_bad_points == bad_before_point ? old_words : -1;
      outcomes[old_words]++;
    end
    summary = "";
    foreach (outcomes[i])
      if (outcomes[i] > 0)
        summary = {summary, $sformatf(" %0d old words: %0d points;", i, outcomes[i])};
    bad = dma_bad_points - bad_before;
    note($sformatf("mic address by program, offsets 1 to %0d: %0d bad points;%s", 2 * word_period + 1, bad,
                   summary));
  endtask

  // Microphone address stored by the host at a swept delay after the count
  task automatic mic_address_by_host(input int word_period, output int bad);
    localparam int HOST_WORDS = 10;
    bit done;
    int old_words;
    int outcomes [SPAN_WORDS + 5];
    int bad_before;
    string summary;
    bad_before = dma_bad_points;
    foreach (outcomes[i])
      outcomes[i] = 0;
    for (int delay = 0; delay <= 2 * word_period; delay++) begin
      wait_mic_full();
      mark_span(MIC_OLD, HOST_WORDS + 2);
      mark_span(MIC_NEW, HOST_WORDS + 2);
      write_reg(MIC_DMA_ADDR, 32'(MIC_OLD));
      write_reg(MIC_DMA_COUNT, HOST_WORDS);
      wait_core(delay);
      write_reg(MIC_DMA_ADDR, 32'(MIC_NEW));
      wait_channel(MIC_DMA_COUNT, done);
      read_span(MIC_OLD, HOST_WORDS + 2, 1'b0);
      read_span(MIC_NEW, HOST_WORDS + 2, 1'b1);
      judge_mic_split($sformatf("mic, host store %0d cycles after the count", delay), HOST_WORDS + 2, HOST_WORDS,
                      old_words);
      if (old_words < SPAN_WORDS + 5)
        outcomes[old_words]++;
    end
    summary = "";
    foreach (outcomes[i])
      if (outcomes[i] > 0)
        summary = {summary, $sformatf(" %0d old words: %0d points;", i, outcomes[i])};
    bad = dma_bad_points - bad_before;
    note($sformatf("mic address by host, delays 0 to %0d core cycles: %0d bad points;%s", 2 * word_period, bad,
                   summary));
  endtask

  // Judge the words moved after a count store of COUNT_STORED. The word in
  // flight at the store completes, so it and COUNT_STORED more follow: the
  // address point on the same cycle tells which words were started by then.
  // Without one, x5 and x6 tell: no step between them means a word in
  // flight, a step means that a word ended next to the store and the next
  // may start on its edge, where either count is taken.
  task automatic judge_count(input string channel, input int delay, input int split, input logic [31:0] address_before,
                             input logic [31:0] address_after, input int done_before, input int total,
                             inout bit point_bad);
    if (split >= 0) begin
      if (split < done_before || split > done_before + 1) begin
        fail($sformatf("%s count, store at offset %0d: %0d words ended before it, but the address point has %0d old",
                       channel, delay + 2, done_before, split));
        point_bad = 1'b1;
      end else if (total != split + COUNT_STORED) begin
        fail($sformatf("%s count, store of %0d at offset %0d: %0d words in all, expected %0d (%0d started before it)",
                       channel, COUNT_STORED, delay + 2, total, split + COUNT_STORED, split));
        point_bad = 1'b1;
      end
    end else if (address_after == address_before) begin
      if (total != done_before + 1 + COUNT_STORED) begin
        fail($sformatf("%s count, store of %0d at offset %0d, mid-word: %0d words after it, expected %0d", channel,
                       COUNT_STORED, delay + 2, total - done_before, 1 + COUNT_STORED));
        point_bad = 1'b1;
      end
    end else if (total != done_before + COUNT_STORED && total != done_before + 1 + COUNT_STORED) begin
      fail($sformatf("%s count, store of %0d at offset %0d, next to a word end: %0d words after it", channel,
                     COUNT_STORED, delay + 2, total - done_before));
      point_bad = 1'b1;
    end
  endtask

  // Microphone count stored by the program at every offset; x5 and x6 read
  // the address in the bundles before and after the store
  task automatic mic_count_by_program(input int word_period, output int bad);
    bit done;
    logic [31:0] address_before;
    logic [31:0] address_after;
    string problem;
    int total;
    int done_before;
    int mid_points;
    int edge_points;
    int edge_more;
    int bad_before;
    bit point_bad;
    bad_before = dma_bad_points;
    mid_points = 0;
    edge_points = 0;
    edge_more = 0;
    write_x(2, COUNT_START);
    write_x(4, COUNT_STORED);
    write_x(14, 32'h4100);
    for (int delay = 0; delay <= 2 * word_period; delay++) begin
      wait_mic_full();
      mark_span(MIC_OLD, COUNT_SPAN);
      place_store_program(OFFSET_MIC_COUNT, delay, OFFSET_MIC_COUNT, 4, 1'b1, OFFSET_MIC_ADDR);
      write_x(5, 32'h0);
      write_x(6, 32'h0);
      write_reg(MIC_DMA_ADDR, 32'(MIC_OLD));
      start_at(0);
      wait_channel(MIC_DMA_COUNT, done);
      read_reg(XREG_BASE + 16'd20, address_before);
      read_reg(XREG_BASE + 16'd24, address_after);
      read_span(MIC_OLD, COUNT_SPAN, 1'b0);
      total = mic_run(1'b0, COUNT_SPAN, problem);
      point_bad = 1'b0;
      if (problem != "") begin
        fail($sformatf("mic count, store %0d cycles after the start: %s", delay + 2, problem));
        point_bad = 1'b1;
      end
      done_before = int'((address_after - 32'(MIC_OLD)) >> 3);
      if ($isunknown({address_before, address_after}) || address_before < 32'(MIC_OLD)
          || address_after < address_before || address_after - address_before > 32'd8) begin
        fail($sformatf("mic count, store %0d cycles after the start: address 0x%08h before and 0x%08h after",
                       delay + 2, address_before, address_after));
        point_bad = 1'b1;
      end else begin
        judge_count("mic", delay, mic_split[delay + 1], address_before, address_after, done_before, total, point_bad);
        if (address_after == address_before)
          mid_points++;
        else
          edge_points++;
        if (address_after != address_before && total == done_before + 1 + COUNT_STORED)
          edge_more++;
      end
      dma_points++;
      if (point_bad)
        dma_bad_points++;
    end
    bad = dma_bad_points - bad_before;
    note($sformatf({"mic count by program, offsets 2 to %0d: %0d mid-word, %0d next to a word end ",
                    "(%0d of them with one word more), %0d bad points"}, 2 * word_period + 2, mid_points, edge_points,
                   edge_more, bad));
  endtask

  // Receiver spans: word j of a span holds four consecutive samples from its first
  task automatic fill_rcv_spans();
    for (int j = 0; j < RCV_SPAN; j++) begin
      write_reg(RCV_OLD + 16'(8 * j), {RCV_OLD_FIRST + 16'(4 * j + 1), RCV_OLD_FIRST + 16'(4 * j)});
      write_reg(RCV_OLD + 16'(8 * j + 4), {RCV_OLD_FIRST + 16'(4 * j + 3), RCV_OLD_FIRST + 16'(4 * j + 2)});
      write_reg(RCV_NEW + 16'(8 * j), {RCV_NEW_FIRST + 16'(4 * j + 1), RCV_NEW_FIRST + 16'(4 * j)});
      write_reg(RCV_NEW + 16'(8 * j + 4), {RCV_NEW_FIRST + 16'(4 * j + 3), RCV_NEW_FIRST + 16'(4 * j + 2)});
    end
  endtask

  // Split the received samples into old words from 0 and new words from 0
  task automatic judge_rcv(output int old_words, output int new_words, output string problem);
    logic [15:0] first;
    int j;
    problem = "";
    old_words = 0;
    new_words = 0;
    if (rcv_samples.size() % 4 != 0)
      problem = $sformatf("%0d samples, not whole words", rcv_samples.size());
    for (int w = 0; w < rcv_samples.size() / 4 && problem == ""; w++) begin
      first = rcv_samples[4 * w];
      for (int i = 1; i < 4; i++)
        if (rcv_samples[4 * w + i] != first + 16'(i))
          problem = $sformatf("word %0d received is not four consecutive samples", w);
      if (first >= RCV_OLD_FIRST && first < RCV_OLD_FIRST + 16'(4 * RCV_SPAN) && new_words == 0) begin
        j = int'(first - RCV_OLD_FIRST) / 4;
        if (j != old_words)
          problem = $sformatf("word %0d received came from old word %0d, expected old word %0d", w, j, old_words);
        old_words++;
      end else if (first >= RCV_NEW_FIRST && first < RCV_NEW_FIRST + 16'(4 * RCV_SPAN)) begin
        j = int'(first - RCV_NEW_FIRST) / 4;
        if (j != new_words)
          problem = $sformatf("word %0d received came from new word %0d, expected new word %0d", w, j, new_words);
        new_words++;
      end else begin
        problem = $sformatf("word %0d received starts with sample 0x%04h", w, first);
      end
    end
  endtask

  task automatic drain_rcv();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge core_clk);
      if (rcv_valid === 1'b1)
        quiet = 0;
      else
        quiet++;
    end
  endtask

  // Receiver address stored by the program at every offset
  task automatic rcv_address_by_program(output int bad);
    localparam int DELAYS = 16;
    bit done;
    int old_words;
    int new_words;
    int outcomes [RCV_SPAN + 1];
    int bad_before;
    bit point_bad;
    string problem;
    string summary;
    bad_before = dma_bad_points;
    foreach (outcomes[i])
      outcomes[i] = 0;
    write_x(2, RCV_WORDS);
    write_x(3, 32'(RCV_NEW));
    write_x(14, 32'h4100);
    for (int delay = 0; delay < DELAYS; delay++) begin
      place_store_program(OFFSET_RCV_COUNT, delay, OFFSET_RCV_ADDR, 3, 1'b0, 0);
      write_reg(RCV_DMA_ADDR, 32'(RCV_OLD));
      rcv_samples.delete();
      start_at(0);
      wait_channel(RCV_DMA_COUNT, done);
      drain_rcv();
      judge_rcv(old_words, new_words, problem);
      point_bad = 1'b0;
      if (problem != "") begin
        fail($sformatf("rcv, program store %0d cycles after the start: %s", delay + 1, problem));
        point_bad = 1'b1;
      end else if (old_words + new_words != RCV_WORDS) begin
        fail($sformatf("rcv, program store %0d cycles after the start: %0d old and %0d new words, expected %0d",
                       delay + 1, old_words, new_words, RCV_WORDS));
        point_bad = 1'b1;
      end
      dma_points++;
      if (point_bad)
        dma_bad_points++;
      rcv_split[delay] = point_bad ? -1 : old_words;
      if (old_words <= RCV_SPAN)
        outcomes[old_words]++;
    end
    summary = "";
    foreach (outcomes[i])
      if (outcomes[i] > 0)
        summary = {summary, $sformatf(" %0d old words: %0d points;", i, outcomes[i])};
    bad = dma_bad_points - bad_before;
    note($sformatf("rcv address by program, offsets 1 to %0d: %0d bad points;%s", DELAYS, bad, summary));
  endtask

  // Receiver count stored by the program at every offset
  task automatic rcv_count_by_program(output int bad);
    localparam int DELAYS = 16;
    bit done;
    logic [31:0] address_before;
    logic [31:0] address_after;
    int old_words;
    int new_words;
    int done_before;
    int mid_points;
    int edge_points;
    int edge_more;
    int bad_before;
    bit point_bad;
    string problem;
    bad_before = dma_bad_points;
    mid_points = 0;
    edge_points = 0;
    edge_more = 0;
    write_x(2, COUNT_START);
    write_x(4, COUNT_STORED);
    write_x(14, 32'h4100);
    for (int delay = 0; delay < DELAYS; delay++) begin
      place_store_program(OFFSET_RCV_COUNT, delay, OFFSET_RCV_COUNT, 4, 1'b1, OFFSET_RCV_ADDR);
      write_x(5, 32'h0);
      write_x(6, 32'h0);
      write_reg(RCV_DMA_ADDR, 32'(RCV_OLD));
      rcv_samples.delete();
      start_at(0);
      wait_channel(RCV_DMA_COUNT, done);
      drain_rcv();
      read_reg(XREG_BASE + 16'd20, address_before);
      read_reg(XREG_BASE + 16'd24, address_after);
      judge_rcv(old_words, new_words, problem);
      point_bad = 1'b0;
      done_before = int'((address_after - 32'(RCV_OLD)) >> 3);
      if (problem != "" || new_words != 0) begin
        fail($sformatf("rcv count, store %0d cycles after the start: %s", delay + 2, problem));
        point_bad = 1'b1;
      end else if ($isunknown({address_before, address_after}) || address_before < 32'(RCV_OLD)
                   || address_after < address_before || address_after - address_before > 32'd8) begin
        fail($sformatf("rcv count, store %0d cycles after the start: address 0x%08h before and 0x%08h after",
                       delay + 2, address_before, address_after));
        point_bad = 1'b1;
      end else begin
        judge_count("rcv", delay, rcv_split[delay + 1], address_before, address_after, done_before, old_words,
                    point_bad);
        if (address_after == address_before)
          mid_points++;
        else
          edge_points++;
        if (address_after != address_before && old_words == done_before + 1 + COUNT_STORED)
          edge_more++;
      end
      dma_points++;
      if (point_bad)
        dma_bad_points++;
    end
    bad = dma_bad_points - bad_before;
    note($sformatf({"rcv count by program, offsets 2 to %0d: %0d mid-word, %0d next to a word end ",
                    "(%0d of them with one word more), %0d bad points"}, DELAYS + 1, mid_points, edge_points, edge_more,
                   bad));
  endtask

  task automatic test_dma_address_store();
    int word_period;
    int bad [5];

    set_core_period(period_ns);
    mic_mode = 0;
    mic_valid = 1'b0;
    core_reset();
    dma_points = 0;
    dma_bad_points = 0;
    foreach (mic_split[i]) begin
      mic_split[i] = -1;
      rcv_split[i] = -1;
    end

    // Keep the microphone buffer full, the source always offering
    mic_mode = 1;
    wait_mic_full();
    measure_mic_period(word_period);
    mic_address_by_program(word_period, bad[0]);
    mic_address_by_host(word_period, bad[1]);
    mic_count_by_program(word_period, bad[2]);
    mic_mode = 0;
    mic_valid = 1'b0;

    // Play the receiver spans into a sink that is always ready
    core_reset();
    fill_rcv_spans();
    rcv_take = 1'b1;
    rcv_address_by_program(bad[3]);
    rcv_count_by_program(bad[4]);
    rcv_take = 1'b0;
    core_reset();

    if (test_errors > 0)
      test_reason = $sformatf({"%0d of %0d points: mic address by program %0d, by host %0d, mic count %0d, ",
                               "rcv address %0d, rcv count %0d"}, dma_bad_points, dma_points, bad[0], bad[1], bad[2],
                              bad[3], bad[4]);
  endtask

  // ---------------------------------------------------------------------------
  // reset_during_read
  // ---------------------------------------------------------------------------

  localparam logic [15:0] READ_ADDRESS = 16'h275C;
  localparam logic [31:0] READ_VALUE   = 32'hCAFE_4D45;
  localparam int          SPIN_BUNDLE  = 52;
  localparam int          GUARD_BUNDLE = 60;
  localparam logic [31:0] GUARD_VALUE  = 32'h0000_0013;
  localparam realtime     SWEEP_STEP   = 2.0;

  // Pull core_rst_n low a given time after the address phase, for three core periods
  realtime reset_delay;

  task automatic reset_after_accept();
    @(bus_accepted);
    #(reset_delay);
    core_rst_n = 1'b0;
    #(3.0 * core_period);
    core_rst_n = 1'b1;
  endtask

  task automatic reset_sweep(input realtime period, output int wrong_reads, output int okay_writes);
    logic [31:0] value;
    realtime read_length;
    realtime write_length;
    int right;
    int errors;
    int points;
    int refused;

    set_core_period(period);
    core_reset();
    write_reg(READ_ADDRESS, READ_VALUE);
    read_reg(READ_ADDRESS, value);
    if (value !== READ_VALUE)
      fail($sformatf("%0.2f ns: 0x%04h reads 0x%08h after the write of 0x%08h", period, READ_ADDRESS, value,
                     READ_VALUE));
    read_length = bus_end_time - bus_accept_time;

    // Reads, with the reset swept across the data phase and beyond
    right = 0;
    errors = 0;
    wrong_reads = 0;
    points = 0;
    for (reset_delay = 0.0; reset_delay <= read_length + FABRIC_PERIOD; reset_delay += SWEEP_STEP) begin
      fork
        begin
          bus_start(READ_ADDRESS, 1'b0, '0);
          bus_finish();
        end
        reset_after_accept();
      join
      points++;
      if (bus_hung)
        wrong_reads++;
      else if (bus_error)
        errors++;
      else if (bus_rdata === READ_VALUE)
        right++;
      else begin
        wrong_reads++;
        fail($sformatf("%0.2f ns: read with core_rst_n falling %0.1f ns after its address phase: OKAY with 0x%08h",
                       period, reset_delay, bus_rdata));
      end
      wait_alive();
    end
    note($sformatf({"%0.2f ns: %0d reads (reset 0 to %0.0f ns after the address phase, read %0.0f ns): ",
                    "%0d OKAY right, %0d ERROR, %0d wrong"}, period, points, read_length + FABRIC_PERIOD, read_length,
                   right, errors, wrong_reads));

    // Instruction-memory writes while the program runs, swept the same way
    put_bundle(SPIN_BUNDLE, SPIN);
    put_bundle(GUARD_BUNDLE, GUARD_VALUE);
    start_at(SPIN_BUNDLE);
    bus_start(16'(8 * GUARD_BUNDLE), 1'b1, ~GUARD_VALUE);
    bus_finish();
    write_length = bus_end_time - bus_accept_time;
    if (!bus_error)
      fail($sformatf("%0.2f ns: instruction-memory write while running ended with %s", period, response()));
    core_reset();
    refused = 0;
    okay_writes = 0;
    points = 0;
    for (reset_delay = 0.0; reset_delay <= write_length + FABRIC_PERIOD; reset_delay += SWEEP_STEP) begin
      start_at(SPIN_BUNDLE);
      read_reg(CORE_STATUS, value);
      if (value !== 32'h1)
        fail($sformatf("%0.2f ns: CORE_STATUS 0x%08h before the refused write, expected running", period, value));
      fork
        begin
          bus_start(16'(8 * GUARD_BUNDLE), 1'b1, ~GUARD_VALUE);
          bus_finish();
        end
        reset_after_accept();
      join
      points++;
      if (bus_error && !bus_hung)
        refused++;
      else begin
        okay_writes++;
        fail($sformatf("%0.2f ns: instruction-memory write, core_rst_n falling %0.1f ns after its address phase: %s",
                       period, reset_delay, response()));
      end
      wait_alive();
    end
    read_reg(16'(8 * GUARD_BUNDLE), value);
    if (value !== GUARD_VALUE)
      fail($sformatf("%0.2f ns: bundle %0d holds 0x%08h after the refused writes", period, GUARD_BUNDLE, value));
    note($sformatf("%0.2f ns: %0d refused writes (reset 0 to %0.0f ns, write %0.0f ns): %0d ERROR, %0d OKAY",
                   period, points, write_length + FABRIC_PERIOD, write_length, refused, okay_writes));
  endtask

  task automatic test_reset_during_read();
    realtime periods [4];
    int wrong_reads [4];
    int okay_writes [4];
    string counts;
    periods[0] = 8.00;
    periods[1] = 8.70;
    periods[2] = 9.0;
    periods[3] = 12.0;
    counts = "";
    for (int i = 0; i < 4; i++) begin
      reset_sweep(periods[i], wrong_reads[i], okay_writes[i]);
      counts = {counts, $sformatf(" %0.2f ns: %0d wrong reads, %0d OKAY writes;", periods[i], wrong_reads[i],
                                  okay_writes[i])};
    end
    set_core_period(period_ns);
    core_reset();
    if (test_errors > 0)
      test_reason = {"OKAY without the access's result at", counts};
  endtask

  // ---------------------------------------------------------------------------
  // irq_reset_rules
  // ---------------------------------------------------------------------------

  localparam int      ECALL_HALT_BUNDLE  = 56;
  localparam int      EBREAK_HALT_BUNDLE = 58;
  localparam int      EDGE_PATTERNS      = 6;
  localparam int      SETTLE_CYCLES      = 10;
  localparam int      QUIET_CYCLES       = 20;
  localparam realtime FALL_STEP          = 2.0;
  localparam realtime FALL_START         = 0.5;

  // Edges of one source before a core reset in a given pattern. Each count is
  // left one, two or three Gray steps from zero, so that the reset clears
  // bit 0, both bits or bit 1 of it.
  function automatic int pattern_edges(input int pattern, input int source);
    if (pattern < 3)
      return 1 + (pattern + source) % 3;
    return pattern - 2;
  endfunction

  // Make rising edges of the three sources: EBREAK halts, illegal halts, PROG_IRQ writes
  task automatic make_edges(input int ebreak_edges, input int illegal_edges, input int program_edges,
                            input bit program_high);
    logic [31:0] value;
    for (int count = 0; count < ebreak_edges; count++) begin
      start_at(EBREAK_HALT_BUNDLE);
      wait_halt(value);
      if (value !== 32'h2)
        fail($sformatf("CORE_STATUS 0x%08h after the EBREAK halt, expected 0x2", value));
    end
    for (int count = 0; count < illegal_edges; count++) begin
      start_at(ECALL_HALT_BUNDLE);
      wait_halt(value);
      if (value !== 32'h4)
        fail($sformatf("CORE_STATUS 0x%08h after the ECALL halt, expected 0x4", value));
    end
    for (int count = 0; count < program_edges; count++) begin
      if (count > 0)
        write_reg(PROG_IRQ, 32'h0);
      write_reg(PROG_IRQ, 32'h1);
    end
    if (!program_high)
      write_reg(PROG_IRQ, 32'h0);
  endtask

  // Clear IRQ_STATUS, which must then read 0 with irq low
  task automatic clear_status(input string label);
    logic [31:0] value;
    write_reg(IRQ_STATUS, 32'h7);
    read_reg(IRQ_STATUS, value);
    if (value !== 32'h0)
      fail($sformatf("%s: IRQ_STATUS 0x%08h after its clear", label, value));
    wait_fabric(1);
    if (irq !== 1'b0)
      fail($sformatf("%s: irq %b after the clear of IRQ_STATUS", label, irq));
  endtask

  // Pull core_rst_n low at an offset after a fabric edge, then wait for BRIDGE bit 0.
  // BRIDGE is polled only once the fall has passed the bridge's synchronizers,
  // so that a 1 read there is the rise after the reset.
  task automatic pulse_core_reset(input realtime offset, input realtime length);
    @(posedge fabric_clk);
    #(offset);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
    wait_fabric(3);
    wait_alive();
  endtask

  // Check IRQ_STATUS and irq after a core reset that must set no bit
  task automatic check_no_status(input string label);
    logic [31:0] value;
    logic [31:0] stream_enable;
    logic [31:0] stream_status;
    read_reg(IRQ_STATUS, value);
    if (value !== 32'h0) begin
      read_reg(STREAM_IRQ_ENABLE, stream_enable);
      read_reg(STREAM_STATUS, stream_status);
      fail($sformatf("%s: IRQ_STATUS 0x%08h, expected 0 (STREAM_IRQ_ENABLE 0x%0h, STREAM_STATUS 0x%0h)", label,
                     value, stream_enable, stream_status));
    end
    if (irq !== 1'b0)
      fail($sformatf("%s: irq %b with IRQ_ENABLE 0x7 and no edge since the clear", label, irq));
    read_reg(BRIDGE, value);
    if (value[0] !== 1'b1)
      fail($sformatf("%s: BRIDGE 0x%08h at the end, after its bit 0 had risen", label, value));
  endtask

  // Core resets of three lengths, falling at every step across a fabric period
  task automatic core_reset_sweep(input realtime period, inout int pattern, output int points, output int bad);
    realtime lengths [3];
    realtime last_offset;
    logic [31:0] value;
    int errors_before;
    int edges [3];
    bit program_high;
    string label;

    set_core_period(period);
    core_reset();
    lengths[0] = period + 2.0;
    lengths[1] = 3.0 * period;
    lengths[2] = 10.0 * period;
    points = 0;
    bad = 0;
    foreach (lengths[i])
      for (realtime offset = FALL_START; offset < FABRIC_PERIOD; offset += FALL_STEP) begin
        errors_before = test_errors;
        last_offset = offset;
        for (int source = 0; source < 3; source++)
          edges[source] = pattern_edges(pattern, source);
        program_high = (points % 2) == 0;
        label = $sformatf("%0.2f ns, reset of %0.1f ns at %0.1f ns after a fabric edge, edges %0d/%0d/%0d",
                          period, lengths[i], offset, edges[0], edges[1], edges[2]);

        // Make the edges and see them recorded
        make_edges(edges[0], edges[1], edges[2], program_high);
        wait_fabric(5);
        read_reg(IRQ_STATUS, value);
        if (value !== 32'h7)
          fail($sformatf("%s: IRQ_STATUS 0x%08h after the edges, expected 0x7", label, value));
        clear_status(label);

        // Reset the core domain, then look for a status bit
        pulse_core_reset(offset, lengths[i]);
        wait_fabric(SETTLE_CYCLES);
        check_no_status(label);

        points++;
        if (test_errors > errors_before)
          bad++;
        pattern = (pattern + 1) % EDGE_PATTERNS;
      end
    note($sformatf("%0.2f ns: %0d core resets %0.1f, %0.1f and %0.1f ns long, falling %0.1f to %0.1f ns %s: %0d %s",
                   period, points, lengths[0], lengths[1], lengths[2], FALL_START, last_offset,
                   "after a fabric edge", bad, "set a status bit"));
  endtask

  // Bus reset after edges: IRQ_STATUS stays clear until a new edge after the release
  task automatic bus_reset_point(input realtime period, input bit edge_last, input int cycles, output bit bad);
    logic [31:0] value;
    realtime release_time;
    int reads;
    int errors_before;
    string label;

    errors_before = test_errors;
    label = $sformatf("%0.2f ns, bus reset of %0d cycles %s", period, cycles,
                      edge_last ? "right after a PROG_IRQ edge" : "after recorded edges");
    core_reset();
    write_reg(IRQ_ENABLE, 32'h7);
    clear_status(label);

    // Make edges before the bus reset
    if (edge_last) begin
      write_reg(PROG_IRQ, 32'h1);
    end else begin
      make_edges(1, 1, 1, 1'b1);
      wait_fabric(5);
      read_reg(IRQ_STATUS, value);
      if (value !== 32'h7)
        fail($sformatf("%s: IRQ_STATUS 0x%08h after the edges, expected 0x7", label, value));
    end

    // Pull fabric_rst_n low, then read IRQ_STATUS for QUIET_CYCLES
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    fabric_rst_n = 1'b0;
    wait_fabric(cycles);
    #(DRIVE_DELAY);
    fabric_rst_n = 1'b1;
    release_time = $realtime;
    write_reg(IRQ_ENABLE, 32'h7);
    reads = 0;
    do begin
      read_reg(IRQ_STATUS, value);
      reads++;
      if (value !== 32'h0)
        fail($sformatf("%s: IRQ_STATUS 0x%08h %0.0f ns after the release, with no edge since", label, value,
                       bus_end_time - release_time));
    end while (bus_end_time - release_time < QUIET_CYCLES * FABRIC_PERIOD);
    if (irq !== 1'b0)
      fail($sformatf("%s: irq %b with no edge since the release", label, irq));

    // Raise PROG_IRQ again, which must set bit 2 alone
    write_reg(PROG_IRQ, 32'h0);
    write_reg(PROG_IRQ, 32'h1);
    wait_fabric(5);
    read_reg(IRQ_STATUS, value);
    if (value !== 32'h4)
      fail($sformatf("%s: IRQ_STATUS 0x%08h after a PROG_IRQ edge behind the release, expected 0x4", label, value));
    if (irq !== 1'b1)
      fail($sformatf("%s: irq %b with bit 2 recorded and enabled", label, irq));
    clear_status(label);
    write_reg(PROG_IRQ, 32'h0);
    note($sformatf("%s: %0d reads of IRQ_STATUS in %0d cycles after the release, then a new edge", label, reads,
                   QUIET_CYCLES));
    bad = test_errors > errors_before;
  endtask

  // PROG_IRQ edge four fabric cycles before a core reset, which must be recorded
  task automatic edge_before_reset(input realtime period, input realtime offset, output bit bad);
    logic [31:0] value;
    int errors_before;
    string label;

    errors_before = test_errors;
    label = $sformatf("%0.2f ns, PROG_IRQ edge 4 cycles before a reset at %0.1f ns after a fabric edge", period,
                      offset);
    write_reg(PROG_IRQ, 32'h0);
    clear_status(label);
    write_reg(PROG_IRQ, 32'h1);
    wait_fabric(3);
    pulse_core_reset(offset, 3.0 * period);
    wait_fabric(SETTLE_CYCLES);
    read_reg(IRQ_STATUS, value);
    if (value !== 32'h4)
      fail($sformatf("%s: IRQ_STATUS 0x%08h, expected 0x4", label, value));
    if (irq !== 1'b1)
      fail($sformatf("%s: irq %b with bit 2 recorded and enabled", label, irq));
    clear_status(label);
    bad = test_errors > errors_before;
  endtask

  task automatic test_irq_reset_rules();
    realtime periods [3];
    int pattern;
    int points [3];
    int bad [3];
    int bus_bad;
    int bus_points;
    int early_bad;
    int early_points;
    int period_bad;
    int period_points;
    bit point_bad;
    logic [31:0] value;
    string counts;

    periods[0] = 8.00;
    periods[1] = 8.70;
    periods[2] = 12.0;
    mic_mode = 0;
    mic_valid = 1'b0;
    rcv_take = 1'b0;
    set_core_period(period_ns);
    core_reset();
    put_bundle(ECALL_HALT_BUNDLE, ECALL);
    put_bundle(EBREAK_HALT_BUNDLE, EBREAK);

    // Keep the stream part of bit 2 off
    write_reg(STREAM_IRQ_ENABLE, 32'h0);
    write_reg(STREAM_STATUS, 32'h3);
    read_reg(STREAM_IRQ_ENABLE, value);
    if (value !== 32'h0)
      fail($sformatf("STREAM_IRQ_ENABLE 0x%08h after its clear", value));
    read_reg(STREAM_STATUS, value);
    if (value !== 32'h0)
      fail($sformatf("STREAM_STATUS 0x%08h after its clear", value));
    write_reg(IRQ_ENABLE, 32'h7);

    pattern = 0;
    bus_bad = 0;
    bus_points = 0;
    early_bad = 0;
    early_points = 0;
    counts = "";
    for (int i = 0; i < 3; i++) begin
      core_reset_sweep(periods[i], pattern, points[i], bad[i]);
      counts = {counts, $sformatf(" %0d of %0d at %0.2f ns;", bad[i], points[i], periods[i])};

      // Bus resets, after recorded edges and right after an edge
      bus_reset_point(periods[i], 1'b0, 3, point_bad);
      bus_points++;
      bus_bad += point_bad;
      bus_reset_point(periods[i], 1'b1, 2, point_bad);
      bus_points++;
      bus_bad += point_bad;

      // Edges well before a core reset
      period_points = 0;
      period_bad = 0;
      for (realtime offset = FALL_START; offset < FABRIC_PERIOD; offset += 2.0 * FALL_STEP) begin
        edge_before_reset(periods[i], offset, point_bad);
        period_points++;
        period_bad += point_bad;
      end
      early_points += period_points;
      early_bad += period_bad;
      note($sformatf("%0.2f ns: %0d PROG_IRQ edges 4 cycles before a core reset, %0d lost", periods[i],
                     period_points, period_bad));
    end

    set_core_period(period_ns);
    core_reset();
    write_reg(PROG_IRQ, 32'h0);
    write_reg(IRQ_STATUS, 32'h7);
    write_reg(IRQ_ENABLE, 32'h0);
    if (test_errors > 0)
      test_reason = $sformatf({"core reset set a status bit in%s bus reset points wrong: %0d of %0d, ",
                               "edges before a core reset lost: %0d of %0d"}, counts, bus_bad, bus_points, early_bad,
                              early_points);
  endtask

  // ---------------------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------------------

  localparam string ALL_TESTS = {"irq_halt_restart,irq_program_pulse,irq_program_repeat,dma_address_store,",
                                 "mic_ready_511,reset_during_read,irq_reset_rules"};

  string   selected [$];
  int      failed_tests = 0;
  int      finished_tests = 0;

  task automatic run_named(input string name);
    case (name)
      "irq_halt_restart":   test_irq_halt_restart();
      "irq_program_pulse":  test_irq_program(1'b0);
      "irq_program_repeat": test_irq_program(1'b1);
      "mic_ready_511":      test_mic_ready_511();
      "dma_address_store":  test_dma_address_store();
      "reset_during_read":  test_reset_during_read();
      "irq_reset_rules":    test_irq_reset_rules();
      default: begin
        fail("no such test");
        test_reason = "no such test";
      end
    endcase
  endtask

  // Simulated time a test may take, unless +test_limit_us sets one for all
  real test_limit_us;
  real watchdog_us;

  function automatic realtime limit_of(input string name);
    if (test_limit_us > 0.0)
      return test_limit_us * 1000.0;
    if (name == "dma_address_store" || name == "reset_during_read")
      return 20_000_000.0;
    return 2_000_000.0;
  endfunction

  // Bring both domains back after a test that ran out of time
  task automatic recover();
    int cycles;
    mic_mode = 0;
    mic_valid = 1'b0;
    rcv_take = 1'b0;
    cycles = 0;
    while (bus_busy && cycles < TRANSFER_LIMIT + 10) begin
      @(posedge fabric_clk);
      cycles++;
    end
    bus_busy = 1'b0;
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    fabric_rst_n = 1'b0;
    core_rst_n = 1'b0;
    wait_fabric(3);
    #(DRIVE_DELAY);
    fabric_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_fabric(4);
    wait_alive();
  endtask

  task automatic run_test(input string name);
    realtime begin_time;
    bit timed_out;
    string verdict;

    test_name = name;
    test_errors = 0;
    test_reason = "";
    timed_out = 1'b0;
    begin_time = $realtime;
    note("start");
    fork
      begin
        fork
          run_named(name);
          begin
            #(limit_of(name));
            timed_out = 1'b1;
          end
        join_any
        disable fork;
      end
    join
    if (timed_out) begin
      fail($sformatf("no end within %0.0f us", limit_of(name) / 1000.0));
      test_reason = $sformatf("timed out after %0.0f us", limit_of(name) / 1000.0);
      recover();
    end
    note($sformatf("took %0.1f us of simulated time, %0d mismatches", ($realtime - begin_time) / 1000.0,
                   test_errors));
    if (test_errors == 0) begin
      $display("port rules: %s PASS", name);
    end else begin
      failed_tests++;
      if (test_reason == "")
        test_reason = $sformatf("%0d mismatches", test_errors);
      $display("port rules: %s FAIL %s", name, test_reason);
    end
    finished_tests++;
    test_name = "bench";
  endtask

  function automatic void finish();
    if (failed_tests == 0) begin
      $display("port rules: PASS");
    end else begin
      $error("port rules: %0d of %0d tests failed", failed_tests, selected.size());
      $display("port rules: FAIL %0d of %0d tests", failed_tests, selected.size());
    end
    $finish;
  endfunction

  initial begin
    string list;
    int start;

    // Settings
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.70;
    if (!$value$plusargs("tests=%s", list))
      list = ALL_TESTS;
    if (!$value$plusargs("shown=%d", shown_limit))
      shown_limit = 12;
    if (!$value$plusargs("test_limit_us=%f", test_limit_us))
      test_limit_us = 0.0;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (i > start)
          selected.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    foreach (scalar_known[i]) begin
      scalar_known[i] = 1'b0;
      simd_known[i] = 1'b0;
    end

    // Ports at reset
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    mic_valid = 1'b0;
    mic_data = '0;
    rcv_ready = 1'b0;
    drive_idle();
    hwdata = '0;
    core_period = period_ns;
    note($sformatf("core_clk period %0.2f ns, fabric_clk period %0.1f ns, %0d tests", period_ns, FABRIC_PERIOD,
                   selected.size()));

    fork
      mic_source();
      rcv_sink();
      bus_server();
    join_none

    // Leave both resets
    wait_fabric(4);
    core_rst_n = 1'b1;
    wait_fabric(2);
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    fabric_rst_n = 1'b1;
    test_errors = 0;
    wait_alive();
    begin
      logic [31:0] value;
      read_reg(ID, value);
      note($sformatf("ID 0x%08h", value));
      if (value[31:16] !== 16'h4842)
        fail("ID does not read as a Hogback-DSP core");
    end
    if (test_errors > 0) begin
      $error("port rules: the bench could not reach the core");
      $display("port rules: FAIL %0d of %0d tests", selected.size(), selected.size());
      $finish;
    end

    foreach (selected[i])
      run_test(selected[i]);
    finish();
  end

  // Stop a run that hangs in spite of the test limits
  initial begin
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = 100_000.0;
    #(watchdog_us * 1000.0);
    $display("port rules: watchdog expired at %0.1f us", $realtime / 1000.0);
    if (test_name != "bench")
      $display("port rules: %s FAIL watchdog expired after %0.0f us", test_name, watchdog_us);
    failed_tests += selected.size() - finished_tests;
    finish();
  end

endmodule
