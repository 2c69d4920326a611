// Core pipeline

module core_pipeline #(
    parameter int NUM_SIMD_REGS = 12
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_en,

    input  logic        ctrl_start,
    input  logic        ctrl_halt,
    input  logic        ctrl_pc_write,
    input  logic [9:0]  ctrl_pc_bundle,
    output logic        status_running,
    output logic        status_halt_ebreak,
    output logic        status_halt_illegal,
    output logic        status_halt_host,
    output logic [9:0]  status_pc_bundle,

    output logic        creg_write,
    output logic [7:0]  creg_offset,
    output logic [31:0] creg_wdata,
    input  logic [31:0] creg_rdata,
    input  logic [15:0] mask0,
    input  logic [15:0] mask1,

    output logic        retire_e,
    output logic        retire_simd_e,

    input  logic        host_imem_enable,
    input  logic        host_imem_write,
    input  logic [9:0]  host_imem_bundle,
    input  logic [63:0] host_imem_wdata,
    input  logic [63:0] host_imem_wmask,
    output logic [63:0] host_imem_rdata,
    input  logic        host_reg_enable,
    input  logic        host_reg_write,
    input  logic        host_reg_simd,
    input  logic [4:0]  host_reg_index,
    input  logic        host_reg_high,
    input  logic [31:0] host_reg_wdata,
    output logic [31:0] host_reg_rdata,

    input  logic        host_dmem_request,
    input  logic        host_dmem_write,
    input  logic [9:0]  host_dmem_word,
    input  logic [63:0] host_dmem_wdata,
    input  logic [63:0] host_dmem_wmask,
    output logic        host_dmem_grant,
    output logic [63:0] host_dmem_rdata,
    input  logic        dma_dmem_request,
    input  logic        dma_dmem_write,
    input  logic [9:0]  dma_dmem_word,
    input  logic [63:0] dma_dmem_wdata,
    input  logic [63:0] dma_dmem_wmask,
    output logic        dma_dmem_grant,
    output logic [63:0] dma_dmem_rdata
);

    // Execution control
    logic        run_q;
    logic        status_running_q;
    logic [2:0]  cause_q;
    logic [2:0]  status_cause_q;
    logic        host_halt_pending_q;
    logic [9:0]  pc_q;
    logic        start_event;
    logic        halt_ebreak;
    logic        halt_misaligned;
    logic        halt_execute;
    logic        halt_illegal_d;
    logic        halt_host;
    logic        halt_event;
    logic        hold;

    // Decode stage
    logic [63:0] bundle_d;
    logic [9:0]  pc_d;
    logic        valid_d;
    logic        decode_ready;
    logic        fetch_advance;
    logic        decode_clear;
    logic        scalar_illegal_d;
    logic        simd_illegal_d;
    logic        simd_hazard_d;
    logic        illegal_d;
    logic        ebreak_d;
    logic        uses_rs1_d;
    logic        uses_rs2_d;
    logic [3:0]  rs1_d;
    logic [3:0]  rs2_d;
    logic        writes_d;
    logic [3:0]  dest_d;
    logic        operand_a_pc_d;
    logic        operand_a_zero_d;
    logic        operand_b_immediate_d;
    logic [31:0] immediate_d;
    logic [3:0]  alu_operation_d;
    logic        branch_d;
    logic        jump_direct_d;
    logic        jump_register_d;
    logic        load_d;
    logic        store_d;
    logic [1:0]  access_size_d;
    logic        load_unsigned_d;
    logic        vector_load_d;
    logic        vector_store_d;
    logic        post_increment_d;
    logic        mask_select_d;
    logic [3:0]  read_index_a;
    logic [31:0] register_a_d;
    logic [31:0] register_b_d;
    logic        match_e_a;
    logic        match_m_a;
    logic        match_e_b;
    logic        match_m_b;
    logic        hazard_a;
    logic        hazard_b;
    logic        stall_d;
    logic        issue_d;
    logic [31:0] source_a_d;
    logic [31:0] source_b_d;
    logic [31:0] operand_a_d;
    logic [31:0] operand_b_d;
    logic [31:0] operand_c_d;
    logic [31:0] pc_address_d;
    logic [10:0] next_bundle_d;
    logic [12:0] target_d;

    // Execute stage
    logic        valid_e_q;
    logic        execute_clk;
    logic [9:0]  pc_e_q;
    logic [31:0] operand_a_e_q;
    logic [31:0] operand_b_e_q;
    logic [31:0] operand_c_e_q;
    logic [12:0] target_e_q;
    logic [3:0]  alu_operation_e_q;
    logic [2:0]  condition_e_q;
    logic        branch_e_q;
    logic        jump_direct_e_q;
    logic        jump_register_e_q;
    logic        ebreak_e_q;
    logic        load_e_q;
    logic        store_e_q;
    logic [1:0]  access_size_e_q;
    logic        load_unsigned_e_q;
    logic        vector_load_e_q;
    logic        vector_store_e_q;
    logic        post_increment_e_q;
    logic        mask_select_e_q;
    logic        writes_e_q;
    logic [3:0]  dest_e_q;
    logic [31:0] sum_e;
    logic [31:0] alu_result_e;
    logic        condition_true_e;
    logic [15:0] mask_e;
    logic [31:0] circular_e;
    logic [31:0] result_e;
    logic        jump_e;
    logic        taken_e;
    logic [12:0] target_e;
    logic        misaligned_e;
    logic        kill_e;
    logic        redirect_e;
    logic [15:0] address_e;
    logic        memory_e;
    logic        data_hit_e;
    logic        register_hit_e;
    logic        core_enable_e;
    logic [7:0]  byte_mask_e;
    logic [63:0] store_data_e;
    logic [63:0] wdata_e;
    logic [63:0] wmask_e;
    logic [63:0] simd_store_data_e;
    logic        simd_op_e;

    // Memory stage
    logic        valid_m_q;
    logic        memory_clk;
    logic [31:0] result_m_q;
    logic        writes_m_q;
    logic [3:0]  dest_m_q;
    logic        load_m_q;
    logic        vector_load_m_q;
    logic [2:0]  offset_m_q;
    logic [1:0]  access_size_m_q;
    logic        load_unsigned_m_q;
    logic        register_hit_m_q;
    logic [31:0] register_data_m_q;
    logic        load_m;

    // Write-back stage
    logic        valid_w_q;
    logic        write_back_clk;
    logic [31:0] result_w_q;
    logic        writes_w_q;
    logic [3:0]  dest_w_q;
    logic        load_w_q;
    logic [2:0]  offset_w_q;
    logic [1:0]  access_size_w_q;
    logic        load_unsigned_w_q;
    logic        register_hit_w_q;
    logic [31:0] register_data_w_q;
    logic [63:0] load_data_w;
    logic [31:0] load_value_w;
    logic        write_back_w;
    logic        host_scalar_write;
    logic        write_enable;
    logic [3:0]  write_index;
    logic [31:0] write_data;

    // Host register access
    logic        host_simd_q;
    logic [31:0] host_scalar_rdata_q;
    logic [31:0] host_simd_rdata;

    // Pipeline status for the drain
    logic        run_next;
    logic        valid_e_next;
    logic        valid_m_next;
    logic        valid_w_next;
    logic        status_running_next;
    logic [2:0]  cause_next;

    // Fetch the bundles
    fetch u_fetch (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_en           (test_en),
        .fetch_start       (start_event),
        .start_bundle      (pc_q),
        .fetch_active      (run_q),
        .redirect          (redirect_e),
        .redirect_bundle   (target_e[12:3]),
        .redirect_possible (valid_e_q && (branch_e_q || jump_e)),
        .fetch_advance     (fetch_advance),
        .decode_ready      (decode_ready),
        .decode_clear      (decode_clear),
        .bundle_d          (bundle_d),
        .pc_d              (pc_d),
        .valid_d           (valid_d),
        .host_imem_enable  (host_imem_enable),
        .host_imem_write   (host_imem_write),
        .host_imem_bundle  (host_imem_bundle),
        .host_imem_wdata   (host_imem_wdata),
        .host_imem_wmask   (host_imem_wmask),
        .host_imem_rdata   (host_imem_rdata)
    );

    // Decode the scalar slot
    scalar_decode u_decode (
        .instruction         (bundle_d[31:0]),
        .illegal             (scalar_illegal_d),
        .ebreak              (ebreak_d),
        .uses_rs1            (uses_rs1_d),
        .uses_rs2            (uses_rs2_d),
        .rs1                 (rs1_d),
        .rs2                 (rs2_d),
        .writes_dest         (writes_d),
        .dest                (dest_d),
        .operand_a_pc        (operand_a_pc_d),
        .operand_a_zero      (operand_a_zero_d),
        .operand_b_immediate (operand_b_immediate_d),
        .immediate           (immediate_d),
        .alu_operation       (alu_operation_d),
        .branch              (branch_d),
        .jump_direct         (jump_direct_d),
        .jump_register       (jump_register_d),
        .load                (load_d),
        .store               (store_d),
        .access_size         (access_size_d),
        .load_unsigned       (load_unsigned_d),
        .vector_load         (vector_load_d),
        .vector_store        (vector_store_d),
        .post_increment      (post_increment_d),
        .mask_select         (mask_select_d)
    );

    // Read the scalar registers, the host only while the core is halted
    assign read_index_a = status_running_q ? rs1_d : host_reg_index[3:0];

    scalar_regfile u_regfile (
        .clk          (clk),
        .test_en      (test_en),
        .read_index_a (read_index_a),
        .read_index_b (rs2_d),
        .read_data_a  (register_a_d),
        .read_data_b  (register_b_d),
        .write_enable (write_enable),
        .write_index  (write_index),
        .write_data   (write_data)
    );

    // Find the youngest older writer of each source
    assign match_e_a = valid_e_q && writes_e_q && (dest_e_q == rs1_d);
    assign match_m_a = valid_m_q && writes_m_q && (dest_m_q == rs1_d);
    assign match_e_b = valid_e_q && writes_e_q && (dest_e_q == rs2_d);
    assign match_m_b = valid_m_q && writes_m_q && (dest_m_q == rs2_d);

    // Stall on a scalar load at distance 1 or 2
    assign hazard_a = uses_rs1_d && (match_e_a ? load_e_q : (match_m_a && load_m_q));
    assign hazard_b = uses_rs2_d && (match_e_b ? load_e_q : (match_m_b && load_m_q));
    assign stall_d  = hazard_a || hazard_b || simd_hazard_d;

    // Bypass from E and M, the file covers W
    always_comb begin
        if (match_e_a) begin
            source_a_d = result_e;
        end else if (match_m_a) begin
            source_a_d = result_m_q;
        end else begin
            source_a_d = register_a_d;
        end
    end

    always_comb begin
        if (match_e_b) begin
            source_b_d = result_e;
        end else if (match_m_b) begin
            source_b_d = result_m_q;
        end else begin
            source_b_d = register_b_d;
        end
    end

    // Form the operands, the link and the direct target
    assign pc_address_d  = {19'd0, pc_d, 3'b000};
    assign next_bundle_d = {1'b0, pc_d} + 11'd1;
    assign target_d      = pc_address_d[12:0] + immediate_d[12:0];

    always_comb begin
        if (operand_a_zero_d) begin
            operand_a_d = 32'd0;
        end else if (operand_a_pc_d) begin
            operand_a_d = pc_address_d;
        end else begin
            operand_a_d = source_a_d;
        end
    end

    assign operand_b_d = operand_b_immediate_d ? immediate_d : source_b_d;
    assign operand_c_d = (jump_direct_d || jump_register_d) ? {18'd0, next_bundle_d, 3'b000} : source_b_d;

    // Decide whether the bundle in D issues
    assign illegal_d = valid_d && (scalar_illegal_d || simd_illegal_d);
    assign issue_d   = run_q && valid_d && !hold && !stall_d && !illegal_d
                    && !redirect_e && !halt_event;

    assign decode_ready = run_q && !hold && (issue_d || !valid_d);
    assign decode_clear = redirect_e || halt_event;

    // Step the fetch address without waiting for branches and halts, which
    // override or discard it, to keep the instruction bank inputs early
    assign fetch_advance = run_q && !hold && (!valid_d || (!stall_d && !illegal_d));

    // Load the E registers on issue
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_e_q <= 1'b0;
        end else if (!hold) begin
            valid_e_q <= issue_d;
        end
    end

    clock_gate u_execute_gate (
        .clk         (clk),
        .enable      (issue_d),
        .test_enable (test_en),
        .gated_clk   (execute_clk)
    );

    always_ff @(posedge execute_clk) begin
        pc_e_q             <= pc_d;
        operand_a_e_q      <= operand_a_d;
        operand_b_e_q      <= operand_b_d;
        operand_c_e_q      <= operand_c_d;
        target_e_q         <= target_d;
        alu_operation_e_q  <= alu_operation_d;
        condition_e_q      <= bundle_d[14:12];
        branch_e_q         <= branch_d;
        jump_direct_e_q    <= jump_direct_d;
        jump_register_e_q  <= jump_register_d;
        ebreak_e_q         <= ebreak_d;
        load_e_q           <= load_d;
        store_e_q          <= store_d;
        access_size_e_q    <= access_size_d;
        load_unsigned_e_q  <= load_unsigned_d;
        vector_load_e_q    <= vector_load_d;
        vector_store_e_q   <= vector_store_d;
        post_increment_e_q <= post_increment_d;
        mask_select_e_q    <= mask_select_d;
        writes_e_q         <= writes_d;
        dest_e_q           <= dest_d;
    end

    scalar_alu u_alu (
        .operand_a      (operand_a_e_q),
        .operand_b      (operand_b_e_q),
        .operation      (alu_operation_e_q),
        .condition      (condition_e_q),
        .sum            (sum_e),
        .result         (alu_result_e),
        .condition_true (condition_true_e)
    );

    // Apply the circular mask to the incremented base
    assign mask_e     = mask_select_e_q ? mask1 : mask0;
    assign circular_e = {sum_e[31:16], (operand_a_e_q[15:0] & mask_e) | (sum_e[15:0] & ~mask_e)};

    // Select the scalar result
    assign jump_e = jump_direct_e_q || jump_register_e_q;

    always_comb begin
        if (jump_e) begin
            result_e = operand_c_e_q;
        end else if (post_increment_e_q) begin
            result_e = circular_e;
        end else begin
            result_e = alu_result_e;
        end
    end

    // Resolve branches and jumps
    assign taken_e      = valid_e_q && (jump_e || (branch_e_q && condition_true_e));
    assign target_e     = jump_register_e_q ? {sum_e[12:1], 1'b0} : target_e_q;
    assign misaligned_e = (target_e[2:0] != 3'b000);
    assign kill_e       = taken_e && misaligned_e;
    assign redirect_e   = taken_e && !misaligned_e && !hold;

    // Generate the data address
    assign address_e      = post_increment_e_q ? operand_a_e_q[15:0] : sum_e[15:0];
    assign memory_e       = load_e_q || store_e_q || vector_load_e_q || vector_store_e_q;
    assign data_hit_e     = (address_e[15:13] == 3'b001);
    assign register_hit_e = (address_e[15:8] == 8'h41) && !vector_load_e_q && !vector_store_e_q;
    assign core_enable_e  = valid_e_q && memory_e && data_hit_e && !hold;

    // Place the store data and its byte mask
    always_comb begin
        case (access_size_e_q)
            2'b00: begin
                store_data_e = {8{operand_c_e_q[7:0]}};
                byte_mask_e  = 8'b0000_0001 << address_e[2:0];
            end
            2'b01: begin
                store_data_e = {4{operand_c_e_q[15:0]}};
                byte_mask_e  = 8'b0000_0011 << {address_e[2:1], 1'b0};
            end
            2'b10: begin
                store_data_e = {2{operand_c_e_q}};
                byte_mask_e  = 8'b0000_1111 << {address_e[2], 2'b00};
            end
            default: begin
                store_data_e = simd_store_data_e;
                byte_mask_e  = 8'b1111_1111;
            end
        endcase
    end

    assign wdata_e = store_data_e;

    for (genvar i = 0; i < 8; i++) begin : g_mask
        assign wmask_e[8*i +: 8] = {8{byte_mask_e[i]}};
    end

    // Reach the core registers
    assign creg_write = valid_e_q && store_e_q && (access_size_e_q == 2'b10) && register_hit_e && !hold;
    assign creg_wdata = operand_c_e_q;

    // Clear the byte offset, since W selects the bytes of a narrow load itself
    assign creg_offset = {address_e[7:2], 2'b00};

    // Report retirement
    assign retire_e      = valid_e_q && !kill_e && !hold;
    assign retire_simd_e = retire_e && simd_op_e;

    // Access the data banks
    assign load_m = valid_m_q && (load_m_q || vector_load_m_q);

    data_channel u_data (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_en      (test_en),
        .hold         (hold),
        .core_enable  (core_enable_e),
        .core_write   (store_e_q || vector_store_e_q),
        .core_word    (address_e[12:3]),
        .core_wdata   (wdata_e),
        .core_wmask   (wmask_e),
        .load_m       (load_m),
        .load_data_w  (load_data_w),
        .host_request (host_dmem_request),
        .host_write   (host_dmem_write),
        .host_word    (host_dmem_word),
        .host_wdata   (host_dmem_wdata),
        .host_wmask   (host_dmem_wmask),
        .host_grant   (host_dmem_grant),
        .host_rdata   (host_dmem_rdata),
        .dma_request  (dma_dmem_request),
        .dma_write    (dma_dmem_write),
        .dma_word     (dma_dmem_word),
        .dma_wdata    (dma_dmem_wdata),
        .dma_wmask    (dma_dmem_wmask),
        .dma_grant    (dma_dmem_grant),
        .dma_rdata    (dma_dmem_rdata)
    );

    // Advance to M
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_m_q <= 1'b0;
        end else if (!hold) begin
            valid_m_q <= valid_e_q && !kill_e;
        end
    end

    clock_gate u_memory_gate (
        .clk         (clk),
        .enable      (valid_e_q && !hold),
        .test_enable (test_en),
        .gated_clk   (memory_clk)
    );

    always_ff @(posedge memory_clk) begin
        result_m_q        <= result_e;
        writes_m_q        <= writes_e_q;
        dest_m_q          <= dest_e_q;
        load_m_q          <= load_e_q;
        vector_load_m_q   <= vector_load_e_q;
        offset_m_q        <= address_e[2:0];
        access_size_m_q   <= access_size_e_q;
        load_unsigned_m_q <= load_unsigned_e_q;
        register_hit_m_q  <= register_hit_e;
        register_data_m_q <= creg_rdata;
    end

    // Advance to W
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_w_q <= 1'b0;
        end else if (!hold) begin
            valid_w_q <= valid_m_q;
        end
    end

    clock_gate u_write_back_gate (
        .clk         (clk),
        .enable      (valid_m_q && !hold),
        .test_enable (test_en),
        .gated_clk   (write_back_clk)
    );

    always_ff @(posedge write_back_clk) begin
        result_w_q        <= result_m_q;
        writes_w_q        <= writes_m_q;
        dest_w_q          <= dest_m_q;
        load_w_q          <= load_m_q;
        offset_w_q        <= offset_m_q;
        access_size_w_q   <= access_size_m_q;
        load_unsigned_w_q <= load_unsigned_m_q;
        register_hit_w_q  <= register_hit_m_q;
        register_data_w_q <= register_data_m_q;
    end

    load_align u_align (
        .load_data       (load_data_w),
        .register_data   (register_data_w_q),
        .register_select (register_hit_w_q),
        .offset          (offset_w_q),
        .size            (access_size_w_q),
        .load_unsigned   (load_unsigned_w_q),
        .result          (load_value_w)
    );

    // Write the scalar file, the host only while the core is halted
    assign write_back_w      = valid_w_q && writes_w_q && !hold;
    assign host_scalar_write = host_reg_enable && host_reg_write && !host_reg_simd;
    assign write_enable      = write_back_w || host_scalar_write;
    assign write_index       = host_scalar_write ? host_reg_index[3:0] : dest_w_q;

    always_comb begin
        if (host_scalar_write) begin
            write_data = host_reg_wdata;
        end else if (load_w_q) begin
            write_data = load_value_w;
        end else begin
            write_data = result_w_q;
        end
    end

    // Run the SIMD slot
    simd_slot #(
        .NUM_SIMD_REGS (NUM_SIMD_REGS)
    ) u_simd (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_en      (test_en),
        .hold         (hold),
        .valid_d      (valid_d),
        .insn_d       (bundle_d[63:32]),
        .vld_d        (vector_load_d && !scalar_illegal_d),
        .vld_reg_d    (bundle_d[11:7]),
        .vst_d        (vector_store_d && !scalar_illegal_d),
        .vst_reg_d    (bundle_d[24:20]),
        .illegal_d    (simd_illegal_d),
        .hazard_d     (simd_hazard_d),
        .issue_d      (issue_d),
        .kill_e       (kill_e),
        .store_data_e (simd_store_data_e),
        .simd_op_e    (simd_op_e),
        .load_data_w  (load_data_w),
        .host_enable  (host_reg_enable && host_reg_simd),
        .host_write   (host_reg_write),
        .host_high    (host_reg_high),
        .host_index   (host_reg_index),
        .host_wdata   (host_reg_wdata),
        .host_rdata   (host_simd_rdata)
    );

    // Return host register reads
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_simd_q <= 1'b0;
        end else if (host_reg_enable) begin
            host_simd_q <= host_reg_simd;
        end
    end

    always_ff @(posedge clk) begin
        if (host_reg_enable && !host_reg_simd) begin
            host_scalar_rdata_q <= register_a_d;
        end
    end

    assign host_reg_rdata = host_simd_q ? host_simd_rdata : host_scalar_rdata_q;

    // Take halts from E first, then an illegal bundle in D, then the host
    assign start_event     = ctrl_start && !status_running_q;
    assign halt_ebreak     = valid_e_q && ebreak_e_q && !hold;
    assign halt_misaligned = kill_e && !hold;
    assign halt_execute    = halt_ebreak || halt_misaligned;
    assign halt_illegal_d  = run_q && illegal_d && !hold && !redirect_e && !halt_execute;
    assign halt_host       = run_q && (ctrl_halt || host_halt_pending_q) && !hold
                          && !halt_execute && !halt_illegal_d;
    assign halt_event      = halt_execute || halt_illegal_d || halt_host;

    always_comb begin
        if (start_event) begin
            run_next   = 1'b1;
            cause_next = 3'b000;
        end else if (halt_event) begin
            run_next   = 1'b0;
            cause_next = {halt_host, halt_misaligned || halt_illegal_d, halt_ebreak};
        end else begin
            run_next   = run_q;
            cause_next = cause_q;
        end
    end

    // Report running until the last bundle has left W
    assign valid_e_next        = hold ? valid_e_q : issue_d;
    assign valid_m_next        = hold ? valid_m_q : (valid_e_q && !kill_e);
    assign valid_w_next        = hold ? valid_w_q : valid_m_q;
    assign status_running_next = run_next || valid_e_next || valid_m_next || valid_w_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_q               <= 1'b0;
            cause_q             <= 3'b000;
            status_running_q    <= 1'b0;
            status_cause_q      <= 3'b000;
            host_halt_pending_q <= 1'b0;
        end else begin
            run_q               <= run_next;
            cause_q             <= cause_next;
            status_running_q    <= status_running_next;
            status_cause_q      <= status_running_next ? 3'b000 : cause_next;
            host_halt_pending_q <= run_q && (ctrl_halt || host_halt_pending_q) && !halt_event;
        end
    end

    // Track the next bundle to issue, which is pc while halted
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pc_q <= 10'd0;
        end else if (ctrl_pc_write && !status_running_q) begin
            pc_q <= ctrl_pc_bundle;
        end else if (halt_misaligned) begin
            pc_q <= pc_e_q;
        end else if (redirect_e) begin
            pc_q <= target_e[12:3];
        end else if (issue_d) begin
            pc_q <= next_bundle_d[9:0];
        end
    end

    assign status_running      = status_running_q;
    assign status_halt_ebreak  = status_cause_q[0];
    assign status_halt_illegal = status_cause_q[1];
    assign status_halt_host    = status_cause_q[2];
    assign status_pc_bundle    = pc_q;

endmodule
