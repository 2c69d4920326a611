// Data memory channel

module data_channel (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_en,
    output logic        hold,

    input  logic        core_enable,
    input  logic        core_write,
    input  logic [9:0]  core_word,
    input  logic [63:0] core_wdata,
    input  logic [63:0] core_wmask,
    input  logic        load_m,
    output logic [63:0] load_data_w,

    input  logic        host_request,
    input  logic        host_write,
    input  logic [9:0]  host_word,
    input  logic [63:0] host_wdata,
    input  logic [63:0] host_wmask,
    output logic        host_grant,
    output logic [63:0] host_rdata,

    input  logic        dma_request,
    input  logic        dma_write,
    input  logic [9:0]  dma_word,
    input  logic [63:0] dma_wdata,
    input  logic [63:0] dma_wmask,
    output logic        dma_grant,
    output logic [63:0] dma_rdata
);

    logic [1:0]  core_bank_busy;
    logic [1:0]  host_select;
    logic [1:0]  dma_select;
    logic [1:0]  bank_enable;
    logic [1:0]  bank_write;
    logic [8:0]  bank_address [2];
    logic [63:0] bank_wdata [2];
    logic [63:0] bank_wmask [2];
    logic [63:0] bank_rdata [2];

    logic [1:0]  read_select_q;
    logic        host_read_bank_q;
    logic        dma_read_bank_q;
    logic [63:0] read_data;
    logic        captured_q;
    logic        capture;
    logic        load_pointer_q;
    logic        first_clk;
    logic        second_clk;
    logic [63:0] load_first_q;
    logic [63:0] load_second_q;

    // Arbitrate each bank
    assign core_bank_busy[0] = core_enable && !core_word[0];
    assign core_bank_busy[1] = core_enable && core_word[0];

    bank_arbiter u_arbiter (
        .clk            (clk),
        .rst_n          (rst_n),
        .core_bank_busy (core_bank_busy),
        .host_request   (host_request),
        .host_bank      (host_word[0]),
        .dma_request    (dma_request),
        .dma_bank       (dma_word[0]),
        .host_grant     (host_grant),
        .dma_grant      (dma_grant),
        .hold           (hold)
    );

    // Steer the requesters to the banks
    for (genvar b = 0; b < 2; b++) begin : g_bank
        assign host_select[b] = host_grant && (host_word[0] == 1'(b));
        assign dma_select[b]  = dma_grant && (dma_word[0] == 1'(b));
        assign bank_enable[b] = core_bank_busy[b] || host_select[b] || dma_select[b];

        always_comb begin
            if (core_bank_busy[b]) begin
                bank_write[b]   = core_write;
                bank_address[b] = core_word[9:1];
                bank_wdata[b]   = core_wdata;
                bank_wmask[b]   = core_wmask;
            end else if (host_select[b]) begin
                bank_write[b]   = host_write;
                bank_address[b] = host_word[9:1];
                bank_wdata[b]   = host_wdata;
                bank_wmask[b]   = host_wmask;
            end else begin
                bank_write[b]   = dma_write;
                bank_address[b] = dma_word[9:1];
                bank_wdata[b]   = dma_wdata;
                bank_wmask[b]   = dma_wmask;
            end
        end
    end

    sram_512x64 u_dmem_bank0 (
        .clk    (clk),
        .enable (bank_enable[0]),
        .write  (bank_write[0]),
        .addr   (bank_address[0]),
        .wdata  (bank_wdata[0]),
        .wmask  (bank_wmask[0]),
        .rdata  (bank_rdata[0])
    );

    sram_512x64 u_dmem_bank1 (
        .clk    (clk),
        .enable (bank_enable[1]),
        .write  (bank_write[1]),
        .addr   (bank_address[1]),
        .wdata  (bank_wdata[1]),
        .wmask  (bank_wmask[1]),
        .rdata  (bank_rdata[1])
    );

    // Remember which bank each reader used
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_select_q    <= 2'b00;
            host_read_bank_q <= 1'b0;
            dma_read_bank_q  <= 1'b0;
        end else begin
            if (!hold) begin
                read_select_q <= core_bank_busy & {2{!core_write}};
            end
            if (host_grant) begin
                host_read_bank_q <= host_word[0];
            end
            if (dma_grant) begin
                dma_read_bank_q <= dma_word[0];
            end
        end
    end

    assign host_rdata = host_read_bank_q ? bank_rdata[1] : bank_rdata[0];
    assign dma_rdata  = dma_read_bank_q ? bank_rdata[1] : bank_rdata[0];

    // Select the core read data, zero for an access outside data memory
    assign read_data = (bank_rdata[0] & {64{read_select_q[0]}})
                     | (bank_rdata[1] & {64{read_select_q[1]}});

    // Capture each load once, in the register that W does not use.
    // A forced cycle can read the same bank again, so a load held in M
    // keeps the data from its first cycle while an older load waits in W.
    assign capture = load_m && !captured_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            captured_q     <= 1'b0;
            load_pointer_q <= 1'b0;
        end else begin
            captured_q <= hold && (captured_q || capture);
            if (!hold && load_m) begin
                load_pointer_q <= !load_pointer_q;
            end
        end
    end

    clock_gate u_first_gate (
        .clk         (clk),
        .enable      (capture && load_pointer_q),
        .test_enable (test_en),
        .gated_clk   (first_clk)
    );

    clock_gate u_second_gate (
        .clk         (clk),
        .enable      (capture && !load_pointer_q),
        .test_enable (test_en),
        .gated_clk   (second_clk)
    );

    always_ff @(posedge first_clk) begin
        load_first_q <= read_data;
    end

    always_ff @(posedge second_clk) begin
        load_second_q <= read_data;
    end

    assign load_data_w = load_pointer_q ? load_second_q : load_first_q;

endmodule
