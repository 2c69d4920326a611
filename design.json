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
    {
      "port": "core_clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "fabric_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dsp_core_tb",
    "files": [
      "tb/dsp_core_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +host_traffic=1",
      "+test=cases +cases=isa_scalar,isa_simd,mac_cmul,cordic,ebreak_resume +seed=1",
      "+test=cases +cases=hazards,calls,illegal_target,illegal_spec +seed=2",
      "+test=cases +cases=random_1,random_2 +seed=3",
      "+test=cases +cases=random_3,random_4,streams +seed=4 +core_trim_ps=230",
      "+test=bus +seed=5",
      "+test=core_reset +seed=6",
      "+test=fabric_reset +seed=7",
      "+test=streams +seed=8",
      "+test=arbitration +cases=arbitration,workload_stall +seed=9",
      "+test=bus +seed=11 +core_divide=16",
      "+test=streams +seed=12 +core_divide=3 +core_trim_ps=170"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/core.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/dsp_core_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_simd_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
