// Instruction fetch

module fetch (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_en,

    input  logic        fetch_start,
    input  logic [9:0]  start_bundle,
    input  logic        fetch_active,
    input  logic        redirect,
    input  logic [9:0]  redirect_bundle,
    input  logic        redirect_possible,
    input  logic        fetch_advance,
    input  logic        decode_ready,
    input  logic        decode_clear,
    output logic [63:0] bundle_d,
    output logic [9:0]  pc_d,
    output logic        valid_d,

    input  logic        host_imem_enable,
    input  logic        host_imem_write,
    input  logic [9:0]  host_imem_bundle,
    input  logic [63:0] host_imem_wdata,
    input  logic [63:0] host_imem_wmask,
    output logic [63:0] host_imem_rdata
);

    logic        fetch_enable;
    logic [9:0]  next_bundle;
    logic [9:0]  sequential_bundle;
    logic [9:0]  fetch_pc_q;
    logic        fetch_valid_q;
    logic        read_bank_q;
    logic        access_enable;
    logic [9:0]  access_bundle;
    logic [1:0]  fetch_bank;
    logic [1:0]  bank_enable;
    logic [63:0] bank_rdata [2];
    logic [63:0] read_data;
    logic        bundle_clk;
    logic [63:0] bundle_q;
    logic [9:0]  pc_d_q;
    logic        valid_d_q;

    // Select the next bundle address
    assign fetch_enable = fetch_start || fetch_active;

    always_comb begin
        if (fetch_start) begin
            sequential_bundle = start_bundle;
        end else if (fetch_advance) begin
            sequential_bundle = fetch_pc_q + 10'd1;
        end else begin
            sequential_bundle = fetch_pc_q;
        end
    end

    assign next_bundle = redirect ? redirect_bundle : sequential_bundle;

    always_ff @(posedge clk) begin
        if (fetch_enable) begin
            fetch_pc_q <= next_bundle;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid_q <= 1'b0;
        end else begin
            fetch_valid_q <= fetch_enable;
        end
    end

    // Drive the banks, the host only while the core is halted
    assign access_enable = fetch_enable || host_imem_enable;
    assign access_bundle = host_imem_enable ? host_imem_bundle : next_bundle;

    // Enable both banks while a branch or jump is in E, so the enables
    // wait for no branch decision. The address alone carries the redirect.
    assign fetch_bank[0] = fetch_enable && (redirect_possible || !sequential_bundle[9]);
    assign fetch_bank[1] = fetch_enable && (redirect_possible || sequential_bundle[9]);

    assign bank_enable[0] = host_imem_enable ? !host_imem_bundle[9] : fetch_bank[0];
    assign bank_enable[1] = host_imem_enable ? host_imem_bundle[9] : fetch_bank[1];

    sram_512x64 u_imem_bank0 (
        .clk    (clk),
        .enable (bank_enable[0]),
        .write  (host_imem_enable && host_imem_write),
        .addr   (access_bundle[8:0]),
        .wdata  (host_imem_wdata),
        .wmask  (host_imem_wmask),
        .rdata  (bank_rdata[0])
    );

    sram_512x64 u_imem_bank1 (
        .clk    (clk),
        .enable (bank_enable[1]),
        .write  (host_imem_enable && host_imem_write),
        .addr   (access_bundle[8:0]),
        .wdata  (host_imem_wdata),
        .wmask  (host_imem_wmask),
        .rdata  (bank_rdata[1])
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_bank_q <= 1'b0;
        end else if (access_enable) begin
            read_bank_q <= access_bundle[9];
        end
    end

    // Select the bank that was read
    assign read_data       = read_bank_q ? bank_rdata[1] : bank_rdata[0];
    assign host_imem_rdata = read_data;

    // Load the bundle register
    clock_gate u_bundle_gate (
        .clk         (clk),
        .enable      (decode_ready),
        .test_enable (test_en),
        .gated_clk   (bundle_clk)
    );

    always_ff @(posedge bundle_clk) begin
        bundle_q <= read_data;
    end

    always_ff @(posedge clk) begin
        if (decode_ready) begin
            pc_d_q <= fetch_pc_q;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_d_q <= 1'b0;
        end else if (decode_clear) begin
            valid_d_q <= 1'b0;
        end else if (decode_ready) begin
            valid_d_q <= fetch_valid_q;
        end
    end

    assign bundle_d = bundle_q;
    assign pc_d     = pc_d_q;
    assign valid_d  = valid_d_q;

endmodule
