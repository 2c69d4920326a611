// Scan chain flush

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int CORE_CHAINS = 7;
  localparam int WINDOW = 64;
  localparam realtime SHIFT_PERIOD = 40ns;
  localparam realtime FABRIC_OFFSET = 13ns;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire hreadyout;
  wire hresp;
  wire irq;
  wire mic_ready;
  wire rcv_valid;
  wire [31:0] hrdata;
  wire [15:0] rcv_data;

  int chain_length [CHAINS];
  int errors [CHAINS];

  dsp_core dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mic_valid(1'b0),
    .mic_data(16'h0000),
    .mic_ready(mic_ready),
    .rcv_ready(1'b0),
    .rcv_valid(rcv_valid),
    .rcv_data(rcv_data),
    .hsel(1'b0),
    .haddr(16'h0000),
    .htrans(2'b00),
    .hwrite(1'b0),
    .hsize(3'b010),
    .hwdata(32'h0000_0000),
    .hready(1'b1),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq)
  );

  // Clocks
  always #(SHIFT_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #FABRIC_OFFSET;
    forever #(SHIFT_PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  // Return bit n of the pattern of a chain
  // The pattern is 0011 repeated, rotated by the chain index, with the marker
  // 1111, the chain index and 0 from bit 24 on. A chain of any other length,
  // or one that carries another chain's bits, therefore shows mismatches.
  function automatic logic pattern_bit(int chain, int n);
    logic [7:0] marker;
    marker = {4'b1111, 3'(chain), 1'b0};
    if (n >= 24 && n < 32) begin
      return marker[31 - n];
    end
    return ((n + chain) % 4) >= 2;
  endfunction

  // Shift one chain and compare its output with its input, delayed by the chain length
  // Inputs change and outputs are sampled on the falling edge of the chain's clock.
  task automatic flush(int chain);
    int shifts;
    logic expected;
    int first_error;
    shifts = chain_length[chain] + WINDOW;
    first_error = -1;
    $display("scan flush: chain %0d, shifting %0d bits", chain, shifts);
    for (int edge_count = 0; edge_count < shifts; edge_count++) begin
      if (chain < CORE_CHAINS) begin
        @(negedge core_clk);
      end else begin
        @(negedge fabric_clk);
      end
      if (edge_count >= chain_length[chain]) begin
        expected = pattern_bit(chain, edge_count - chain_length[chain]);
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (first_error < 0) begin
            first_error = edge_count - chain_length[chain];
            $display("scan flush: chain %0d, bit %0d of the window: got %b, expected %b", chain, first_error, scan_out[chain], expected);
          end
        end
      end
      scan_in[chain] = pattern_bit(chain, edge_count);
    end
    $display("scan flush: chain %0d, %0d flops on %s, %0d of %0d bits wrong", chain, chain_length[chain], chain < CORE_CHAINS ? "core_clk" : "fabric_clk", errors[chain], WINDOW);
  endtask

  // Read the chain lengths
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), chain_length[chain]) || chain_length[chain] <= 0) begin
        $display("scan flush: no length for chain %0d (+chain%0d_length=N)", chain, chain);
        $display("scan flush: FAIL");
        $fatal(1);
      end
    end
    $display("scan flush: shift mode, %0.1f ns period, %0d bits compared on each chain", SHIFT_PERIOD, WINDOW);
  end

  // Flush every chain at once
  initial begin
    #1ns;
    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        flush(index);
      join_none
    end
    wait fork;
    report();
  end

  // Give the verdict
  task automatic report();
    int total;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total += errors[chain];
    end
    if (total == 0) begin
      $display("scan flush: PASS");
      $finish;
    end
    $display("scan flush: %0d wrong bits", total);
    $display("scan flush: FAIL");
    $fatal(1);
  endtask

endmodule
