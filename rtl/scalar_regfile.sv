// Scalar register file

module scalar_regfile (
    input  logic        clk,
    input  logic        test_en,
    input  logic [3:0]  read_index_a,
    input  logic [3:0]  read_index_b,
    output logic [31:0] read_data_a,
    output logic [31:0] read_data_b,
    input  logic        write_enable,
    input  logic [3:0]  write_index,
    input  logic [31:0] write_data
);

    logic [31:0] entry_value [16];
    logic [15:1] entry_enable;
    logic [15:1] entry_clk;

    // Tie x0 to zero
    assign entry_value[0] = 32'd0;

    // Write one entry per gated clock
    for (genvar k = 1; k < 16; k++) begin : g_entry
        logic [31:0] entry_q;

        assign entry_enable[k] = write_enable && (write_index == 4'(k));

        clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_enable[k]),
            .test_enable (test_en),
            .gated_clk   (entry_clk[k])
        );

        always_ff @(posedge entry_clk[k]) begin
            entry_q <= write_data;
        end

        assign entry_value[k] = entry_q;
    end

    // Read with write-through
    always_comb begin
        if (write_enable && (write_index == read_index_a) && (read_index_a != 4'd0)) begin
            read_data_a = write_data;
        end else begin
            read_data_a = entry_value[read_index_a];
        end
    end

    always_comb begin
        if (write_enable && (write_index == read_index_b) && (read_index_b != 4'd0)) begin
            read_data_b = write_data;
        end else begin
            read_data_b = entry_value[read_index_b];
        end
    end

endmodule
