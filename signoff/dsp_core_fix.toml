include = ["signoff/dsp_core.limits.toml", "signoff/dsp_core_common.toml", "signoff/dsp_core_crossings_fix.toml", "signoff/dsp_core_115mhz.toml", "signoff/$sources.toml"]
name = "dsp_core_fix"
design = "build/fix/design.json"

# Release 1.4.2: release 1.4 with the port fixes (1.4.1) laid out again, as a new implementation in the outline and at the pins of 1.4
[vars]
layout = "eco_clock"
sources = "power_sources"

[files]
synth = "build/fix/synth/dsp_core.v"
def = "build/fix/layout/$layout.def"
gds = "build/fix/layout/$layout.gds"

# The routed 1.4 layout, whose ports, pins and outline the new implementation keeps
[frozen]
start = "build/power/layout/eco_third.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Power on the workload window, the goal of 1.4
[[goal]]
figure = "power_mw"
max = 24.0

# Faults of the 1.4 changes, which 1.4.2 keeps, each a bug on top of the patched RTL
# that the bench must catch through a result or an assertion

# PR-1, the scalar host read data gate left open
[[fault]]
patch = "tests/faults/power_host_read_open.patch"
build = "make fix-source"
fails = "bench"

# PR-1, the SIMD M destination fields' gate left open
[[fault]]
patch = "tests/faults/power_simd_fields_open.patch"
build = "make fix-source"
fails = "bench"

# PR-1, the SIMD load destination gate closed one cycle early
[[fault]]
patch = "tests/faults/power_simd_load_dest_early.patch"
build = "make fix-source"
fails = "bench"

# PR-1, the DMA channel gate left open, on the gate's enable as the fix series leaves it
[[fault]]
patch = "tests/faults/fix_dma_channel_open.patch"
build = "make fix-source"
fails = "bench"

# PR-1, the receive queue gate closed one cycle early
[[fault]]
patch = "tests/faults/power_rcv_queue_early.patch"
build = "make fix-source"
fails = "bench"

# PR-2, the microphone sample register loaded on every edge
[[fault]]
patch = "tests/faults/power_mic_sample_free.patch"
build = "make fix-source"
fails = "bench"

# PR-3, a multiply-array operand not held
[[fault]]
patch = "tests/faults/power_operand_not_held.patch"
build = "make fix-source"
fails = "bench"

# PR-4, an instruction bank read while the fetch is held
[[fault]]
patch = "tests/faults/power_fetch_read_held.patch"
build = "make fix-source"
fails = "bench"

# PR-4, a read skipped on a stall while a branch is in E
[[fault]]
patch = "tests/faults/power_fetch_skip_on_stall.patch"
build = "make fix-source"
fails = "bench"

# PR-6, the memory result gate left open
[[fault]]
patch = "tests/faults/power_memory_result_open.patch"
build = "make fix-source"
fails = "bench"

# PR-6, the write-back load data gate opened by the flag of E
[[fault]]
patch = "tests/faults/power_write_back_load_early.patch"
build = "make fix-source"
fails = "bench"

# PR-7, the SIMD store data gate left open
[[fault]]
patch = "tests/faults/power_simd_store_data_open.patch"
build = "make fix-source"
fails = "bench"

# PR-7, the SIMD operand gate closed for an operand from the file
[[fault]]
patch = "tests/faults/power_simd_operand_file_closed.patch"
build = "make fix-source"
fails = "bench"

# Faults in the logic of the mutants that survived run r20, each caught by an assertion

# PR-7, the SIMD operand A gate opened without an accepted operation (mutant 27)
[[fault]]
patch = "tests/faults/power_simd_operand_unaccepted.patch"
build = "make fix-source"
fails = "bench"

# PR-1, the SIMD M result fields loaded during a hold (mutant 99)
[[fault]]
patch = "tests/faults/power_simd_fields_in_hold.patch"
build = "make fix-source"
fails = "bench"

# PR-4, both banks read and no held read skipped, as if a branch were always in E (mutant 100)
[[fault]]
patch = "tests/faults/power_redirect_always_possible.patch"
build = "make fix-source"
fails = "bench"

# Stream request into the bus domain
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.stream_request_q"]
reason = "the stream request register, synthesized from the 1.3 RTL as u_regs.stream_request_q, is a core-domain level taken into the bus domain through a two-flop synchronizer without reset, like the other interrupt sources"

# Hand-off views of 1.4.2
[[rebuilt]]
committed = "views/1.4.2/dsp_core.lef"
built = "build/fix/views/dsp_core.lef"

[[rebuilt]]
committed = "views/1.4.2/dsp_core_*.lib"
built = "build/fix/views/dsp_core_*.lib"
