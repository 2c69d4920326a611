// Load alignment

module load_align (
    input  logic [63:0] load_data,
    input  logic [31:0] register_data,
    input  logic        register_select,
    input  logic [2:0]  offset,
    input  logic [1:0]  size,
    input  logic        load_unsigned,
    output logic [31:0] result
);

    logic [31:0] word;
    logic [15:0] half;
    logic [7:0]  byte_value;

    // Select the word
    always_comb begin
        if (register_select) begin
            word = register_data;
        end else if (offset[2]) begin
            word = load_data[63:32];
        end else begin
            word = load_data[31:0];
        end
    end

    // Select the half and the byte
    assign half       = offset[1] ? word[31:16] : word[15:0];
    assign byte_value = offset[0] ? half[15:8] : half[7:0];

    // Extend to 32 bits
    always_comb begin
        case (size)
            2'b00:   result = {{24{byte_value[7] && !load_unsigned}}, byte_value};
            2'b01:   result = {{16{half[15] && !load_unsigned}}, half};
            default: result = word;
        endcase
    end

endmodule
