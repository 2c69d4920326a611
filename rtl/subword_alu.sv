// Subword arithmetic and logic unit

module subword_alu (
    input  logic [63:0] operand_a,
    input  logic [63:0] operand_b,
    input  logic        width_8,
    input  logic        width_16,
    input  logic        width_32,
    input  logic        use_immediate,
    input  logic [4:0]  immediate,
    input  logic        subtract,
    input  logic        saturate,
    input  logic        arithmetic,
    input  logic        select_sum,
    input  logic        select_minimum,
    input  logic        select_maximum,
    input  logic        select_shift_left,
    input  logic        select_shift_right,
    input  logic        select_and,
    input  logic        select_or,
    input  logic        select_xor,
    input  logic        select_pack,
    input  logic        select_unpack,
    input  logic        unpack_high,
    input  logic        select_clamp,
    input  logic        select_count,
    output logic [63:0] result
);

    logic [7:0]  lane_start;
    logic [7:0]  lane_sign;
    logic [7:0]  lane_top;
    logic [63:0] addend;
    logic [71:0] adder_a;
    logic [71:0] adder_b;
    logic [71:0] adder_sum;
    logic [63:0] sum;
    logic [7:0]  top_overflow;
    logic [7:0]  lane_overflow;
    logic [7:0]  lane_less;
    logic [63:0] sum_result;
    logic [63:0] order_result;
    logic [4:0]  amount [8];
    logic [63:0] right_stage [6];
    logic [63:0] left_stage [6];
    logic [63:0] pack_result;
    logic [31:0] unpack_source;
    logic [63:0] unpack_result;
    logic [31:0] thermometer;
    logic [63:0] at_or_above;
    logic [7:0]  byte_violation;
    logic [7:0]  lane_violation;
    logic [63:0] clamp_result;
    logic [3:0]  count_8 [8];
    logic [4:0]  count_16 [4];
    logic [5:0]  count_32 [2];
    logic [63:0] count_result;

    // Mark lane boundaries per byte
    always_comb begin
        for (int j = 0; j < 8; j++) begin
            lane_start[j] = width_8 | (width_16 & (j % 2 == 0)) | (width_32 & (j % 4 == 0));
            lane_top[j] = width_8 | (width_16 & (j % 2 == 1)) | (width_32 & (j % 4 == 3));
            lane_sign[j] = (width_8 & operand_a[8 * j + 7])
                         | (width_16 & operand_a[8 * (j | 1) + 7])
                         | (width_32 & operand_a[8 * (j | 3) + 7]);
        end
    end

    // Build one adder with a separator bit below each byte
    // The separator kills the carry at a lane start and injects the carry-in of a
    // subtraction there, so all widths share one 72-bit carry chain.
    assign addend = subtract ? ~operand_b : operand_b;

    always_comb begin
        for (int j = 0; j < 8; j++) begin
            adder_a[9 * j] = lane_start[j] ? subtract : 1'b1;
            adder_b[9 * j] = lane_start[j] ? subtract : 1'b0;
            adder_a[9 * j + 1 +: 8] = operand_a[8 * j +: 8];
            adder_b[9 * j + 1 +: 8] = addend[8 * j +: 8];
        end
    end

    assign adder_sum = adder_a + adder_b;

    always_comb begin
        for (int j = 0; j < 8; j++) begin
            sum[8 * j +: 8] = adder_sum[9 * j + 1 +: 8];
        end
    end

    // Detect signed overflow at the top of each lane
    always_comb begin
        for (int j = 0; j < 8; j++) begin
            top_overflow[j] = (operand_a[8 * j + 7] ~^ addend[8 * j + 7]) & (sum[8 * j + 7] ^ operand_a[8 * j + 7]);
        end
        for (int j = 0; j < 8; j++) begin
            lane_overflow[j] = (width_8 & top_overflow[j])
                             | (width_16 & top_overflow[j | 1])
                             | (width_32 & top_overflow[j | 3]);
            lane_less[j] = lane_overflow[j] ^ ((width_8 & sum[8 * j + 7])
                                             | (width_16 & sum[8 * (j | 1) + 7])
                                             | (width_32 & sum[8 * (j | 3) + 7]));
        end
    end

    // Saturate the sum
    always_comb begin
        for (int j = 0; j < 8; j++) begin
            if (saturate & lane_overflow[j]) begin
                sum_result[8 * j +: 8] = {lane_top[j] ? lane_sign[j] : ~lane_sign[j], {7{~lane_sign[j]}}};
            end else begin
                sum_result[8 * j +: 8] = sum[8 * j +: 8];
            end
        end
    end

    // Pick the minimum or maximum
    always_comb begin
        for (int j = 0; j < 8; j++) begin
            if (lane_less[j] ^ select_maximum) begin
                order_result[8 * j +: 8] = operand_a[8 * j +: 8];
            end else begin
                order_result[8 * j +: 8] = operand_b[8 * j +: 8];
            end
        end
    end

    // Take the shift amount of each byte from its lane
    always_comb begin
        for (int j = 0; j < 8; j++) begin
            if (use_immediate) begin
                amount[j] = immediate;
            end else begin
                amount[j] = ({5{width_8}} & operand_b[8 * j +: 5])
                          | ({5{width_16}} & operand_b[8 * (j & 6) +: 5])
                          | ({5{width_32}} & operand_b[8 * (j & 4) +: 5]);
            end
            amount[j] = amount[j] & {width_32, width_32 | width_16, 3'b111};
        end
    end

    // Shift right in five levels, filling from the lane sign
    always_comb begin
        right_stage[0] = operand_a;
        for (int k = 0; k < 5; k++) begin
            for (int i = 0; i < 64; i++) begin
                if (amount[i / 8][k]) begin
                    if ((width_8 & ((i % 8) + (1 << k) < 8))
                      | (width_16 & ((i % 16) + (1 << k) < 16))
                      | (width_32 & ((i % 32) + (1 << k) < 32))) begin
                        right_stage[k + 1][i] = right_stage[k][(i + (1 << k)) % 64];
                    end else begin
                        right_stage[k + 1][i] = arithmetic & lane_sign[i / 8];
                    end
                end else begin
                    right_stage[k + 1][i] = right_stage[k][i];
                end
            end
        end
    end

    // Shift left in five levels
    always_comb begin
        left_stage[0] = operand_a;
        for (int k = 0; k < 5; k++) begin
            for (int i = 0; i < 64; i++) begin
                if (amount[i / 8][k]) begin
                    if ((width_8 & ((i % 8) >= (1 << k)))
                      | (width_16 & ((i % 16) >= (1 << k)))
                      | (width_32 & ((i % 32) >= (1 << k)))) begin
                        left_stage[k + 1][i] = left_stage[k][(i + 64 - (1 << k)) % 64];
                    end else begin
                        left_stage[k + 1][i] = 1'b0;
                    end
                end else begin
                    left_stage[k + 1][i] = left_stage[k][i];
                end
            end
        end
    end

    // Narrow the lanes of both operands
    always_comb begin
        if (width_8) begin
            pack_result = {operand_b[55:48], operand_b[39:32], operand_b[23:16], operand_b[7:0],
                           operand_a[55:48], operand_a[39:32], operand_a[23:16], operand_a[7:0]};
        end else begin
            pack_result = {operand_b[47:32], operand_b[15:0], operand_a[47:32], operand_a[15:0]};
        end
    end

    // Widen the lanes of one half
    assign unpack_source = unpack_high ? operand_a[63:32] : operand_a[31:0];

    always_comb begin
        if (width_16) begin
            unpack_result = {{8{unpack_source[31]}}, unpack_source[31:24],
                             {8{unpack_source[23]}}, unpack_source[23:16],
                             {8{unpack_source[15]}}, unpack_source[15:8],
                             {8{unpack_source[7]}}, unpack_source[7:0]};
        end else begin
            unpack_result = {{16{unpack_source[31]}}, unpack_source[31:16],
                             {16{unpack_source[15]}}, unpack_source[15:0]};
        end
    end

    // Clamp each lane to immediate plus one signed bits
    always_comb begin
        for (int t = 0; t < 32; t++) begin
            thermometer[t] = immediate <= 5'(t);
        end
        for (int i = 0; i < 64; i++) begin
            at_or_above[i] = (width_8 & thermometer[i % 8])
                           | (width_16 & thermometer[i % 16])
                           | (width_32 & thermometer[i % 32]);
        end
        for (int j = 0; j < 8; j++) begin
            byte_violation[j] = |(at_or_above[8 * j +: 8] & (operand_a[8 * j +: 8] ^ {8{lane_sign[j]}}));
        end
        for (int j = 0; j < 8; j++) begin
            lane_violation[j] = (width_8 & byte_violation[j])
                              | (width_16 & (|byte_violation[(j & 6) +: 2]))
                              | (width_32 & (|byte_violation[(j & 4) +: 4]));
        end
        for (int i = 0; i < 64; i++) begin
            if (lane_violation[i / 8]) begin
                clamp_result[i] = ~(lane_sign[i / 8] ^ at_or_above[i]);
            end else begin
                clamp_result[i] = operand_a[i];
            end
        end
    end

    // Count leading zeros per byte, then merge upward
    always_comb begin
        for (int j = 0; j < 8; j++) begin
            count_8[j] = 4'd8;
            for (int b = 0; b < 8; b++) begin
                if (operand_a[8 * j + b]) begin
                    count_8[j] = 4'(7 - b);
                end
            end
        end
        for (int h = 0; h < 4; h++) begin
            if (count_8[2 * h + 1][3]) begin
                count_16[h] = 5'd8 + {1'b0, count_8[2 * h]};
            end else begin
                count_16[h] = {1'b0, count_8[2 * h + 1]};
            end
        end
        for (int w = 0; w < 2; w++) begin
            if (count_16[2 * w + 1][4]) begin
                count_32[w] = 6'd16 + {1'b0, count_16[2 * w]};
            end else begin
                count_32[w] = {1'b0, count_16[2 * w + 1]};
            end
        end
        count_result = '0;
        for (int j = 0; j < 8; j++) begin
            if (width_8) begin
                count_result[8 * j +: 4] = count_8[j];
            end
        end
        for (int h = 0; h < 4; h++) begin
            if (width_16) begin
                count_result[16 * h +: 5] = count_16[h];
            end
        end
        for (int w = 0; w < 2; w++) begin
            if (width_32) begin
                count_result[32 * w +: 6] = count_32[w];
            end
        end
    end

    // Select the result
    assign result = ({64{select_sum}} & sum_result)
                  | ({64{select_minimum | select_maximum}} & order_result)
                  | ({64{select_shift_left}} & left_stage[5])
                  | ({64{select_shift_right}} & right_stage[5])
                  | ({64{select_and}} & (operand_a & operand_b))
                  | ({64{select_or}} & (operand_a | operand_b))
                  | ({64{select_xor}} & (operand_a ^ operand_b))
                  | ({64{select_pack}} & pack_result)
                  | ({64{select_unpack}} & unpack_result)
                  | ({64{select_clamp}} & clamp_result)
                  | ({64{select_count}} & count_result);

endmodule
