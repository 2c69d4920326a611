// Hogback-DSP core testbench

`timescale 1ns/1ps

module dsp_core_tb;

  // Address map
  localparam logic [15:0] DMEM_BASE     = 16'h2000;
  localparam logic [15:0] ID            = 16'h4000;
  localparam logic [15:0] IRQ_STATUS    = 16'h4004;
  localparam logic [15:0] IRQ_ENABLE    = 16'h4008;
  localparam logic [15:0] BRIDGE        = 16'h400C;
  localparam logic [15:0] CORE_CTRL     = 16'h4100;
  localparam logic [15:0] CORE_STATUS   = 16'h4104;
  localparam logic [15:0] CORE_PC       = 16'h4108;
  localparam logic [15:0] COUNT_CTRL    = 16'h410C;
  localparam logic [15:0] CYCLE_COUNT   = 16'h4110;
  localparam logic [15:0] SIMD_COUNT    = 16'h4114;
  localparam logic [15:0] MASK0         = 16'h4118;
  localparam logic [15:0] MASK1         = 16'h411C;
  localparam logic [15:0] PROG_IRQ      = 16'h4120;
  localparam logic [15:0] MIC_DMA_COUNT = 16'h4164;
  localparam logic [15:0] MIC_LEVEL     = 16'h4170;
  localparam logic [15:0] RCV_LEVEL     = 16'h4174;
  localparam logic [15:0] XREG_BASE     = 16'h4200;
  localparam logic [15:0] VREG_BASE     = 16'h4400;

  localparam logic [31:0] ID_VALUE      = 32'h48420100;
  localparam logic [31:0] NOP           = 32'h00000013;
  localparam logic [31:0] EBREAK        = 32'h00100073;

  localparam logic [2:0]  BYTE          = 3'd0;
  localparam logic [2:0]  HALF          = 3'd1;
  localparam logic [2:0]  WORD          = 3'd2;

  localparam int          TAGS          = 4096;
  localparam realtime     DRIVE_DELAY   = 1.0;
  localparam realtime     FABRIC_HALF   = 10.0;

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
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  dsp_core dut (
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
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run settings
  string       test_name;
  string       case_root;
  string       case_list;
  int          seed;
  real         period_ns;
  int          core_divide;
  int          core_trim_ps;
  int          host_traffic;
  realtime     core_period;
  realtime     core_half;
  realtime     core_phase;
  realtime     watchdog_us;

  // Bench state
  int          error_count;
  longint      core_cycles;
  int          core_reset_edges;
  int          core_reset_count;
  bit          outputs_checked;
  int          simd_registers;
  logic [31:0] random_state [4];
  bit          test_started = 1'b0;
  bit          test_finished = 1'b0;

  // Random numbers
  function automatic logic [31:0] random_word(input int source);
    logic [31:0] value;
    value = random_state[source];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state[source] = value;
    return value;
  endfunction

  function automatic int random_below(input int source, input int limit);
    return int'(random_word(source) % limit);
  endfunction

  // Reporting
  function automatic string now();
    return $sformatf("%9.3f us", $realtime / 1000.0);
  endfunction

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 60)
      $display("[%s] MISMATCH %s", now(), message);
    else if (error_count == 61)
      $display("[%s] further mismatches are counted but not printed", now());
  endfunction

  function automatic void note(input string message);
    $display("[%s] %s", now(), message);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks and cycle counts
  // ---------------------------------------------------------------------------

  task automatic core_clock();
    #(core_phase);
    forever begin
      #(core_half);
      core_clk = ~core_clk;
    end
  endtask

  task automatic fabric_clock();
    forever begin
      #(FABRIC_HALF);
      fabric_clk = ~fabric_clk;
    end
  endtask

  task automatic set_core_divide(input int divide);
    core_period = period_ns * divide + core_trim_ps / 1000.0;
    core_half = core_period / 2.0;
    note($sformatf("core_clk period %0.3f ns", core_period));
  endtask

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
    if (core_rst_n === 1'b0)
      core_reset_edges <= core_reset_edges + 1;
    else
      core_reset_edges <= 0;
  end

  always @(negedge core_rst_n)
    core_reset_count++;

  // Check when the outputs change
  // Every output is driven by a flop, so it changes only at a rising edge
  // of its own clock. The asynchronous resets are exempt, which are
  // fabric_rst_n for the bus outputs and core_rst_n for the stream outputs
  // while test_mode bypasses the core reset synchronizer.
  realtime fabric_edge_time = -1.0;
  realtime core_edge_time = -1.0;
  realtime fabric_reset_time = -1.0;
  realtime core_bypass_time = -1.0;

  always @(posedge fabric_clk)
    fabric_edge_time = $realtime;

  always @(posedge core_clk)
    core_edge_time = $realtime;

  always @(negedge fabric_rst_n)
    fabric_reset_time = $realtime;

  always @(core_rst_n)
    if (test_mode === 1'b1)
      core_bypass_time = $realtime;

  always @(hrdata or hreadyout or hresp or irq)
    if (outputs_checked && $realtime != fabric_edge_time && $realtime != fabric_reset_time)
      fail($sformatf("a bus output changed %0.3f ns after the last rising edge of fabric_clk",
                     $realtime - fabric_edge_time));

  always @(mic_ready or rcv_valid or rcv_data)
    if (outputs_checked && $realtime != core_edge_time && $realtime != core_bypass_time)
      fail($sformatf("a stream output changed %0.3f ns after the last rising edge of core_clk",
                     $realtime - core_edge_time));

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fabric(input int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------

  typedef struct {
    bit          other;
    logic [15:0] address;
    bit          write;
    logic [2:0]  size;
    logic [31:0] data;
    int          idle_before;
    int          other_wait;
    bit          idle_selected;
    bit          sequential;
    int          tag;
  } bus_request_t;

  bus_request_t bus_requests [$];
  int           next_tag;
  bit           result_done    [TAGS];
  bit           result_error   [TAGS];
  bit           result_aborted [TAGS];
  logic [31:0]  result_data    [TAGS];
  int           result_cycles  [TAGS];
  realtime      result_accept  [TAGS];
  realtime      result_end     [TAGS];
  int           pending_tags [$];

  function automatic logic [31:0] lane_mask(input logic [15:0] address, input logic [2:0] size);
    case (size)
      BYTE:    return 32'hFF << (8 * address[1:0]);
      HALF:    return 32'hFFFF << (16 * address[1]);
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] lane_place(input logic [15:0] address, input logic [2:0] size, input logic [31:0] value);
    case (size)
      BYTE:    return {4{value[7:0]}} & lane_mask(address, size);
      HALF:    return {2{value[15:0]}} & lane_mask(address, size);
      default: return value;
    endcase
  endfunction

  function automatic logic [31:0] lane_extract(input logic [15:0] address, input logic [2:0] size, input logic [31:0] value);
    case (size)
      BYTE:    return (value >> (8 * address[1:0])) & 32'hFF;
      HALF:    return (value >> (16 * address[1])) & 32'hFFFF;
      default: return value;
    endcase
  endfunction

  task automatic drive_idle(input bit selected);
    hsel   = selected;
    htrans = selected && random_word(0)[0] ? 2'b01 : 2'b00;
    haddr  = random_word(0)[15:0];
    hwrite = random_word(0)[0];
    hsize  = random_word(0)[2:0];
  endtask

  task automatic finish_transfer(input int tag, input bit error, input bit aborted, input logic [31:0] data, input int cycles);
    result_error[tag]   = error;
    result_aborted[tag] = aborted;
    result_data[tag]    = data;
    result_cycles[tag]  = cycles;
    result_end[tag]     = $realtime;
    result_done[tag]    = 1'b1;
  endtask

  task automatic bus_engine();
    bus_request_t presented;
    bus_request_t active;
    bit           presented_valid;
    int           active_kind;
    int           active_cycles;
    int           other_left;
    bit           error_first;
    int           idle_count;
    bit           idle_selected;
    bit           ready;
    logic [31:0]  write_bus;
    presented_valid = 1'b0;
    active_kind = 0;
    active_cycles = 0;
    other_left = 0;
    error_first = 1'b0;
    idle_count = 0;
    idle_selected = 1'b0;
    write_bus = '0;
    presented = '{default: '0};
    active = '{default: '0};
    forever begin
      @(posedge fabric_clk);
      #(DRIVE_DELAY);

      // Abort transfers in reset
      if (fabric_rst_n !== 1'b1) begin
        if (outputs_checked && (hreadyout !== 1'b1 || hresp !== 1'b0))
          fail("AHB-Lite port not idle during the fabric reset");
        if (active_kind == 1)
          finish_transfer(active.tag, 1'b0, 1'b1, '0, active_cycles);
        if (presented_valid && !presented.other)
          finish_transfer(presented.tag, 1'b0, 1'b1, '0, 0);
        presented_valid = 1'b0;
        active_kind = 0;
        idle_count = 0;
        drive_idle(1'b0);
        hready = 1'b1;
        hwdata = random_word(0);
        continue;
      end

      // Drive write data of the data phase
      if (active_kind == 1 && active.write)
        hwdata = write_bus;
      else
        hwdata = random_word(0);

      // Check the slave response
      ready = 1'b1;
      if (active_kind == 1) begin
        active_cycles++;
        ready = hreadyout === 1'b1;
        if (hreadyout === 1'b0 && hresp === 1'b0) begin
          if (error_first)
            fail($sformatf("ERROR response to 0x%04h has one cycle only", active.address));
        end else if (hreadyout === 1'b0 && hresp === 1'b1) begin
          if (error_first)
            fail($sformatf("ERROR response to 0x%04h repeats its first cycle", active.address));
          error_first = 1'b1;
        end else if (hreadyout === 1'b1 && hresp === 1'b1) begin
          if (!error_first)
            fail($sformatf("ERROR response to 0x%04h without a first cycle", active.address));
          finish_transfer(active.tag, 1'b1, 1'b0, hrdata, active_cycles);
        end else if (hreadyout === 1'b1 && hresp === 1'b0) begin
          if (active_cycles == 1)
            fail($sformatf("transfer to 0x%04h ended without a wait state", active.address));
          if (error_first)
            fail($sformatf("ERROR response to 0x%04h ended with OKAY", active.address));
          if (!active.write && $isunknown(hrdata & lane_mask(active.address, active.size)))
            fail($sformatf("read data of 0x%04h is unknown", active.address));
          finish_transfer(active.tag, 1'b0, 1'b0, hrdata, active_cycles);
        end else begin
          fail($sformatf("hreadyout or hresp unknown in the data phase of 0x%04h", active.address));
          ready = 1'b0;
        end
        if (active_cycles > 20000) begin
          fail($sformatf("transfer to 0x%04h never ended", active.address));
          finish_transfer(active.tag, 1'b1, 1'b1, '0, active_cycles);
          ready = 1'b1;
        end
      end else begin
        if (active_kind == 2) begin
          ready = other_left == 0;
          if (other_left > 0)
            other_left--;
        end
        if (outputs_checked && (hreadyout !== 1'b1 || hresp !== 1'b0))
          fail($sformatf("slave not idle while unselected or idle (hreadyout %b hresp %b)", hreadyout, hresp));
      end
      hready = ready;

      // Present the next address phase
      if (!presented_valid && bus_requests.size() > 0) begin
        if (idle_count < bus_requests[0].idle_before) begin
          idle_count++;
          idle_selected = bus_requests[0].idle_selected;
        end else begin
          presented = bus_requests.pop_front();
          presented_valid = 1'b1;
          idle_count = 0;
        end
      end else if (!presented_valid) begin
        idle_selected = 1'b0;
      end
      if (presented_valid) begin
        hsel   = !presented.other;
        htrans = presented.sequential ? 2'b11 : 2'b10;
        haddr  = presented.other ? random_word(0)[15:0] : presented.address;
        hwrite = presented.write;
        hsize  = presented.size;
      end else begin
        drive_idle(idle_selected);
      end

      // Take the address phase at the coming edge
      if (ready) begin
        if (presented_valid) begin
          active = presented;
          active_kind = presented.other ? 2 : 1;
          other_left = presented.other_wait;
          if (!presented.other)
            result_accept[presented.tag] = $realtime;
          write_bus = (lane_place(presented.address, presented.size, presented.data) & lane_mask(presented.address, presented.size))
                    | (random_word(0) & ~lane_mask(presented.address, presented.size));
        end else begin
          active_kind = 0;
        end
        presented_valid = 1'b0;
        active_cycles = 0;
        error_first = 1'b0;
      end
    end
  endtask

  function automatic int bus_post(input logic [15:0] address, input bit write, input logic [2:0] size,
                                  input logic [31:0] data, input int idle_before, input int other_wait,
                                  input bit other, input bit idle_selected);
    bus_request_t request;
    int tag;
    tag = next_tag;
    next_tag = (next_tag + 1) % TAGS;
    result_done[tag] = 1'b0;
    result_error[tag] = 1'b0;
    result_aborted[tag] = 1'b0;
    request.other = other;
    request.address = address;
    request.write = write;
    request.size = size;
    request.data = data;
    request.idle_before = idle_before;
    request.other_wait = other_wait;
    request.idle_selected = idle_selected;
    request.sequential = 1'b0;
    request.tag = tag;
    bus_requests.push_back(request);
    return tag;
  endfunction

  // Mark the last posted transfer as a burst beat, which the slave takes as a single transfer
  function automatic void bus_mark_sequential();
    if (bus_requests.size() > 0)
      bus_requests[bus_requests.size() - 1].sequential = 1'b1;
  endfunction

  task automatic bus_wait(input int tag);
    while (!result_done[tag])
      @(posedge fabric_clk);
  endtask

  // Single transfers run through one process, which keeps the generated
  // code small because every task call is expanded in place.
  localparam int SINGLE_ACCESS = 0;
  localparam int SINGLE_READ   = 1;
  localparam int SINGLE_WRITE  = 2;
  localparam int SINGLE_EXPECT = 3;
  localparam int SINGLE_ERROR  = 4;
  localparam int SINGLE_REFUSE = 5;

  int          single_mode;
  logic [15:0] single_address;
  bit          single_write;
  logic [2:0]  single_size;
  logic [31:0] single_data;
  logic [31:0] single_expected;
  string       single_what;
  bit          single_busy;
  bit          single_error;
  logic [31:0] single_result;
  event        single_go;

  task automatic single_server();
    int tag;
    forever begin
      @(single_go);
      tag = bus_post(single_address, single_write, single_size,
                     single_mode >= SINGLE_ERROR ? random_word(3) : single_data, 0, 0, 1'b0, 1'b0);
      bus_wait(tag);

      // Check the response length of fabric registers and decode refusals
      if (single_address[15:8] == 8'h40 && single_size == WORD && !result_error[tag] && !result_aborted[tag]
          && result_cycles[tag] != 2)
        fail($sformatf("fabric register 0x%04h answered in data phase cycle %0d, expected 2",
                       single_address, result_cycles[tag]));
      if (single_mode == SINGLE_REFUSE && result_error[tag] && result_cycles[tag] != 3)
        fail($sformatf("refused %s of 0x%04h (size %0d) ended in data phase cycle %0d, expected 3",
                       single_write ? "write" : "read", single_address, single_size, result_cycles[tag]));

      single_error = result_error[tag] || result_aborted[tag];
      single_result = lane_extract(single_address, single_size, result_data[tag]);
      case (single_mode)
        SINGLE_READ, SINGLE_WRITE:
          if (single_error)
            fail($sformatf("%s of 0x%04h ended with ERROR", single_write ? "write" : "read", single_address));
        SINGLE_EXPECT:
          if (single_error)
            fail($sformatf("%s (0x%04h): read ended with ERROR", single_what, single_address));
          else if (single_result !== single_expected)
            fail($sformatf("%s (0x%04h) read 0x%08h, expected 0x%08h", single_what, single_address,
                           single_result, single_expected));
        SINGLE_ERROR, SINGLE_REFUSE:
          if (!result_error[tag])
            fail($sformatf("%s %s of 0x%04h (size %0d) ended with OKAY, expected ERROR",
                           single_what, single_write ? "write" : "read", single_address, single_size));
        default: ;
      endcase
      single_busy = 1'b0;
    end
  endtask

  task automatic single(input int mode, input logic [15:0] address, input bit write, input logic [2:0] size,
                        input logic [31:0] data, input logic [31:0] expected, input string what);
    single_mode = mode;
    single_address = address;
    single_write = write;
    single_size = size;
    single_data = data;
    single_expected = expected;
    single_what = what;
    single_busy = 1'b1;
    -> single_go;
    wait (!single_busy);
  endtask

  task automatic bus_access(input logic [15:0] address, input bit write, input logic [2:0] size,
                            input logic [31:0] data, output logic [31:0] read_data, output bit error);
    single(SINGLE_ACCESS, address, write, size, data, '0, "");
    error = single_error;
    read_data = single_result;
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] value);
    single(SINGLE_READ, address, 1'b0, WORD, '0, '0, "");
    value = single_result;
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] value);
    single(SINGLE_WRITE, address, 1'b1, WORD, value, '0, "");
  endtask

  task automatic expect_word(input logic [15:0] address, input logic [31:0] expected, input string what);
    single(SINGLE_EXPECT, address, 1'b0, WORD, '0, expected, what);
  endtask

  task automatic expect_error(input logic [15:0] address, input bit write, input logic [2:0] size, input string what);
    single(SINGLE_ERROR, address, write, size, '0, '0, what);
  endtask

  // ERROR decided by the decode of the fabric side, in the second and third cycles
  task automatic expect_refusal(input logic [15:0] address, input bit write, input logic [2:0] size, input string what);
    single(SINGLE_REFUSE, address, write, size, '0, '0, what);
  endtask

  // Post a batch of transfers and check them once all have ended
  task automatic post_write(input logic [15:0] address, input logic [31:0] value);
    pending_tags.push_back(bus_post(address, 1'b1, WORD, value, 0, 0, 1'b0, 1'b0));
  endtask

  task automatic flush_writes();
    int tag;
    while (pending_tags.size() > 0) begin
      tag = pending_tags.pop_front();
      bus_wait(tag);
      if (result_error[tag] || result_aborted[tag])
        fail($sformatf("batched write ended with ERROR (tag %0d)", tag));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Memory images and shadows
  // ---------------------------------------------------------------------------

  logic [63:0] imem_shadow [1024];
  bit          imem_known  [1024];
  logic [63:0] dmem_shadow [1024];
  bit          dmem_known  [1024];
  logic [63:0] dmem_read   [1024];

  task automatic load_imem(input logic [63:0] image [1024], input int length);
    int written;
    written = 0;
    for (int i = 0; i < length; i++) begin
      if (!imem_known[i] || imem_shadow[i] !== image[i]) begin
        post_write(16'(8 * i), image[i][31:0]);
        post_write(16'(8 * i + 4), image[i][63:32]);
        imem_shadow[i] = image[i];
        imem_known[i] = 1'b1;
        written++;
      end
      if (pending_tags.size() >= 64)
        flush_writes();
    end
    flush_writes();
    note($sformatf("instruction memory: %0d of %0d bundles written", written, length));
  endtask

  task automatic load_dmem(input logic [63:0] image [1024]);
    int written;
    written = 0;
    for (int i = 0; i < 1024; i++) begin
      if (!dmem_known[i] || dmem_shadow[i] !== image[i]) begin
        post_write(DMEM_BASE + 16'(8 * i), image[i][31:0]);
        post_write(DMEM_BASE + 16'(8 * i + 4), image[i][63:32]);
        dmem_shadow[i] = image[i];
        dmem_known[i] = 1'b1;
        written++;
      end
      if (pending_tags.size() >= 64)
        flush_writes();
    end
    flush_writes();
    note($sformatf("data memory: %0d words written", written));
  endtask

  // Read data memory words into dmem_read
  task automatic read_dmem_range(input int first, input int count);
    int tags [$];
    int tag;
    int word;
    int last;
    bit error;
    word = first;
    last = first + count;
    while (word < last) begin
      for (int i = word; i < word + 32 && i < last; i++) begin
        tags.push_back(bus_post(DMEM_BASE + 16'(8 * i), 1'b0, WORD, '0, 0, 0, 1'b0, 1'b0));
        tags.push_back(bus_post(DMEM_BASE + 16'(8 * i + 4), 1'b0, WORD, '0, 0, 0, 1'b0, 1'b0));
      end
      for (int i = word; i < word + 32 && i < last; i++) begin
        tag = tags.pop_front();
        bus_wait(tag);
        error = result_error[tag] || result_aborted[tag];
        dmem_read[i][31:0] = result_data[tag];
        tag = tags.pop_front();
        bus_wait(tag);
        error = error || result_error[tag] || result_aborted[tag];
        dmem_read[i][63:32] = result_data[tag];
        if (error) begin
          fail($sformatf("read of data memory word %0d ended with ERROR", i));
          dmem_read[i] = 'x;
        end
      end
      word += 32;
    end
  endtask

  task automatic read_dmem();
    read_dmem_range(0, 1024);
  endtask

  // ---------------------------------------------------------------------------
  // Audio streams
  // ---------------------------------------------------------------------------

  logic [15:0] mic_queue [$];
  logic [15:0] rcv_expect [$];
  int          mic_sent;
  int          rcv_received;
  int          rcv_extra;
  int          mic_valid_percent;
  int          rcv_ready_percent;
  bit          mic_enable;

  task automatic mic_source();
    bit offer;
    bit ready_seen;
    offer = 1'b0;
    ready_seen = 1'b0;
    forever begin
      @(posedge core_clk);
      if (offer && ready_seen && mic_queue.size() > 0) begin
        void'(mic_queue.pop_front());
        mic_sent++;
      end
      #(DRIVE_DELAY);
      if (outputs_checked && $isunknown(mic_ready))
        fail("mic_ready unknown");
      if (core_reset_edges >= 3 && mic_ready !== 1'b0)
        fail("mic_ready high while the core domain is in reset");
      ready_seen = mic_ready === 1'b1;
      offer = mic_enable && mic_queue.size() > 0 && random_below(1, 100) < mic_valid_percent;
      mic_valid = offer;
      mic_data = offer ? mic_queue[0] : random_word(1)[15:0];
    end
  endtask

  task automatic rcv_sink();
    bit          ready_driven;
    bit          valid_seen;
    logic [15:0] data_seen;
    int          resets_seen;
    ready_driven = 1'b0;
    valid_seen = 1'b0;
    data_seen = '0;
    resets_seen = 0;
    forever begin
      @(posedge core_clk);
      if (ready_driven && valid_seen) begin
        rcv_received++;
        if (rcv_expect.size() == 0) begin
          rcv_extra++;
          fail($sformatf("receiver sample 0x%04h arrived with none expected", data_seen));
        end else begin
          if (data_seen !== rcv_expect[0])
            fail($sformatf("receiver sample %0d is 0x%04h, expected 0x%04h", rcv_received - 1, data_seen, rcv_expect[0]));
          void'(rcv_expect.pop_front());
        end
      end
      #(DRIVE_DELAY);
      if (outputs_checked && $isunknown(rcv_valid))
        fail("rcv_valid unknown");
      if (core_reset_edges >= 3 && rcv_valid !== 1'b0)
        fail("rcv_valid high while the core domain is in reset");
      if (valid_seen && !ready_driven && core_rst_n === 1'b1 && resets_seen == core_reset_count
          && (rcv_valid !== 1'b1 || rcv_data !== data_seen))
        fail("receiver sample changed or withdrawn before rcv_ready");
      resets_seen = core_reset_count;
      valid_seen = rcv_valid === 1'b1;
      data_seen = rcv_data;
      if (valid_seen && $isunknown(rcv_data))
        fail("rcv_data unknown while rcv_valid is high");
      // Take no sample before the first reset has acted, since a netlist powers up at random
      ready_driven = random_below(2, 100) < rcv_ready_percent;
      ready_driven = ready_driven && outputs_checked;
      rcv_ready = ready_driven;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  realtime core_release_time;

  task automatic core_reset_pulse(input realtime width);
    core_rst_n = 1'b0;
    #(width);
    core_rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  // Wait until the fabric side sees the core domain out of reset
  task automatic wait_core_alive();
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      read_word(BRIDGE, value);
      tries++;
    end while (value[0] !== 1'b1 && tries < 200);
    if (value[0] !== 1'b1)
      fail("BRIDGE never showed the core domain out of reset");
  endtask

  // ---------------------------------------------------------------------------
  // Instruction encoding for the bench's own programs
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] op_i(input logic [6:0] opcode, input int rd, input logic [2:0] funct3,
                                       input int rs1, input int imm);
    return {imm[11:0], rs1[4:0], funct3, rd[4:0], opcode};
  endfunction

  function automatic logic [31:0] op_s(input logic [6:0] opcode, input logic [2:0] funct3, input int rs1,
                                       input int rs2, input int imm);
    return {imm[11:5], rs2[4:0], rs1[4:0], funct3, imm[4:0], opcode};
  endfunction

  function automatic logic [31:0] op_b(input logic [2:0] funct3, input int rs1, input int rs2, input int offset);
    logic [12:0] o;
    o = offset[12:0];
    return {o[12], o[10:5], rs2[4:0], rs1[4:0], funct3, o[4:1], o[11], 7'b1100011};
  endfunction

  function automatic logic [31:0] addi(input int rd, input int rs1, input int imm);
    return op_i(7'b0010011, rd, 3'b000, rs1, imm);
  endfunction

  function automatic logic [31:0] lui(input int rd, input int upper);
    return {upper[19:0], rd[4:0], 7'b0110111};
  endfunction

  function automatic logic [31:0] lw(input int rd, input int rs1, input int imm);
    return op_i(7'b0000011, rd, 3'b010, rs1, imm);
  endfunction

  function automatic logic [31:0] sw(input int rs2, input int rs1, input int imm);
    return op_s(7'b0100011, 3'b010, rs1, rs2, imm);
  endfunction

  function automatic logic [31:0] vst(input int vs, input int rs1, input int imm);
    return op_s(7'b0001011, 3'b100, rs1, vs, imm);
  endfunction

  function automatic logic [31:0] bne(input int rs1, input int rs2, input int offset);
    return op_b(3'b001, rs1, rs2, offset);
  endfunction

  function automatic logic [31:0] jal(input int rd, input int offset);
    logic [20:0] o;
    o = offset[20:0];
    return {o[20], o[10:1], o[11], o[19:12], rd[4:0], 7'b1101111};
  endfunction

  // VADD.H vd, va, vb
  function automatic logic [31:0] vadd16(input int vd, input int va, input int vb);
    return {7'b0000001, vb[4:0], va[4:0], 3'b000, vd[4:0], 7'b0101011};
  endfunction

  // VWACC va
  function automatic logic [31:0] vwacc(input int va);
    return {12'h000, va[4:0], 3'b101, 5'd0, 7'b1011011};
  endfunction

  // VMVA vd
  function automatic logic [31:0] vmva(input int vd);
    return {17'h00000, 3'b100, vd[4:0], 7'b1011011};
  endfunction

  logic [63:0] own_image [1024];
  int          own_length;

  function automatic void emit(input logic [31:0] scalar, input logic [31:0] simd);
    if (own_length >= 1024)
      fail("bench program longer than instruction memory");
    own_image[own_length] = {simd, scalar};
    own_length++;
  endfunction

  // Stores run through two regions until a reset or HALT stops them: SW of
  // the counter x2 to 0x3000-0x30FF and VST of v1 to 0x3100-0x31FF. The
  // host sets x2 and v1 before each start.
  task automatic build_store_loop();
    own_length = 0;
    emit(lui(1, 3), NOP);
    emit(NOP, NOP);
    emit(addi(3, 1, 256), NOP);
    emit(sw(2, 1, 0), NOP);
    emit(vst(1, 1, 256), NOP);
    emit(addi(1, 1, 4), NOP);
    emit(addi(2, 2, 1), NOP);
    emit(bne(1, 3, -32), NOP);
    emit(addi(1, 1, -256), NOP);
    emit(jal(0, -48), NOP);
  endtask

  // Microphone to receiver through 0x3000-0x307F in blocks of 16 words;
  // x6 holds the number of blocks before EBREAK (0 runs for ever).
  task automatic build_passthrough();
    own_length = 0;
    emit(lui(5, 4), NOP);
    emit(lui(1, 3), NOP);
    emit(addi(2, 0, 16), NOP);
    emit(sw(1, 5, 'h160), NOP);
    emit(sw(2, 5, 'h164), NOP);
    emit(lw(3, 5, 'h164), NOP);
    emit(bne(3, 0, -8), NOP);
    emit(sw(1, 5, 'h168), NOP);
    emit(sw(2, 5, 'h16C), NOP);
    emit(lw(3, 5, 'h16C), NOP);
    emit(bne(3, 0, -8), NOP);
    emit(addi(4, 4, 1), NOP);
    emit(bne(4, 6, -72), NOP);
    emit(EBREAK, NOP);
  endtask

  // Loads from bank 0 in every bundle of a counted window of `length`
  // bundles, each with a SIMD add; with `dma_at` >= 0 that bundle instead
  // starts one microphone DMA word to 0x2100, which lies in bank 0 too.
  // With `dma_first` the channel starts before the window instead.
  task automatic build_bank_hammer(input int length, input int dma_at, input bit dma_first);
    own_length = 0;
    emit(lui(5, 4), NOP);
    emit(lui(2, 2), NOP);
    emit(addi(3, 0, 1), NOP);
    emit(addi(7, 0, 1), NOP);
    emit(addi(8, 2, 'h100), NOP);
    emit(sw(8, 5, 'h160), NOP);
    if (dma_first)
      emit(sw(7, 5, 'h164), NOP);
    emit(sw(3, 5, 'h10C), NOP);
    for (int i = 0; i < length; i++) begin
      if (i == dma_at)
        emit(sw(7, 5, 'h164), vadd16(1, 2, 3));
      else
        emit(lw(1, 2, 8 * 2 * (i % 64)), vadd16(1, 2, 3));
    end
    emit(sw(0, 5, 'h10C), vadd16(1, 2, 3));
    emit(EBREAK, NOP);
  endtask

  // Start one microphone DMA word to 0x2100 and load from bank 0 in the
  // next `loads` bundles, so that the word waits for the bound. Then
  // enable the counters, load eight times more and disable them.
  task automatic build_enable_after_loads(input int loads);
    own_length = 0;
    emit(lui(5, 4), NOP);
    emit(lui(2, 2), NOP);
    emit(addi(3, 0, 1), NOP);
    emit(addi(8, 2, 'h100), NOP);
    emit(sw(8, 5, 'h160), NOP);
    emit(sw(3, 5, 'h164), NOP);
    for (int i = 0; i < loads; i++)
      emit(lw(1, 2, 16 * (i % 64)), NOP);
    emit(sw(3, 5, 'h10C), NOP);
    for (int i = 0; i < 8; i++)
      emit(lw(1, 2, 16 * (i % 64)), NOP);
    emit(sw(0, 5, 'h10C), NOP);
    emit(EBREAK, NOP);
  endtask

  // The same start and loads, then a store that waits one cycle for the
  // load two bundles before it, and an illegal word. The bubble of that
  // stall is the only free cycle of bank 0 before the halt.
  task automatic build_halt_after_loads(input int loads);
    own_length = 0;
    emit(lui(5, 4), NOP);
    emit(lui(2, 2), NOP);
    emit(addi(3, 0, 1), NOP);
    emit(addi(8, 2, 'h100), NOP);
    emit(sw(8, 5, 'h160), NOP);
    emit(sw(3, 5, 'h164), NOP);
    for (int i = 0; i < loads; i++)
      emit(lw(1, 2, 16 * (i % 64)), NOP);
    emit(lw(9, 2, 0), NOP);
    emit(lw(1, 2, 16), NOP);
    emit(sw(9, 2, 32), NOP);
    emit(32'h0000_0000, NOP);
    emit(EBREAK, NOP);
  endtask

  // ---------------------------------------------------------------------------
  // Core control
  // ---------------------------------------------------------------------------

  // Find the register count from the first SIMD register that answers ERROR
  task automatic probe_simd_registers();
    logic [31:0] value;
    bit          error;
    simd_registers = 0;
    for (int i = 12; i <= 20 && simd_registers == 0; i++) begin
      bus_access(VREG_BASE + 16'(8 * i), 1'b0, WORD, '0, value, error);
      if (error)
        simd_registers = i;
    end
    if (simd_registers == 0) begin
      fail("no SIMD register from v12 to v20 answers ERROR");
      simd_registers = 12;
    end
    note($sformatf("%0d SIMD registers", simd_registers));
  endtask

  task automatic clear_registers();
    for (int i = 1; i < 16; i++)
      post_write(XREG_BASE + 16'(4 * i), '0);
    for (int i = 0; i < simd_registers; i++) begin
      post_write(VREG_BASE + 16'(8 * i), '0);
      post_write(VREG_BASE + 16'(8 * i + 4), '0);
    end
    flush_writes();
  endtask

  task automatic start_core();
    write_word(IRQ_STATUS, 32'h7);
    write_word(CORE_CTRL, 32'h1);
  endtask

  // Wait for EBREAK or an illegal instruction through irq
  task automatic wait_halt(input longint budget_cycles, output bit halted);
    realtime limit;
    limit = $realtime + budget_cycles * core_period + 20000.0;
    write_word(IRQ_ENABLE, 32'h3);
    halted = 1'b0;
    while (!halted && $realtime < limit) begin
      @(posedge fabric_clk);
      halted = irq === 1'b1;
    end
  endtask

  task automatic halt_core();
    logic [31:0] status;
    write_word(CORE_CTRL, 32'h2);
    read_word(CORE_STATUS, status);
    if (status[0] !== 1'b0)
      fail($sformatf("core still running after HALT (CORE_STATUS 0x%08h)", status));
  endtask

  task automatic reset_core_quietly();
    core_rst_n = 1'b0;
    wait_core(3 + random_below(3, 3));
    #(random_below(3, 7000) / 1000.0);
    core_rst_n = 1'b1;
    wait_core(4);
    wait_core_alive();
  endtask

  // ---------------------------------------------------------------------------
  // Test cases from the reference model
  // ---------------------------------------------------------------------------

  logic [64:0] file_lines  [1024];
  logic [32:0] meta_lines  [8];
  logic [63:0] case_program [1024];
  logic [63:0] case_dmem   [1024];
  logic [63:0] expect_dmem [1024];
  logic [31:0] expect_x    [16];
  logic [63:0] expect_v    [32];
  int          program_length;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Read a hex file of at most 1024 lines; lines read keep bit 64 clear
  task automatic read_lines(input string path, output int count);
    for (int i = 0; i < 1024; i++)
      file_lines[i] = {1'b1, 64'h0};
    count = 0;
    if (!file_exists(path))
      return;
    $readmemh(path, file_lines);
    while (count < 1024 && file_lines[count][64] === 1'b0)
      count++;
  endtask

  task automatic read_case(input string name, output bit ok);
    string folder;
    int count;
    folder = {case_root, "/", name};
    ok = 1'b0;
    if (!file_exists({folder, "/meta.hex"}) || !file_exists({folder, "/program.hex"})) begin
      fail($sformatf("case %s is missing from %s", name, case_root));
      return;
    end
    for (int i = 0; i < 8; i++)
      meta_lines[i] = {1'b1, 32'h0};
    $readmemh({folder, "/meta.hex"}, meta_lines);
    for (int i = 0; i < 8; i++)
      if (meta_lines[i][32] !== 1'b0) begin
        fail($sformatf("case %s: meta.hex has fewer than 8 lines", name));
        return;
      end

    read_lines({folder, "/program.hex"}, program_length);
    for (int i = 0; i < 1024; i++)
      case_program[i] = file_lines[i][63:0];

    read_lines({folder, "/dmem.hex"}, count);
    for (int i = 0; i < 1024; i++)
      case_dmem[i] = i < count ? file_lines[i][63:0] : 64'h0;

    read_lines({folder, "/expect_dmem.hex"}, count);
    if (meta_lines[7][0] && count != 1024) begin
      fail($sformatf("case %s: expect_dmem.hex has %0d lines", name, count));
      return;
    end
    for (int i = 0; i < 1024; i++)
      expect_dmem[i] = file_lines[i][63:0];

    read_lines({folder, "/expect_x.hex"}, count);
    for (int i = 0; i < 16; i++)
      expect_x[i] = file_lines[i][31:0];
    if (meta_lines[7][1] && count != 16) begin
      fail($sformatf("case %s: expect_x.hex has %0d lines", name, count));
      return;
    end

    read_lines({folder, "/expect_v.hex"}, count);
    for (int i = 0; i < 32; i++)
      expect_v[i] = file_lines[i][63:0];
    if (count >= 12 && count <= 20)
      simd_registers = count;
    else if (meta_lines[7][2]) begin
      fail($sformatf("case %s: expect_v.hex has %0d lines", name, count));
      return;
    end

    mic_queue.delete();
    if (meta_lines[0][31:0] != 0) begin
      read_lines({folder, "/mic.hex"}, count);
      if (count < meta_lines[0][31:0])
        fail($sformatf("case %s: mic.hex has %0d of %0d samples", name, count, meta_lines[0][31:0]));
      for (int i = 0; i < count && i < meta_lines[0][31:0]; i++)
        mic_queue.push_back(file_lines[i][15:0]);
    end

    rcv_expect.delete();
    if (meta_lines[1][31:0] != 0) begin
      read_lines({folder, "/expect_rcv.hex"}, count);
      if (count < meta_lines[1][31:0])
        fail($sformatf("case %s: expect_rcv.hex has %0d of %0d samples", name, count, meta_lines[1][31:0]));
      for (int i = 0; i < count && i < meta_lines[1][31:0]; i++)
        rcv_expect.push_back(file_lines[i][15:0]);
    end
    ok = 1'b1;
  endtask

  task automatic check_case_state(input string name);
    logic [31:0] value;
    logic [31:0] high;
    int shown;

    read_word(CORE_STATUS, value);
    if (value !== meta_lines[3][31:0])
      fail($sformatf("%s: CORE_STATUS 0x%08h, expected 0x%08h", name, value, meta_lines[3][31:0]));
    read_word(CORE_PC, value);
    if (value !== meta_lines[4][31:0])
      fail($sformatf("%s: CORE_PC 0x%08h, expected 0x%08h", name, value, meta_lines[4][31:0]));
    read_word(CYCLE_COUNT, value);
    if (meta_lines[5][31:0] != 32'hFFFF_FFFF && value !== meta_lines[5][31:0])
      fail($sformatf("%s: CYCLE_COUNT %0d, expected %0d", name, value, meta_lines[5][31:0]));
    read_word(SIMD_COUNT, high);
    if (meta_lines[6][31:0] != 32'hFFFF_FFFF && high !== meta_lines[6][31:0])
      fail($sformatf("%s: SIMD_COUNT %0d, expected %0d", name, high, meta_lines[6][31:0]));
    if (meta_lines[7][3]) begin
      if (value == 0)
        fail($sformatf("%s: CYCLE_COUNT is zero", name));
      else if (test_name == "workload")
        $display("FIGURE simd_ops_per_cycle %0.3f", real'(high) / real'(value));
      else
        note($sformatf("%s: simd_ops_per_cycle %0.3f", name, real'(high) / real'(value)));
    end

    if (meta_lines[7][1]) begin
      for (int i = 0; i < 16; i++) begin
        read_word(XREG_BASE + 16'(4 * i), value);
        if (value !== expect_x[i])
          fail($sformatf("%s: x%0d is 0x%08h, expected 0x%08h", name, i, value, expect_x[i]));
      end
    end

    if (meta_lines[7][2]) begin
      for (int i = 0; i < simd_registers; i++) begin
        read_word(VREG_BASE + 16'(8 * i), value);
        read_word(VREG_BASE + 16'(8 * i + 4), high);
        if ({high, value} !== expect_v[i])
          fail($sformatf("%s: v%0d is 0x%016h, expected 0x%016h", name, i, {high, value}, expect_v[i]));
      end
    end

    if (meta_lines[7][0]) begin
      read_dmem();
      shown = 0;
      for (int i = 0; i < 1024; i++) begin
        dmem_shadow[i] = dmem_read[i];
        dmem_known[i] = !$isunknown(dmem_read[i]);
        if (dmem_read[i] !== expect_dmem[i]) begin
          shown++;
          if (shown <= 8)
            fail($sformatf("%s: data word %0d (0x%04h) is 0x%016h, expected 0x%016h",
                           name, i, DMEM_BASE + 16'(8 * i), dmem_read[i], expect_dmem[i]));
        end
      end
      if (shown > 8) begin
        error_count += shown - 8;
        note($sformatf("%s: %0d data words differ in all", name, shown));
      end
    end else begin
      for (int i = 0; i < 1024; i++)
        dmem_known[i] = 1'b0;
    end
  endtask

  // Host reads of data memory while the program runs, to show that they
  // take only free bank cycles
  bit background_stop;
  int background_reads;

  task automatic background_traffic();
    int tag;
    while (!background_stop) begin
      tag = bus_post(DMEM_BASE + 16'(4 * random_below(3, 2048)), 1'b0, WORD, '0,
                     random_below(3, 40), 0, 1'b0, 1'b0);
      bus_wait(tag);
      if (result_error[tag])
        fail("data memory read during the program ended with ERROR");
      background_reads++;
    end
  endtask

  // Inject host reads once the counted window has begun: one to bank 0,
  // after one to bank 1 when asked
  realtime injected_bank0_ns;
  realtime injected_bank1_ns;

  task automatic inject_reads(input bit both_banks);
    logic [31:0] value;
    int tag;
    int polls;
    polls = 0;
    do begin
      read_word(CYCLE_COUNT, value);
      polls++;
    end while (value == 0 && polls < 2000);
    if (value == 0) begin
      fail("counted window never began");
      return;
    end
    if (both_banks) begin
      tag = bus_post(DMEM_BASE + 16'h0008, 1'b0, WORD, '0, 0, 0, 1'b0, 1'b0);
      bus_wait(tag);
      if (result_error[tag])
        fail("injected read of bank 1 ended with ERROR");
      injected_bank1_ns = result_end[tag] - result_accept[tag];
    end
    tag = bus_post(DMEM_BASE + 16'h0000, 1'b0, WORD, '0, 0, 0, 1'b0, 1'b0);
    bus_wait(tag);
    if (result_error[tag])
      fail("injected read of bank 0 ended with ERROR");
    injected_bank0_ns = result_end[tag] - result_accept[tag];
  endtask

  // Read the top word of each bank shortly after the start, while the
  // program keeps bank 0 busy
  task automatic early_reads();
    int tags [2];
    realtime waited;
    wait_core(60);
    tags[0] = bus_post(DMEM_BASE + 16'(8 * 1022), 1'b0, WORD, '0, 0, 0, 1'b0, 1'b0);
    tags[1] = bus_post(DMEM_BASE + 16'(8 * 1023), 1'b0, WORD, '0, 0, 0, 1'b0, 1'b0);
    for (int i = 0; i < 2; i++) begin
      bus_wait(tags[i]);
      waited = result_end[tags[i]] - result_accept[tags[i]];
      if (result_error[tags[i]])
        fail($sformatf("early read of word %0d ended with ERROR", 1022 + i));
      if (waited > 256.0 * core_period + 16.0 * core_period + 16.0 * 2.0 * FABRIC_HALF)
        fail($sformatf("early read of word %0d waited %0.1f core cycles, beyond the bound", 1022 + i, waited / core_period));
      note($sformatf("early read of word %0d took %0.1f core cycles", 1022 + i, waited / core_period));
    end
  endtask

  logic [31:0] resume_pc [8];
  int          resume_count;

  task automatic run_case(input string name, input bit early);
    bit ok;
    bit inject;
    bit halted;
    realtime limit;
    logic [31:0] value;
    longint start_cycles;
    int errors_before;

    errors_before = error_count;
    note($sformatf("case %s", name));
    read_case(name, ok);
    if (!ok)
      return;
    inject = meta_lines[7][4];
    read_lines({case_root, "/", name, "/resume.hex"}, resume_count);
    for (int i = 0; i < 8; i++)
      resume_pc[i] = file_lines[i][31:0];

    // Load the case into a freshly reset core
    mic_enable = 1'b0;
    reset_core_quietly();
    load_imem(case_program, program_length);
    load_dmem(case_dmem);
    clear_registers();

    // Run it
    mic_sent = 0;
    rcv_received = 0;
    mic_enable = 1'b1;
    background_stop = 1'b0;
    background_reads = 0;
    start_cycles = core_cycles;
    start_core();
    if (test_name == "workload")
      $display("FIGURE program_start_ns %0.0f", $realtime);
    if (host_traffic != 0)
      fork
        background_traffic();
      join_none
    if (early)
      early_reads();
    if (inject)
      inject_reads(1'b0);

    // Resume after each intermediate EBREAK
    for (int r = 0; r < resume_count && r < 8; r++) begin
      wait_halt(meta_lines[2][31:0], halted);
      if (!halted) begin
        fail($sformatf("%s: no halt %0d", name, r + 1));
        break;
      end
      expect_word(CORE_STATUS, 32'h2, $sformatf("%s: CORE_STATUS at halt %0d", name, r + 1));
      expect_word(CORE_PC, resume_pc[r], $sformatf("%s: CORE_PC at halt %0d", name, r + 1));
      start_core();
      wait_fabric(4);
    end
    wait_halt(meta_lines[2][31:0], halted);
    background_stop = 1'b1;
    if (test_name == "workload")
      $display("FIGURE program_end_ns %0.0f", $realtime);
    if (!halted) begin
      fail($sformatf("%s: no halt within %0d core cycles", name, meta_lines[2][31:0]));
      halt_core();
    end
    note($sformatf("%s: halted after about %0d core cycles", name, core_cycles - start_cycles));

    // Drain the receiver stream
    limit = $realtime + (1000 + 40 * meta_lines[1][31:0]) * core_period;
    while (rcv_expect.size() > 0 && $realtime < limit)
      @(posedge core_clk);
    wait_core(64);
    if (rcv_expect.size() > 0)
      fail($sformatf("%s: %0d receiver samples never arrived", name, rcv_expect.size()));
    if (mic_queue.size() > 0)
      fail($sformatf("%s: %0d microphone samples never taken", name, mic_queue.size()));
    mic_enable = 1'b0;

    // Compare the final state
    if (inject) begin
      meta_lines[5][31:0] = meta_lines[5][31:0] + 1;
      note($sformatf("%s: bank 0 read injected into the window waited %0.1f core cycles", name,
                     injected_bank0_ns / core_period));
      if (injected_bank0_ns > 256.0 * core_period + 16.0 * core_period + 16.0 * 2.0 * FABRIC_HALF)
        fail($sformatf("%s: injected read waited beyond the bound", name));
    end
    check_case_state(name);
    read_word(IRQ_STATUS, value);
    if (value[1:0] !== {meta_lines[3][2], meta_lines[3][1]})
      fail($sformatf("%s: IRQ_STATUS 0x%08h does not match the halt cause", name, value));
    write_word(IRQ_STATUS, 32'h7);
    note($sformatf("case %s: %s (%0d mismatches, %0d host reads alongside)", name,
                   error_count == errors_before ? "passed" : "FAILED", error_count - errors_before,
                   background_reads));
  endtask

  task automatic test_cases();
    string name;
    int start;
    if (case_list.len() == 0)
      case_list = test_name;
    start = 0;
    for (int i = 0; i <= case_list.len(); i++) begin
      if (i == case_list.len() || case_list[i] == ",") begin
        name = case_list.substr(start, i - 1);
        if (name.len() > 0)
          run_case(name, 0);
        start = i + 1;
      end
    end
  endtask

  `include "dsp_core_tests.svh"

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  initial begin
    // Settings
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case_root=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("cases=%s", case_list))
      case_list = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.7;
    if (!$value$plusargs("core_divide=%d", core_divide))
      core_divide = 1;
    if (!$value$plusargs("core_trim_ps=%d", core_trim_ps))
      core_trim_ps = 0;
    if (!$value$plusargs("host_traffic=%d", host_traffic))
      host_traffic = 0;
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = 8000.0;

    // Bench state
    for (int i = 0; i < 4; i++)
      random_state[i] = 32'h9E3779B9 ^ (32'(seed) * 32'h01000193) ^ (32'(i) << 24);
    error_count = 0;
    core_cycles = 0;
    core_reset_edges = 0;
    core_reset_count = 0;
    outputs_checked = 1'b0;
    simd_registers = 12;
    next_tag = 0;
    mic_sent = 0;
    rcv_received = 0;
    rcv_extra = 0;
    mic_valid_percent = 70;
    rcv_ready_percent = 70;
    mic_enable = 1'b0;
    background_stop = 1'b1;
    background_reads = 0;
    injected_bank0_ns = 0.0;
    injected_bank1_ns = 0.0;
    core_release_time = 0.0;
    resume_count = 0;
    single_busy = 1'b0;
    single_error = 1'b0;
    single_result = '0;
    own_length = 0;
    for (int i = 0; i < TAGS; i++) begin
      result_done[i] = 1'b0;
      result_error[i] = 1'b0;
      result_aborted[i] = 1'b0;
      result_data[i] = '0;
      result_cycles[i] = 0;
      result_accept[i] = 0.0;
      result_end[i] = 0.0;
    end
    for (int i = 0; i < 1024; i++) begin
      imem_known[i] = 1'b0;
      dmem_known[i] = 1'b0;
      imem_shadow[i] = '0;
      dmem_shadow[i] = '0;
      dmem_read[i] = '0;
      own_image[i] = {NOP, NOP};
    end

    // Ports at reset
    core_clk = 1'b0;
    fabric_clk = 1'b0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    mic_data = '0;
    mic_valid = 1'b0;
    rcv_ready = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = WORD;
    hwdata = '0;
    hready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    core_phase = 0.37 + (seed % 7) * 1.13;
    set_core_divide(core_divide);
    note($sformatf("test %s, seed %0d, fabric_clk period 20.000 ns", test_name, seed));

    // Start the clocks and agents
    fork
      core_clock();
      fabric_clock();
      bus_engine();
      mic_source();
      rcv_sink();
      single_server();
    join_none
    fork
      begin
        #(watchdog_us * 1000.0);
        $display("[%s] watchdog expired after %0.0f us", now(), watchdog_us);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Leave reset
    wait_fabric(4);
    wait_core(4);
    #(random_below(3, 5000) / 1000.0);
    core_rst_n = 1'b1;
    wait_fabric(2);
    fabric_reset_release();
    wait_fabric(2);
    outputs_checked = 1'b1;
    if ($isunknown({hreadyout, hresp, irq, rcv_valid, mic_ready}))
      fail("an output is unknown after reset");
    if (hreadyout !== 1'b1 || hresp !== 1'b0 || irq !== 1'b0 || rcv_valid !== 1'b0)
      fail("outputs not at their idle values after reset");
    wait_core_alive();
    expect_word(ID, ID_VALUE, "ID");
    probe_simd_registers();

    // Run the test
    test_started = 1'b1;
    wait (test_finished);

    // Verdict
    wait_fabric(4);
    $display("FIGURE cycles %0d", core_cycles);
    if (error_count == 0) begin
      note("all checks passed");
      $display("BENCH PASS");
    end else begin
      note($sformatf("%0d mismatches", error_count));
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Each test runs in a process of its own
  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      run_case("workload", 0);
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "cases") begin
      test_cases();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "bus") begin
      test_bus();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "fabric_reset") begin
      test_fabric_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "streams") begin
      test_streams();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "arbitration") begin
      test_arbitration();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name != "workload" && test_name != "cases" && test_name != "bus" && test_name != "core_reset"
        && test_name != "fabric_reset" && test_name != "streams" && test_name != "arbitration") begin
      note($sformatf("unknown test %s", test_name));
      fail("no such test");
      test_finished = 1'b1;
    end
  end

  task automatic fabric_reset_release();
    @(posedge fabric_clk);
    #0.5;
    fabric_rst_n = 1'b1;
  endtask

endmodule
