// Core control and status registers

module control_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_en,

    // Program access from execute
    input  logic        creg_write,
    input  logic [7:0]  creg_offset,
    input  logic [31:0] creg_wdata,
    output logic [31:0] creg_rdata,

    // Host access, performed only in a cycle without a program store
    input  logic        host_write,
    input  logic [7:0]  host_offset,
    input  logic [31:0] host_wdata,
    output logic [31:0] host_rdata,

    // Execution control and status
    output logic        ctrl_start,
    output logic        ctrl_halt,
    output logic        ctrl_pc_write,
    output logic [9:0]  ctrl_pc_bundle,
    input  logic        status_running,
    input  logic        status_halt_ebreak,
    input  logic        status_halt_illegal,
    input  logic        status_halt_host,
    input  logic [9:0]  status_pc_bundle,
    output logic [15:0] mask0,
    output logic [15:0] mask1,
    input  logic        retire_simd_e,

    // CORDIC unit
    output logic        cordic_num_write,
    output logic        cordic_den_write,
    output logic        cordic_sqrt_write,
    input  logic [20:0] cordic_result,

    // Audio DMA and buffers
    output logic        mic_address_write,
    output logic        mic_count_write,
    output logic        rcv_address_write,
    output logic        rcv_count_write,
    input  logic [9:0]  mic_word,
    input  logic [15:0] mic_count,
    input  logic [9:0]  rcv_word,
    input  logic [15:0] rcv_count,
    input  logic [9:0]  mic_level,
    input  logic [9:0]  rcv_level,
    output logic [31:0] write_data,

    // Interrupt sources
    output logic        irq_halt_ebreak,
    output logic        irq_halt_illegal,
    output logic        irq_program
);

    logic        write_enable;
    logic [5:0]  write_index;
    logic        write_ctrl;
    logic        write_pc;
    logic        write_count_ctrl;
    logic        write_mask0;
    logic        write_mask1;
    logic        write_program_irq;
    logic [31:0] read_table [64];
    logic        counting_q;
    logic        count_clear;
    logic        cycle_enable;
    logic        simd_enable;
    logic        cycle_clk;
    logic        simd_clk;
    logic [31:0] cycle_count_q;
    logic [31:0] simd_count_q;
    logic        mask0_clk;
    logic        mask1_clk;
    logic [15:0] mask0_q;
    logic [15:0] mask1_q;
    logic        program_irq_q;
    logic        halt_ebreak_q;
    logic        halt_illegal_q;

    // Merge the program and host write ports
    assign write_enable = creg_write | host_write;
    assign write_index = host_write ? host_offset[7:2] : creg_offset[7:2];
    assign write_data = host_write ? host_wdata : creg_wdata;

    // Decode the written register
    assign write_ctrl = write_enable & (write_index == 6'd0);
    assign write_pc = write_enable & (write_index == 6'd2);
    assign write_count_ctrl = write_enable & (write_index == 6'd3);
    assign write_mask0 = write_enable & (write_index == 6'd6);
    assign write_mask1 = write_enable & (write_index == 6'd7);
    assign write_program_irq = write_enable & (write_index == 6'd8);
    assign cordic_num_write = write_enable & (write_index == 6'd16);
    assign cordic_den_write = write_enable & (write_index == 6'd17);
    assign cordic_sqrt_write = write_enable & (write_index == 6'd18);
    assign mic_address_write = write_enable & (write_index == 6'd24);
    assign mic_count_write = write_enable & (write_index == 6'd25);
    assign rcv_address_write = write_enable & (write_index == 6'd26);
    assign rcv_count_write = write_enable & (write_index == 6'd27);

    // Decode execution control, which only the host may write
    assign ctrl_start = host_write & write_ctrl & write_data[0];
    assign ctrl_halt = host_write & write_ctrl & write_data[1];
    assign ctrl_pc_write = host_write & write_pc & ~status_running;
    assign ctrl_pc_bundle = write_data[12:3];

    // Enable and clear the performance counters
    assign count_clear = write_count_ctrl & write_data[1];
    assign cycle_enable = counting_q | count_clear;
    assign simd_enable = (counting_q & retire_simd_e) | count_clear;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counting_q <= 1'b0;
        end else if (write_count_ctrl) begin
            counting_q <= write_data[0];
        end
    end

    clock_gate u_cycle_gate (
        .clk         (clk),
        .enable      (cycle_enable),
        .test_enable (test_en),
        .gated_clk   (cycle_clk)
    );

    always_ff @(posedge cycle_clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_count_q <= 32'd0;
        end else if (count_clear) begin
            cycle_count_q <= 32'd0;
        end else begin
            cycle_count_q <= cycle_count_q + 32'd1;
        end
    end

    clock_gate u_simd_gate (
        .clk         (clk),
        .enable      (simd_enable),
        .test_enable (test_en),
        .gated_clk   (simd_clk)
    );

    always_ff @(posedge simd_clk or negedge rst_n) begin
        if (!rst_n) begin
            simd_count_q <= 32'd0;
        end else if (count_clear) begin
            simd_count_q <= 32'd0;
        end else begin
            simd_count_q <= simd_count_q + 32'd1;
        end
    end

    // Store the circular masks
    clock_gate u_mask0_gate (
        .clk         (clk),
        .enable      (write_mask0),
        .test_enable (test_en),
        .gated_clk   (mask0_clk)
    );

    always_ff @(posedge mask0_clk or negedge rst_n) begin
        if (!rst_n) begin
            mask0_q <= 16'd0;
        end else begin
            mask0_q <= write_data[15:0];
        end
    end

    clock_gate u_mask1_gate (
        .clk         (clk),
        .enable      (write_mask1),
        .test_enable (test_en),
        .gated_clk   (mask1_clk)
    );

    always_ff @(posedge mask1_clk or negedge rst_n) begin
        if (!rst_n) begin
            mask1_q <= 16'd0;
        end else begin
            mask1_q <= write_data[15:0];
        end
    end

    assign mask0 = mask0_q;
    assign mask1 = mask1_q;

    // Register the interrupt sources ahead of their synchronizers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            program_irq_q <= 1'b0;
            halt_ebreak_q <= 1'b0;
            halt_illegal_q <= 1'b0;
        end else begin
            if (write_program_irq) begin
                program_irq_q <= write_data[0];
            end
            halt_ebreak_q <= status_halt_ebreak;
            halt_illegal_q <= status_halt_illegal;
        end
    end

    assign irq_halt_ebreak = halt_ebreak_q;
    assign irq_halt_illegal = halt_illegal_q;
    assign irq_program = program_irq_q;

    // Build the read table shared by both read ports
    always_comb begin
        for (int i = 0; i < 64; i++) begin
            read_table[i] = 32'd0;
        end
        read_table[1] = {28'd0, status_halt_host, status_halt_illegal, status_halt_ebreak, status_running};
        read_table[2] = {19'd0, status_pc_bundle, 3'd0};
        read_table[3] = {31'd0, counting_q};
        read_table[4] = cycle_count_q;
        read_table[5] = simd_count_q;
        read_table[6] = {16'd0, mask0_q};
        read_table[7] = {16'd0, mask1_q};
        read_table[8] = {31'd0, program_irq_q};
        read_table[19] = {11'd0, cordic_result};
        read_table[24] = {19'd1, mic_word, 3'd0};
        read_table[25] = {16'd0, mic_count};
        read_table[26] = {19'd1, rcv_word, 3'd0};
        read_table[27] = {16'd0, rcv_count};
        read_table[28] = {22'd0, mic_level};
        read_table[29] = {22'd0, rcv_level};
    end

    assign creg_rdata = read_table[creg_offset[7:2]];
    assign host_rdata = read_table[host_offset[7:2]];

endmodule
