// Host access agent in the core domain

module host_agent (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_en,

    // Crossing from the bridge
    input  logic        bridge_request,
    input  logic [2:0]  hold_region,
    input  logic [12:0] hold_address,
    input  logic [31:0] hold_wdata,
    input  logic [1:0]  hold_size,
    input  logic        hold_write,
    output logic        agent_ack,
    output logic        agent_busy,
    output logic [31:0] response_data,
    output logic        response_error,
    output logic        core_alive,

    // Core registers
    input  logic        program_creg_write,
    output logic        host_creg_write,
    output logic [7:0]  host_creg_offset,
    output logic [31:0] host_creg_wdata,
    input  logic [31:0] host_creg_rdata,

    // Core host ports
    input  logic        status_running,
    output logic        host_imem_enable,
    output logic        host_imem_write,
    output logic [9:0]  host_imem_bundle,
    output logic [63:0] host_imem_wdata,
    output logic [63:0] host_imem_wmask,
    input  logic [63:0] host_imem_rdata,
    output logic        host_reg_enable,
    output logic        host_reg_write,
    output logic        host_reg_simd,
    output logic [4:0]  host_reg_index,
    output logic        host_reg_high,
    output logic [31:0] host_reg_wdata,
    input  logic [31:0] host_reg_rdata,
    output logic        host_dmem_request,
    output logic        host_dmem_write,
    output logic [9:0]  host_dmem_word,
    output logic [63:0] host_dmem_wdata,
    output logic [63:0] host_dmem_wmask,
    input  logic        host_dmem_grant,
    input  logic [63:0] host_dmem_rdata
);

    localparam logic [2:0] REGION_IMEM = 3'd0;
    localparam logic [2:0] REGION_DMEM = 3'd1;
    localparam logic [2:0] REGION_CREG = 3'd2;
    localparam logic [2:0] REGION_XREG = 3'd3;
    localparam logic [2:0] REGION_VREG = 3'd4;

    localparam logic [1:0] PHASE_IDLE = 2'd0;
    localparam logic [1:0] PHASE_ISSUE = 2'd1;
    localparam logic [1:0] PHASE_CAPTURE = 2'd2;
    localparam logic [1:0] PHASE_ACK = 2'd3;

    logic        request_sync;
    logic        seen_low_q;
    logic        alive_q;
    logic [1:0]  phase_q;
    logic [1:0]  phase_next;
    logic        ack_next;
    logic        error_next;
    logic        busy_q;
    logic        start;
    logic        capture_clk;
    logic [2:0]  region_q;
    logic [12:0] address_q;
    logic [31:0] wdata_q;
    logic [1:0]  size_q;
    logic        write_q;
    logic [2:0]  halted_cycles_q;
    logic        halted;
    logic        needs_halt;
    logic        refused;
    logic        issue;
    logic        issue_done;
    logic        x0_access;
    logic [3:0]  word_mask;
    logic [7:0]  byte_mask;
    logic        ack_q;
    logic        error_q;
    logic        response_enable;
    logic        response_clk;
    logic [31:0] read_data;
    logic [31:0] response_q;

    // The request synchronizer is not reset, so a request that is still high when the reset ends
    // reads high and counts as old until it has been seen low
    sync_2ff u_request_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (bridge_request),
        .q     (request_sync)
    );

    // Mark the domain alive from the first edge after reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alive_q <= 1'b0;
        end else begin
            alive_q <= 1'b1;
        end
    end

    assign core_alive = alive_q;

    // Tell the bridge that this side still sees a request or works on one
    // The bridge raises the next request only once this has fallen, so a late acknowledge never meets it.
    assign agent_busy = busy_q;

    // Ignore a request until it has been seen low after reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seen_low_q <= 1'b0;
        end else if (!request_sync) begin
            seen_low_q <= 1'b1;
        end
    end

    assign start = (phase_q == PHASE_IDLE) & request_sync & seen_low_q;

    // Capture the held request once the synchronized request is seen
    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (test_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        region_q <= hold_region;
        address_q <= hold_address;
        wdata_q <= hold_wdata;
        size_q <= hold_size;
        write_q <= hold_write;
    end

    // Count halted cycles so that the pipeline has drained before an access
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            halted_cycles_q <= 3'd0;
        end else if (status_running) begin
            halted_cycles_q <= 3'd0;
        end else if (!halted) begin
            halted_cycles_q <= halted_cycles_q + 3'd1;
        end
    end

    assign halted = halted_cycles_q == 3'd4;

    // Decide whether the access may go ahead
    assign needs_halt = (region_q == REGION_IMEM) | (region_q == REGION_XREG) | (region_q == REGION_VREG);
    assign refused = needs_halt & ~halted;
    assign issue = (phase_q == PHASE_ISSUE) & ~refused;
    assign x0_access = (region_q == REGION_XREG) & (address_q[5:2] == 4'd0);

    always_comb begin
        case (region_q)
            REGION_DMEM: issue_done = host_dmem_grant;
            REGION_CREG: issue_done = ~program_creg_write;
            default:     issue_done = 1'b1;
        endcase
    end

    // Step through issue, capture and acknowledge
    // A request that the bridge has withdrawn, which only the core-alive flag does, gets no acknowledge.
    always_comb begin
        phase_next = phase_q;
        ack_next = ack_q;
        error_next = error_q;
        case (phase_q)
            PHASE_IDLE: begin
                if (start) begin
                    phase_next = PHASE_ISSUE;
                end
            end
            PHASE_ISSUE: begin
                if (refused) begin
                    phase_next = request_sync ? PHASE_ACK : PHASE_IDLE;
                    ack_next = request_sync;
                    error_next = 1'b1;
                end else if (issue_done) begin
                    phase_next = PHASE_CAPTURE;
                end
            end
            PHASE_CAPTURE: begin
                phase_next = request_sync ? PHASE_ACK : PHASE_IDLE;
                ack_next = request_sync;
                error_next = 1'b0;
            end
            default: begin
                if (!request_sync) begin
                    phase_next = PHASE_IDLE;
                    ack_next = 1'b0;
                end
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_q <= PHASE_IDLE;
            ack_q <= 1'b0;
            error_q <= 1'b0;
            busy_q <= 1'b0;
        end else begin
            phase_q <= phase_next;
            ack_q <= ack_next;
            error_q <= error_next;
            busy_q <= request_sync | (phase_next != PHASE_IDLE);
        end
    end

    // Form the byte lanes of the access
    always_comb begin
        case (size_q)
            2'd0:    word_mask = 4'b0001 << address_q[1:0];
            2'd1:    word_mask = address_q[1] ? 4'b1100 : 4'b0011;
            default: word_mask = 4'b1111;
        endcase
    end

    assign byte_mask = address_q[2] ? {word_mask, 4'd0} : {4'd0, word_mask};

    for (genvar i = 0; i < 8; i++) begin : g_mask
        assign host_imem_wmask[8 * i +: 8] = {8{byte_mask[i]}};
        assign host_dmem_wmask[8 * i +: 8] = {8{byte_mask[i]}};
    end

    // Drive the host ports of the core
    assign host_imem_enable = issue & (region_q == REGION_IMEM);
    assign host_imem_write = write_q;
    assign host_imem_bundle = address_q[12:3];
    assign host_imem_wdata = {wdata_q, wdata_q};

    assign host_dmem_request = issue & (region_q == REGION_DMEM);
    assign host_dmem_write = write_q;
    assign host_dmem_word = address_q[12:3];
    assign host_dmem_wdata = {wdata_q, wdata_q};

    assign host_reg_enable = issue & ((region_q == REGION_XREG) | (region_q == REGION_VREG));
    assign host_reg_write = write_q & ~x0_access;
    assign host_reg_simd = region_q == REGION_VREG;
    assign host_reg_index = (region_q == REGION_VREG) ? address_q[7:3] : {1'b0, address_q[5:2]};
    assign host_reg_high = address_q[2];
    assign host_reg_wdata = wdata_q;

    assign host_creg_write = issue & (region_q == REGION_CREG) & write_q & ~program_creg_write;
    assign host_creg_offset = address_q[7:0];
    assign host_creg_wdata = wdata_q;

    // Select the read data of the region
    always_comb begin
        case (region_q)
            REGION_IMEM: read_data = address_q[2] ? host_imem_rdata[63:32] : host_imem_rdata[31:0];
            REGION_DMEM: read_data = address_q[2] ? host_dmem_rdata[63:32] : host_dmem_rdata[31:0];
            REGION_CREG: read_data = host_creg_rdata;
            REGION_XREG: read_data = x0_access ? 32'd0 : host_reg_rdata;
            default:     read_data = host_reg_rdata;
        endcase
    end

    // Hold the response stable while the acknowledge is high
    assign response_enable = phase_q == PHASE_CAPTURE;

    clock_gate u_response_gate (
        .clk         (clk),
        .enable      (response_enable),
        .test_enable (test_en),
        .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk or negedge rst_n) begin
        if (!rst_n) begin
            response_q <= 32'd0;
        end else begin
            response_q <= read_data;
        end
    end

    assign agent_ack = ack_q;
    assign response_data = response_q;
    assign response_error = error_q;

endmodule
