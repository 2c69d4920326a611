// Receiver stream port and buffer

module rcv_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_en,

    // Stream
    output logic [15:0] rcv_data,
    output logic        rcv_valid,
    input  logic        rcv_ready,

    // DMA end of the queue
    input  logic        write_request,
    input  logic        write_half,
    input  logic [31:0] write_data,
    output logic        write_grant,
    input  logic        push,
    output logic [9:0]  level
);

    logic [9:0]  write_pointer_q;
    logic [9:0]  fetch_pointer_q;
    logic        sram_enable_q;
    logic        sram_write_q;
    logic [7:0]  sram_address_q;
    logic [31:0] sram_wdata_q;
    logic [31:0] sram_rdata;
    logic        fetch;
    logic        fetch_issued_q;
    logic        fetch_valid_q;
    logic        fetch_captured_q;
    logic        capture_clk;
    logic [31:0] capture_q;
    logic [1:0]  tail_q;
    logic [2:0]  head_q;
    logic [3:0]  count_q;
    logic [3:0]  available;
    logic [4:0]  reserved;
    logic [2:0]  head;
    logic [15:0] next_sample;
    logic [3:0]  entry_enable;
    logic [3:0]  entry_clk;
    logic [31:0] entry [4];
    logic        load;
    logic        loaded_q;
    logic        valid_q;
    logic [15:0] data_q;

    assign level = write_pointer_q - fetch_pointer_q;

    // Fetch a word ahead while the prefetch queue has room for it
    assign available = count_q - {3'd0, loaded_q};
    assign reserved = {1'b0, available} + {2'd0, fetch_issued_q, 1'b0} + {2'd0, fetch_valid_q, 1'b0}
                    + {2'd0, fetch_captured_q, 1'b0};
    assign fetch = (level >= 10'd2) & (reserved <= 5'd6);
    assign write_grant = write_request & ~fetch;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer_q <= 10'd0;
            fetch_pointer_q <= 10'd0;
            sram_enable_q <= 1'b0;
            fetch_issued_q <= 1'b0;
            fetch_valid_q <= 1'b0;
            fetch_captured_q <= 1'b0;
        end else begin
            if (push) begin
                write_pointer_q <= write_pointer_q + 10'd4;
            end
            if (fetch) begin
                fetch_pointer_q <= fetch_pointer_q + 10'd2;
            end
            sram_enable_q <= fetch | write_request;
            fetch_issued_q <= fetch;
            fetch_valid_q <= fetch_issued_q;
            fetch_captured_q <= fetch_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        sram_write_q <= ~fetch;
        if (fetch) begin
            sram_address_q <= fetch_pointer_q[8:1];
        end else begin
            sram_address_q <= {write_pointer_q[8:2], write_half};
        end
        sram_wdata_q <= write_data;
    end

    sram_256x32 u_rcv_buffer (
        .clk   (clk),
        .enable(sram_enable_q),
        .write (sram_write_q),
        .addr  (sram_address_q),
        .wdata (sram_wdata_q),
        .wmask ({32{1'b1}}),
        .rdata (sram_rdata)
    );

    // Capture the read data beside the macro's output pins, so that only this register's wires
    // share the read cycle with the macro's clock-to-output; the queue takes the word one cycle later
    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (fetch_valid_q),
        .test_enable (test_en),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        capture_q <= sram_rdata;
    end

    // Fill the prefetch queue, one word per entry
    always_comb begin
        entry_enable = 4'd0;
        entry_enable[tail_q] = fetch_captured_q;
    end

    for (genvar i = 0; i < 4; i++) begin : g_entry
        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (entry_enable[i]),
            .test_enable (test_en),
            .gated_clk   (entry_clk[i])
        );

        logic [31:0] word_q;

        always_ff @(posedge entry_clk[i]) begin
            word_q <= capture_q;
        end

        assign entry[i] = word_q;
    end

    // Account for the sample loaded into the output at the last edge
    assign head = head_q + {2'd0, loaded_q};
    assign next_sample = head[0] ? entry[head[2:1]][31:16] : entry[head[2:1]][15:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_q <= 2'd0;
            head_q <= 3'd0;
            count_q <= 4'd0;
        end else begin
            if (fetch_captured_q) begin
                tail_q <= tail_q + 2'd1;
            end
            head_q <= head;
            count_q <= available + {2'd0, fetch_captured_q, 1'b0};
        end
    end

    // Reload the output registers whenever the receiver takes a sample
    assign load = ~valid_q | rcv_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            data_q <= 16'd0;
            loaded_q <= 1'b0;
        end else begin
            loaded_q <= load & (available != 4'd0);
            if (load) begin
                valid_q <= available != 4'd0;
            end
            if (load && available != 4'd0) begin
                data_q <= next_sample;
            end
        end
    end

    assign rcv_valid = valid_q;
    assign rcv_data = data_q;

endmodule
