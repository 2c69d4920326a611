// Core reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic reset_n,
    input  logic test_mode,
    output logic rst_n
);

    logic synchronized_n;

    // Pass assertion and release through two plain flops
    sync_2ff u_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (reset_n),
        .q     (synchronized_n)
    );

    // Bypass the synchronizer in test mode
    assign rst_n = test_mode ? reset_n : synchronized_n;

endmodule
