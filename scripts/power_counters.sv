// Workload access counters

// The counters only watch the design through bind, so the bench and the RTL
// stay as they are. They count rising core clock edges in the window from
// +power_from_ns to +power_to_ns, exclusive at the start and inclusive at the
// end, and print one POWER line each at the end of the run.

package power_window;

    function automatic bit inside_window(realtime now);
        real from_ns;
        real to_ns;
        if (!$value$plusargs("power_from_ns=%f", from_ns)) from_ns = 0.0;
        if (!$value$plusargs("power_to_ns=%f", to_ns)) to_ns = 0.0;
        return now > from_ns && now <= to_ns;
    endfunction

endpackage

// SRAM edges by enable and write, repeated reads and pin toggles
module power_sram_count #(
    parameter int ADDRESS_BITS = 9,
    parameter int DATA_BITS = 64
) (
    input logic                    clk,
    input logic                    enable,
    input logic                    write,
    input logic [ADDRESS_BITS-1:0] addr,
    input logic [DATA_BITS-1:0]    wdata,
    input logic [DATA_BITS-1:0]    wmask
);

    longint reads, writes, idle_write_low, idle_write_high, repeated_reads;
    longint address_toggles_enabled, address_toggles_idle;
    longint data_toggles_enabled, data_toggles_idle;
    longint mask_toggles_enabled, mask_toggles_idle;
    longint write_toggles_idle;
    logic [ADDRESS_BITS-1:0] last_read_address, previous_address;
    logic [DATA_BITS-1:0] previous_wdata, previous_wmask;
    logic previous_write;
    bit last_read_valid;

    initial begin
        reads = 0; writes = 0; idle_write_low = 0; idle_write_high = 0; repeated_reads = 0;
        address_toggles_enabled = 0; address_toggles_idle = 0;
        data_toggles_enabled = 0; data_toggles_idle = 0;
        mask_toggles_enabled = 0; mask_toggles_idle = 0;
        write_toggles_idle = 0;
        last_read_valid = 0;
    end

    // Classify each edge by the strobes it samples
    always @(posedge clk) begin
        if (power_window::inside_window($realtime)) begin
            if (enable === 1'b1 && write === 1'b0) begin
                reads++;
                if (last_read_valid && last_read_address === addr) repeated_reads++;
            end else if (enable === 1'b1 && write === 1'b1) begin
                writes++;
            end else if (write === 1'b1) begin
                idle_write_high++;
            end else begin
                idle_write_low++;
            end
            if (enable === 1'b1) begin
                address_toggles_enabled += $countones(addr ^ previous_address);
                data_toggles_enabled += $countones(wdata ^ previous_wdata);
                mask_toggles_enabled += $countones(wmask ^ previous_wmask);
            end else begin
                address_toggles_idle += $countones(addr ^ previous_address);
                data_toggles_idle += $countones(wdata ^ previous_wdata);
                mask_toggles_idle += $countones(wmask ^ previous_wmask);
                write_toggles_idle += (write !== previous_write);
            end
        end

        // Track the last read address until a write
        if (enable === 1'b1 && write === 1'b1) begin
            last_read_valid = 0;
        end else if (enable === 1'b1) begin
            last_read_valid = 1;
            last_read_address = addr;
        end
        previous_address = addr;
        previous_wdata = wdata;
        previous_wmask = wmask;
        previous_write = write;
    end

    final begin
        $display("POWER sram %m reads %0d writes %0d idle_write_low %0d idle_write_high %0d repeated_reads %0d",
                 reads, writes, idle_write_low, idle_write_high, repeated_reads);
        $display("POWER sram_pins %m address_enabled %0d address_idle %0d data_enabled %0d data_idle %0d mask_enabled %0d mask_idle %0d write_idle %0d",
                 address_toggles_enabled, address_toggles_idle, data_toggles_enabled, data_toggles_idle,
                 mask_toggles_enabled, mask_toggles_idle, write_toggles_idle);
    end

endmodule

// Instruction fetch reads and their use
// A read at one edge is used when the bundle register loads it at the next edge
// without a clear. Both banks are enabled while a branch is in E, and the read
// of the bank that the address does not select is never used.
module power_fetch_count #(
    parameter int BUNDLE_BITS = 10
) (
    input logic                   clk,
    input logic [1:0]             bank_enable,
    input logic [BUNDLE_BITS-1:0] access_bundle,
    input logic                   host_imem_enable,
    input logic                   decode_ready,
    input logic                   decode_clear
);

    localparam int DEPTHS = 6;
    localparam int RECENT = 64;

    longint core_cycles, both_enabled, core_reads, other_bank_reads, not_loaded, cleared, used;
    longint within_depth [DEPTHS];
    int recent_bundles [$];
    bit pending;
    bit pending_counted;

    initial begin
        core_cycles = 0; both_enabled = 0; core_reads = 0; other_bank_reads = 0;
        not_loaded = 0; cleared = 0; used = 0; pending = 0;
        for (int depth = 0; depth < DEPTHS; depth++) within_depth[depth] = 0;
    end

    // Find how many other bundles were fetched since this one
    // A read within the last 2, 4 ... 64 distinct bundles could be served by a
    // buffer of that many bundles, which bounds what such a buffer saves.
    function automatic void track_bundle(input int bundle, input bit counted);
        int position;
        position = -1;
        foreach (recent_bundles[index]) begin
            if (recent_bundles[index] == bundle) begin
                position = index;
                break;
            end
        end
        if (counted && position >= 0) begin
            for (int depth = 0; depth < DEPTHS; depth++) begin
                if (position < (2 << depth)) within_depth[depth]++;
            end
        end
        if (position >= 0) recent_bundles.delete(position);
        recent_bundles.push_front(bundle);
        if (recent_bundles.size() > RECENT) recent_bundles.pop_back();
    endfunction

    always @(posedge clk) begin
        automatic bit counted = power_window::inside_window($realtime);

        // Judge the read of the previous edge
        if (pending && pending_counted) begin
            if (decode_clear === 1'b1) cleared++;
            else if (decode_ready !== 1'b1) not_loaded++;
            else used++;
        end
        pending = 0;

        if (counted) core_cycles++;
        if (host_imem_enable !== 1'b1 && bank_enable != 2'b00) begin
            pending = 1;
            pending_counted = counted;
            track_bundle(int'(access_bundle), counted);
            if (counted) begin
                core_reads++;
                if (bank_enable == 2'b11) begin
                    both_enabled++;
                    other_bank_reads++;
                end
            end
        end
    end

    final begin
        $display("POWER fetch %m cycles %0d both_enabled %0d fetch_edges %0d other_bank_reads %0d not_loaded %0d cleared %0d used %0d",
                 core_cycles, both_enabled, core_reads, other_bank_reads, not_loaded, cleared, used);
        $display("POWER fetch_reuse %m within_2 %0d within_4 %0d within_8 %0d within_16 %0d within_32 %0d within_64 %0d",
                 within_depth[0], within_depth[1], within_depth[2], within_depth[3], within_depth[4], within_depth[5]);
    end

endmodule

// Data bank reads by requester and core loads not captured
module power_data_count (
    input logic        clk,
    input logic [1:0]  core_bank_busy,
    input logic        core_write,
    input logic        hold,
    input logic        host_grant,
    input logic        host_write,
    input logic        dma_grant,
    input logic        dma_write,
    input logic        capture
);

    longint core_reads, core_writes, host_reads, host_writes, dma_reads, dma_writes;
    longint hold_cycles, core_reads_not_captured;
    bit pending;
    bit pending_counted;

    initial begin
        core_reads = 0; core_writes = 0; host_reads = 0; host_writes = 0; dma_reads = 0; dma_writes = 0;
        hold_cycles = 0; core_reads_not_captured = 0; pending = 0;
    end

    always @(posedge clk) begin
        automatic bit counted = power_window::inside_window($realtime);

        // Judge the core read of the previous edge
        if (pending && pending_counted && capture !== 1'b1) core_reads_not_captured++;
        pending = 0;

        if (counted) begin
            if (core_bank_busy != 2'b00 && core_write === 1'b1) core_writes++;
            if (core_bank_busy != 2'b00 && core_write === 1'b0) core_reads++;
            if (host_grant === 1'b1 && host_write === 1'b1) host_writes++;
            if (host_grant === 1'b1 && host_write === 1'b0) host_reads++;
            if (dma_grant === 1'b1 && dma_write === 1'b1) dma_writes++;
            if (dma_grant === 1'b1 && dma_write === 1'b0) dma_reads++;
            if (hold === 1'b1) hold_cycles++;
        end
        if (core_bank_busy != 2'b00 && core_write === 1'b0) begin
            pending = 1;
            pending_counted = counted;
        end
    end

    final begin
        $display("POWER data %m core_reads %0d core_writes %0d host_reads %0d host_writes %0d dma_reads %0d dma_writes %0d hold_cycles %0d core_reads_not_captured %0d",
                 core_reads, core_writes, host_reads, host_writes, dma_reads, dma_writes, hold_cycles, core_reads_not_captured);
    end

endmodule

// Use of a datapath and operand toggles while it is idle
module power_operand_count #(
    parameter int WIDTH = 128
) (
    input logic             clk,
    input logic             busy,
    input logic [WIDTH-1:0] operands
);

    longint busy_cycles, idle_cycles, toggles_busy, toggles_idle, idle_cycles_with_toggles;
    logic [WIDTH-1:0] previous;

    initial begin
        busy_cycles = 0; idle_cycles = 0; toggles_busy = 0; toggles_idle = 0; idle_cycles_with_toggles = 0;
    end

    // Count the operand bits that changed since the previous edge
    always @(posedge clk) begin
        if (power_window::inside_window($realtime)) begin
            automatic int changed = $countones(operands ^ previous);
            if (busy === 1'b1) begin
                busy_cycles++;
                toggles_busy += changed;
            end else begin
                idle_cycles++;
                toggles_idle += changed;
                idle_cycles_with_toggles += (changed != 0);
            end
        end
        previous = operands;
    end

    final begin
        $display("POWER operands %m width %0d busy_cycles %0d idle_cycles %0d toggles_busy %0d toggles_idle %0d idle_cycles_with_toggles %0d",
                 WIDTH, busy_cycles, idle_cycles, toggles_busy, toggles_idle, idle_cycles_with_toggles);
    end

endmodule

// Attach the counters
bind sram_512x64 power_sram_count #(.ADDRESS_BITS(9), .DATA_BITS(64)) u_power_count (.*);
bind sram_256x32 power_sram_count #(.ADDRESS_BITS(8), .DATA_BITS(32)) u_power_count (.*);

// The bundle width is taken from the fetch unit, which has 10 bits with two
// 512x64 banks and 11 with two 1024x64 banks.
bind fetch power_fetch_count #(.BUNDLE_BITS($bits(access_bundle))) u_power_count (.*);

bind data_channel power_data_count u_power_count (.*);

// The array is busy when its products are captured, and its operands are the
// two 64-bit operands and the mode controls that steer the Booth rows.
bind multiply_array power_operand_count #(.WIDTH(132)) u_power_count (
    .clk      (clk),
    .busy     (capture_e),
    .operands ({operand_a, operand_b, complex_e, twiddle_high_e, write_accumulators_e, accumulate_m})
);

// The divider is busy from a start until its sixteenth step. Its subtractor
// takes the remainder and divisor registers, and the write data reach the
// dividend comparator and the operand multiplexers.
bind cordic power_operand_count #(.WIDTH(32)) u_power_write_data (
    .clk      (clk),
    .busy     (operand_enable || (mode_q != 2'd0 && count_q != 5'd16)),
    .operands (write_data)
);

bind cordic power_operand_count #(.WIDTH(71)) u_power_datapath (
    .clk      (clk),
    .busy     (operand_enable || (mode_q != 2'd0 && count_q != 5'd16)),
    .operands ({remainder_q, divisor_q, count_q, mode_q})
);
