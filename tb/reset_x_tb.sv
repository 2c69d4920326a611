// Outputs known after reset

`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CORE_PERIOD = 8.7ns;
  localparam realtime FABRIC_PERIOD = 20ns;
  localparam realtime FABRIC_OFFSET = 3.3ns;
  localparam realtime OUTPUT_DELAY = 1ns;
  localparam int RESET_CYCLES = 6;
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECKED_CYCLES = 400;
  localparam int WAIT_LIMIT = 100;
  localparam logic [15:0] ID = 16'h4000;
  localparam logic [15:0] IRQ_STATUS = 16'h4004;
  localparam logic [15:0] BRIDGE = 16'h400C;
  localparam logic [15:0] CORE_STATUS = 16'h4104;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic rcv_ready = 1'b0;
  wire hready;
  wire hreadyout;
  wire hresp;
  wire irq;
  wire mic_ready;
  wire rcv_valid;
  wire [31:0] hrdata;
  wire [15:0] rcv_data;
  wire [7:0] scan_out;

  bit core_checked = 1'b0;
  bit fabric_checked = 1'b0;
  int errors = 0;
  int reads = 0;
  int core_cycles = 0;
  int fabric_cycles = 0;

  // The only slave on the bus sees its own ready
  assign hready = hreadyout;

  dsp_core dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .mic_valid(1'b0),
    .mic_data(16'h0000),
    .mic_ready(mic_ready),
    .rcv_ready(rcv_ready),
    .rcv_valid(rcv_valid),
    .rcv_data(rcv_data),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(32'h0000_0000),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq)
  );

  // Clocks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #FABRIC_OFFSET;
    forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  // Report one unknown output
  task automatic flag(string name, string value);
    errors++;
    if (errors <= 20) begin
      $display("reset x: %0.1f ns: %s is %s", $realtime, name, value);
    end
  endtask

  // Check the core-domain outputs on each falling edge of core_clk
  always @(negedge core_clk) begin
    if (core_checked) begin
      core_cycles++;
      if ($isunknown(mic_ready)) flag("mic_ready", $sformatf("%b", mic_ready));
      if ($isunknown(rcv_valid)) flag("rcv_valid", $sformatf("%b", rcv_valid));
      if (rcv_valid === 1'b1 && $isunknown(rcv_data)) flag("rcv_data with rcv_valid high", $sformatf("%b", rcv_data));
    end
  end

  // Check the fabric-domain outputs on each falling edge of fabric_clk
  always @(negedge fabric_clk) begin
    if (fabric_checked) begin
      fabric_cycles++;
      if ($isunknown(hreadyout)) flag("hreadyout", $sformatf("%b", hreadyout));
      if ($isunknown(hresp)) flag("hresp", $sformatf("%b", hresp));
      if ($isunknown(irq)) flag("irq", $sformatf("%b", irq));
    end
  end

  // Read one register over AHB-Lite
  // Inputs change and outputs are sampled on the falling edge of fabric_clk,
  // away from the edges at which the netlist's flops change.
  task automatic bus_read(logic [15:0] address, output logic [31:0] data);
    int cycles;
    @(negedge fabric_clk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'b010;
    for (cycles = 0; hready !== 1'b1 && cycles < WAIT_LIMIT; cycles++) @(negedge fabric_clk);
    @(negedge fabric_clk);
    hsel = 1'b0;
    htrans = 2'b00;
    for (cycles = 0; hreadyout !== 1'b1 && cycles < WAIT_LIMIT; cycles++) @(negedge fabric_clk);
    data = hrdata;
    reads++;
    $display("reset x: read 0x%04h gives 0x%08h, hresp %b", address, data, hresp);
    if (hreadyout !== 1'b1) flag("hreadyout at the end of a read", $sformatf("%b", hreadyout));
    if (hresp === 1'b0 && $isunknown(hrdata)) flag("hrdata in an OKAY read", $sformatf("%b", hrdata));
  endtask

  // Release the core reset off the clock edges
  initial begin
    #(RESET_CYCLES * CORE_PERIOD + 2.1ns);
    core_rst_n = 1'b1;
    $display("reset x: core_rst_n released at %0.1f ns", $realtime);
    repeat (2 + SETTLE_CYCLES) @(posedge core_clk);
    core_checked = 1'b1;
    $display("reset x: core outputs checked from %0.1f ns", $realtime);
  end

  // Release the fabric reset just after a rising edge, then read registers and idle
  initial begin
    logic [31:0] data;
    repeat (RESET_CYCLES) @(posedge fabric_clk);
    #OUTPUT_DELAY;
    fabric_rst_n = 1'b1;
    $display("reset x: fabric_rst_n released at %0.1f ns", $realtime);
    repeat (SETTLE_CYCLES) @(posedge fabric_clk);
    fabric_checked = 1'b1;
    $display("reset x: fabric outputs checked from %0.1f ns", $realtime);

    bus_read(ID, data);
    bus_read(IRQ_STATUS, data);
    do bus_read(BRIDGE, data); while (data[0] !== 1'b1 && reads < 20);
    bus_read(CORE_STATUS, data);
    rcv_ready = 1'b1;

    $display("reset x: idle for %0d fabric cycles", CHECKED_CYCLES);
    repeat (CHECKED_CYCLES) @(posedge fabric_clk);
    report();
  end

  // Give the verdict
  task automatic report();
    if (!core_checked || !fabric_checked) begin
      $display("reset x: the checks never started");
      errors++;
    end
    $display("reset x: %0d core and %0d fabric cycles checked, %0d reads", core_cycles, fabric_cycles, reads);
    if (errors == 0) begin
      $display("reset x: PASS");
      $finish;
    end
    $display("reset x: %0d unknown output samples", errors);
    $display("reset x: FAIL");
    $fatal(1);
  endtask

endmodule
