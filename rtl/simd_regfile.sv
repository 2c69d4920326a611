// SIMD register file

module simd_regfile #(
    parameter int NUM_SIMD_REGS = 12
) (
    input  logic        clk,
    input  logic        test_en,
    input  logic [4:0]  read_a_index,
    output logic [63:0] read_a_data,
    input  logic [4:0]  read_b_index,
    output logic [63:0] read_b_data,
    input  logic [4:0]  read_store_index,
    output logic [63:0] read_store_data,
    input  logic        result_write,
    input  logic [4:0]  result_index,
    input  logic [63:0] result_data,
    input  logic        load_write,
    input  logic [4:0]  load_index,
    input  logic [63:0] load_data
);

    logic [63:0]              entry_value [NUM_SIMD_REGS];
    logic [NUM_SIMD_REGS-1:0] result_hit;
    logic [NUM_SIMD_REGS-1:0] load_hit;
    logic [NUM_SIMD_REGS-1:0] entry_clock;

    // Read three ports
    always_comb begin
        read_a_data = '0;
        read_b_data = '0;
        read_store_data = '0;
        for (int k = 0; k < NUM_SIMD_REGS; k++) begin
            read_a_data = read_a_data | (entry_value[k] & {64{read_a_index == 5'(k)}});
            read_b_data = read_b_data | (entry_value[k] & {64{read_b_index == 5'(k)}});
            read_store_data = read_store_data | (entry_value[k] & {64{read_store_index == 5'(k)}});
        end
    end

    // Write each entry through its own clock gate
    // A SIMD result and a load to one entry in the same cycle come from different
    // bundles, and the result belongs to the younger one, so it is taken. Each
    // entry is a register of its own block, because an array of entries on
    // separate gated clocks reads as a memory with one write clock per entry.
    for (genvar k = 0; k < NUM_SIMD_REGS; k++) begin : gen_entry
        logic [63:0] entry_q;

        assign result_hit[k] = result_write & (result_index == 5'(k));
        assign load_hit[k] = load_write & (load_index == 5'(k));

        clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (result_hit[k] | load_hit[k]),
            .test_enable (test_en),
            .gated_clk   (entry_clock[k])
        );

        always_ff @(posedge entry_clock[k]) begin
            entry_q <= result_hit[k] ? result_data : load_data;
        end

        assign entry_value[k] = entry_q;
    end

endmodule
