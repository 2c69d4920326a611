// Audio DMA engine

module audio_dma (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_en,

    // Channel registers
    input  logic        mic_address_write,
    input  logic        mic_count_write,
    input  logic        rcv_address_write,
    input  logic        rcv_count_write,
    input  logic [15:0] write_data,
    output logic [9:0]  mic_word,
    output logic [15:0] mic_count,
    output logic [9:0]  rcv_word,
    output logic [15:0] rcv_count,

    // Microphone buffer
    input  logic [9:0]  mic_level,
    output logic        mic_read_request,
    output logic        mic_read_half,
    input  logic        mic_read_grant,
    input  logic        mic_read_valid,
    input  logic [31:0] mic_read_data,
    output logic        mic_pop,

    // Receiver buffer
    input  logic [9:0]  rcv_level,
    output logic        rcv_write_request,
    output logic        rcv_write_half,
    output logic [31:0] rcv_write_data,
    input  logic        rcv_write_grant,
    output logic        rcv_push,

    // Data memory requester
    output logic        dma_dmem_request,
    output logic        dma_dmem_write,
    output logic [9:0]  dma_dmem_word,
    output logic [63:0] dma_dmem_wdata,
    output logic [63:0] dma_dmem_wmask,
    input  logic        dma_dmem_grant,
    input  logic [63:0] dma_dmem_rdata
);

    localparam logic [2:0] PHASE_IDLE = 3'd0;
    localparam logic [2:0] PHASE_MIC_READ = 3'd1;
    localparam logic [2:0] PHASE_MIC_WAIT = 3'd2;
    localparam logic [2:0] PHASE_MIC_STORE = 3'd3;
    localparam logic [2:0] PHASE_RCV_LOAD = 3'd4;
    localparam logic [2:0] PHASE_RCV_WAIT = 3'd5;
    localparam logic [2:0] PHASE_RCV_WRITE = 3'd6;

    logic [2:0]  phase_q;
    logic        half_q;
    logic        last_rcv_q;
    logic [9:0]  word_q;
    logic [9:0]  mic_word_q;
    logic [15:0] mic_count_q;
    logic [9:0]  rcv_word_q;
    logic [15:0] rcv_count_q;
    logic        mic_pending;
    logic        rcv_pending;
    logic        start_mic;
    logic        start_rcv;
    logic        mic_done;
    logic        rcv_done;
    logic        low_enable;
    logic        high_enable;
    logic        low_clk;
    logic        high_clk;
    logic [31:0] data_low_q;
    logic [31:0] data_high_q;

    // Pick a channel, alternating when both are ready
    assign mic_pending = (mic_count_q != 16'd0) & (mic_level >= 10'd4);
    assign rcv_pending = (rcv_count_q != 16'd0) & (rcv_level <= 10'd508);
    assign start_mic = (phase_q == PHASE_IDLE) & mic_pending & (~rcv_pending | last_rcv_q);
    assign start_rcv = (phase_q == PHASE_IDLE) & rcv_pending & ~start_mic;
    assign mic_done = (phase_q == PHASE_MIC_STORE) & dma_dmem_grant;
    assign rcv_done = (phase_q == PHASE_RCV_WRITE) & half_q & rcv_write_grant;

    // Step through the transfer of one word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_q <= PHASE_IDLE;
            half_q <= 1'b0;
            last_rcv_q <= 1'b0;
        end else begin
            case (phase_q)
                PHASE_IDLE: begin
                    half_q <= 1'b0;
                    if (start_mic) begin
                        phase_q <= PHASE_MIC_READ;
                        last_rcv_q <= 1'b0;
                    end else if (start_rcv) begin
                        phase_q <= PHASE_RCV_LOAD;
                        last_rcv_q <= 1'b1;
                    end
                end
                PHASE_MIC_READ: begin
                    if (mic_read_grant) begin
                        phase_q <= PHASE_MIC_WAIT;
                    end
                end
                PHASE_MIC_WAIT: begin
                    if (mic_read_valid) begin
                        half_q <= ~half_q;
                        phase_q <= half_q ? PHASE_MIC_STORE : PHASE_MIC_READ;
                    end
                end
                PHASE_MIC_STORE: begin
                    if (dma_dmem_grant) begin
                        phase_q <= PHASE_IDLE;
                    end
                end
                PHASE_RCV_LOAD: begin
                    if (dma_dmem_grant) begin
                        phase_q <= PHASE_RCV_WAIT;
                    end
                end
                PHASE_RCV_WAIT: begin
                    phase_q <= PHASE_RCV_WRITE;
                end
                PHASE_RCV_WRITE: begin
                    if (rcv_write_grant) begin
                        half_q <= ~half_q;
                        if (half_q) begin
                            phase_q <= PHASE_IDLE;
                        end
                    end
                end
                default: begin
                    phase_q <= PHASE_IDLE;
                end
            endcase
        end
    end

    // Latch the data memory word of the transfer
    always_ff @(posedge clk) begin
        if (start_mic) begin
            word_q <= mic_word_q;
        end else if (start_rcv) begin
            word_q <= rcv_word_q;
        end
    end

    // Capture the word in two halves from the buffer or at once from data memory
    assign low_enable = ((phase_q == PHASE_MIC_WAIT) & mic_read_valid & ~half_q) | (phase_q == PHASE_RCV_WAIT);
    assign high_enable = ((phase_q == PHASE_MIC_WAIT) & mic_read_valid & half_q) | (phase_q == PHASE_RCV_WAIT);

    clock_gate u_low_gate (
        .clk         (clk),
        .enable      (low_enable),
        .test_enable (test_en),
        .gated_clk   (low_clk)
    );

    always_ff @(posedge low_clk) begin
        data_low_q <= (phase_q == PHASE_RCV_WAIT) ? dma_dmem_rdata[31:0] : mic_read_data;
    end

    clock_gate u_high_gate (
        .clk         (clk),
        .enable      (high_enable),
        .test_enable (test_en),
        .gated_clk   (high_clk)
    );

    always_ff @(posedge high_clk) begin
        data_high_q <= (phase_q == PHASE_RCV_WAIT) ? dma_dmem_rdata[63:32] : mic_read_data;
    end

    // Step the channel registers after each word, a store taking precedence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mic_word_q <= 10'd0;
            mic_count_q <= 16'd0;
            rcv_word_q <= 10'd0;
            rcv_count_q <= 16'd0;
        end else begin
            if (mic_address_write) begin
                mic_word_q <= write_data[12:3];
            end else if (mic_done) begin
                mic_word_q <= mic_word_q + 10'd1;
            end
            if (mic_count_write) begin
                mic_count_q <= write_data[15:0];
            end else if (mic_done && mic_count_q != 16'd0) begin
                mic_count_q <= mic_count_q - 16'd1;
            end
            if (rcv_address_write) begin
                rcv_word_q <= write_data[12:3];
            end else if (rcv_done) begin
                rcv_word_q <= rcv_word_q + 10'd1;
            end
            if (rcv_count_write) begin
                rcv_count_q <= write_data[15:0];
            end else if (rcv_done && rcv_count_q != 16'd0) begin
                rcv_count_q <= rcv_count_q - 16'd1;
            end
        end
    end

    assign mic_word = mic_word_q;
    assign mic_count = mic_count_q;
    assign rcv_word = rcv_word_q;
    assign rcv_count = rcv_count_q;

    // Drive the buffer ports
    assign mic_read_request = phase_q == PHASE_MIC_READ;
    assign mic_read_half = half_q;
    assign mic_pop = mic_done;
    assign rcv_write_request = phase_q == PHASE_RCV_WRITE;
    assign rcv_write_half = half_q;
    assign rcv_write_data = half_q ? data_high_q : data_low_q;
    assign rcv_push = rcv_done;

    // Drive the data memory requester
    assign dma_dmem_request = (phase_q == PHASE_MIC_STORE) | (phase_q == PHASE_RCV_LOAD);
    assign dma_dmem_write = phase_q == PHASE_MIC_STORE;
    assign dma_dmem_word = word_q;
    assign dma_dmem_wdata = {data_high_q, data_low_q};
    assign dma_dmem_wmask = {64{1'b1}};

endmodule
