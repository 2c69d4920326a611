// Multiply array and accumulators

module multiply_array (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_en,
    input  logic [63:0] operand_a,
    input  logic [63:0] operand_b,
    input  logic        capture_e,
    input  logic        complex_e,
    input  logic        twiddle_high_e,
    input  logic        write_accumulators_e,
    input  logic        update_m,
    input  logic        accumulate_m,
    output logic [63:0] complex_result_m,
    output logic [63:0] accumulators
);

    localparam int ROWS = 18;
    localparam int WIDTH = 41;
    localparam logic [WIDTH-1:0] SIGN_CORRECTION = -(WIDTH'(41'h155_5400_0000));

    function automatic int rows_at_level(input int stage);
        int count;
        count = ROWS;
        for (int l = 0; l < stage; l++) begin
            count = 2 * (count / 3) + count % 3;
        end
        return count;
    endfunction

    logic [31:0]       twiddle;
    logic [23:0]       multiplicand [4];
    logic [15:0]       multiplier [4];
    logic [3:0]        negate;
    logic [25:0]       partial [4][8];
    logic [7:0]        partial_negative [4];
    logic [WIDTH-1:0]  row [2][ROWS];
    logic [WIDTH-1:0]  level [2][7][ROWS];
    logic              product_clock;
    logic [WIDTH-1:0]  product_sum_q [2];
    logic [WIDTH-3:0]  product_carry_q [2];
    logic              accumulator_clock;
    logic [31:0]       acc0_q;
    logic [31:0]       acc1_q;
    logic [31:0]       accumulator [2];
    logic [WIDTH-1:0]  total [2];
    logic [31:0]       accumulator_next [2];

    // Route operands to the four multipliers
    // Complex mode pairs (ar, wr) and (ai, -wi) in lane 0 for the real part, and
    // (ar, wi) and (ai, wr) in lane 1 for the imaginary part.
    assign twiddle = twiddle_high_e ? operand_b[63:32] : operand_b[31:0];

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            if (complex_e) begin
                multiplicand[m] = (m % 2 == 0) ? operand_a[23:0] : operand_a[55:32];
                multiplier[m] = (m == 0 || m == 3) ? twiddle[15:0] : twiddle[31:16];
            end else begin
                multiplicand[m] = {{8{operand_a[16 * m + 15]}}, operand_a[16 * m +: 16]};
                multiplier[m] = operand_b[16 * m +: 16] & {16{~write_accumulators_e}};
            end
        end
        negate = {2'b00, complex_e, 1'b0};
    end

    // Form radix-4 Booth partial products
    always_comb begin
        for (int m = 0; m < 4; m++) begin
            for (int j = 0; j < 8; j++) begin
                logic [2:0]  digit;
                logic        one;
                logic        two;
                logic [25:0] magnitude;
                digit = (j == 0) ? {multiplier[m][1:0], 1'b0} : multiplier[m][2 * j - 1 +: 3];
                one = digit[1] ^ digit[0];
                two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
                magnitude = ({26{one}} & {{2{multiplicand[m][23]}}, multiplicand[m]})
                          | ({26{two}} & {multiplicand[m][23], multiplicand[m], 1'b0});
                partial_negative[m][j] = digit[2] ^ negate[m];
                partial[m][j] = magnitude ^ {26{partial_negative[m][j]}};
            end
        end
    end

    // Arrange the rows of each lane
    // Each partial product has its sign bit inverted, and one constant row cancels
    // the inversions, so no row needs sign extension. The +1 of a negative partial
    // product goes into the free low bits of the next row. The rounding constant of
    // the complex multiply is split into two 2^13 bits to share rows with them.
    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            for (int half = 0; half < 2; half++) begin
                for (int j = 0; j < 8; j++) begin
                    logic [WIDTH-1:0] bits;
                    bits = WIDTH'({~partial[2 * lane + half][j][25], partial[2 * lane + half][j][24:0]}) << (2 * j);
                    if (j > 0) begin
                        bits[2 * j - 2] = partial_negative[2 * lane + half][j - 1];
                    end
                    row[lane][8 * half + j] = bits;
                end
            end
            if (write_accumulators_e) begin
                row[lane][16] = {{(WIDTH - 32){operand_a[32 * lane + 31]}}, operand_a[32 * lane +: 32]};
            end else begin
                row[lane][16] = (WIDTH'(partial_negative[2 * lane][7]) << 14) | (WIDTH'(complex_e) << 13);
            end
            row[lane][17] = SIGN_CORRECTION | (WIDTH'(partial_negative[2 * lane + 1][7]) << 14) | (WIDTH'(complex_e) << 13);
        end
    end

    // Compress each lane to carry-save form
    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            level[lane][0] = row[lane];
            for (int l = 0; l < 6; l++) begin
                for (int r = 0; r < ROWS; r++) begin
                    level[lane][l + 1][r] = '0;
                end
                for (int g = 0; g < rows_at_level(l) / 3; g++) begin
                    level[lane][l + 1][2 * g] = level[lane][l][3 * g] ^ level[lane][l][3 * g + 1] ^ level[lane][l][3 * g + 2];
                    level[lane][l + 1][2 * g + 1] = ((level[lane][l][3 * g] & level[lane][l][3 * g + 1])
                                                  | (level[lane][l][3 * g] & level[lane][l][3 * g + 2])
                                                  | (level[lane][l][3 * g + 1] & level[lane][l][3 * g + 2])) << 1;
                end
                for (int r = 3 * (rows_at_level(l) / 3); r < rows_at_level(l); r++) begin
                    level[lane][l + 1][r - rows_at_level(l) / 3] = level[lane][l][r];
                end
            end
        end
    end

    // Register the products at the end of E
    // The two lowest carry bits are always zero and are not stored.
    clock_gate u_product_gate (
        .clk         (clk),
        .enable      (capture_e),
        .test_enable (test_en),
        .gated_clk   (product_clock)
    );

    always_ff @(posedge product_clock) begin
        for (int lane = 0; lane < 2; lane++) begin
            product_sum_q[lane] <= level[lane][6][0];
            product_carry_q[lane] <= level[lane][6][1][WIDTH-1:2];
        end
    end

    // Add the accumulators and saturate in M
    assign accumulator[0] = acc0_q;
    assign accumulator[1] = acc1_q;

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            logic [WIDTH-1:0] addend;
            logic [WIDTH-1:0] partial_sum;
            logic [WIDTH-1:0] partial_carry;
            logic [WIDTH-1:0] carry;
            addend = {{(WIDTH - 32){accumulator[lane][31]}}, accumulator[lane]} & {WIDTH{accumulate_m}};
            carry = {product_carry_q[lane], 2'b00};
            partial_sum = addend ^ product_sum_q[lane] ^ carry;
            partial_carry = ((addend & product_sum_q[lane]) | (addend & carry) | (product_sum_q[lane] & carry)) << 1;
            total[lane] = partial_sum + partial_carry;
            if ((&total[lane][WIDTH-1:31]) | ~(|total[lane][WIDTH-1:31])) begin
                accumulator_next[lane] = total[lane][31:0];
            end else begin
                accumulator_next[lane] = {total[lane][WIDTH-1], {31{~total[lane][WIDTH-1]}}};
            end
            complex_result_m[32 * lane +: 32] = {{6{total[lane][WIDTH-1]}}, total[lane][WIDTH-1:15]};
        end
    end

    clock_gate u_accumulator_gate (
        .clk         (clk),
        .enable      (update_m),
        .test_enable (test_en),
        .gated_clk   (accumulator_clock)
    );

    always_ff @(posedge accumulator_clock or negedge rst_n) begin
        if (!rst_n) begin
            acc0_q <= '0;
            acc1_q <= '0;
        end else begin
            acc0_q <= accumulator_next[0];
            acc1_q <= accumulator_next[1];
        end
    end

    assign accumulators = {acc1_q, acc0_q};

endmodule
