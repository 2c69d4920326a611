// AHB-Lite slave and fabric registers

module ahb_bridge #(
    parameter int NUM_SIMD_REGS = 12
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_en,
    input  logic        core_reset_n,

    // AHB-Lite slave
    input  logic        hsel,
    input  logic [15:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,
    output logic        irq,

    // Crossing to the core domain
    output logic        bridge_request,
    output logic [2:0]  hold_region,
    output logic [12:0] hold_address,
    output logic [31:0] hold_wdata,
    output logic [1:0]  hold_size,
    output logic        hold_write,
    input  logic        agent_ack,
    input  logic        agent_busy,
    input  logic [31:0] response_data,
    input  logic        response_error,
    input  logic        core_alive,

    // Interrupt sources in the core domain
    input  logic        irq_halt_ebreak,
    input  logic        irq_halt_illegal,
    input  logic        irq_program
);

    localparam logic [2:0] REGION_IMEM = 3'd0;
    localparam logic [2:0] REGION_DMEM = 3'd1;
    localparam logic [2:0] REGION_CREG = 3'd2;
    localparam logic [2:0] REGION_XREG = 3'd3;
    localparam logic [2:0] REGION_VREG = 3'd4;
    localparam logic [2:0] REGION_FABRIC = 3'd5;
    localparam logic [2:0] REGION_NONE = 3'd7;

    localparam logic [2:0] PHASE_IDLE = 3'd0;
    localparam logic [2:0] PHASE_DECODE = 3'd1;
    localparam logic [2:0] PHASE_CROSS = 3'd2;
    localparam logic [2:0] PHASE_ERROR = 3'd3;
    localparam logic [2:0] PHASE_ERROR_LAST = 3'd4;

    localparam logic [31:0] ID_VALUE = 32'h4842_0100;

    logic        accept;
    logic        address_clk;
    logic [15:0] address_q;
    logic [2:0]  size_q;
    logic        write_q;
    logic [2:0]  region;
    logic        size_memory;
    logic        size_word;
    logic [2:0]  phase_q;
    logic [2:0]  phase_next;
    logic        ready_next;
    logic        hreadyout_q;
    logic        hresp_q;
    logic        ack_sync;
    logic        busy_sync;
    logic        alive_cleared;
    logic        alive_sync;
    logic        request_q;
    logic        owned_q;
    logic        raise;
    logic        complete;
    logic        hold_clk;
    logic [2:0]  hold_region_q;
    logic [12:0] hold_address_q;
    logic [31:0] hold_wdata_q;
    logic [1:0]  hold_size_q;
    logic        hold_write_q;
    logic        fabric_read;
    logic        fabric_write;
    logic [31:0] fabric_rdata;
    logic        rdata_enable;
    logic        rdata_clk;
    logic [31:0] hrdata_q;
    logic [2:0]  source_sync;
    logic [2:0]  source_previous_q;
    logic [2:0]  irq_status_q;
    logic [2:0]  irq_enable_q;
    logic [2:0]  status_clear;
    logic        irq_q;

    // Synchronize the acknowledge, the alive flag and the interrupt sources.
    // Only the alive flag's first synchronizer is cleared, by the raw core reset. The others stay out of the bus reset,
    // so that a level that is already high does not look like a new edge afterwards.
    sync_2ff u_ack_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (agent_ack),
        .q     (ack_sync)
    );

    sync_2ff u_busy_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (agent_busy),
        .q     (busy_sync)
    );

    sync_2ff u_alive_sync (
        .clk   (clk),
        .rst_n (core_reset_n),
        .d     (core_alive),
        .q     (alive_cleared)
    );

    // The clear falls between clock edges, so pass the flag through two flops that it does not clear.
    // Only their output reaches the bridge logic, which then sees the fall at a clock edge.
    sync_2ff u_alive_retime (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (alive_cleared),
        .q     (alive_sync)
    );

    sync_2ff u_ebreak_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (irq_halt_ebreak),
        .q     (source_sync[0])
    );

    sync_2ff u_illegal_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (irq_halt_illegal),
        .q     (source_sync[1])
    );

    sync_2ff u_program_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (irq_program),
        .q     (source_sync[2])
    );

    // Capture the address phase
    assign accept = hsel & htrans[1] & hready;

    clock_gate u_address_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (test_en),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
        address_q <= haddr;
        size_q <= hsize;
        write_q <= hwrite;
    end

    // Decode the region and the legal sizes
    assign size_memory = (size_q == 3'd0) | (size_q == 3'd1) | (size_q == 3'd2);
    assign size_word = size_q == 3'd2;

    always_comb begin
        region = REGION_NONE;
        if (address_q[15:14] == 2'b00) begin
            if (size_memory) begin
                region = address_q[13] ? REGION_DMEM : REGION_IMEM;
            end
        end else if (size_word) begin
            if (address_q[15:8] == 8'h40) begin
                region = REGION_FABRIC;
            end else if (address_q[15:8] == 8'h41) begin
                region = REGION_CREG;
            end else if (address_q[15:6] == 10'h108) begin
                region = REGION_XREG;
            end else if ((address_q[15:8] == 8'h44) && ({27'd0, address_q[7:3]} < NUM_SIMD_REGS)) begin
                region = REGION_VREG;
            end
        end
    end

    // Raise the request only when the previous handshake has fully ended
    // The core side must have gone idle as well: the core-alive flag can lower the request while the core side,
    // not reset by a short core_rst_n pulse, still works on it.
    assign raise = (phase_q == PHASE_CROSS) & alive_sync & ~owned_q & ~request_q & ~ack_sync & ~busy_sync;
    assign complete = (phase_q == PHASE_CROSS) & alive_sync & owned_q & ack_sync;

    // Keep the request through a bus reset so that the core side never sees a stale one
    always_ff @(posedge clk) begin
        if (!alive_sync || ack_sync) begin
            request_q <= 1'b0;
        end else if (raise) begin
            request_q <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            owned_q <= 1'b0;
        end else if (raise) begin
            owned_q <= 1'b1;
        end else if (phase_q != PHASE_CROSS || !alive_sync || ack_sync) begin
            owned_q <= 1'b0;
        end
    end

    // Load the holding registers with the request, taking the write data from its pins, which the master holds for the whole data phase
    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (raise),
        .test_enable (test_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_region_q <= region;
        hold_address_q <= address_q[12:0];
        hold_wdata_q <= hwdata;
        hold_size_q <= size_q[1:0];
        hold_write_q <= write_q;
    end

    assign bridge_request = request_q;
    assign hold_region = hold_region_q;
    assign hold_address = hold_address_q;
    assign hold_wdata = hold_wdata_q;
    assign hold_size = hold_size_q;
    assign hold_write = hold_write_q;

    // Sequence the data phase
    always_comb begin
        phase_next = phase_q;
        ready_next = 1'b0;
        case (phase_q)
            PHASE_DECODE: begin
                if (region == REGION_NONE) begin
                    phase_next = PHASE_ERROR;
                end else if (region == REGION_FABRIC) begin
                    phase_next = PHASE_IDLE;
                    ready_next = 1'b1;
                end else if (!alive_sync) begin
                    phase_next = PHASE_ERROR;
                end else begin
                    phase_next = PHASE_CROSS;
                end
            end
            PHASE_CROSS: begin
                if (!alive_sync) begin
                    phase_next = PHASE_ERROR;
                end else if (complete) begin
                    if (response_error) begin
                        phase_next = PHASE_ERROR;
                    end else begin
                        phase_next = PHASE_IDLE;
                        ready_next = 1'b1;
                    end
                end
            end
            PHASE_ERROR: begin
                phase_next = PHASE_ERROR_LAST;
                ready_next = 1'b1;
            end
            default: begin
                phase_next = PHASE_IDLE;
                ready_next = 1'b1;
            end
        endcase
    end

    // Insert one wait state after every accepted address phase
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_q <= PHASE_IDLE;
            hreadyout_q <= 1'b1;
            hresp_q <= 1'b0;
        end else begin
            phase_q <= accept ? PHASE_DECODE : phase_next;
            hreadyout_q <= ready_next & ~accept;
            hresp_q <= (phase_next == PHASE_ERROR) | (phase_next == PHASE_ERROR_LAST);
        end
    end

    assign hreadyout = hreadyout_q;
    assign hresp = hresp_q;

    // Read the fabric registers
    always_comb begin
        case (address_q[7:2])
            6'd0:    fabric_rdata = ID_VALUE;
            6'd1:    fabric_rdata = {29'd0, irq_status_q};
            6'd2:    fabric_rdata = {29'd0, irq_enable_q};
            6'd3:    fabric_rdata = {31'd0, alive_sync};
            default: fabric_rdata = 32'd0;
        endcase
    end

    assign fabric_read = (phase_q == PHASE_DECODE) & (region == REGION_FABRIC) & ~write_q;
    assign fabric_write = (phase_q == PHASE_DECODE) & (region == REGION_FABRIC) & write_q;
    assign rdata_enable = fabric_read | complete;

    clock_gate u_rdata_gate (
        .clk         (clk),
        .enable      (rdata_enable),
        .test_enable (test_en),
        .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk or negedge rst_n) begin
        if (!rst_n) begin
            hrdata_q <= 32'd0;
        end else begin
            hrdata_q <= fabric_read ? fabric_rdata : response_data;
        end
    end

    assign hrdata = hrdata_q;

    // Record rising edges of the sources, a new edge winning over a clear in the same cycle
    assign status_clear = (fabric_write && address_q[7:2] == 6'd1) ? hwdata[2:0] : 3'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            source_previous_q <= 3'b111;
            irq_status_q <= 3'd0;
            irq_enable_q <= 3'd0;
            irq_q <= 1'b0;
        end else begin
            source_previous_q <= source_sync;
            irq_status_q <= (irq_status_q & ~status_clear) | (source_sync & ~source_previous_q);
            if (fabric_write && address_q[7:2] == 6'd2) begin
                irq_enable_q <= hwdata[2:0];
            end
            irq_q <= |(irq_status_q & irq_enable_q);
        end
    end

    assign irq = irq_q;

endmodule
