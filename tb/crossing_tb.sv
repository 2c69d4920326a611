// Clock-domain crossing testbench

`timescale 1ns/1ps

module crossing_tb;

  localparam logic [15:0] ID = 16'h4000;
  localparam logic [15:0] BRIDGE = 16'h400C;
  localparam logic [15:0] DMEM_BASE = 16'h2000;
  localparam logic [31:0] ID_VALUE = 32'h4842_0100;

  localparam realtime FABRIC_PERIOD = 20.0;
  localparam realtime CORE_FAST = 8.7;
  localparam realtime CORE_10MHZ = 100.0;
  localparam realtime CORE_SLOW = 139.2;
  localparam realtime CORE_GLITCH = 400.0;
  localparam realtime CORE_OFFSET = 3.3;
  localparam realtime DRIVE_DELAY = 1.0;
  localparam realtime WATCHDOG = 2_000_000.0;

  // A pending access must end this many fabric cycles after core_rst_n falls
  localparam int END_LIMIT = 6;
  localparam int TRANSFER_LIMIT = 1000;
  localparam int ALIVE_TRIES = 60;

  // Ports
  logic        core_clk;
  logic        core_rst_n;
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
  logic        mic_ready;
  logic [15:0] rcv_data;
  logic        rcv_valid;
  logic [7:0]  scan_out;

  // The only slave on the bus sees its own ready
  assign hready = hreadyout;

  dsp_core dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .mic_data     (16'h0000),
    .mic_valid    (1'b0),
    .mic_ready    (mic_ready),
    .rcv_data     (rcv_data),
    .rcv_valid    (rcv_valid),
    .rcv_ready    (1'b1),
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

  // Reporting
  int errors = 0;

  function automatic void note(input string message);
    $display("crossing: %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void fail(input string message);
    errors++;
    $error("crossing: %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic string outcome(input int errors_before);
    return errors == errors_before ? "passed" : $sformatf("FAILED (%0d errors)", errors - errors_before);
  endfunction

  // Bus noise
  logic [31:0] noise_state = 32'h2545_F491;

  function automatic logic [31:0] noise();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    return noise_state;
  endfunction

  // Clocks
  // A change of the core period stretches one low phase and restarts the
  // clock a fixed time after a fabric edge. The two clocks then never share
  // an edge at any of the three periods, which at 10 MHz they would.
  realtime core_period = CORE_FAST;
  bit      core_restart = 1'b0;

  initial begin
    fabric_clk = 1'b0;
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  initial begin
    core_clk = 1'b0;
    forever begin
      if (core_restart) begin
        @(posedge fabric_clk);
        #(CORE_OFFSET);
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

  task automatic wait_fabric(input int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------

  bit      watching = 1'b0;
  realtime fabric_edge_time = -1.0;
  logic    request_before;
  realtime request_rise_time = -1.0;
  realtime core_reset_time = -1.0;
  realtime hold_change_time = -1.0;
  realtime hold_report_time = -1.0;
  int      alive_changes = 0;
  int      hold_loads = 0;
  int      agent_starts = 0;

  // Sample the request just before each fabric edge
  always @(posedge fabric_clk) begin
    fabric_edge_time = $realtime;
    request_before = dut.u_bridge.request_q;
  end

  // M1: the alive flag moves only at a fabric edge
  always @(dut.u_bridge.alive_sync)
    if (watching) begin
      alive_changes++;
      if ($realtime != fabric_edge_time)
        fail($sformatf("M1: alive_sync changed to %b %0.3f ns after the last rising edge of fabric_clk",
                       dut.u_bridge.alive_sync, $realtime - fabric_edge_time));
    end

  // M2: the holding registers stay still while the request is high
  always @(dut.u_bridge.hold_region_q or dut.u_bridge.hold_address_q or dut.u_bridge.hold_wdata_q
           or dut.u_bridge.hold_size_q or dut.u_bridge.hold_write_q)
    if (watching && $realtime != hold_change_time) begin
      hold_change_time = $realtime;
      hold_loads++;
      if ($realtime != fabric_edge_time)
        fail($sformatf("M2: holding registers changed %0.3f ns after the last rising edge of fabric_clk",
                       $realtime - fabric_edge_time));
      else if (request_before !== 1'b0)
        fail($sformatf("M2: holding registers changed while request_q was %b (address 0x%04h, wdata 0x%08h, write %b)",
                       request_before, dut.u_bridge.hold_address_q, dut.u_bridge.hold_wdata_q,
                       dut.u_bridge.hold_write_q));
    end

  // Check after the edge has settled that a load came with the request rising
  always @(posedge fabric_clk) begin
    #0.1;
    if (watching && hold_change_time == fabric_edge_time && hold_report_time != fabric_edge_time
        && request_before === 1'b0 && dut.u_bridge.request_q !== 1'b1) begin
      hold_report_time = fabric_edge_time;
      fail("M2: holding registers loaded at an edge where request_q did not rise");
    end
  end

  // M3: no start for a request older than the last internal core reset
  always @(posedge dut.u_bridge.request_q)
    request_rise_time = $realtime;

  always @(negedge dut.rst_n)
    core_reset_time = $realtime;

  always @(posedge core_clk)
    if (watching && dut.u_agent.start === 1'b1) begin
      agent_starts++;
      if (request_rise_time < core_reset_time)
        fail($sformatf("M3: core side started a request that rose at %0.3f ns, before the internal reset at %0.3f ns",
                       request_rise_time, core_reset_time));
    end

  // Count the host data-memory writes that the core side performs
  int      word_writes [1024];
  realtime word_write_time [1024];

  initial
    foreach (word_writes[i]) begin
      word_writes[i] = 0;
      word_write_time[i] = -1.0;
    end

  always @(posedge core_clk)
    if (dut.u_agent.host_dmem_request === 1'b1 && dut.u_agent.host_dmem_write === 1'b1
        && dut.u_agent.host_dmem_grant === 1'b1) begin
      word_writes[dut.u_agent.host_dmem_word]++;
      word_write_time[dut.u_agent.host_dmem_word] = $realtime;
    end

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------

  // One transfer at a time, so a test can act while it is pending
  bit          bus_done = 1'b1;
  bit          bus_error;
  bit          bus_aborted;
  bit          bus_hung;
  logic [31:0] bus_rdata;
  int          bus_cycles;
  realtime     bus_end_time;

  task automatic drive_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = noise()[15:0];
    hwrite = 1'b0;
    hsize = 3'b010;
  endtask

  task automatic bus_transfer(input logic [15:0] address, input bit write, input logic [31:0] data);
    bit error_first;
    error_first = 1'b0;

    // Present the address phase outside the bus reset
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    while (fabric_rst_n !== 1'b1) begin
      @(posedge fabric_clk);
      #(DRIVE_DELAY);
    end
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'b010;
    if (hready !== 1'b1)
      fail($sformatf("hready is %b in the address phase of 0x%04h", hready, address));

    // Hold the write data for the whole data phase
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    drive_idle();
    hwdata = write ? data : noise();

    forever begin
      if (fabric_rst_n !== 1'b1) begin
        bus_aborted = 1'b1;
        break;
      end
      bus_cycles++;
      if (hreadyout === 1'b1) begin
        bus_error = hresp === 1'b1;
        bus_rdata = hrdata;
        if (bus_error && !error_first)
          fail($sformatf("ERROR response to 0x%04h without a first cycle", address));
        if (!bus_error && error_first)
          fail($sformatf("ERROR response to 0x%04h ended with OKAY", address));
        if (bus_cycles == 1)
          fail($sformatf("transfer to 0x%04h ended without a wait state", address));
        break;
      end
      if (hreadyout !== 1'b0 || $isunknown(hresp)) begin
        fail($sformatf("hreadyout %b hresp %b in the data phase of 0x%04h", hreadyout, hresp, address));
        bus_hung = 1'b1;
        break;
      end
      if (hresp === 1'b1)
        error_first = 1'b1;
      if (bus_cycles >= TRANSFER_LIMIT) begin
        fail($sformatf("transfer to 0x%04h did not end in %0d fabric cycles", address, TRANSFER_LIMIT));
        bus_hung = 1'b1;
        break;
      end
      @(posedge fabric_clk);
      #(DRIVE_DELAY);
    end

    // Leave the data phase at the next edge
    @(posedge fabric_clk);
    bus_end_time = $realtime;
    #(DRIVE_DELAY);
    hwdata = noise();
    bus_done = 1'b1;
  endtask

  task automatic bus_start(input logic [15:0] address, input bit write, input logic [31:0] data);
    wait (bus_done);
    bus_done = 1'b0;
    bus_error = 1'b0;
    bus_aborted = 1'b0;
    bus_hung = 1'b0;
    bus_rdata = 'x;
    bus_cycles = 0;
    fork
      bus_transfer(address, write, data);
    join_none
  endtask

  task automatic bus_wait();
    wait (bus_done);
  endtask

  function automatic string response();
    if (bus_hung)
      return "no end (hung)";
    if (bus_aborted)
      return "aborted by the bus reset";
    return bus_error ? "ERROR" : "OKAY";
  endfunction

  task automatic bus_access(input logic [15:0] address, input bit write, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    bus_start(address, write, data);
    bus_wait();
    read_data = bus_rdata;
    error = bus_error || bus_aborted || bus_hung;
  endtask

  function automatic logic [15:0] word_address(input int word);
    return DMEM_BASE + 16'(8 * word);
  endfunction

  // Write a word that must end with OKAY and be performed once
  task automatic write_once(input int word, input logic [31:0] value, input string label);
    logic [31:0] unused;
    bit error;
    int writes_before;
    writes_before = word_writes[word];
    bus_access(word_address(word), 1'b1, value, unused, error);
    if (error)
      fail($sformatf("%s: write of word %0d ended with %s", label, word, response()));
    if (word_writes[word] - writes_before != 1)
      fail($sformatf("%s: write of word %0d performed %0d times", label, word, word_writes[word] - writes_before));
  endtask

  // Read a word that must end with OKAY
  task automatic read_word(input int word, output logic [31:0] value, input string label);
    bit error;
    bus_access(word_address(word), 1'b0, '0, value, error);
    if (error) begin
      fail($sformatf("%s: read of word %0d ended with %s", label, word, response()));
      value = 'x;
    end
  endtask

  task automatic expect_word(input int word, input logic [31:0] expected, input string label);
    logic [31:0] value;
    read_word(word, value, label);
    if (value !== expected)
      fail($sformatf("%s: word %0d reads 0x%08h, expected 0x%08h", label, word, value, expected));
  endtask

  // Poll BRIDGE until the core domain is out of reset
  task automatic wait_bridge(input string label);
    logic [31:0] value;
    bit error;
    int tries;
    tries = 0;
    do begin
      bus_access(BRIDGE, 1'b0, '0, value, error);
      tries++;
    end while ((error || value[0] !== 1'b1) && tries < ALIVE_TRIES);
    if (error || value[0] !== 1'b1)
      fail($sformatf("%s: BRIDGE bit 0 not 1 after %0d reads", label, tries));
  endtask

  // ---------------------------------------------------------------------------
  // T1: core reset between fabric edges during a pending write
  // ---------------------------------------------------------------------------

  task automatic test_offsets();
    realtime offsets [5] = '{0.2, 1.0, 5.0, 10.0, 15.0};
    int      waits [5] = '{2, 6, 10, 14, 18};
    int      errors_before;
    int      word_a;
    int      word_b;
    logic [31:0] old_a;
    logic [31:0] new_a;
    logic [31:0] value;
    realtime reset_time;
    realtime end_delay;
    string   label;
    string   ending;

    set_core_period(CORE_SLOW);
    foreach (offsets[i]) begin
      errors_before = errors;
      word_a = 16 + 2 * i;
      word_b = 17 + 2 * i;
      old_a = 32'hA100_0000 | 32'(i);
      new_a = ~old_a;
      label = $sformatf("T1 offset %0.1f ns", offsets[i]);
      write_once(word_a, old_a, label);

      // Pend the write, then drop core_rst_n the given time before an edge
      bus_start(word_address(word_a), 1'b1, new_a);
      wait (dut.u_bridge.request_q === 1'b1);
      wait_fabric(waits[i]);
      #(FABRIC_PERIOD - offsets[i]);
      if (bus_done)
        fail($sformatf("%s: the write ended before the reset", label));
      core_rst_n = 1'b0;
      reset_time = $realtime;
      #(3.0 * core_period);
      core_rst_n = 1'b1;
      bus_wait();
      ending = response();
      end_delay = bus_end_time - reset_time;
      if (bus_aborted || bus_hung)
        fail($sformatf("%s: pending write gave %s", label, ending));
      else if (end_delay > END_LIMIT * FABRIC_PERIOD)
        fail($sformatf("%s: pending write ended %0.1f ns after core_rst_n fell, bound %0.1f ns", label,
                       end_delay, END_LIMIT * FABRIC_PERIOD));

      // Recover, then a later access is performed once
      wait_bridge(label);
      write_once(word_b, 32'hB100_0000 | 32'(i), label);
      expect_word(word_b, 32'hB100_0000 | 32'(i), label);
      read_word(word_a, value, label);
      if (ending == "OKAY" && value !== new_a)
        fail($sformatf("%s: write ended with OKAY but word %0d holds 0x%08h", label, word_a, value));
      if (value !== new_a && value !== old_a)
        fail($sformatf("%s: word %0d holds 0x%08h, neither old nor new", label, word_a, value));
      note($sformatf("%s: core_rst_n fell %0d fabric cycles after the request rose, the write ended with %s %0.1f ns later and was %s",
                     label, waits[i] + 1, ending, end_delay, value === new_a ? "performed" : "not performed"));
      if (value === new_a)
        note($sformatf("%s: the core side performed the write %0.1f ns after core_rst_n fell, %s", label,
                       word_write_time[word_a] - reset_time,
                       core_reset_time == word_write_time[word_a] ? "at the edge at which the internal reset asserted"
                       : $sformatf("%0.1f ns before the internal reset asserted", core_reset_time - word_write_time[word_a])));
      note($sformatf("%s: later write and read of word %0d: %s", label, word_b, outcome(errors_before)));
    end
  endtask

  // ---------------------------------------------------------------------------
  // T2: short core reset while a request is high
  // ---------------------------------------------------------------------------

  task automatic test_short_reset();
    realtime phases [6] = '{0.5, 2.9, 5.3, 7.7, 10.1, 12.5};
    int      errors_before;
    int      word_a;
    logic [31:0] first;
    logic [31:0] second;
    realtime pulse_time;
    string   label;
    string   ending;
    bit      acknowledged;

    set_core_period(CORE_FAST);
    foreach (phases[i]) begin
      errors_before = errors;
      word_a = 40 + i;
      first = 32'hC200_0000 | 32'(i);
      second = ~first;
      label = $sformatf("T2 phase %0.1f ns", phases[i]);

      // Pulse core_rst_n for one core period plus 1 ns while the request is high
      bus_start(word_address(word_a), 1'b1, first);
      wait (dut.u_bridge.request_q === 1'b1);
      #(phases[i]);
      acknowledged = dut.u_agent.agent_ack === 1'b1;
      if (dut.u_bridge.request_q !== 1'b1 || acknowledged)
        fail($sformatf("%s: request_q %b, agent_ack %b at the pulse", label, dut.u_bridge.request_q,
                       dut.u_agent.agent_ack));
      core_rst_n = 1'b0;
      pulse_time = $realtime;
      #(core_period + 1.0);
      core_rst_n = 1'b1;
      bus_wait();
      ending = response();
      if (bus_aborted || bus_hung)
        fail($sformatf("%s: first write gave %s", label, ending));
      if (core_reset_time < pulse_time)
        fail($sformatf("%s: the internal core reset did not assert", label));

      // The second write wins
      wait_bridge(label);
      write_once(word_a, second, label);
      expect_word(word_a, second, label);
      note($sformatf("%s: first write ended with %s, internal reset %0.1f ns after core_rst_n fell, second write and read-back: %s",
                     label, ending, core_reset_time - pulse_time, outcome(errors_before)));
    end
  endtask

  // ---------------------------------------------------------------------------
  // T3: fabric reset during a pending access
  // ---------------------------------------------------------------------------

  task automatic fabric_reset_pulse();
    @(posedge fabric_clk);
    #0.5;
    fabric_rst_n = 1'b0;
    @(posedge fabric_clk);
    #0.5;
    fabric_rst_n = 1'b1;
  endtask

  task automatic test_fabric_reset();
    int      delays [2] = '{2, 14};
    int      errors_before;
    int      word_a;
    int      word_b;
    int      writes_before;
    logic [31:0] old_a;
    logic [31:0] new_a;
    logic [31:0] new_b;
    logic [31:0] value;
    string   label;
    string   ending;

    set_core_period(CORE_10MHZ);
    for (int kind = 0; kind < 2; kind++) begin
      foreach (delays[i]) begin
        errors_before = errors;
        word_a = 64 + 4 * kind + 2 * i;
        word_b = 65 + 4 * kind + 2 * i;
        old_a = 32'hD300_0000 | 32'(4 * kind + i);
        new_a = ~old_a;
        new_b = 32'hE300_0000 | 32'(4 * kind + i);
        label = $sformatf("T3 pending %s, bus reset %0d fabric cycles after the request", kind ? "write" : "read",
                          delays[i]);
        write_once(word_a, old_a, label);
        write_once(word_b, ~new_b, label);
        writes_before = word_writes[word_a];

        // Pend the access, then pulse the bus reset
        bus_start(word_address(word_a), kind == 1, new_a);
        wait (dut.u_bridge.request_q === 1'b1);
        wait_fabric(delays[i] - 1);
        if (bus_done)
          fail($sformatf("%s: the access ended before the reset", label));
        fabric_reset_pulse();
        bus_wait();
        ending = response();
        if (!bus_aborted)
          fail($sformatf("%s: pending access gave %s, expected an abort", label, ending));

        // A new write after the release
        write_once(word_b, new_b, label);
        expect_word(word_b, new_b, label);
        read_word(word_a, value, label);
        if (kind == 1 && value !== old_a && value !== new_a)
          fail($sformatf("%s: word %0d holds 0x%08h, neither old nor new", label, word_a, value));
        if (kind == 0 && value !== old_a)
          fail($sformatf("%s: word %0d changed to 0x%08h", label, word_a, value));
        if (word_writes[word_a] - writes_before > kind)
          fail($sformatf("%s: word %0d written %0d times", label, word_a, word_writes[word_a] - writes_before));
        note($sformatf("%s: access %s, word A %s, write and read-back of word B: %s", label, ending,
                       value === new_a ? "written" : value === old_a ? "unchanged" : "corrupted", outcome(errors_before)));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // T4: write performed, then core reset before its acknowledge crosses
  // ---------------------------------------------------------------------------

  task automatic test_late_reset();
    int      errors_before;
    int      word_a;
    logic [31:0] old_a;
    logic [31:0] new_a;
    logic [31:0] value;
    realtime done_time;
    string   label;
    string   ending;

    set_core_period(CORE_SLOW);
    errors_before = errors;
    word_a = 96;
    old_a = 32'hF400_0000;
    new_a = ~old_a;
    label = "T4";
    write_once(word_a, old_a, label);

    // Reset about 1 ns after the edge that performs the write
    bus_start(word_address(word_a), 1'b1, new_a);
    do
      @(posedge core_clk);
    while (!(dut.u_agent.host_dmem_request === 1'b1 && dut.u_agent.host_dmem_write === 1'b1
             && dut.u_agent.host_dmem_grant === 1'b1));
    done_time = $realtime;
    #1.0;
    core_rst_n = 1'b0;
    #(3.0 * core_period);
    core_rst_n = 1'b1;
    bus_wait();
    ending = response();
    if (bus_aborted || bus_hung)
      fail($sformatf("%s: write gave %s", label, ending));

    wait_bridge(label);
    read_word(word_a, value, label);
    if (value !== new_a)
      fail($sformatf("%s: word %0d holds 0x%08h after a performed write of 0x%08h", label, word_a, value, new_a));
    note($sformatf("%s: write performed at %0.3f ns, core_rst_n fell 1 ns later, response %s", label, done_time,
                   ending));
    note($sformatf("%s: word A %s the new value: %s", label, value === new_a ? "holds" : "does not hold",
                   outcome(errors_before)));
  endtask

  // ---------------------------------------------------------------------------
  // T5: access while the alive flag is 0
  // ---------------------------------------------------------------------------

  task automatic test_in_reset(input realtime period);
    int      errors_before;
    int      word_a;
    int      writes_before;
    logic [31:0] old_a;
    logic [31:0] unused;
    bit      error;
    string   label;
    string   ending;

    set_core_period(period);
    errors_before = errors;
    word_a = 112 + (period > 50.0);
    old_a = 32'h0500_0000 | 32'(word_a);
    label = $sformatf("T5 at %0.1f ns", period);
    write_once(word_a, old_a, label);

    core_rst_n = 1'b0;
    #(3.0 * core_period);
    writes_before = word_writes[word_a];
    bus_access(word_address(word_a), 1'b1, ~old_a, unused, error);
    ending = response();
    if (ending != "ERROR")
      fail($sformatf("%s: write in reset ended with %s", label, ending));
    if (word_writes[word_a] != writes_before)
      fail($sformatf("%s: write in reset was performed", label));
    core_rst_n = 1'b1;

    wait_bridge(label);
    expect_word(word_a, old_a, label);
    note($sformatf("%s: write while core_rst_n was low ended with %s and was %s: %s", label, ending,
                   word_writes[word_a] == writes_before ? "not performed" : "performed", outcome(errors_before)));
  endtask

  // ---------------------------------------------------------------------------
  // T6: core_rst_n pulse too short for the core domain to see
  // ---------------------------------------------------------------------------

  // The pulse lowers the alive flag while the core side, which it does not
  // reset, is still working on access A. Write B follows as soon as BRIDGE
  // reads 1 again. B must be performed if it ends with OKAY.
  task automatic test_glitch(input int delay);
    int      errors_before;
    int      word_a;
    int      word_b;
    int      writes_b;
    logic [31:0] new_a;
    logic [31:0] old_b;
    logic [31:0] new_b;
    logic [31:0] unused;
    logic [31:0] value;
    bit      error;
    realtime pulse_time;
    string   label;
    string   ending_a;
    string   ending_b;
    int      tries;
    realtime b_end_time;

    set_core_period(CORE_GLITCH);
    errors_before = errors;
    word_a = 128 + 2 * delay;
    word_b = 129 + 2 * delay;
    new_a = 32'h6A00_0000 | 32'(delay);
    old_b = 32'h6B00_0000 | 32'(delay);
    new_b = ~old_b;
    label = $sformatf("T6 delay %0d", delay);
    write_once(word_b, old_b, label);

    // Pulse core_rst_n for 2 ns in the middle of a low phase of core_clk
    bus_start(word_address(word_a), 1'b1, new_a);
    wait (dut.u_agent.start === 1'b1);
    repeat (delay + 1) @(posedge core_clk);
    @(negedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 1'b0;
    pulse_time = $realtime;
    #2.0;
    core_rst_n = 1'b1;
    bus_wait();
    ending_a = response();
    if (core_reset_time >= pulse_time)
      fail($sformatf("%s: the pulse reset the core domain", label));

    // Write B at once, again after each ERROR, then see whether it took effect
    writes_b = word_writes[word_b];
    tries = 0;
    do begin
      bus_access(word_address(word_b), 1'b1, new_b, unused, error);
      ending_b = response();
      b_end_time = bus_end_time;
      tries++;
    end while (ending_b == "ERROR" && tries < 20);
    repeat (8) @(posedge core_clk);
    wait_bridge(label);
    read_word(word_b, value, label);
    if (ending_b == "OKAY" && (value !== new_b || word_writes[word_b] - writes_b != 1))
      fail($sformatf("%s: write B ended with OKAY, was performed %0d times and word %0d holds 0x%08h",
                     label, word_writes[word_b] - writes_b, word_b, value));
    if (ending_b == "OKAY" && word_writes[word_b] != writes_b && word_write_time[word_b] > b_end_time)
      fail($sformatf("%s: write B ended with OKAY at %0.3f ns, before it was performed at %0.3f ns",
                     label, b_end_time, word_write_time[word_b]));
    note($sformatf("%s: A ended with %s, B ended with %s after %0d tries and was performed %0d times: %s", label,
                   ending_a, ending_b, tries, word_writes[word_b] - writes_b, outcome(errors_before)));
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  initial begin
    logic [31:0] value;
    bit error;

    // Ports at reset
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    drive_idle();
    hwdata = '0;

    // Leave both resets
    wait_fabric(4);
    core_rst_n = 1'b1;
    wait_fabric(2);
    @(posedge fabric_clk);
    #0.5;
    fabric_rst_n = 1'b1;
    wait_bridge("first reset");
    bus_access(ID, 1'b0, '0, value, error);
    if (error || value !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h", value));
    watching = 1'b1;
    note("monitors M1, M2 and M3 on");

    test_offsets();
    test_short_reset();
    test_fabric_reset();
    test_late_reset();
    test_in_reset(CORE_SLOW);
    test_in_reset(CORE_FAST);
    for (int delay = 0; delay < 6; delay++)
      test_glitch(delay);

    wait_fabric(4);
    note($sformatf("monitors saw %0d alive flag changes, %0d holding register loads, %0d core-side starts",
                   alive_changes, hold_loads, agent_starts));
    finish();
  end

  initial begin
    #(WATCHDOG);
    fail("watchdog expired");
    finish();
  end

  function automatic void finish();
    if (errors == 0)
      $display("crossing: PASS");
    else
      $display("crossing: FAIL (%0d errors)", errors);
    $finish;
  endfunction

endmodule
