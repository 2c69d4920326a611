// Hogback-DSP core top level

module dsp_core #(
    parameter int NUM_SIMD_REGS = 12
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic [15:0] mic_data,
    input  logic        mic_valid,
    output logic        mic_ready,
    output logic [15:0] rcv_data,
    output logic        rcv_valid,
    input  logic        rcv_ready,
    input  logic        fabric_clk,
    input  logic        fabric_rst_n,
    input  logic        hsel,
    input  logic [15:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,
    output logic        irq,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    logic        test_en;
    logic        rst_n;

    logic        ctrl_start;
    logic        ctrl_halt;
    logic        ctrl_pc_write;
    logic [9:0]  ctrl_pc_bundle;
    logic        status_running;
    logic        status_halt_ebreak;
    logic        status_halt_illegal;
    logic        status_halt_host;
    logic [9:0]  status_pc_bundle;
    logic        creg_write;
    logic [7:0]  creg_offset;
    logic [31:0] creg_wdata;
    logic [31:0] creg_rdata;
    logic [15:0] mask0;
    logic [15:0] mask1;
    logic        retire_e;
    logic        retire_simd_e;

    logic        host_imem_enable;
    logic        host_imem_write;
    logic [9:0]  host_imem_bundle;
    logic [63:0] host_imem_wdata;
    logic [63:0] host_imem_wmask;
    logic [63:0] host_imem_rdata;
    logic        host_reg_enable;
    logic        host_reg_write;
    logic        host_reg_simd;
    logic [4:0]  host_reg_index;
    logic        host_reg_high;
    logic [31:0] host_reg_wdata;
    logic [31:0] host_reg_rdata;
    logic        host_dmem_request;
    logic        host_dmem_write;
    logic [9:0]  host_dmem_word;
    logic [63:0] host_dmem_wdata;
    logic [63:0] host_dmem_wmask;
    logic        host_dmem_grant;
    logic [63:0] host_dmem_rdata;
    logic        dma_dmem_request;
    logic        dma_dmem_write;
    logic [9:0]  dma_dmem_word;
    logic [63:0] dma_dmem_wdata;
    logic [63:0] dma_dmem_wmask;
    logic        dma_dmem_grant;
    logic [63:0] dma_dmem_rdata;

    logic        host_creg_write;
    logic [7:0]  host_creg_offset;
    logic [31:0] host_creg_wdata;
    logic [31:0] host_creg_rdata;
    logic [31:0] register_write_data;
    logic        cordic_num_write;
    logic        cordic_den_write;
    logic        cordic_sqrt_write;
    logic [20:0] cordic_result;
    logic        mic_address_write;
    logic        mic_count_write;
    logic        rcv_address_write;
    logic        rcv_count_write;
    logic [9:0]  mic_word;
    logic [15:0] mic_count;
    logic [9:0]  rcv_word;
    logic [15:0] rcv_count;
    logic [9:0]  mic_level;
    logic [9:0]  rcv_level;
    logic        mic_read_request;
    logic        mic_read_half;
    logic        mic_read_grant;
    logic        mic_read_valid;
    logic [31:0] mic_read_data;
    logic        mic_pop;
    logic        rcv_write_request;
    logic        rcv_write_half;
    logic [31:0] rcv_write_data;
    logic        rcv_write_grant;
    logic        rcv_push;
    logic        irq_halt_ebreak;
    logic        irq_halt_illegal;
    logic        irq_program;

    logic        bridge_request;
    logic [2:0]  hold_region;
    logic [12:0] hold_address;
    logic [31:0] hold_wdata;
    logic [1:0]  hold_size;
    logic        hold_write;
    logic        agent_ack;
    logic        agent_busy;
    logic [31:0] response_data;
    logic        response_error;
    logic        core_alive;

    // Open every clock gate in test
    assign test_en = scan_en | test_mode;

    // Leave the scan outputs to scan insertion
    assign scan_out = 8'd0;

    reset_sync u_core_reset (
        .clk       (core_clk),
        .reset_n   (core_rst_n),
        .test_mode (test_mode),
        .rst_n     (rst_n)
    );

    core_pipeline #(
        .NUM_SIMD_REGS (NUM_SIMD_REGS)
    ) u_core (
        .clk                 (core_clk),
        .rst_n               (rst_n),
        .test_en             (test_en),
        .ctrl_start          (ctrl_start),
        .ctrl_halt           (ctrl_halt),
        .ctrl_pc_write       (ctrl_pc_write),
        .ctrl_pc_bundle      (ctrl_pc_bundle),
        .status_running      (status_running),
        .status_halt_ebreak  (status_halt_ebreak),
        .status_halt_illegal (status_halt_illegal),
        .status_halt_host    (status_halt_host),
        .status_pc_bundle    (status_pc_bundle),
        .creg_write          (creg_write),
        .creg_offset         (creg_offset),
        .creg_wdata          (creg_wdata),
        .creg_rdata          (creg_rdata),
        .mask0               (mask0),
        .mask1               (mask1),
        .retire_e            (retire_e),
        .retire_simd_e       (retire_simd_e),
        .host_imem_enable    (host_imem_enable),
        .host_imem_write     (host_imem_write),
        .host_imem_bundle    (host_imem_bundle),
        .host_imem_wdata     (host_imem_wdata),
        .host_imem_wmask     (host_imem_wmask),
        .host_imem_rdata     (host_imem_rdata),
        .host_reg_enable     (host_reg_enable),
        .host_reg_write      (host_reg_write),
        .host_reg_simd       (host_reg_simd),
        .host_reg_index      (host_reg_index),
        .host_reg_high       (host_reg_high),
        .host_reg_wdata      (host_reg_wdata),
        .host_reg_rdata      (host_reg_rdata),
        .host_dmem_request   (host_dmem_request),
        .host_dmem_write     (host_dmem_write),
        .host_dmem_word      (host_dmem_word),
        .host_dmem_wdata     (host_dmem_wdata),
        .host_dmem_wmask     (host_dmem_wmask),
        .host_dmem_grant     (host_dmem_grant),
        .host_dmem_rdata     (host_dmem_rdata),
        .dma_dmem_request    (dma_dmem_request),
        .dma_dmem_write      (dma_dmem_write),
        .dma_dmem_word       (dma_dmem_word),
        .dma_dmem_wdata      (dma_dmem_wdata),
        .dma_dmem_wmask      (dma_dmem_wmask),
        .dma_dmem_grant      (dma_dmem_grant),
        .dma_dmem_rdata      (dma_dmem_rdata)
    );

    control_regs u_regs (
        .clk                 (core_clk),
        .rst_n               (rst_n),
        .test_en             (test_en),
        .creg_write          (creg_write),
        .creg_offset         (creg_offset),
        .creg_wdata          (creg_wdata),
        .creg_rdata          (creg_rdata),
        .host_write          (host_creg_write),
        .host_offset         (host_creg_offset),
        .host_wdata          (host_creg_wdata),
        .host_rdata          (host_creg_rdata),
        .ctrl_start          (ctrl_start),
        .ctrl_halt           (ctrl_halt),
        .ctrl_pc_write       (ctrl_pc_write),
        .ctrl_pc_bundle      (ctrl_pc_bundle),
        .status_running      (status_running),
        .status_halt_ebreak  (status_halt_ebreak),
        .status_halt_illegal (status_halt_illegal),
        .status_halt_host    (status_halt_host),
        .status_pc_bundle    (status_pc_bundle),
        .mask0               (mask0),
        .mask1               (mask1),
        .retire_simd_e       (retire_simd_e),
        .cordic_num_write    (cordic_num_write),
        .cordic_den_write    (cordic_den_write),
        .cordic_sqrt_write   (cordic_sqrt_write),
        .cordic_result       (cordic_result),
        .mic_address_write   (mic_address_write),
        .mic_count_write     (mic_count_write),
        .rcv_address_write   (rcv_address_write),
        .rcv_count_write     (rcv_count_write),
        .mic_word            (mic_word),
        .mic_count           (mic_count),
        .rcv_word            (rcv_word),
        .rcv_count           (rcv_count),
        .mic_level           (mic_level),
        .rcv_level           (rcv_level),
        .write_data          (register_write_data),
        .irq_halt_ebreak     (irq_halt_ebreak),
        .irq_halt_illegal    (irq_halt_illegal),
        .irq_program         (irq_program)
    );

    cordic u_cordic (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .test_en    (test_en),
        .num_write  (cordic_num_write),
        .den_write  (cordic_den_write),
        .sqrt_write (cordic_sqrt_write),
        .write_data (register_write_data),
        .retire_e   (retire_e),
        .result     (cordic_result)
    );

    audio_dma u_dma (
        .clk               (core_clk),
        .rst_n             (rst_n),
        .test_en           (test_en),
        .mic_address_write (mic_address_write),
        .mic_count_write   (mic_count_write),
        .rcv_address_write (rcv_address_write),
        .rcv_count_write   (rcv_count_write),
        .write_data        (register_write_data[15:0]),
        .mic_word          (mic_word),
        .mic_count         (mic_count),
        .rcv_word          (rcv_word),
        .rcv_count         (rcv_count),
        .mic_level         (mic_level),
        .mic_read_request  (mic_read_request),
        .mic_read_half     (mic_read_half),
        .mic_read_grant    (mic_read_grant),
        .mic_read_valid    (mic_read_valid),
        .mic_read_data     (mic_read_data),
        .mic_pop           (mic_pop),
        .rcv_level         (rcv_level),
        .rcv_write_request (rcv_write_request),
        .rcv_write_half    (rcv_write_half),
        .rcv_write_data    (rcv_write_data),
        .rcv_write_grant   (rcv_write_grant),
        .rcv_push          (rcv_push),
        .dma_dmem_request  (dma_dmem_request),
        .dma_dmem_write    (dma_dmem_write),
        .dma_dmem_word     (dma_dmem_word),
        .dma_dmem_wdata    (dma_dmem_wdata),
        .dma_dmem_wmask    (dma_dmem_wmask),
        .dma_dmem_grant    (dma_dmem_grant),
        .dma_dmem_rdata    (dma_dmem_rdata)
    );

    mic_port u_mic (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .test_en      (test_en),
        .mic_data     (mic_data),
        .mic_valid    (mic_valid),
        .mic_ready    (mic_ready),
        .read_request (mic_read_request),
        .read_half    (mic_read_half),
        .read_grant   (mic_read_grant),
        .read_valid   (mic_read_valid),
        .read_data    (mic_read_data),
        .pop          (mic_pop),
        .level        (mic_level)
    );

    rcv_port u_rcv (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .test_en       (test_en),
        .rcv_data      (rcv_data),
        .rcv_valid     (rcv_valid),
        .rcv_ready     (rcv_ready),
        .write_request (rcv_write_request),
        .write_half    (rcv_write_half),
        .write_data    (rcv_write_data),
        .write_grant   (rcv_write_grant),
        .push          (rcv_push),
        .level         (rcv_level)
    );

    ahb_bridge #(
        .NUM_SIMD_REGS (NUM_SIMD_REGS)
    ) u_bridge (
        .clk              (fabric_clk),
        .rst_n            (fabric_rst_n),
        .test_en          (test_en),
        .core_reset_n     (core_rst_n),
        .hsel             (hsel),
        .haddr            (haddr),
        .htrans           (htrans),
        .hwrite           (hwrite),
        .hsize            (hsize),
        .hwdata           (hwdata),
        .hready           (hready),
        .hrdata           (hrdata),
        .hreadyout        (hreadyout),
        .hresp            (hresp),
        .irq              (irq),
        .bridge_request   (bridge_request),
        .hold_region      (hold_region),
        .hold_address     (hold_address),
        .hold_wdata       (hold_wdata),
        .hold_size        (hold_size),
        .hold_write       (hold_write),
        .agent_ack        (agent_ack),
        .agent_busy     (agent_busy),
        .response_data    (response_data),
        .response_error   (response_error),
        .core_alive       (core_alive),
        .irq_halt_ebreak  (irq_halt_ebreak),
        .irq_halt_illegal (irq_halt_illegal),
        .irq_program      (irq_program)
    );

    host_agent u_agent (
        .clk                (core_clk),
        .rst_n              (rst_n),
        .test_en            (test_en),
        .bridge_request     (bridge_request),
        .hold_region        (hold_region),
        .hold_address       (hold_address),
        .hold_wdata         (hold_wdata),
        .hold_size          (hold_size),
        .hold_write         (hold_write),
        .agent_ack          (agent_ack),
        .agent_busy       (agent_busy),
        .response_data      (response_data),
        .response_error     (response_error),
        .core_alive         (core_alive),
        .program_creg_write (creg_write),
        .host_creg_write    (host_creg_write),
        .host_creg_offset   (host_creg_offset),
        .host_creg_wdata    (host_creg_wdata),
        .host_creg_rdata    (host_creg_rdata),
        .status_running     (status_running),
        .host_imem_enable   (host_imem_enable),
        .host_imem_write    (host_imem_write),
        .host_imem_bundle   (host_imem_bundle),
        .host_imem_wdata    (host_imem_wdata),
        .host_imem_wmask    (host_imem_wmask),
        .host_imem_rdata    (host_imem_rdata),
        .host_reg_enable    (host_reg_enable),
        .host_reg_write     (host_reg_write),
        .host_reg_simd      (host_reg_simd),
        .host_reg_index     (host_reg_index),
        .host_reg_high      (host_reg_high),
        .host_reg_wdata     (host_reg_wdata),
        .host_reg_rdata     (host_reg_rdata),
        .host_dmem_request  (host_dmem_request),
        .host_dmem_write    (host_dmem_write),
        .host_dmem_word     (host_dmem_word),
        .host_dmem_wdata    (host_dmem_wdata),
        .host_dmem_wmask    (host_dmem_wmask),
        .host_dmem_grant    (host_dmem_grant),
        .host_dmem_rdata    (host_dmem_rdata)
    );

endmodule
