{
  "top": "dsp_core",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/scalar_decode.sv",
    "rtl/scalar_regfile.sv",
    "rtl/scalar_alu.sv",
    "rtl/load_align.sv",
    "rtl/bank_arbiter.sv",
    "rtl/data_channel.sv",
    "rtl/fetch.sv",
    "rtl/simd_regfile.sv",
    "rtl/subword_alu.sv",
    "rtl/multiply_array.sv",
    "rtl/simd_slot.sv",
    "rtl/core_pipeline.sv",
    "rtl/reset_sync.sv",
    "rtl/ahb_bridge.sv",
    "rtl/host_agent.sv",
    "rtl/control_regs.sv",
    "rtl/cordic.sv",
    "rtl/audio_dma.sv",
    "rtl/mic_port.sv",
    "rtl/rcv_port.sv",
    "rtl/dsp_core.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.70, "target_ns": 8.70},
    {"port": "fabric_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fabric_rst_n", "active": "low", "sync": false}
  ],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/core.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/dsp_core_func.sdc"]},
  "goal": {"figure": "bench_simd_ops_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
