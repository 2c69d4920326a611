// CORDIC division and square root

module cordic (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_en,
    input  logic        num_write,
    input  logic        den_write,
    input  logic        sqrt_write,
    input  logic [31:0] write_data,
    input  logic        retire_e,
    output logic [20:0] result
);

    localparam logic [1:0] MODE_IDLE = 2'd0;
    localparam logic [1:0] MODE_DIVIDE = 2'd1;
    localparam logic [1:0] MODE_SQRT = 2'd2;

    logic        num_clk;
    logic        operand_clk;
    logic [31:0] dividend_q;
    logic [31:0] remainder_q;
    logic [31:0] divisor_q;
    logic [15:0] quotient_q;
    logic [4:0]  count_q;
    logic [1:0]  mode_q;
    logic        saturated_q;
    logic        start;
    logic        advance;
    logic        operand_enable;
    logic [32:0] minuend;
    logic [32:0] subtrahend;
    logic [32:0] difference;
    logic        result_bit;
    logic [31:0] root_bit;
    logic [31:0] remainder_next;
    logic [31:0] divisor_next;

    assign start = den_write | sqrt_write;
    assign advance = retire_e & (mode_q != MODE_IDLE) & (count_q != 5'd16);
    assign operand_enable = start | advance;

    // Hold the dividend until the next division starts
    clock_gate u_num_gate (
        .clk         (clk),
        .enable      (num_write),
        .test_enable (test_en),
        .gated_clk   (num_clk)
    );

    always_ff @(posedge num_clk) begin
        dividend_q <= write_data;
    end

    // Select the trial subtraction of the running operation
    assign root_bit = 32'h4000_0000 >> {count_q, 1'b0};

    always_comb begin
        if (mode_q == MODE_SQRT) begin
            minuend = {1'b0, remainder_q};
            subtrahend = {1'b0, divisor_q | root_bit};
        end else begin
            minuend = {remainder_q, 1'b0};
            subtrahend = {1'b0, divisor_q};
        end
    end

    assign difference = minuend - subtrahend;
    assign result_bit = ~difference[32];
    assign remainder_next = result_bit ? difference[31:0] : minuend[31:0];

    // Shift the partial root right and insert the accepted bit
    always_comb begin
        if (mode_q == MODE_SQRT) begin
            divisor_next = (divisor_q >> 1) | (result_bit ? root_bit : 32'd0);
        end else begin
            divisor_next = divisor_q;
        end
    end

    // Load the operands on a start and step them on each iteration
    clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (operand_enable),
        .test_enable (test_en),
        .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        if (den_write) begin
            remainder_q <= dividend_q;
            divisor_q <= write_data;
        end else if (sqrt_write) begin
            remainder_q <= write_data;
            divisor_q <= 32'd0;
        end else begin
            remainder_q <= remainder_next;
            divisor_q <= divisor_next;
        end
    end

    // Track the mode, the iteration count and the partial result
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode_q <= MODE_IDLE;
            count_q <= 5'd0;
            saturated_q <= 1'b0;
            quotient_q <= 16'd0;
        end else if (den_write) begin
            mode_q <= MODE_DIVIDE;
            count_q <= 5'd0;
            saturated_q <= dividend_q >= write_data;
            quotient_q <= (dividend_q >= write_data) ? 16'hFFFF : 16'd0;
        end else if (sqrt_write) begin
            mode_q <= MODE_SQRT;
            count_q <= 5'd0;
            saturated_q <= 1'b0;
            quotient_q <= 16'd0;
        end else if (advance) begin
            count_q <= count_q + 5'd1;
            if (!saturated_q) begin
                quotient_q[4'd15 - count_q[3:0]] <= result_bit;
            end
        end
    end

    assign result = {count_q, quotient_q};

endmodule
