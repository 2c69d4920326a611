// SIMD slot

module simd_slot #(
    parameter int NUM_SIMD_REGS = 12
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_en,
    input  logic        hold,
    input  logic        valid_d,
    input  logic [31:0] insn_d,
    input  logic        vld_d,
    input  logic [4:0]  vld_reg_d,
    input  logic        vst_d,
    input  logic [4:0]  vst_reg_d,
    output logic        illegal_d,
    output logic        hazard_d,
    input  logic        issue_d,
    input  logic        kill_e,
    output logic [63:0] store_data_e,
    output logic        simd_op_e,
    input  logic [63:0] load_data_w,
    input  logic        host_enable,
    input  logic        host_write,
    input  logic        host_high,
    input  logic [4:0]  host_index,
    input  logic [31:0] host_wdata,
    output logic [31:0] host_rdata
);

    localparam logic [5:0] REGISTER_COUNT = 6'(NUM_SIMD_REGS);

    // Operand sources, one-hot
    localparam int FROM_FILE = 0;
    localparam int FROM_ALU = 1;
    localparam int FROM_RESULT = 2;
    localparam int FROM_LOAD = 3;

    typedef struct packed {
        logic       width_8;
        logic       width_16;
        logic       width_32;
        logic       use_immediate;
        logic [4:0] immediate;
        logic       subtract;
        logic       saturate;
        logic       arithmetic;
        logic       select_sum;
        logic       select_minimum;
        logic       select_maximum;
        logic       select_shift_left;
        logic       select_shift_right;
        logic       select_and;
        logic       select_or;
        logic       select_xor;
        logic       select_pack;
        logic       select_unpack;
        logic       unpack_high;
        logic       select_clamp;
        logic       select_count;
    } alu_control_t;

    logic [6:0]   opcode_d;
    logic [4:0]   dest_d;
    logic [2:0]   funct3_d;
    logic [4:0]   source_a_d;
    logic [4:0]   source_b_d;
    logic [6:0]   funct7_d;
    logic         nop_d;
    logic         alu_d;
    logic         multiply_d;
    logic         alu_legal_d;
    logic         multiply_legal_d;
    logic         operation_d;
    logic         reads_a_d;
    logic         reads_b_d;
    logic         writes_d;
    logic         late_d;
    logic         complex_d;
    logic         move_d;
    logic         updates_accumulators_d;
    logic         out_of_range_d;
    alu_control_t alu_control_d;
    logic         accept_d;

    logic [4:0]   read_index_d [3];
    logic [2:0]   read_used_d;
    logic [2:0]   read_stall_d;
    logic [3:0]   forward_d [3];
    logic [63:0]  read_a_data;
    logic [63:0]  read_b_data;
    logic [63:0]  read_store_data;

    logic         operand_clock;
    logic [63:0]  operand_a_e_q;
    logic [63:0]  operand_b_e_q;
    logic [3:0]   forward_a_e_q;
    logic [3:0]   forward_b_e_q;
    alu_control_t alu_control_e_q;
    logic         complex_e_q;
    logic         twiddle_high_e_q;
    logic         write_accumulators_e_q;
    logic         accumulate_e_q;
    logic         move_e_q;
    logic [4:0]   dest_e_q;
    logic         store_clock;
    logic [63:0]  store_e_q;
    logic [3:0]   forward_store_e_q;
    logic         alu_e_q;
    logic         multiply_e_q;
    logic         writes_e_q;
    logic         late_e_q;
    logic         operation_e_q;
    logic         updates_accumulators_e_q;
    logic         load_e_q;
    logic [4:0]   load_dest_e_q;

    logic [63:0]  operand_a_e;
    logic [63:0]  operand_b_e;
    logic [63:0]  alu_result_e;
    logic         alu_clock;
    logic [63:0]  alu_result_em_q;

    logic         writes_m_q;
    logic         load_m_q;
    logic         updates_accumulators_m_q;
    logic [4:0]   dest_m_q;
    logic [4:0]   load_dest_m_q;
    logic         complex_m_q;
    logic         move_m_q;
    logic         accumulate_m_q;
    logic [63:0]  complex_result_m;
    logic [63:0]  accumulators;
    logic [63:0]  result_m;
    logic         result_write_m;
    logic         result_clock;
    logic [63:0]  result_mw_q;

    logic         load_w_q;
    logic [4:0]   load_dest_w_q;
    logic         load_write_w;
    logic         load_clock;
    logic [63:0]  load_copy_w_q;

    logic         host_read;
    logic         host_store;
    logic [63:0]  host_merge;
    logic         port_b_write;
    logic [4:0]   port_b_index;
    logic [63:0]  port_b_data;
    logic         host_clock;
    logic [31:0]  host_rdata_q;

    // Split the SIMD word
    assign opcode_d = insn_d[6:0];
    assign dest_d = insn_d[11:7];
    assign funct3_d = insn_d[14:12];
    assign source_a_d = insn_d[19:15];
    assign source_b_d = insn_d[24:20];
    assign funct7_d = insn_d[31:25];

    assign nop_d = insn_d == 32'h0000_0013;
    assign alu_d = opcode_d == 7'b0101011;
    assign multiply_d = opcode_d == 7'b1011011;

    // Decode subword ALU operations
    always_comb begin
        alu_control_d = '0;
        alu_control_d.width_8 = funct7_d[1:0] == 2'b00;
        alu_control_d.width_16 = funct7_d[1:0] == 2'b01;
        alu_control_d.width_32 = funct7_d[1:0] == 2'b10;
        alu_control_d.use_immediate = funct3_d[0];
        alu_control_d.immediate = source_b_d;
        alu_legal_d = 1'b0;
        if (funct3_d == 3'b000) begin
            alu_legal_d = 1'b1;
            case (funct7_d[6:2])
                5'd0: alu_control_d.select_sum = 1'b1;
                5'd1: begin
                    alu_control_d.select_sum = 1'b1;
                    alu_control_d.subtract = 1'b1;
                end
                5'd2: begin
                    alu_control_d.select_sum = 1'b1;
                    alu_control_d.saturate = 1'b1;
                end
                5'd3: begin
                    alu_control_d.select_sum = 1'b1;
                    alu_control_d.subtract = 1'b1;
                    alu_control_d.saturate = 1'b1;
                end
                5'd4: begin
                    alu_control_d.select_minimum = 1'b1;
                    alu_control_d.subtract = 1'b1;
                end
                5'd5: begin
                    alu_control_d.select_maximum = 1'b1;
                    alu_control_d.subtract = 1'b1;
                end
                5'd6: alu_control_d.select_shift_left = 1'b1;
                5'd7: alu_control_d.select_shift_right = 1'b1;
                5'd8: begin
                    alu_control_d.select_shift_right = 1'b1;
                    alu_control_d.arithmetic = 1'b1;
                end
                5'd9: alu_control_d.select_and = 1'b1;
                5'd10: alu_control_d.select_or = 1'b1;
                5'd11: alu_control_d.select_xor = 1'b1;
                5'd12: begin
                    alu_control_d.select_pack = 1'b1;
                    alu_legal_d = ~funct7_d[1];
                end
                5'd13: begin
                    alu_control_d.select_unpack = 1'b1;
                    alu_legal_d = funct7_d[1] ^ funct7_d[0];
                end
                5'd14: begin
                    alu_control_d.select_unpack = 1'b1;
                    alu_control_d.unpack_high = 1'b1;
                    alu_legal_d = funct7_d[1] ^ funct7_d[0];
                end
                default: alu_legal_d = 1'b0;
            endcase
        end else if (funct3_d == 3'b001) begin
            alu_legal_d = 1'b1;
            case (funct7_d[6:2])
                5'd0: alu_control_d.select_shift_left = 1'b1;
                5'd1: alu_control_d.select_shift_right = 1'b1;
                5'd2: begin
                    alu_control_d.select_shift_right = 1'b1;
                    alu_control_d.arithmetic = 1'b1;
                end
                5'd3: alu_control_d.select_clamp = 1'b1;
                5'd4: alu_control_d.select_count = 1'b1;
                default: alu_legal_d = 1'b0;
            endcase
        end
        alu_legal_d = alu_legal_d & alu_d & ~(funct7_d[1] & funct7_d[0]);
    end

    // Decode multiply array operations
    assign multiply_legal_d = multiply_d & (funct7_d == 7'b0000000) & ~(funct3_d[2] & funct3_d[1]);
    assign complex_d = funct3_d[2:1] == 2'b01;
    assign move_d = funct3_d == 3'b100;
    assign updates_accumulators_d = multiply_legal_d & (funct3_d[2:1] == 2'b00 | funct3_d == 3'b101);

    assign operation_d = alu_legal_d | multiply_legal_d;
    assign reads_a_d = alu_d | (multiply_d & ~move_d);
    assign reads_b_d = (alu_d & (funct3_d == 3'b000) & ~alu_control_d.select_unpack) | (multiply_d & ~funct3_d[2]);
    assign writes_d = alu_legal_d | (multiply_legal_d & (complex_d | move_d));
    assign late_d = multiply_d & (complex_d | move_d);

    // Check the word and every specifier it uses
    assign out_of_range_d = (reads_a_d & ({1'b0, source_a_d} >= REGISTER_COUNT))
                          | (reads_b_d & ({1'b0, source_b_d} >= REGISTER_COUNT))
                          | (writes_d & ({1'b0, dest_d} >= REGISTER_COUNT))
                          | (vld_d & ({1'b0, vld_reg_d} >= REGISTER_COUNT))
                          | (vst_d & ({1'b0, vst_reg_d} >= REGISTER_COUNT));
    assign illegal_d = valid_d & (~(nop_d | operation_d) | out_of_range_d);

    // Find the youngest older writer of each operand
    // A bundle writes a register in M through its SIMD result and in W through its
    // load, so where both name the same register the load is the later write.
    assign read_index_d[0] = source_a_d;
    assign read_index_d[1] = source_b_d;
    assign read_index_d[2] = vst_reg_d;
    assign read_used_d = {vst_d, reads_b_d, reads_a_d};

    always_comb begin
        for (int p = 0; p < 3; p++) begin
            logic result_in_e;
            logic load_in_e;
            logic result_in_m;
            logic load_in_m;
            logic load_in_w;
            result_in_e = writes_e_q & (dest_e_q == read_index_d[p]);
            load_in_e = load_e_q & (load_dest_e_q == read_index_d[p]);
            result_in_m = writes_m_q & (dest_m_q == read_index_d[p]);
            load_in_m = load_m_q & (load_dest_m_q == read_index_d[p]);
            load_in_w = load_w_q & (load_dest_w_q == read_index_d[p]);
            read_stall_d[p] = read_used_d[p] & (load_in_e | (result_in_e & late_e_q) | (~result_in_e & load_in_m));
            forward_d[p] = '0;
            if (result_in_e | load_in_e) begin
                forward_d[p][FROM_ALU] = 1'b1;
            end else if (result_in_m | load_in_m) begin
                forward_d[p][FROM_RESULT] = 1'b1;
            end else if (load_in_w) begin
                forward_d[p][FROM_LOAD] = 1'b1;
            end else begin
                forward_d[p][FROM_FILE] = 1'b1;
            end
        end
    end

    assign hazard_d = valid_d & (|read_stall_d);

    // Read the register file
    assign host_read = host_enable & ~host_write;
    assign host_store = host_enable & host_write;

    simd_regfile #(
        .NUM_SIMD_REGS (NUM_SIMD_REGS)
    ) u_regfile (
        .clk              (clk),
        .test_en          (test_en),
        .read_a_index     (source_a_d),
        .read_a_data      (read_a_data),
        .read_b_index     (source_b_d),
        .read_b_data      (read_b_data),
        .read_store_index (host_enable ? host_index : vst_reg_d),
        .read_store_data  (read_store_data),
        .result_write     (result_write_m),
        .result_index     (dest_m_q),
        .result_data      (result_m),
        .load_write       (port_b_write),
        .load_index       (port_b_index),
        .load_data        (port_b_data)
    );

    // Issue into E
    assign accept_d = issue_d & ~hold;

    clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (accept_d & operation_d),
        .test_enable (test_en),
        .gated_clk   (operand_clock)
    );

    always_ff @(posedge operand_clock) begin
        operand_a_e_q <= read_a_data;
        operand_b_e_q <= read_b_data;
        forward_a_e_q <= forward_d[0];
        forward_b_e_q <= forward_d[1];
        alu_control_e_q <= alu_control_d;
        complex_e_q <= complex_d;
        twiddle_high_e_q <= funct3_d[0];
        write_accumulators_e_q <= funct3_d == 3'b101;
        accumulate_e_q <= funct3_d == 3'b000;
        move_e_q <= move_d;
        dest_e_q <= dest_d;
    end

    clock_gate u_store_gate (
        .clk         (clk),
        .enable      (accept_d & vst_d),
        .test_enable (test_en),
        .gated_clk   (store_clock)
    );

    always_ff @(posedge store_clock) begin
        store_e_q <= read_store_data;
        forward_store_e_q <= forward_d[2];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alu_e_q <= 1'b0;
            multiply_e_q <= 1'b0;
            writes_e_q <= 1'b0;
            late_e_q <= 1'b0;
            operation_e_q <= 1'b0;
            updates_accumulators_e_q <= 1'b0;
            load_e_q <= 1'b0;
        end else if (!hold) begin
            alu_e_q <= issue_d & alu_legal_d;
            multiply_e_q <= issue_d & multiply_legal_d & ~move_d;
            writes_e_q <= issue_d & writes_d;
            late_e_q <= issue_d & late_d;
            operation_e_q <= issue_d & operation_d;
            updates_accumulators_e_q <= issue_d & updates_accumulators_d;
            load_e_q <= issue_d & vld_d;
        end
    end

    always_ff @(posedge clk) begin
        if (accept_d & vld_d) begin
            load_dest_e_q <= vld_reg_d;
        end
    end

    // Forward operands at the start of E
    function automatic logic [63:0] forward(input logic [3:0]  source,
                                            input logic [63:0] file_data,
                                            input logic [63:0] alu_data,
                                            input logic [63:0] result_data,
                                            input logic [63:0] load_data);
        return ({64{source[FROM_FILE]}} & file_data)
             | ({64{source[FROM_ALU]}} & alu_data)
             | ({64{source[FROM_RESULT]}} & result_data)
             | ({64{source[FROM_LOAD]}} & load_data);
    endfunction

    assign operand_a_e = forward(forward_a_e_q, operand_a_e_q, alu_result_em_q, result_mw_q, load_copy_w_q);
    assign operand_b_e = forward(forward_b_e_q, operand_b_e_q, alu_result_em_q, result_mw_q, load_copy_w_q);
    assign store_data_e = forward(forward_store_e_q, store_e_q, alu_result_em_q, result_mw_q, load_copy_w_q);
    assign simd_op_e = operation_e_q;

    // Run the subword ALU
    subword_alu u_alu (
        .operand_a          (operand_a_e),
        .operand_b          (operand_b_e),
        .width_8            (alu_control_e_q.width_8),
        .width_16           (alu_control_e_q.width_16),
        .width_32           (alu_control_e_q.width_32),
        .use_immediate      (alu_control_e_q.use_immediate),
        .immediate          (alu_control_e_q.immediate),
        .subtract           (alu_control_e_q.subtract),
        .saturate           (alu_control_e_q.saturate),
        .arithmetic         (alu_control_e_q.arithmetic),
        .select_sum         (alu_control_e_q.select_sum),
        .select_minimum     (alu_control_e_q.select_minimum),
        .select_maximum     (alu_control_e_q.select_maximum),
        .select_shift_left  (alu_control_e_q.select_shift_left),
        .select_shift_right (alu_control_e_q.select_shift_right),
        .select_and         (alu_control_e_q.select_and),
        .select_or          (alu_control_e_q.select_or),
        .select_xor         (alu_control_e_q.select_xor),
        .select_pack        (alu_control_e_q.select_pack),
        .select_unpack      (alu_control_e_q.select_unpack),
        .unpack_high        (alu_control_e_q.unpack_high),
        .select_clamp       (alu_control_e_q.select_clamp),
        .select_count       (alu_control_e_q.select_count),
        .result             (alu_result_e)
    );

    clock_gate u_alu_gate (
        .clk         (clk),
        .enable      (alu_e_q & ~hold),
        .test_enable (test_en),
        .gated_clk   (alu_clock)
    );

    always_ff @(posedge alu_clock) begin
        alu_result_em_q <= alu_result_e;
    end

    // Run the multiply array across E and M
    multiply_array u_multiply (
        .clk                  (clk),
        .rst_n                (rst_n),
        .test_en              (test_en),
        .operand_a            (operand_a_e),
        .operand_b            (operand_b_e),
        .capture_e            (multiply_e_q & ~hold),
        .complex_e            (complex_e_q),
        .twiddle_high_e       (twiddle_high_e_q),
        .write_accumulators_e (write_accumulators_e_q),
        .update_m             (updates_accumulators_m_q & ~hold),
        .accumulate_m         (accumulate_m_q),
        .complex_result_m     (complex_result_m),
        .accumulators         (accumulators)
    );

    // Advance into M
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writes_m_q <= 1'b0;
            load_m_q <= 1'b0;
            updates_accumulators_m_q <= 1'b0;
        end else if (!hold) begin
            writes_m_q <= writes_e_q & ~kill_e;
            load_m_q <= load_e_q & ~kill_e;
            updates_accumulators_m_q <= updates_accumulators_e_q & ~kill_e;
        end
    end

    always_ff @(posedge clk) begin
        if (!hold) begin
            dest_m_q <= dest_e_q;
            load_dest_m_q <= load_dest_e_q;
            complex_m_q <= complex_e_q;
            move_m_q <= move_e_q;
            accumulate_m_q <= accumulate_e_q;
        end
    end

    // Select the SIMD result and write it at the end of M
    always_comb begin
        if (complex_m_q) begin
            result_m = complex_result_m;
        end else if (move_m_q) begin
            result_m = accumulators;
        end else begin
            result_m = alu_result_em_q;
        end
    end

    assign result_write_m = writes_m_q & ~hold;

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (result_write_m),
        .test_enable (test_en),
        .gated_clk   (result_clock)
    );

    always_ff @(posedge result_clock) begin
        result_mw_q <= result_m;
    end

    // Advance the load into W
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_w_q <= 1'b0;
        end else if (!hold) begin
            load_w_q <= load_m_q;
        end
    end

    always_ff @(posedge clk) begin
        if (!hold) begin
            load_dest_w_q <= load_dest_m_q;
        end
    end

    // Write the load at the end of W
    assign load_write_w = load_w_q & ~hold;

    clock_gate u_load_gate (
        .clk         (clk),
        .enable      (load_write_w),
        .test_enable (test_en),
        .gated_clk   (load_clock)
    );

    always_ff @(posedge load_clock) begin
        load_copy_w_q <= load_data_w;
    end

    // Share the load port with host writes
    // The host writes one half of an entry, so the other half is read through the
    // store port and written back with it.
    assign host_merge = host_high ? {host_wdata, read_store_data[31:0]} : {read_store_data[63:32], host_wdata};
    assign port_b_write = load_write_w | host_store;
    assign port_b_index = host_store ? host_index : load_dest_w_q;
    assign port_b_data = host_store ? host_merge : load_data_w;

    // Return host reads in the next cycle
    clock_gate u_host_gate (
        .clk         (clk),
        .enable      (host_read),
        .test_enable (test_en),
        .gated_clk   (host_clock)
    );

    always_ff @(posedge host_clock) begin
        host_rdata_q <= host_high ? read_store_data[63:32] : read_store_data[31:0];
    end

    assign host_rdata = host_rdata_q;

endmodule
