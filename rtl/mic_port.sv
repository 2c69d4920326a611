// Microphone stream port and buffer

module mic_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_en,

    // Stream
    input  logic [15:0] mic_data,
    input  logic        mic_valid,
    output logic        mic_ready,

    // DMA end of the queue
    input  logic        read_request,
    input  logic        read_half,
    output logic        read_grant,
    output logic        read_valid,
    output logic [31:0] read_data,
    input  logic        pop,
    output logic [9:0]  level
);

    logic        ready_q;
    logic        taken_q;
    logic [15:0] sample_q;
    logic [9:0]  write_pointer_q;
    logic [9:0]  read_pointer_q;
    logic        sram_enable_q;
    logic        sram_write_q;
    logic [7:0]  sram_address_q;
    logic [15:0] sram_wdata_q;
    logic [1:0]  sram_mask_q;
    logic        read_issued_q;
    logic        read_valid_q;
    logic        read_captured_q;
    logic [31:0] sram_rdata;
    logic        capture_clk;
    logic [31:0] capture_q;
    logic [10:0] committed;

    // Register the stream inputs at the pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taken_q <= 1'b0;
        end else begin
            taken_q <= mic_valid & ready_q;
        end
    end

    always_ff @(posedge clk) begin
        sample_q <= mic_data;
    end

    // Offer a place only if the sample taken at the next edge still fits
    assign level = write_pointer_q - read_pointer_q;
    assign committed = {1'b0, level} + {10'd0, taken_q} + {10'd0, ready_q};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= committed <= 11'd511;
        end
    end

    assign mic_ready = ready_q;

    // Move the queue ends
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer_q <= 10'd0;
            read_pointer_q <= 10'd0;
        end else begin
            if (taken_q) begin
                write_pointer_q <= write_pointer_q + 10'd1;
            end
            if (pop) begin
                read_pointer_q <= read_pointer_q + 10'd4;
            end
        end
    end

    // Give the buffer to the stream first
    assign read_grant = read_request & ~taken_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_enable_q <= 1'b0;
            read_issued_q <= 1'b0;
            read_valid_q <= 1'b0;
            read_captured_q <= 1'b0;
        end else begin
            sram_enable_q <= taken_q | read_request;
            read_issued_q <= read_grant;
            read_valid_q <= read_issued_q;
            read_captured_q <= read_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        sram_write_q <= taken_q;
        if (taken_q) begin
            sram_address_q <= write_pointer_q[8:1];
        end else begin
            sram_address_q <= {read_pointer_q[8:2], read_half};
        end
        sram_wdata_q <= sample_q;
        sram_mask_q <= {write_pointer_q[0], ~write_pointer_q[0]};
    end


    sram_256x32 u_mic_buffer (
        .clk   (clk),
        .enable(sram_enable_q),
        .write (sram_write_q),
        .addr  (sram_address_q),
        .wdata ({sram_wdata_q, sram_wdata_q}),
        .wmask ({{16{sram_mask_q[1]}}, {16{sram_mask_q[0]}}}),
        .rdata (sram_rdata)
    );

    // Capture the read data beside the macro's output pins, so that only this register's wires
    // share the read cycle with the macro's clock-to-output; the DMA takes the word one cycle later
    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_valid_q),
        .test_enable (test_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        capture_q <= sram_rdata;
    end

    assign read_valid = read_captured_q;
    assign read_data = capture_q;

endmodule
