// Scalar ALU and branch compare

module scalar_alu (
    input  logic [31:0] operand_a,
    input  logic [31:0] operand_b,
    input  logic [3:0]  operation,
    input  logic [2:0]  condition,
    output logic [31:0] sum,
    output logic [31:0] result,
    output logic        condition_true
);

    logic        subtract;
    logic        less_signed;
    logic        less_unsigned;
    logic        equal;
    logic [4:0]  shift_amount;
    logic [31:0] shift_right;

    // Add or subtract
    assign subtract = operation[3];
    assign sum      = subtract ? (operand_a - operand_b) : (operand_a + operand_b);

    // Compare
    assign less_unsigned = (operand_a < operand_b);
    assign less_signed   = ($signed(operand_a) < $signed(operand_b));
    assign equal         = (operand_a == operand_b);

    // Shift
    assign shift_amount = operand_b[4:0];
    assign shift_right  = operation[3] ? 32'($signed(operand_a) >>> shift_amount) : (operand_a >> shift_amount);

    // Select the result
    always_comb begin
        case (operation[2:0])
            3'b000:  result = sum;
            3'b001:  result = operand_a << shift_amount;
            3'b010:  result = {31'd0, less_signed};
            3'b011:  result = {31'd0, less_unsigned};
            3'b100:  result = operand_a ^ operand_b;
            3'b101:  result = shift_right;
            3'b110:  result = operand_a | operand_b;
            default: result = operand_a & operand_b;
        endcase
    end

    // Evaluate the branch condition
    always_comb begin
        case (condition)
            3'b000:  condition_true = equal;
            3'b001:  condition_true = !equal;
            3'b100:  condition_true = less_signed;
            3'b101:  condition_true = !less_signed;
            3'b110:  condition_true = less_unsigned;
            default: condition_true = !less_unsigned;
        endcase
    end

endmodule
