// Hogback-DSP core testbench procedures

  // ---------------------------------------------------------------------------
  // Common functions
  // ---------------------------------------------------------------------------

  function automatic logic [63:0] merge_word(input logic [63:0] old, input logic [15:0] address,
                                             input logic [2:0] size, input logic [31:0] value);
    logic [63:0] mask;
    logic [63:0] data;
    mask = {32'h0, lane_mask(address, size)} << (address[2] ? 32 : 0);
    data = {32'h0, lane_place(address, size, value)} << (address[2] ? 32 : 0);
    return (old & ~mask) | (data & mask);
  endfunction

  function automatic logic [31:0] pick_word(input logic [63:0] word, input logic [15:0] address,
                                            input logic [2:0] size);
    return lane_extract(address, size, address[2] ? word[63:32] : word[31:0]);
  endfunction

  function automatic logic [2:0] random_size();
    return 3'(random_below(3, 3));
  endfunction

  function automatic logic [15:0] align(input logic [15:0] address, input logic [2:0] size);
    return address & ~16'((1 << size) - 1);
  endfunction

  task automatic load_own_program();
    load_imem(own_image, own_length);
  endtask

  task automatic read_data_half(input int word, input bit high, output logic [31:0] value, output bit error);
    bus_access(DMEM_BASE + 16'(8 * word + 4 * high), 1'b0, WORD, '0, value, error);
  endtask

  task automatic expect_status(input logic [31:0] expected, input string what);
    expect_word(CORE_STATUS, expected, {what, ": CORE_STATUS"});
  endtask

  // CORE_PC holds pc bits 12:3; accept the value in place or shifted down
  task automatic expect_pc(input int bundle, input string what);
    logic [31:0] value;
    read_word(CORE_PC, value);
    if (value !== 32'(8 * bundle) && value !== 32'(bundle))
      fail($sformatf("%s: CORE_PC 0x%08h does not point to bundle %0d", what, value, bundle));
  endtask

  task automatic pc_bundle(output int bundle);
    logic [31:0] value;
    read_word(CORE_PC, value);
    bundle = value[2:0] == 0 && value >= 8 ? int'(value >> 3) : int'(value);
  endtask

  // ---------------------------------------------------------------------------
  // AHB-Lite port and crossing
  // ---------------------------------------------------------------------------

  task automatic check_memory_sizes(input logic [15:0] base, input int words, input bit data_memory);
    logic [63:0] model [16];
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] read_value;
    logic [31:0] expected;
    logic [2:0]  size;
    bit          error;
    bit          write;
    int          word;

    // Set every word with 32-bit writes
    for (int i = 0; i < words; i++) begin
      model[i] = {random_word(3), random_word(3)};
      write_word(base + 16'(8 * i), model[i][31:0]);
      write_word(base + 16'(8 * i + 4), model[i][63:32]);
    end

    // Mix transfers of every size
    for (int n = 0; n < 24 * words; n++) begin
      word = random_below(3, words);
      size = random_size();
      address = align(base + 16'(8 * word + random_below(3, 8)), size);
      write = random_word(3)[0];
      value = random_word(3);
      bus_access(address, write, size, value, read_value, error);
      if (error)
        fail($sformatf("%0d-byte %s of 0x%04h ended with ERROR", 1 << size, write ? "write" : "read", address));
      if (write) begin
        model[word] = merge_word(model[word], address, size, value);
      end else begin
        expected = pick_word(model[word], address, size);
        if (read_value !== expected)
          fail($sformatf("%0d-byte read of 0x%04h gave 0x%08h, expected 0x%08h", 1 << size, address, read_value, expected));
      end
    end

    // Read back whole words
    for (int i = 0; i < words; i++) begin
      expect_word(base + 16'(8 * i), model[i][31:0], "memory word, low half");
      expect_word(base + 16'(8 * i + 4), model[i][63:32], "memory word, high half");
      if (data_memory) begin
        dmem_shadow[(base - DMEM_BASE) / 8 + i] = model[i];
        dmem_known[(base - DMEM_BASE) / 8 + i] = 1'b1;
      end else begin
        imem_shadow[base / 8 + i] = model[i];
        imem_known[base / 8 + i] = 1'b1;
      end
    end
  endtask

  task automatic check_error_cases();
    logic [15:0] unmapped [8];

    // Register windows take 32-bit transfers only
    expect_refusal(ID, 1'b0, BYTE, "byte");
    expect_refusal(ID + 16'h2, 1'b0, HALF, "halfword");
    expect_refusal(IRQ_ENABLE, 1'b1, BYTE, "byte");
    expect_refusal(CORE_STATUS, 1'b0, HALF, "halfword");
    expect_refusal(MASK0, 1'b1, HALF, "halfword");
    expect_refusal(XREG_BASE + 16'h4, 1'b0, BYTE, "byte");
    expect_refusal(XREG_BASE + 16'h8, 1'b1, HALF, "halfword");
    expect_refusal(VREG_BASE + 16'h1, 1'b0, BYTE, "byte");
    expect_refusal(VREG_BASE + 16'h8, 1'b1, HALF, "halfword");
    expect_word(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a refused byte write");

    // Sizes above 32 bits
    for (int size = 3; size < 8; size++) begin
      expect_refusal(DMEM_BASE + 16'h40, 1'b0, 3'(size), "wide");
      expect_refusal(DMEM_BASE + 16'h40, 1'b1, 3'(size), "wide");
      expect_refusal(16'h0040, 1'b1, 3'(size), "wide");
      expect_refusal(ID, 1'b0, 3'(size), "wide");
    end

    // Unmapped addresses
    unmapped[0] = 16'h4240;
    unmapped[1] = 16'h4300;
    unmapped[2] = 16'h43FC;
    unmapped[3] = VREG_BASE + 16'(8 * simd_registers);
    unmapped[4] = 16'h44A0;
    unmapped[5] = 16'h4800;
    unmapped[6] = 16'h8000;
    unmapped[7] = 16'hFFFC;
    for (int i = 0; i < 8; i++) begin
      expect_refusal(unmapped[i], 1'b0, WORD, "unmapped");
      expect_refusal(unmapped[i], 1'b1, WORD, "unmapped");
      expect_refusal(unmapped[i], 1'b0, BYTE, "unmapped");
    end
  endtask

  task automatic check_registers_halted();
    logic [31:0] x_values [16];
    logic [63:0] v_values [32];

    // Scalar and SIMD registers
    for (int i = 0; i < 16; i++) begin
      x_values[i] = random_word(3);
      write_word(XREG_BASE + 16'(4 * i), x_values[i]);
    end
    for (int i = 0; i < simd_registers; i++) begin
      v_values[i] = {random_word(3), random_word(3)};
      write_word(VREG_BASE + 16'(8 * i), v_values[i][31:0]);
      write_word(VREG_BASE + 16'(8 * i + 4), v_values[i][63:32]);
    end
    expect_word(XREG_BASE, 32'h0, "x0");
    for (int i = 1; i < 16; i++)
      expect_word(XREG_BASE + 16'(4 * i), x_values[i], $sformatf("x%0d", i));
    for (int i = 0; i < simd_registers; i++) begin
      expect_word(VREG_BASE + 16'(8 * i), v_values[i][31:0], $sformatf("v%0d low", i));
      expect_word(VREG_BASE + 16'(8 * i + 4), v_values[i][63:32], $sformatf("v%0d high", i));
    end

    // Core registers
    write_word(MASK0, 32'hFFFF_FFFF);
    expect_word(MASK0, 32'h0000_FFFF, "MASK0");
    write_word(MASK1, 32'h1234_5678);
    expect_word(MASK1, 32'h0000_5678, "MASK1");
    write_word(MASK0, 32'h0);
    write_word(MASK1, 32'h0);
    write_word(COUNT_CTRL, 32'h2);
    expect_word(COUNT_CTRL, 32'h0, "COUNT_CTRL after clear");
    expect_word(CYCLE_COUNT, 32'h0, "CYCLE_COUNT after clear");
    expect_word(SIMD_COUNT, 32'h0, "SIMD_COUNT after clear");
    write_word(CORE_PC, 32'h0F8);
    expect_word(CORE_PC, 32'h0F8, "CORE_PC written while halted");
    write_word(CORE_PC, 32'h0);
    expect_word(CORE_PC, 32'h0, "CORE_PC");
    write_word(16'h41F0, 32'hFFFF_FFFF);
    expect_word(16'h41F0, 32'h0, "unlisted core register");
    expect_word(16'h4124, 32'h0, "unlisted core register");
    expect_word(MIC_LEVEL, 32'h0, "MIC_LEVEL");
    expect_word(RCV_LEVEL, 32'h0, "RCV_LEVEL");
    expect_status(32'h0, "after reset");
  endtask

  task automatic check_interrupts();
    bit halted;

    // Program interrupt request from the host side
    write_word(IRQ_ENABLE, 32'h0);
    write_word(PROG_IRQ, 32'h1);
    expect_word(PROG_IRQ, 32'h1, "PROG_IRQ");
    wait_fabric(8);
    expect_word(IRQ_STATUS, 32'h4, "IRQ_STATUS after PROG_IRQ");
    if (irq !== 1'b0)
      fail("irq high while IRQ_ENABLE is zero");
    write_word(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_word(IRQ_ENABLE, 32'h7, "IRQ_ENABLE");
    wait_fabric(2);
    if (irq !== 1'b1)
      fail("irq low with an enabled status bit set");
    write_word(IRQ_STATUS, 32'h4);
    wait_fabric(2);
    expect_word(IRQ_STATUS, 32'h0, "IRQ_STATUS after write-one-to-clear with PROG_IRQ still set");
    if (irq !== 1'b0)
      fail("irq high after its status bit was cleared");
    write_word(PROG_IRQ, 32'h0);
    write_word(IRQ_ENABLE, 32'h0);

    // EBREAK halt
    own_length = 0;
    emit(addi(1, 0, 5), NOP);
    emit(EBREAK, NOP);
    emit(addi(1, 0, 6), NOP);
    load_own_program();
    start_core();
    wait_halt(200, halted);
    if (!halted)
      fail("no irq after EBREAK");
    expect_status(32'h2, "EBREAK");
    expect_pc(2, "EBREAK");
    expect_word(XREG_BASE + 16'h4, 32'h5, "x1 after EBREAK");
    expect_word(IRQ_STATUS, 32'h1, "IRQ_STATUS after EBREAK");
    write_word(IRQ_STATUS, 32'h1);
    wait_fabric(2);
    if (irq !== 1'b0)
      fail("irq high after IRQ_STATUS was cleared");

    // Illegal instruction halt
    own_length = 0;
    emit(addi(1, 0, 7), NOP);
    emit(32'h0000_0073, NOP);
    emit(addi(1, 0, 8), NOP);
    load_own_program();
    write_word(CORE_PC, 32'h0);
    start_core();
    wait_halt(200, halted);
    if (!halted)
      fail("no irq after an illegal instruction");
    expect_status(32'h4, "illegal instruction");
    expect_pc(1, "illegal instruction");
    expect_word(XREG_BASE + 16'h4, 32'h7, "x1 before an illegal instruction");
    expect_word(IRQ_STATUS, 32'h2, "IRQ_STATUS after an illegal instruction");
    write_word(IRQ_STATUS, 32'h7);
    write_word(IRQ_ENABLE, 32'h0);
  endtask

  task automatic check_pipelined_transfers();
    int          tags [$];
    logic [31:0] expected [$];
    logic [31:0] masks [$];
    logic [15:0] address;
    logic [2:0]  size;
    logic [31:0] value;
    int          word;
    bit          write;
    int          idle;
    int          other_wait;
    bit          other;

    for (int round = 0; round < 6; round++) begin
      tags.delete();
      expected.delete();
      masks.delete();
      for (int n = 0; n < 40; n++) begin
        idle = round < 2 ? 0 : random_below(3, 4);
        other = round >= 4 && random_below(3, 4) == 0;
        other_wait = random_below(3, 4);
        if (other) begin
          void'(bus_post('0, random_word(3)[0], WORD, '0, idle, other_wait, 1'b1, 1'b0));
          continue;
        end
        case (random_below(3, 5))
          0: begin
            tags.push_back(bus_post(ID, 1'b0, WORD, '0, idle, 0, 1'b0, random_word(3)[0]));
            expected.push_back(ID_VALUE);
            masks.push_back(32'hFFFF_FFFF);
          end
          1: begin
            value = random_word(3) & 32'h7;
            tags.push_back(bus_post(IRQ_ENABLE, 1'b1, WORD, value, idle, 0, 1'b0, random_word(3)[0]));
            expected.push_back('0);
            masks.push_back('0);
            tags.push_back(bus_post(IRQ_ENABLE, 1'b0, WORD, '0, 0, 0, 1'b0, 1'b0));
            expected.push_back(value);
            masks.push_back(32'hFFFF_FFFF);
          end
          2: begin
            tags.push_back(bus_post(CORE_STATUS, 1'b0, WORD, '0, idle, 0, 1'b0, random_word(3)[0]));
            expected.push_back(32'h0);
            masks.push_back(32'hFFFF_FFFF);
          end
          default: begin
            word = 64 + random_below(3, 64);
            size = random_size();
            address = align(DMEM_BASE + 16'(8 * word + random_below(3, 8)), size);
            write = random_word(3)[0];
            value = random_word(3);
            tags.push_back(bus_post(address, write, size, value, idle, 0, 1'b0, random_word(3)[0]));
            if (round >= 2 && idle == 0 && random_word(3)[0])
              bus_mark_sequential();
            if (write) begin
              dmem_shadow[word] = merge_word(dmem_shadow[word], address, size, value);
              expected.push_back('0);
              masks.push_back('0);
            end else begin
              expected.push_back(lane_place(address, size, pick_word(dmem_shadow[word], address, size)));
              masks.push_back(dmem_known[word] ? lane_mask(address, size) : '0);
            end
          end
        endcase
      end

      // Each read sees every write posted before it
      for (int n = 0; n < tags.size(); n++) begin
        bus_wait(tags[n]);
        value = result_data[tags[n]];
        if (result_error[tags[n]])
          fail($sformatf("pipelined transfer %0d of round %0d ended with ERROR", n, round));
        else if ((value & masks[n]) !== (expected[n] & masks[n]))
          fail($sformatf("pipelined read %0d of round %0d gave 0x%08h, expected 0x%08h in lanes 0x%08h",
                         n, round, value, expected[n], masks[n]));
      end
      note($sformatf("pipelined round %0d: %0d transfers", round, tags.size()));
    end
    write_word(IRQ_ENABLE, 32'h0);
  endtask

  task automatic check_running_windows();
    logic [31:0] value;
    logic [63:0] saved;
    int bundle;

    build_store_loop();
    load_own_program();
    for (int i = 512; i < 576; i++)
      dmem_known[i] = 1'b0;
    saved = imem_shadow[0];
    write_word(CORE_PC, 32'h0);
    start_core();
    wait_core(50);
    expect_status(32'h1, "running");

    // Windows that need a halted core
    expect_error(16'h0000, 1'b0, WORD, "running");
    expect_error(16'h0000, 1'b1, WORD, "running");
    expect_error(16'h0004, 1'b1, HALF, "running");
    expect_error(XREG_BASE + 16'h4, 1'b0, WORD, "running");
    expect_error(XREG_BASE + 16'h8, 1'b1, WORD, "running");
    expect_error(VREG_BASE, 1'b0, WORD, "running");
    expect_error(VREG_BASE + 16'h4, 1'b1, WORD, "running");

    // Data memory and core registers stay open
    write_word(DMEM_BASE + 16'h0100, 32'hCAFE_0001);
    expect_word(DMEM_BASE + 16'h0100, 32'hCAFE_0001, "data memory while running");
    dmem_shadow[32][31:0] = 32'hCAFE_0001;
    write_word(CORE_PC, 32'h1F8);
    write_word(CORE_CTRL, 32'h1);
    expect_status(32'h1, "START while running");

    // HALT, HALT again, START and HALT
    write_word(CORE_CTRL, 32'h2);
    expect_status(32'h8, "HALT");
    pc_bundle(bundle);
    if (bundle < 3 || bundle > 9)
      fail($sformatf("pc after HALT at bundle %0d, outside the store loop (a CORE_PC write while running took effect?)", bundle));
    write_word(CORE_CTRL, 32'h2);
    expect_status(32'h8, "HALT while halted");
    expect_word(16'h0000, saved[31:0], "instruction word written while running");
    expect_word(16'h0004, saved[63:32], "instruction word written while running");
    read_word(XREG_BASE + 16'h4, value);
    if (value < 32'h3000 || value > 32'h3100)
      fail($sformatf("x1 is 0x%08h after HALT, outside the store loop's range", value));
    write_word(CORE_CTRL, 32'h1);
    expect_status(32'h1, "START after HALT");
    wait_core(20);
    write_word(CORE_CTRL, 32'h2);
    expect_status(32'h8, "second HALT");
    check_core_reset_values();
  endtask

  // Set the core registers away from their reset values, reset the core
  // domain alone and read them back
  task automatic check_core_reset_values();
    logic [15:0] registers [15];
    logic [31:0] values [15];

    mic_queue.delete();
    for (int i = 0; i < 6; i++)
      mic_queue.push_back(random_word(1)[15:0]);
    mic_valid_percent = 100;
    mic_enable = 1'b1;
    write_word(MASK0, 32'hFFFF);
    write_word(MASK1, 32'hF0F0);
    write_word(COUNT_CTRL, 32'h1);
    write_word(PROG_IRQ, 32'h1);
    write_word(16'h4140, 32'd5);
    write_word(16'h4144, 32'd3);
    write_word(16'h4160, 32'h2468);
    write_word(16'h4168, 32'h2AB8);
    wait_fabric(8);
    expect_word(MIC_LEVEL, 32'd6, "MIC_LEVEL before the core reset");
    expect_word(IRQ_STATUS, 32'h4, "IRQ_STATUS before the core reset");
    mic_enable = 1'b0;
    reset_core_quietly();

    registers = '{CORE_STATUS, CORE_PC, COUNT_CTRL, CYCLE_COUNT, SIMD_COUNT, MASK0, MASK1, PROG_IRQ,
                  16'h414C, 16'h4160, MIC_DMA_COUNT, 16'h4168, 16'h416C, MIC_LEVEL, RCV_LEVEL};
    values = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
               32'h0, 32'h2000, 32'h0, 32'h2000, 32'h0, 32'h0, 32'h0};
    for (int i = 0; i < 15; i++)
      expect_word(registers[i], values[i], "core register after a core reset");
    expect_word(IRQ_STATUS, 32'h4, "IRQ_STATUS after a core reset");
    write_word(IRQ_STATUS, 32'h7);
    expect_word(16'h4040, 32'h0, "unlisted fabric register");
    write_word(16'h4040, 32'hFFFF_FFFF);
    expect_word(16'h4040, 32'h0, "unlisted fabric register after a write");
  endtask

  // Post a write and a read in the first fabric cycle after a fabric reset
  task automatic check_first_cycle_after_fabric_reset(input int width);
    int tags [4];
    realtime release_time;
    logic [31:0] value;

    write_word(IRQ_ENABLE, 32'h7);
    value = random_word(3);
    @(posedge fabric_clk);
    #0.5;
    fabric_rst_n = 1'b0;
    tags[0] = bus_post(IRQ_ENABLE, 1'b0, WORD, '0, 0, 0, 1'b0, 1'b0);
    tags[1] = bus_post(DMEM_BASE + 16'h0200, 1'b1, WORD, value, 0, 0, 1'b0, 1'b0);
    tags[2] = bus_post(DMEM_BASE + 16'h0200, 1'b0, WORD, '0, 0, 0, 1'b0, 1'b0);
    tags[3] = bus_post(IRQ_ENABLE, 1'b1, WORD, 32'h5, 0, 0, 1'b0, 1'b0);
    repeat (width) @(posedge fabric_clk);
    #0.5;
    fabric_rst_n = 1'b1;
    release_time = $realtime;
    for (int i = 0; i < 4; i++) begin
      bus_wait(tags[i]);
      if (result_error[tags[i]] || result_aborted[tags[i]])
        fail($sformatf("transfer %0d after the fabric reset did not end with OKAY", i));
    end
    if (result_accept[tags[0]] - release_time > 2.0 * FABRIC_HALF)
      fail("address phase in the first cycle after the fabric reset was not taken");
    if (result_data[tags[0]] !== 32'h0)
      fail($sformatf("IRQ_ENABLE is 0x%08h after the fabric reset", result_data[tags[0]]));
    if (result_data[tags[2]] !== value)
      fail($sformatf("write right after the fabric reset was lost (read 0x%08h, wrote 0x%08h)", result_data[tags[2]], value));
    dmem_shadow[64][31:0] = value;
    expect_word(IRQ_ENABLE, 32'h5, "IRQ_ENABLE written right after the fabric reset");
    write_word(IRQ_ENABLE, 32'h0);
  endtask

  // Run a counted loop twice, the second time with STARTs written while it
  // runs. START while running is ignored, so both runs end alike.
  task automatic check_start_while_running();
    logic [31:0] reference [4];
    logic [31:0] value [4];
    realtime     started;
    realtime     run_time;
    int          starts;
    bit          halted;

    own_length = 0;
    emit(lui(5, 4), NOP);
    emit(addi(1, 0, 0), NOP);
    emit(addi(2, 0, 200), NOP);
    emit(addi(4, 0, 0), NOP);
    emit(addi(3, 0, 2), NOP);
    emit(sw(3, 5, 'h10C), NOP);
    emit(addi(3, 0, 1), NOP);
    emit(sw(3, 5, 'h10C), NOP);
    emit(addi(1, 1, 1), vadd16(3, 1, 2));
    emit(addi(4, 4, 3), NOP);
    emit(bne(1, 2, -16), NOP);
    emit(sw(0, 5, 'h10C), NOP);
    emit(EBREAK, NOP);
    load_own_program();
    run_time = 0.0;

    for (int pass = 0; pass < 2; pass++) begin
      write_word(CORE_PC, 32'h0);
      write_word(IRQ_ENABLE, 32'h3);
      start_core();
      started = $realtime;

      // Write START during the first half of the loop in the second pass
      starts = 0;
      while (pass == 1 && $realtime < started + 0.5 * run_time) begin
        write_word(CORE_CTRL, 32'h1);
        starts++;
      end
      wait_halt(4000, halted);
      if (!halted)
        fail($sformatf("START while running: no halt in pass %0d", pass));
      if (pass == 0)
        run_time = $realtime - started;

      expect_status(32'h2, "START while running");
      expect_pc(13, "START while running");
      read_word(XREG_BASE + 16'h4, value[0]);
      read_word(XREG_BASE + 16'h10, value[1]);
      read_word(CYCLE_COUNT, value[2]);
      read_word(SIMD_COUNT, value[3]);
      // Expect 600 bundles and 199 taken branches of two cycles, then the disabling store
      if (value[0] !== 32'd200 || value[1] !== 32'd600 || value[2] !== 32'd999 || value[3] !== 32'd200)
        fail($sformatf("START while running: x1 %0d, x4 %0d, CYCLE_COUNT %0d, SIMD_COUNT %0d after %0d STARTs, expected 200, 600, 999, 200",
                       value[0], value[1], value[2], value[3], starts));
      if (pass == 0) begin
        reference = value;
        note($sformatf("counted loop: %0d cycles, %0d SIMD operations", value[2], value[3]));
      end else begin
        if (value[2] !== reference[2])
          fail($sformatf("START while running: CYCLE_COUNT %0d after %0d STARTs, %0d without", value[2], starts, reference[2]));
        note($sformatf("counted loop with %0d STARTs while running: %0d cycles", starts, value[2]));
      end
    end
    write_word(IRQ_STATUS, 32'h7);
    write_word(IRQ_ENABLE, 32'h0);
  endtask

  // ---------------------------------------------------------------------------
  // Illegal instructions
  // ---------------------------------------------------------------------------

  logic [31:0] illegal_scalar [$];
  logic [31:0] illegal_simd [$];

  function automatic logic [31:0] op_r(input logic [6:0] opcode, input int rd, input logic [2:0] funct3,
                                       input int rs1, input int rs2, input logic [6:0] funct7);
    return {funct7, rs2[4:0], rs1[4:0], funct3, rd[4:0], opcode};
  endfunction

  function automatic bit legal_opcode(input logic [6:0] opcode);
    case (opcode)
      7'b0000011, 7'b0001011, 7'b0001111, 7'b0010011, 7'b0010111, 7'b0100011,
      7'b0110011, 7'b0110111, 7'b1100011, 7'b1100111, 7'b1101111, 7'b1110011: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // Words that the specification makes illegal in each slot
  function automatic void collect_illegal_words();
    localparam logic [6:0] LOAD    = 7'b0000011;
    localparam logic [6:0] VMEM    = 7'b0001011;
    localparam logic [6:0] OP_IMM  = 7'b0010011;
    localparam logic [6:0] STORE   = 7'b0100011;
    localparam logic [6:0] OP      = 7'b0110011;
    localparam logic [6:0] SYSTEM  = 7'b1110011;
    localparam logic [6:0] CUSTOM1 = 7'b0101011;
    localparam logic [6:0] CUSTOM2 = 7'b1011011;
    int top;

    illegal_scalar.delete();
    illegal_simd.delete();
    top = simd_registers;

    // Add the unused major opcodes and each legal one with a low bit cleared
    for (int op = 0; op < 128; op++) begin
      if (legal_opcode(7'(op)))
        continue;
      if (op % 4 == 3 || (op % 4 != 0 && legal_opcode(7'(op | 3))))
        illegal_scalar.push_back(op_i(7'(op), 1, 3'b000, 0, 0));
    end
    illegal_scalar.push_back(32'h0000_0000);
    illegal_scalar.push_back(32'hFFFF_FFFF);

    // Add the unused functions of used opcodes
    for (int f3 = 2; f3 < 8; f3++)
      illegal_scalar.push_back(op_i(7'b0001111, 0, 3'(f3), 0, 0));
    for (int f3 = 1; f3 < 8; f3++) begin
      illegal_scalar.push_back(op_i(SYSTEM, 1, 3'(f3), 0, 0));
      illegal_scalar.push_back(op_i(7'b1100111, 0, 3'(f3), 0, 0));
    end

    // Add WFI, MRET and EBREAK with other fields set
    illegal_scalar.push_back(32'h1050_0073);
    illegal_scalar.push_back(32'h3020_0073);
    illegal_scalar.push_back(32'h0010_00F3);
    illegal_scalar.push_back(32'h0010_8073);

    // Add the unused funct3 and funct7 of branches, memory and ALU operations
    for (int f3 = 2; f3 < 4; f3++)
      illegal_scalar.push_back(op_b(3'(f3), 0, 0, 8));
    illegal_scalar.push_back(op_i(LOAD, 1, 3'b011, 0, 0));
    illegal_scalar.push_back(op_i(LOAD, 1, 3'b110, 0, 0));
    illegal_scalar.push_back(op_i(LOAD, 1, 3'b111, 0, 0));
    for (int f3 = 3; f3 < 8; f3++)
      illegal_scalar.push_back(op_s(STORE, 3'(f3), 0, 1, 0));
    illegal_scalar.push_back(op_s(VMEM, 3'b111, 0, 1, 0));
    illegal_scalar.push_back(op_i(VMEM, 1, 3'b011, 0, 0));
    illegal_scalar.push_back(op_r(OP_IMM, 1, 3'b001, 1, 1, 7'b0100000));
    illegal_scalar.push_back(op_r(OP_IMM, 1, 3'b001, 1, 1, 7'b0000001));
    illegal_scalar.push_back(op_r(OP_IMM, 1, 3'b101, 1, 1, 7'b0000001));
    illegal_scalar.push_back(op_r(OP_IMM, 1, 3'b101, 1, 1, 7'b0100001));
    illegal_scalar.push_back(op_r(OP_IMM, 1, 3'b101, 1, 1, 7'b1000000));
    for (int f3 = 0; f3 < 8; f3++) begin
      illegal_scalar.push_back(op_r(OP, 1, 3'(f3), 1, 1, 7'b0000001));
      if (f3 != 0 && f3 != 5)
        illegal_scalar.push_back(op_r(OP, 1, 3'(f3), 1, 1, 7'b0100000));
    end
    illegal_scalar.push_back(op_r(OP, 1, 3'b000, 1, 1, 7'b1000000));

    // Add scalar register specifiers above 15
    illegal_scalar.push_back(addi(16, 0, 1));
    illegal_scalar.push_back(addi(1, 16, 1));
    illegal_scalar.push_back(op_r(OP, 1, 3'b000, 0, 16, 7'b0000000));
    illegal_scalar.push_back(lui(31, 1));
    illegal_scalar.push_back({20'h00001, 5'd16, 7'b0010111});
    illegal_scalar.push_back(jal(16, 8));
    illegal_scalar.push_back(op_i(7'b1100111, 0, 3'b000, 16, 0));
    illegal_scalar.push_back(op_b(3'b000, 16, 0, 8));
    illegal_scalar.push_back(op_i(LOAD, 16, 3'b010, 0, 0));
    illegal_scalar.push_back(op_i(LOAD, 1, 3'b010, 16, 0));
    illegal_scalar.push_back(op_s(STORE, 3'b010, 0, 16, 0));
    illegal_scalar.push_back(op_i(VMEM, 1, 3'b000, 16, 0));
    illegal_scalar.push_back(op_s(VMEM, 3'b100, 16, 1, 0));

    // Add SIMD register specifiers at NUM_SIMD_REGS in VLD and VST
    if (top < 32) begin
      illegal_scalar.push_back(op_i(VMEM, top, 3'b000, 0, 0));
      illegal_scalar.push_back(op_s(VMEM, 3'b100, 0, top, 0));
    end

    // Add the unused funct3, operation codes and widths of the subword ALU
    for (int f3 = 2; f3 < 8; f3++)
      illegal_simd.push_back(op_r(CUSTOM1, 1, 3'(f3), 3, 2, 7'b0000001));
    for (int code = 15; code < 32; code++)
      illegal_simd.push_back(op_r(CUSTOM1, 1, 3'b000, 3, 2, {5'(code), 2'b01}));
    for (int code = 5; code < 32; code++)
      illegal_simd.push_back(op_r(CUSTOM1, 1, 3'b001, 3, 3, {5'(code), 2'b01}));
    illegal_simd.push_back(op_r(CUSTOM1, 1, 3'b000, 3, 2, {5'd0, 2'b11}));
    illegal_simd.push_back(op_r(CUSTOM1, 1, 3'b000, 3, 2, {5'd9, 2'b11}));
    illegal_simd.push_back(op_r(CUSTOM1, 1, 3'b001, 3, 3, {5'd0, 2'b11}));
    illegal_simd.push_back(op_r(CUSTOM1, 1, 3'b001, 3, 0, {5'd4, 2'b11}));
    illegal_simd.push_back(op_r(CUSTOM1, 1, 3'b000, 3, 2, {5'd12, 2'b10}));
    illegal_simd.push_back(op_r(CUSTOM1, 1, 3'b000, 3, 2, {5'd13, 2'b00}));
    illegal_simd.push_back(op_r(CUSTOM1, 1, 3'b000, 3, 2, {5'd14, 2'b00}));

    // Add the multiply array with funct7 not zero and the unused funct3
    for (int b = 0; b < 7; b++)
      illegal_simd.push_back(op_r(CUSTOM2, 1, 3'b000, 3, 2, 7'(1 << b)));
    illegal_simd.push_back(op_r(CUSTOM2, 1, 3'b110, 3, 2, 7'b0));
    illegal_simd.push_back(op_r(CUSTOM2, 1, 3'b111, 3, 2, 7'b0));

    // Add the NOP and both SIMD opcodes with one bit flipped, and other major opcodes
    for (int b = 0; b < 32; b++)
      illegal_simd.push_back(NOP ^ (32'h1 << b));
    for (int b = 0; b < 7; b++) begin
      illegal_simd.push_back(op_r(CUSTOM1 ^ 7'(1 << b), 1, 3'b000, 3, 2, 7'b0000001));
      illegal_simd.push_back(op_r(CUSTOM2 ^ 7'(1 << b), 1, 3'b000, 3, 2, 7'b0));
    end
    illegal_simd.push_back(32'h0000_0000);
    illegal_simd.push_back(32'hFFFF_FFFF);
    illegal_simd.push_back(addi(1, 1, 1));
    illegal_simd.push_back(EBREAK);
    illegal_simd.push_back(op_i(7'b0001111, 0, 3'b000, 0, 0));
    illegal_simd.push_back(op_i(VMEM, 1, 3'b000, 0, 0));

    // Add SIMD register specifiers at NUM_SIMD_REGS where the operation uses them
    if (top < 32) begin
      illegal_simd.push_back(op_r(CUSTOM1, top, 3'b000, 3, 2, 7'b0000001));
      illegal_simd.push_back(op_r(CUSTOM1, 1, 3'b000, top, 2, 7'b0000001));
      illegal_simd.push_back(op_r(CUSTOM1, 1, 3'b000, 3, top, 7'b0000001));
      illegal_simd.push_back(op_r(CUSTOM1, 1, 3'b001, top, 3, 7'b0000001));
      illegal_simd.push_back(op_r(CUSTOM2, 1, 3'b000, top, 2, 7'b0));
      illegal_simd.push_back(op_r(CUSTOM2, 1, 3'b000, 3, top, 7'b0));
      illegal_simd.push_back(op_r(CUSTOM2, top, 3'b010, 3, 2, 7'b0));
      illegal_simd.push_back(op_r(CUSTOM2, top, 3'b100, 0, 0, 7'b0));
      illegal_simd.push_back(op_r(CUSTOM2, 0, 3'b101, top, 0, 7'b0));
    end
  endfunction

  // Place one bundle at bundle 2, after a bundle that sets x1 to 5, and
  // expect the illegal halt with pc at it and x1 unchanged
  task automatic expect_illegal_bundle(input logic [63:0] bundle, input string slot);
    logic [31:0] value;
    int waited;

    write_word(16'h0010, bundle[31:0]);
    write_word(16'h0014, bundle[63:32]);
    imem_shadow[2] = bundle;
    write_word(CORE_PC, 32'h0);
    start_core();
    waited = 0;
    while (irq !== 1'b1 && waited < 400) begin
      @(posedge fabric_clk);
      waited++;
    end

    read_word(CORE_STATUS, value);
    if (value !== 32'h4) begin
      fail($sformatf("%s word 0x%08h: CORE_STATUS 0x%08h, expected the illegal halt",
                     slot, slot == "scalar" ? bundle[31:0] : bundle[63:32], value));
      if (value[0])
        halt_core();
    end
    read_word(CORE_PC, value);
    if (value !== 32'h10)
      fail($sformatf("%s word 0x%08h: CORE_PC 0x%08h, expected bundle 2", slot,
                     slot == "scalar" ? bundle[31:0] : bundle[63:32], value));
    read_word(XREG_BASE + 16'h4, value);
    if (value !== 32'd5)
      fail($sformatf("%s word 0x%08h: x1 is %0d, the bundle took effect", slot,
                     slot == "scalar" ? bundle[31:0] : bundle[63:32], value));
  endtask

  task automatic check_illegal_instructions();
    int errors_before;

    collect_illegal_words();
    own_length = 0;
    emit(addi(1, 0, 5), NOP);
    emit(NOP, NOP);
    emit(NOP, NOP);
    emit(EBREAK, NOP);
    emit(EBREAK, NOP);
    load_own_program();
    write_word(IRQ_ENABLE, 32'h3);

    errors_before = error_count;
    foreach (illegal_scalar[i])
      expect_illegal_bundle({NOP, illegal_scalar[i]}, "scalar");
    note($sformatf("%0d illegal scalar words: %0d mismatches", illegal_scalar.size(), error_count - errors_before));

    errors_before = error_count;
    foreach (illegal_simd[i])
      expect_illegal_bundle({illegal_simd[i], addi(1, 1, 1)}, "SIMD");
    note($sformatf("%0d illegal SIMD words: %0d mismatches", illegal_simd.size(), error_count - errors_before));

    write_word(IRQ_STATUS, 32'h7);
    write_word(IRQ_ENABLE, 32'h0);
  endtask

  task automatic test_bus();
    logic [63:0] image [1024];

    note("first transfers after the initial fabric reset");
    check_first_cycle_after_fabric_reset(1);
    check_first_cycle_after_fabric_reset(3);

    note("fabric registers");
    expect_word(BRIDGE, 32'h1, "BRIDGE");
    write_word(ID, 32'h0);
    expect_word(ID, ID_VALUE, "ID after a write");
    write_word(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_word(IRQ_ENABLE, 32'h7, "IRQ_ENABLE");
    write_word(IRQ_ENABLE, 32'h0);
    expect_word(IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    expect_word(IRQ_STATUS, 32'h0, "IRQ_STATUS");

    note("ERROR responses");
    check_error_cases();

    note("data memory, every size");
    for (int i = 0; i < 1024; i++)
      image[i] = {random_word(3), random_word(3)};
    load_dmem(image);
    check_memory_sizes(DMEM_BASE + 16'h0200, 8, 1'b1);
    check_memory_sizes(DMEM_BASE + 16'h1FC0, 8, 1'b1);

    note("instruction memory, every size");
    check_memory_sizes(16'h0FC0, 16, 1'b0);
    check_memory_sizes(16'h1FC0, 8, 1'b0);

    note("registers while halted");
    check_registers_halted();

    note("pipelined transfers, idle cycles and other slaves");
    check_pipelined_transfers();

    note("interrupts");
    check_interrupts();

    note("register windows while running");
    check_running_windows();

    note("START while running");
    check_start_while_running();

    note("illegal instructions in each slot");
    check_illegal_instructions();

    note("fabric reset with transfers in its first cycle, again");
    check_first_cycle_after_fabric_reset(2);
  endtask

  // ---------------------------------------------------------------------------
  // Core reset alone
  // ---------------------------------------------------------------------------

  // Check that the store loop left a prefix of its stores, SW and VST in
  // turn, and record what it left
  task automatic check_store_prefix(input logic [31:0] base, input logic [63:0] vector, input string label);
    logic [31:0] half;
    logic [31:0] old_half;
    logic [31:0] expected;
    int          count;
    int          last;
    int          vector_words;
    bit          prefix_ok;

    read_dmem_range(512, 64);

    // Stores of x2 in this run
    count = 0;
    for (int i = 0; i < 64; i++) begin
      half = i[0] ? dmem_read[512 + i / 2][63:32] : dmem_read[512 + i / 2][31:0];
      if (half[31:16] == base[31:16] && int'(half[15:0]) + 1 > count)
        count = int'(half[15:0]) + 1;
    end
    for (int i = 0; i < 64; i++) begin
      half = i[0] ? dmem_read[512 + i / 2][63:32] : dmem_read[512 + i / 2][31:0];
      old_half = i[0] ? dmem_shadow[512 + i / 2][63:32] : dmem_shadow[512 + i / 2][31:0];
      if (i < count) begin
        last = i + 64 * ((count - 1 - i) / 64);
        expected = base + 32'(last);
      end else begin
        expected = old_half;
      end
      if (half !== expected)
        fail($sformatf("%s: store loop word %0d half %0d holds 0x%08h, expected 0x%08h after %0d stores",
                       label, 512 + i / 2, i % 2, half, expected, count));
    end

    // Vector stores, one after each SW
    vector_words = 0;
    prefix_ok = 1'b1;
    for (int w = 0; w < 32; w++) begin
      if (dmem_read[544 + w] === vector) begin
        if (vector_words != w)
          prefix_ok = 1'b0;
        vector_words++;
      end else if (dmem_read[544 + w] !== dmem_shadow[544 + w]) begin
        fail($sformatf("%s: vector store word %0d holds 0x%016h", label, 544 + w, dmem_read[544 + w]));
      end
    end
    if (!prefix_ok || (count <= 64 && vector_words != count / 2 && vector_words != (count + 1) / 2))
      fail($sformatf("%s: %0d vector store words after %0d scalar stores", label, vector_words, count));

    for (int i = 512; i < 576; i++)
      dmem_shadow[i] = dmem_read[i];
  endtask

  // One core reset during the store loop, with a host access pending or
  // issued inside the reset, and a write and a read in the first fabric
  // cycle after core_rst_n rises
  task automatic core_reset_trial(input int trial);
    int          kind;
    realtime     width;
    realtime     earliest_bridge;
    realtime     latest_bridge;
    realtime     address_edge;
    int          word_a;
    bit          high_a;
    int          word_b;
    logic [15:0] address_a;
    logic [15:0] address_b;
    logic [31:0] old_a;
    logic [31:0] new_a;
    logic [31:0] old_b;
    logic [31:0] new_b;
    logic [31:0] value;
    logic [31:0] base;
    logic [63:0] vector;
    bit          error;
    int          tag_a;
    int          tag_write;
    int          tag_read;
    string       label;

    kind = trial % 3;
    width = trial % 4 == 0 ? core_period + 1.0 : (1 + random_below(3, 4)) * core_period + random_below(3, 5000) / 1000.0;
    if (kind == 2)
      width = (6 + random_below(3, 4)) * core_period;
    word_a = random_below(3, 256);
    high_a = random_word(3)[0];
    word_b = 256 + random_below(3, 256);
    address_a = DMEM_BASE + 16'(8 * word_a + 4 * high_a);
    address_b = DMEM_BASE + 16'(8 * word_b);
    old_a = high_a ? dmem_shadow[word_a][63:32] : dmem_shadow[word_a][31:0];
    new_a = ~old_a;
    old_b = dmem_shadow[word_b][31:0];
    new_b = ~old_b ^ 32'h0001_0000;
    label = $sformatf("core reset %0d (%s, %0.1f ns)", trial, kind == 0 ? "pending write" : kind == 1 ? "pending read" : "idle", width);

    // Run the store loop for a while
    base = 32'(trial + 1) << 16;
    vector = {32'hA500_0000 | 32'(trial), random_word(3)};
    write_word(XREG_BASE + 16'h8, base);
    write_word(VREG_BASE + 16'h8, vector[31:0]);
    write_word(VREG_BASE + 16'hC, vector[63:32]);
    write_word(CORE_PC, 32'h0);
    start_core();
    wait_core(8 + random_below(3, 120));

    // Pend an access, then reset at a random phase
    tag_a = -1;
    if (kind == 0)
      tag_a = bus_post(address_a, 1'b1, WORD, new_a, 0, 0, 1'b0, 1'b0);
    else if (kind == 1)
      tag_a = bus_post(address_a, 1'b0, WORD, '0, 0, 0, 1'b0, 1'b0);
    wait_fabric(random_below(3, 14));
    #(random_below(3, 19000) / 1000.0);
    if (kind == 2) begin
      core_rst_n = 1'b0;
      // BRIDGE falls two fabric edges after core_rst_n
      wait_core(3);
      wait_fabric(2);
      expect_word(BRIDGE, 32'h0, {label, ": BRIDGE in reset"});
      expect_refusal(address_a, 1'b1, WORD, {label, ": in reset"});
      expect_refusal(address_a, 1'b0, WORD, {label, ": in reset"});
      expect_refusal(CORE_STATUS, 1'b0, WORD, {label, ": in reset"});
      while (core_reset_edges < 6)
        @(posedge core_clk);
      #(random_below(3, 8000) / 1000.0);
      core_rst_n = 1'b1;
      core_release_time = $realtime;
    end else begin
      core_reset_pulse(width);
    end

    // Access in the first cycle after the reset
    tag_write = bus_post(address_b, 1'b1, WORD, new_b, 0, 0, 1'b0, 1'b0);
    tag_read = bus_post(address_b, 1'b0, WORD, '0, 0, 0, 1'b0, 1'b0);
    bus_wait(tag_read);
    if (tag_a >= 0)
      bus_wait(tag_a);

    // BRIDGE rises three core edges and four to five fabric edges after the release
    earliest_bridge = core_release_time + 2.0 * core_period + 6.0 * FABRIC_HALF;
    latest_bridge = core_release_time + 3.0 * core_period + 10.0 * FABRIC_HALF + 1.0;
    address_edge = result_accept[tag_write] + 2.0 * FABRIC_HALF - DRIVE_DELAY;
    if (address_edge < earliest_bridge && !result_error[tag_write])
      fail($sformatf("%s: write %0.1f ns after the release ended with OKAY before BRIDGE could rise",
                     label, address_edge - core_release_time));
    if (address_edge > latest_bridge && result_error[tag_write])
      fail($sformatf("%s: write %0.1f ns after the release ended with ERROR after BRIDGE had risen",
                     label, address_edge - core_release_time));

    // Recover and judge each access
    wait_core_alive();
    expect_status(32'h0, label);
    expect_pc(0, label);
    read_data_half(word_a, high_a, value, error);
    if (error)
      fail($sformatf("%s: read of word A ended with ERROR after recovery", label));
    if (kind == 0 && !result_error[tag_a] && value !== new_a)
      fail($sformatf("%s: write ended with OKAY but was not performed (0x%08h)", label, value));
    if (kind == 0 && result_error[tag_a] && value !== new_a && value !== old_a)
      fail($sformatf("%s: write ended with ERROR and left 0x%08h", label, value));
    if (kind != 0 && value !== old_a)
      fail($sformatf("%s: word A changed to 0x%08h", label, value));
    if (kind == 1 && !result_error[tag_a] && result_data[tag_a] !== old_a)
      fail($sformatf("%s: read ended with OKAY and data 0x%08h, expected 0x%08h", label, result_data[tag_a], old_a));
    if (high_a)
      dmem_shadow[word_a][63:32] = value;
    else
      dmem_shadow[word_a][31:0] = value;

    read_data_half(word_b, 1'b0, value, error);
    if (result_error[tag_write] && value !== old_b)
      fail($sformatf("%s: write right after the reset ended with ERROR but was performed", label));
    if (!result_error[tag_write] && value !== new_b)
      fail($sformatf("%s: write right after the reset ended with OKAY but was not performed", label));
    if (!result_error[tag_read] && result_data[tag_read] !== value)
      fail($sformatf("%s: read right after the reset gave 0x%08h, memory holds 0x%08h", label, result_data[tag_read], value));
    dmem_shadow[word_b][31:0] = value;

    // A stale request must not complete the next access
    new_a = random_word(3);
    write_word(address_a, new_a);
    expect_word(address_a, new_a, {label, ": word A rewritten after recovery"});
    if (high_a)
      dmem_shadow[word_a][63:32] = new_a;
    else
      dmem_shadow[word_a][31:0] = new_a;

    check_store_prefix(base, vector, label);
    note($sformatf("%s: A %s, B write %s at %0.1f ns, B read %s", label,
                   kind == 2 ? "-" : result_error[tag_a] ? "ERROR" : "OKAY",
                   result_error[tag_write] ? "ERROR" : "OKAY", address_edge - core_release_time,
                   result_error[tag_read] ? "ERROR" : "OKAY"));
  endtask

  // Halt the store loop, then pulse core_rst_n for about 2 ns with
  // test_mode high, inside the high phase of core_clk and away from any
  // rising edge of either clock. The synchronizer cannot see such a
  // pulse, so only the test-mode bypass resets the core domain.
  task automatic test_mode_reset_trial(input int trial);
    realtime width;
    string label;

    label = $sformatf("test-mode core reset %0d", trial);
    write_word(CORE_PC, 32'h0);
    start_core();
    wait_core(30 + random_below(3, 40));
    halt_core();
    expect_status(32'h8, {label, ": HALT before the pulse"});
    write_word(MASK0, 32'h0000_BEEF);

    // Pick a core edge with no fabric edge in the next 5 ns
    do
      @(posedge core_clk);
    while (fabric_edge_time + 2.0 * FABRIC_HALF < $realtime + 5.0);
    width = 1.5 + random_below(3, 1000) / 1000.0;
    #0.5;
    test_mode = 1'b1;
    #0.5;
    core_rst_n = 1'b0;
    #(width);
    core_rst_n = 1'b1;
    core_release_time = $realtime;
    #0.5;
    test_mode = 1'b0;

    wait_core(4);
    wait_core_alive();
    expect_status(32'h0, label);
    expect_pc(0, label);
    expect_word(MASK0, 32'h0, {label, ": MASK0"});
    note($sformatf("%s: %0.3f ns pulse", label, width));
  endtask

  task automatic test_core_reset();
    logic [63:0] image [1024];
    int          bad;
    int          changed;

    note("data memory pattern and store loop");
    for (int i = 0; i < 1024; i++)
      image[i] = {random_word(3), random_word(3)};
    load_dmem(image);
    build_store_loop();
    load_own_program();

    note("core resets at the full core clock");
    for (int trial = 0; trial < 15; trial++)
      core_reset_trial(trial);

    note("core resets with the core clock divided by 16");
    set_core_divide(16 * core_divide);
    for (int trial = 15; trial < 24; trial++)
      core_reset_trial(trial);
    set_core_divide(core_divide);
    wait_core(4);

    // Nothing else changed
    note("data memory after the resets");
    read_dmem();
    bad = 0;
    changed = 0;
    for (int i = 0; i < 1024; i++) begin
      if (i >= 512 && i < 576 && dmem_read[i] !== image[i])
        changed++;
      if (dmem_read[i] !== dmem_shadow[i]) begin
        bad++;
        fail($sformatf("word %0d changed to 0x%016h from 0x%016h", i, dmem_read[i], dmem_shadow[i]));
      end
    end
    note($sformatf("data memory after the resets: %0d of 64 store loop words written, %0d other words changed",
                   changed, bad));
    if (changed == 0)
      fail("the store loop wrote nothing");

    // Check the reset bypass in test mode after the memory check, because
    // the store loop runs again
    note("core resets in test mode");
    for (int trial = 0; trial < 4; trial++)
      test_mode_reset_trial(trial);

    note("accumulators in test mode");
    check_test_mode_accumulators();
  endtask

  // Write the accumulators with VWACC and read them with VMVA, once
  // directly and once after test_mode has been high with scan_en low and
  // the core halted. Test mode opens every clock gate, so the accumulators
  // take a new value in every cycle and cannot keep the one written.
  task automatic check_test_mode_accumulators();
    logic [63:0] pattern;
    logic [31:0] low;
    logic [31:0] high;
    bit          halted;
    string       mode;

    // Follow the first EBREAK with VMVA only, because decode sees the last
    // bundle fetched while the gates are open. A bundle that accumulates
    // there would keep an unknown value in the accumulators for ever in a
    // four-state simulation.
    own_length = 0;
    emit(NOP, vwacc(2));
    emit(EBREAK, NOP);
    for (int i = 0; i < 5; i++)
      emit(NOP, vmva(3));
    emit(EBREAK, NOP);
    emit(NOP, NOP);
    emit(NOP, NOP);
    load_own_program();
    clear_registers();

    for (int pass = 0; pass < 2; pass++) begin
      pattern = {random_word(3), random_word(3)} | 64'h0100_0001_0100_0001;
      write_word(VREG_BASE + 16'h10, pattern[31:0]);
      write_word(VREG_BASE + 16'h14, pattern[63:32]);
      write_word(VREG_BASE + 16'h18, ~pattern[31:0]);
      write_word(VREG_BASE + 16'h1C, ~pattern[63:32]);
      write_word(CORE_PC, 32'h0);
      start_core();
      wait_halt(200, halted);
      if (!halted)
        fail("VWACC: no halt");
      expect_status(32'h2, "VWACC");

      // Open the clock gates for 16 core cycles
      if (pass == 1) begin
        @(posedge core_clk);
        #(DRIVE_DELAY);
        test_mode = 1'b1;
        wait_core(16);
        #(DRIVE_DELAY);
        test_mode = 1'b0;
        wait_core(2);
      end

      start_core();
      wait_halt(200, halted);
      if (!halted)
        fail("VMVA: no halt");
      expect_status(32'h2, "VMVA");
      expect_pc(8, "VMVA");
      read_word(VREG_BASE + 16'h18, low);
      read_word(VREG_BASE + 16'h1C, high);
      if (pass == 0 && {high, low} !== pattern)
        fail($sformatf("VMVA after VWACC gave 0x%016h, expected 0x%016h", {high, low}, pattern));
      if (pass == 1 && {high, low} === pattern)
        fail($sformatf("accumulators kept 0x%016h through test mode, with every clock gate open", pattern));
      mode = pass == 0 ? "in func mode" : "after test mode";
      note($sformatf("accumulators %s: 0x%016h written, 0x%016h read", mode, pattern, {high, low}));
    end
    write_word(IRQ_STATUS, 32'h7);
    write_word(IRQ_ENABLE, 32'h0);
  endtask

  // ---------------------------------------------------------------------------
  // Fabric reset alone
  // ---------------------------------------------------------------------------

  task automatic fabric_reset_trial(input int trial);
    int          kind;
    int          width;
    int          word_a;
    int          word_b;
    logic [15:0] address_a;
    logic [15:0] address_b;
    logic [31:0] old_a;
    logic [31:0] new_a;
    logic [31:0] new_b;
    logic [31:0] value;
    bit          error;
    int          tag_a;
    int          tags [4];
    realtime     release_time;
    string       label;

    kind = trial % 3;
    width = trial % 4 == 3 ? 2 + random_below(3, 2) : 1;
    word_a = random_below(3, 256);
    word_b = 256 + random_below(3, 256);
    address_a = DMEM_BASE + 16'(8 * word_a);
    address_b = DMEM_BASE + 16'(8 * word_b + 4);
    old_a = dmem_shadow[word_a][31:0];
    new_a = ~old_a;
    new_b = random_word(3);
    label = $sformatf("fabric reset %0d (%s, %0d cycles)", trial, kind == 0 ? "pending write" : kind == 1 ? "pending read" : "idle", width);

    write_word(IRQ_ENABLE, 32'h7);
    tag_a = -1;
    if (kind == 0)
      tag_a = bus_post(address_a, 1'b1, WORD, new_a, 0, 0, 1'b0, 1'b0);
    else if (kind == 1)
      tag_a = bus_post(address_a, 1'b0, WORD, '0, 0, 0, 1'b0, 1'b0);
    wait_fabric(random_below(3, 12));

    // Reset, and queue accesses for the first cycle after it
    @(posedge fabric_clk);
    #0.5;
    fabric_rst_n = 1'b0;
    tags[0] = bus_post(address_b, 1'b1, WORD, new_b, 0, 0, 1'b0, 1'b0);
    tags[1] = bus_post(address_b, 1'b0, WORD, '0, 0, 0, 1'b0, 1'b0);
    tags[2] = bus_post(IRQ_ENABLE, 1'b0, WORD, '0, 0, 0, 1'b0, 1'b0);
    tags[3] = bus_post(IRQ_STATUS, 1'b0, WORD, '0, 0, 0, 1'b0, 1'b0);
    repeat (width) @(posedge fabric_clk);
    #0.5;
    fabric_rst_n = 1'b1;
    release_time = $realtime;

    for (int i = 0; i < 4; i++) begin
      bus_wait(tags[i]);
      if (result_error[tags[i]] || result_aborted[tags[i]])
        fail($sformatf("%s: transfer %0d after the reset did not end with OKAY", label, i));
    end
    if (tag_a >= 0 && !result_aborted[tag_a] && result_end[tag_a] > release_time)
      fail($sformatf("%s: pending transfer was not cut by the reset", label));
    if (result_accept[tags[0]] - release_time > 2.0 * FABRIC_HALF)
      fail($sformatf("%s: address phase in the first cycle after the reset was not taken", label));
    if (result_data[tags[1]] !== new_b)
      fail($sformatf("%s: read after the reset gave 0x%08h, the write before it 0x%08h", label, result_data[tags[1]], new_b));
    if (result_data[tags[2]] !== 32'h0)
      fail($sformatf("%s: IRQ_ENABLE is 0x%08h after the reset", label, result_data[tags[2]]));
    if (result_data[tags[3]] !== 32'h0)
      fail($sformatf("%s: IRQ_STATUS is 0x%08h after the reset", label, result_data[tags[3]]));
    dmem_shadow[word_b][63:32] = new_b;

    // The cut access took effect at most once
    read_data_half(word_a, 1'b0, value, error);
    if (error)
      fail($sformatf("%s: read of word A ended with ERROR", label));
    else if (kind == 0 && value !== old_a && value !== new_a)
      fail($sformatf("%s: cut write left 0x%08h", label, value));
    else if (kind == 0 && !result_aborted[tag_a] && !result_error[tag_a] && value !== new_a)
      fail($sformatf("%s: write ended with OKAY but was not performed", label));
    else if (kind != 0 && value !== old_a)
      fail($sformatf("%s: word A changed to 0x%08h", label, value));
    if (kind == 1 && !result_aborted[tag_a] && !result_error[tag_a] && result_data[tag_a] !== old_a)
      fail($sformatf("%s: read ended with OKAY and data 0x%08h", label, result_data[tag_a]));
    new_a = random_word(3);
    write_word(address_a, new_a);
    expect_word(address_a, new_a, {label, ": word A rewritten"});
    dmem_shadow[word_a][31:0] = new_a;

    // The program goes on
    read_word(CORE_STATUS, value);
    if (value !== 32'h1)
      fail($sformatf("%s: CORE_STATUS 0x%08h, the program stopped", label, value));
    note($sformatf("%s: pending access %s", label,
                   tag_a < 0 ? "none" : result_aborted[tag_a] ? "cut" : result_error[tag_a] ? "ERROR" : "OKAY"));
  endtask

  task automatic start_passthrough(input int blocks, input int samples);
    logic [15:0] sample;
    build_passthrough();
    load_own_program();
    clear_registers();
    write_word(XREG_BASE + 16'(4 * 6), 32'(blocks));
    sample = random_word(1)[15:0];
    for (int i = 0; i < samples; i++) begin
      mic_queue.push_back(sample);
      rcv_expect.push_back(sample);
      sample = sample * 16'd75 + 16'd74 + 16'(i >> 7);
    end
  endtask

  task automatic drain_streams(input int cycles, input string what);
    realtime limit;
    limit = $realtime + cycles * core_period;
    while ((rcv_expect.size() > 0 || mic_queue.size() > 0) && $realtime < limit)
      @(posedge core_clk);
    if (mic_queue.size() > 0)
      fail($sformatf("%s: %0d microphone samples never taken", what, mic_queue.size()));
    if (rcv_expect.size() > 0)
      fail($sformatf("%s: %0d receiver samples never arrived", what, rcv_expect.size()));
    note($sformatf("%s: %0d samples in, %0d out", what, mic_sent, rcv_received));
  endtask

  task automatic test_fabric_reset();
    logic [63:0] image [1024];

    note("host words and the endless microphone loop");
    for (int i = 0; i < 512; i++)
      image[i] = {random_word(3), random_word(3)};
    for (int i = 512; i < 1024; i++)
      image[i] = 64'h0;
    load_dmem(image);
    mic_valid_percent = 80;
    rcv_ready_percent = 60;
    mic_sent = 0;
    rcv_received = 0;
    start_passthrough(0, 64 * 8);
    mic_enable = 1'b1;

    note("fabric resets with the core clock divided by 16");
    set_core_divide(16 * core_divide);
    start_core();
    for (int trial = 0; trial < 12; trial++)
      fabric_reset_trial(trial);

    note("fabric resets at the full core clock");
    set_core_divide(core_divide);
    for (int trial = 12; trial < 18; trial++)
      fabric_reset_trial(trial);

    note("streams after the fabric resets");
    drain_streams(20000, "streams");
    expect_status(32'h1, "after the fabric resets");
    halt_core();
    expect_status(32'h8, "HALT after the fabric resets");
    mic_enable = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Audio streams with back-pressure
  // ---------------------------------------------------------------------------

  task automatic test_streams();
    bit      halted;
    realtime limit;
    int      phase;
    int      blocks;
    int      valid_patterns [6];
    int      ready_patterns [6];

    valid_patterns = '{100, 30, 90, 50, 100, 10};
    ready_patterns = '{100, 90, 20, 50, 5, 60};
    blocks = 24;
    mic_sent = 0;
    rcv_received = 0;

    note("microphone buffer filled while the core is halted");
    start_passthrough(blocks, 64 * blocks);
    mic_valid_percent = 100;
    rcv_ready_percent = 100;
    mic_enable = 1'b1;
    limit = $realtime + 2000 * core_period;
    while (mic_sent < 512 && $realtime < limit)
      @(posedge core_clk);
    wait_core(40);
    if (mic_sent != 512)
      fail($sformatf("microphone buffer took %0d samples, expected 512", mic_sent));
    if (mic_ready !== 1'b0)
      fail("mic_ready high with a full buffer");
    expect_word(MIC_LEVEL, 32'd512, "MIC_LEVEL with a full buffer");

    note("microphone to receiver with changing back-pressure");
    start_core();
    phase = 0;
    halted = 1'b0;
    limit = $realtime + 200000 * core_period;
    while (!halted && $realtime < limit) begin
      mic_valid_percent = valid_patterns[phase % 6];
      rcv_ready_percent = ready_patterns[phase % 6];
      repeat (150) begin
        @(posedge core_clk);
        if (irq === 1'b1)
          break;
      end
      phase++;
      if (phase == 1)
        write_word(IRQ_ENABLE, 32'h3);
      halted = irq === 1'b1;
    end
    if (!halted)
      fail("passthrough program did not reach EBREAK");
    mic_valid_percent = 100;
    rcv_ready_percent = 100;
    drain_streams(4000, "streams");
    if (rcv_extra != 0)
      fail($sformatf("%0d extra receiver samples", rcv_extra));
    expect_status(32'h2, "EBREAK after the blocks");
    expect_word(XREG_BASE + 16'(4 * 4), 32'(blocks), "block count");
    expect_word(MIC_LEVEL, 32'h0, "MIC_LEVEL at the end");
    expect_word(RCV_LEVEL, 32'h0, "RCV_LEVEL at the end");
    mic_enable = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Bank arbitration
  // ---------------------------------------------------------------------------

  task automatic run_hammer(input int length, input int dma_at, input bit inject, input string label);
    bit          halted;
    logic [31:0] cycles;
    logic [31:0] operations;
    logic [63:0] packed_samples;
    int          expected;

    reset_core_quietly();
    build_bank_hammer(length, dma_at, 1'b0);
    load_own_program();
    clear_registers();
    if (dma_at >= 0) begin
      packed_samples = {random_word(1), random_word(1)};
      for (int i = 0; i < 4; i++)
        mic_queue.push_back(packed_samples[16 * i +: 16]);
      mic_valid_percent = 100;
      mic_enable = 1'b1;
      wait_core(20);
      expect_word(MIC_LEVEL, 32'd4, {label, ": MIC_LEVEL before the start"});
      write_word(DMEM_BASE + 16'h0100, 32'h0);
      write_word(DMEM_BASE + 16'h0104, 32'h0);
    end
    start_core();
    if (inject)
      inject_reads(1'b1);
    wait_halt(length + 2000, halted);
    if (!halted)
      fail($sformatf("%s: no halt", label));
    expect_status(32'h2, label);

    expected = length + 1 + (inject ? 1 : 0) + (dma_at >= 0 ? 1 : 0);
    read_word(CYCLE_COUNT, cycles);
    read_word(SIMD_COUNT, operations);
    if (cycles !== 32'(expected))
      fail($sformatf("%s: CYCLE_COUNT %0d, expected %0d", label, cycles, expected));
    if (operations !== 32'(length + 1))
      fail($sformatf("%s: SIMD_COUNT %0d, expected %0d", label, operations, length + 1));
    note($sformatf("%s: %0d SIMD operations in %0d cycles", label, operations, cycles));
    if (inject) begin
      note($sformatf("%s: bank 1 read took %0.1f and bank 0 read %0.1f core cycles", label,
                     injected_bank1_ns / core_period, injected_bank0_ns / core_period));
      if (injected_bank1_ns > 40.0 * core_period + 16.0 * 2.0 * FABRIC_HALF)
        fail($sformatf("%s: host read of the free bank waited %0.1f core cycles", label, injected_bank1_ns / core_period));
      if (injected_bank0_ns < 250.0 * core_period)
        fail($sformatf("%s: host read of the busy bank ended after %0.1f core cycles, before the bound", label, injected_bank0_ns / core_period));
      if (injected_bank0_ns > 256.0 * core_period + 16.0 * core_period + 16.0 * 2.0 * FABRIC_HALF)
        fail($sformatf("%s: host read of the busy bank waited %0.1f core cycles", label, injected_bank0_ns / core_period));
    end
    if (dma_at >= 0) begin
      expect_word(MIC_DMA_COUNT, 32'h0, {label, ": MIC_DMA_COUNT"});
      expect_word(DMEM_BASE + 16'h0100, packed_samples[31:0], {label, ": DMA word, low half"});
      expect_word(DMEM_BASE + 16'h0104, packed_samples[63:32], {label, ": DMA word, high half"});
      expect_word(MIC_LEVEL, 32'h0, {label, ": MIC_LEVEL"});
      mic_enable = 1'b0;
    end
    write_word(IRQ_STATUS, 32'h7);
  endtask

  // The host and the microphone DMA start to wait for bank 0 `offset`
  // core cycles apart, the DMA on the fourth sample of its word, which a
  // negative offset sends ahead of the host read. The read is posted at the
  // same time in every case, so the offset moves the DMA alone. Each takes
  // the bank once at the bound, the host first when both reach it in the
  // same cycle, so the window gains two cycles at every offset.
  task automatic run_bound_pair(input int length, input int offset, input logic [31:0] host_word);
    bit          halted;
    logic [31:0] cycles;
    logic [63:0] packed_samples;
    int          tag;
    string       label;

    label = $sformatf("host and DMA at the bound, offset %0d", offset);
    build_bank_hammer(length, -1, 1'b1);
    load_own_program();
    write_word(DMEM_BASE + 16'h0100, 32'h0);
    write_word(DMEM_BASE + 16'h0104, 32'h0);

    // Queue three samples before the start and the fourth after the host read
    packed_samples = {random_word(1), random_word(1)};
    for (int i = 0; i < 3; i++)
      mic_queue.push_back(packed_samples[16 * i +: 16]);
    mic_valid_percent = 100;
    mic_enable = 1'b1;
    wait_core(12);
    write_word(COUNT_CTRL, 32'h2);
    write_word(CORE_PC, 32'h0);
    start_core();
    if (offset < 0) begin
      wait_core(30 + offset);
      mic_queue.push_back(packed_samples[63:48]);
      wait_core(-offset);
      tag = bus_post(DMEM_BASE, 1'b0, WORD, '0, 0, 0, 1'b0, 1'b0);
    end else begin
      wait_core(30);
      tag = bus_post(DMEM_BASE, 1'b0, WORD, '0, 0, 0, 1'b0, 1'b0);
      wait_core(offset);
      mic_queue.push_back(packed_samples[63:48]);
    end

    wait_halt(length + 2000, halted);
    bus_wait(tag);
    if (!halted)
      fail($sformatf("%s: no halt", label));
    expect_status(32'h2, label);
    if (result_error[tag] || result_data[tag] !== host_word)
      fail($sformatf("%s: host read gave 0x%08h, expected 0x%08h", label, result_data[tag], host_word));
    read_word(CYCLE_COUNT, cycles);
    if (cycles !== 32'(length + 3))
      fail($sformatf("%s: CYCLE_COUNT %0d, expected %0d", label, cycles, length + 3));
    expect_word(SIMD_COUNT, 32'(length + 1), {label, ": SIMD_COUNT"});
    expect_word(MIC_DMA_COUNT, 32'h0, {label, ": MIC_DMA_COUNT"});
    expect_word(DMEM_BASE + 16'h0100, packed_samples[31:0], {label, ": DMA word, low half"});
    expect_word(DMEM_BASE + 16'h0104, packed_samples[63:32], {label, ": DMA word, high half"});
    expect_word(MIC_LEVEL, 32'h0, {label, ": MIC_LEVEL"});
    write_word(IRQ_STATUS, 32'h7);
    note($sformatf("%s: host read took %0.1f core cycles", label,
                   (result_end[tag] - result_accept[tag]) / core_period));
  endtask

  // Load counts around the bound, for the DMA word started in bundle 5
  localparam int BOUND_LOADS_FIRST = 250;
  localparam int BOUND_LOADS_LAST  = 276;

  // Queue one DMA word of microphone samples before the program starts it
  task automatic queue_dma_word(output logic [63:0] packed_samples, input string label);
    packed_samples = {random_word(1), random_word(1)};
    for (int i = 0; i < 4; i++)
      mic_queue.push_back(packed_samples[16 * i +: 16]);
    mic_valid_percent = 100;
    mic_enable = 1'b1;
    wait_core(20);
    expect_word(MIC_LEVEL, 32'd4, {label, ": MIC_LEVEL before the start"});
    write_word(DMEM_BASE + 16'h0100, 32'h0);
    write_word(DMEM_BASE + 16'h0104, 32'h0);
    dmem_known[32] = 1'b0;
  endtask

  task automatic check_dma_word(input logic [63:0] packed_samples, input string label);
    expect_word(MIC_DMA_COUNT, 32'h0, {label, ": MIC_DMA_COUNT"});
    expect_word(DMEM_BASE + 16'h0100, packed_samples[31:0], {label, ": DMA word, low half"});
    expect_word(DMEM_BASE + 16'h0104, packed_samples[63:32], {label, ": DMA word, high half"});
    expect_word(MIC_LEVEL, 32'h0, {label, ": MIC_LEVEL"});
  endtask

  // The DMA word waits through `loads` loads from its bank, and the store
  // that enables the counters follows them. Where the bound falls on that
  // store, the pipeline holds it for a cycle and it takes effect one cycle
  // later. The window is the eight loads and the disabling store in every
  // case, because the word has gone before it.
  task automatic run_enable_on_bound(input int loads);
    bit          halted;
    logic [31:0] cycles;
    logic [63:0] packed_samples;
    string       label;

    label = $sformatf("counters enabled after %0d loads", loads);
    build_enable_after_loads(loads);
    load_own_program();
    queue_dma_word(packed_samples, label);
    write_word(COUNT_CTRL, 32'h2);
    write_word(CORE_PC, 32'h0);
    start_core();
    wait_halt(loads + 2000, halted);
    if (!halted)
      fail($sformatf("%s: no halt", label));
    expect_status(32'h2, label);
    read_word(CYCLE_COUNT, cycles);
    if (cycles !== 32'd9)
      fail($sformatf("%s: CYCLE_COUNT %0d, expected 9", label, cycles));
    check_dma_word(packed_samples, label);
    mic_enable = 1'b0;
    write_word(IRQ_STATUS, 32'h7);
    note($sformatf("%s: CYCLE_COUNT %0d", label, cycles));
  endtask

  // The DMA word waits through the loads, a host read of the same bank
  // takes the one bubble before the illegal word, and the bound can fall
  // in the drain after the halt. The core clock is divided by 16 before
  // the halt, so that the drain spans many fabric_clk cycles and the bench
  // can clear the interrupt status bit within it. The illegal-halt
  // condition rises once, so the bit must stay clear.
  task automatic run_halt_on_bound(input int loads);
    logic [31:0] value;
    logic [63:0] packed_samples;
    int          tag;
    int          waited;
    string       label;

    label = $sformatf("illegal halt after %0d loads", loads);
    build_halt_after_loads(loads);
    load_own_program();
    queue_dma_word(packed_samples, label);
    dmem_known[0] = 1'b0;
    dmem_known[4] = 1'b0;
    write_word(CORE_PC, 32'h0);
    write_word(IRQ_ENABLE, 32'h2);
    start_core();
    wait_core(60);
    tag = bus_post(DMEM_BASE, 1'b0, WORD, '0, 0, 0, 1'b0, 1'b0);
    wait_core(loads - 80);
    set_core_divide(16 * core_divide);

    // Clear the status bit as soon as irq shows it
    waited = 0;
    while (irq !== 1'b1 && waited < 40 * (loads + 200)) begin
      @(posedge fabric_clk);
      waited++;
    end
    if (irq !== 1'b1)
      fail($sformatf("%s: no irq", label));
    write_word(IRQ_STATUS, 32'h2);
    bus_wait(tag);
    wait_core(8);
    expect_word(IRQ_STATUS, 32'h0, {label, ": IRQ_STATUS after one clear"});
    set_core_divide(core_divide);

    expect_status(32'h4, label);
    expect_pc(loads + 9, label);
    if (result_error[tag])
      fail($sformatf("%s: host read of bank 0 ended with ERROR", label));
    read_word(DMEM_BASE + 16'h0020, value);
    if (value !== result_data[tag])
      fail($sformatf("%s: stored word 0x%08h, loaded 0x%08h", label, value, result_data[tag]));
    check_dma_word(packed_samples, label);
    mic_enable = 1'b0;
    write_word(IRQ_STATUS, 32'h7);
    write_word(IRQ_ENABLE, 32'h0);
    note($sformatf("%s: host read ended %0.1f us after it began", label,
                   (result_end[tag] - result_accept[tag]) / 1000.0));
  endtask

  task automatic test_arbitration();
    string name;
    int start;
    logic [31:0] host_word;

    note("bank 0 busy for the whole window");
    for (int i = 0; i < 128; i++) begin
      post_write(DMEM_BASE + 16'(8 * i), random_word(3));
      post_write(DMEM_BASE + 16'(8 * i + 4), random_word(3));
      if (pending_tags.size() >= 64)
        flush_writes();
    end
    flush_writes();
    run_hammer(900, -1, 1'b0, "bank 0 busy");
    run_hammer(900, -1, 1'b1, "bank 0 busy, host reads");
    run_hammer(900, 300, 1'b0, "bank 0 busy, microphone DMA");

    note("host and DMA reach the bound together");
    host_word = random_word(3);
    write_word(DMEM_BASE, host_word);
    for (int offset = -8; offset < 16; offset++)
      run_bound_pair(400, offset, host_word);
    mic_enable = 1'b0;

    note("bound on a store to COUNT_CTRL");
    for (int loads = BOUND_LOADS_FIRST; loads <= BOUND_LOADS_LAST; loads++)
      run_enable_on_bound(loads);

    note("bound in the drain after an illegal halt");
    for (int loads = BOUND_LOADS_FIRST; loads <= BOUND_LOADS_LAST; loads++)
      run_halt_on_bound(loads);

    // Cases whose window keeps one bank busy
    start = 0;
    for (int i = 0; i <= case_list.len(); i++) begin
      if (i == case_list.len() || case_list[i] == ",") begin
        name = case_list.substr(start, i - 1);
        if (name.len() > 0)
          run_case(name, name == "arbitration");
        start = i + 1;
      end
    end
  endtask
