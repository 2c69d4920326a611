// Scalar slot decode

module scalar_decode (
    input  logic [31:0] instruction,
    output logic        illegal,
    output logic        ebreak,
    output logic        uses_rs1,
    output logic        uses_rs2,
    output logic [3:0]  rs1,
    output logic [3:0]  rs2,
    output logic        writes_dest,
    output logic [3:0]  dest,
    output logic        operand_a_pc,
    output logic        operand_a_zero,
    output logic        operand_b_immediate,
    output logic [31:0] immediate,
    output logic [3:0]  alu_operation,
    output logic        branch,
    output logic        jump_direct,
    output logic        jump_register,
    output logic        load,
    output logic        store,
    output logic [1:0]  access_size,
    output logic        load_unsigned,
    output logic        vector_load,
    output logic        vector_store,
    output logic        post_increment,
    output logic        mask_select
);

    // Opcodes
    localparam logic [6:0] OPCODE_LOAD     = 7'b0000011;
    localparam logic [6:0] OPCODE_CUSTOM0  = 7'b0001011;
    localparam logic [6:0] OPCODE_MISC_MEM = 7'b0001111;
    localparam logic [6:0] OPCODE_OP_IMM   = 7'b0010011;
    localparam logic [6:0] OPCODE_AUIPC    = 7'b0010111;
    localparam logic [6:0] OPCODE_STORE    = 7'b0100011;
    localparam logic [6:0] OPCODE_OP       = 7'b0110011;
    localparam logic [6:0] OPCODE_LUI      = 7'b0110111;
    localparam logic [6:0] OPCODE_BRANCH   = 7'b1100011;
    localparam logic [6:0] OPCODE_JALR     = 7'b1100111;
    localparam logic [6:0] OPCODE_JAL      = 7'b1101111;
    localparam logic [6:0] OPCODE_SYSTEM   = 7'b1110011;

    localparam logic [31:0] EBREAK_WORD = 32'h00100073;

    logic [6:0] opcode;
    logic [2:0] funct3;
    logic [6:0] funct7;
    logic [4:0] rd_field;
    logic [4:0] rs1_field;
    logic [4:0] rs2_field;

    logic [31:0] immediate_i;
    logic [31:0] immediate_s;
    logic [31:0] immediate_b;
    logic [31:0] immediate_u;
    logic [31:0] immediate_j;

    logic encoding_valid;
    logic uses_rd;
    logic shift_immediate;

    // Split the fields
    assign opcode    = instruction[6:0];
    assign rd_field  = instruction[11:7];
    assign funct3    = instruction[14:12];
    assign rs1_field = instruction[19:15];
    assign rs2_field = instruction[24:20];
    assign funct7    = instruction[31:25];

    assign rs1 = rs1_field[3:0];
    assign rs2 = rs2_field[3:0];

    // Form the immediates
    assign immediate_i = {{20{instruction[31]}}, instruction[31:20]};
    assign immediate_s = {{20{instruction[31]}}, instruction[31:25], instruction[11:7]};
    assign immediate_b = {{19{instruction[31]}}, instruction[31], instruction[7], instruction[30:25], instruction[11:8], 1'b0};
    assign immediate_u = {instruction[31:12], 12'h000};
    assign immediate_j = {{11{instruction[31]}}, instruction[31], instruction[19:12], instruction[20], instruction[30:21], 1'b0};

    assign shift_immediate = (funct3 == 3'b001) || (funct3 == 3'b101);

    // Decode the opcode
    always_comb begin
        encoding_valid      = 1'b0;
        ebreak              = 1'b0;
        uses_rs1            = 1'b0;
        uses_rs2            = 1'b0;
        uses_rd             = 1'b0;
        operand_a_pc        = 1'b0;
        operand_a_zero      = 1'b0;
        operand_b_immediate = 1'b1;
        immediate           = immediate_i;
        alu_operation       = 4'b0000;
        branch              = 1'b0;
        jump_direct         = 1'b0;
        jump_register       = 1'b0;
        load                = 1'b0;
        store               = 1'b0;
        access_size         = funct3[1:0];
        load_unsigned       = funct3[2];
        vector_load         = 1'b0;
        vector_store        = 1'b0;
        post_increment      = 1'b0;
        mask_select         = funct3[1];

        case (opcode)
            OPCODE_LUI: begin
                encoding_valid = 1'b1;
                uses_rd        = 1'b1;
                operand_a_zero = 1'b1;
                immediate      = immediate_u;
            end

            OPCODE_AUIPC: begin
                encoding_valid = 1'b1;
                uses_rd        = 1'b1;
                operand_a_pc   = 1'b1;
                immediate      = immediate_u;
            end

            OPCODE_JAL: begin
                encoding_valid = 1'b1;
                uses_rd        = 1'b1;
                jump_direct    = 1'b1;
                immediate      = immediate_j;
            end

            OPCODE_JALR: begin
                encoding_valid = (funct3 == 3'b000);
                uses_rd        = 1'b1;
                uses_rs1       = 1'b1;
                jump_register  = 1'b1;
            end

            OPCODE_BRANCH: begin
                encoding_valid      = (funct3 != 3'b010) && (funct3 != 3'b011);
                uses_rs1            = 1'b1;
                uses_rs2            = 1'b1;
                operand_b_immediate = 1'b0;
                branch              = 1'b1;
                immediate           = immediate_b;
            end

            OPCODE_LOAD: begin
                encoding_valid = (funct3 != 3'b011) && (funct3 != 3'b110) && (funct3 != 3'b111);
                uses_rd        = 1'b1;
                uses_rs1       = 1'b1;
                load           = 1'b1;
            end

            OPCODE_STORE: begin
                encoding_valid = (funct3[2] == 1'b0) && (funct3[1:0] != 2'b11);
                uses_rs1       = 1'b1;
                uses_rs2       = 1'b1;
                store          = 1'b1;
                immediate      = immediate_s;
            end

            OPCODE_OP_IMM: begin
                encoding_valid = !shift_immediate || (funct7 == 7'b0000000) || ((funct7 == 7'b0100000) && (funct3 == 3'b101));
                uses_rd        = 1'b1;
                uses_rs1       = 1'b1;
                alu_operation  = {funct7[5] && (funct3 == 3'b101), funct3};
            end

            OPCODE_OP: begin
                encoding_valid      = (funct7 == 7'b0000000) || ((funct7 == 7'b0100000) && ((funct3 == 3'b000) || (funct3 == 3'b101)));
                uses_rd             = 1'b1;
                uses_rs1            = 1'b1;
                uses_rs2            = 1'b1;
                operand_b_immediate = 1'b0;
                alu_operation       = {funct7[5], funct3};
            end

            OPCODE_MISC_MEM: begin
                encoding_valid = (funct3 == 3'b000) || (funct3 == 3'b001);
            end

            OPCODE_SYSTEM: begin
                encoding_valid = (instruction == EBREAK_WORD);
                ebreak         = (instruction == EBREAK_WORD);
            end

            OPCODE_CUSTOM0: begin
                encoding_valid = (funct3[1:0] != 2'b11);
                uses_rs1       = 1'b1;
                uses_rd        = (funct3[1:0] != 2'b00);
                vector_load    = !funct3[2];
                vector_store   = funct3[2];
                post_increment = (funct3[1:0] != 2'b00);
                access_size    = 2'b11;
                load_unsigned  = 1'b0;
                if (funct3[2]) begin
                    immediate = immediate_s;
                end
            end

            default: begin
                encoding_valid = 1'b0;
            end
        endcase
    end

    // Check the register specifiers
    assign illegal = !encoding_valid
                   || (uses_rs1 && rs1_field[4])
                   || (uses_rs2 && rs2_field[4])
                   || (uses_rd && !vector_load && !vector_store && rd_field[4]);

    // Select the destination
    assign dest        = (vector_load || vector_store) ? rs1_field[3:0] : rd_field[3:0];
    assign writes_dest = uses_rd && (dest != 4'd0);

endmodule
