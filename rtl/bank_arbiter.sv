// Data bank arbiter

module bank_arbiter (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [1:0] core_bank_busy,
    input  logic       host_request,
    input  logic       host_bank,
    input  logic       dma_request,
    input  logic       dma_bank,
    output logic       host_grant,
    output logic       dma_grant,
    output logic       hold
);

    localparam logic [7:0] WAIT_LIMIT = 8'd255;

    logic [7:0] host_wait_q;
    logic [7:0] dma_wait_q;
    logic       host_force_q;
    logic       dma_force_q;
    logic       same_bank;
    logic       host_bank_free;
    logic       dma_bank_free;

    assign same_bank      = (host_bank == dma_bank);
    assign host_bank_free = !core_bank_busy[host_bank];
    assign dma_bank_free  = !core_bank_busy[dma_bank];

    // Grant forced requesters first, then the host, then the DMA
    assign host_grant = host_request
                     && (host_force_q || (host_bank_free && !(dma_force_q && same_bank)));
    assign dma_grant  = dma_request
                     && ((dma_force_q && !(host_force_q && same_bank))
                         || (dma_bank_free && !(host_grant && same_bank)));

    // Freeze the pipeline in a forced cycle
    assign hold = host_force_q || dma_force_q;

    // Count waiting cycles and force after 256
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_wait_q  <= 8'd0;
            host_force_q <= 1'b0;
        end else begin
            host_force_q <= host_request && !host_grant && (host_wait_q == WAIT_LIMIT);
            if (!host_request || host_grant) begin
                host_wait_q <= 8'd0;
            end else if (host_wait_q != WAIT_LIMIT) begin
                host_wait_q <= host_wait_q + 8'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dma_wait_q  <= 8'd0;
            dma_force_q <= 1'b0;
        end else begin
            dma_force_q <= dma_request && !dma_grant && (dma_wait_q == WAIT_LIMIT);
            if (!dma_request || dma_grant) begin
                dma_wait_q <= 8'd0;
            end else if (dma_wait_q != WAIT_LIMIT) begin
                dma_wait_q <= dma_wait_q + 8'd1;
            end
        end
    end

endmodule
