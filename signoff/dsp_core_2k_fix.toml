include = ["signoff/dsp_core_2k.limits.toml", "signoff/dsp_core_common.toml", "signoff/dsp_core_crossings_fix.toml", "signoff/dsp_core_115mhz.toml", "signoff/$sources.toml"]
name = "dsp_core_2k_fix"
design = "build/derivative_fix/design.json"

# Release 2.0.1: release 2.0 with the port fixes, as a new implementation in the outline of 2.0
[vars]
layout = "eco_clock"
sources = "power_sources_2k"

[files]
synth = "build/derivative_fix/synth/dsp_core_2k.v"
def = "build/derivative_fix/layout/$layout.def"
gds = "build/derivative_fix/layout/$layout.gds"

# The die-area goal of the frozen outline stands in the limits

# The routed 2.0 layout, whose ports, pins and outline the new implementation keeps
[frozen]
start = "build/derivative/layout/eco_third.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Instruction banks
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# Stream request into the bus domain
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.stream_request_q"]
reason = "the stream request register is a core-domain level taken into the bus domain through a two-flop synchronizer without reset, like the other interrupt sources"

# Faults of the 2.0 changes
[[fault]]
patch = "tests/faults/derivative_bank_on_bit_9.patch"
build = "make derivative-fix-source"
fails = "bench"

[[fault]]
patch = "tests/faults/derivative_upper_window_error.patch"
build = "make derivative-fix-source"
fails = "bench"

[[fault]]
patch = "tests/faults/derivative_upper_window_low.patch"
build = "make derivative-fix-source"
fails = "bench"

[[fault]]
patch = "tests/faults/derivative_pc_bit13_dropped.patch"
build = "make derivative-fix-source"
fails = "bench"

[[fault]]
patch = "tests/faults/derivative_fetch_wraps_1024.patch"
build = "make derivative-fix-source"
fails = "bench"

[[fault]]
patch = "tests/faults/derivative_target_13_bits.patch"
build = "make derivative-fix-source"
fails = "bench"

[[fault]]
patch = "tests/faults/derivative_id_unchanged.patch"
build = "make derivative-fix-source"
fails = "bench"

# Faults in the logic of the mutants that survive the 2.0 draw as they survived run r20 of 1.4,
# each caught by an assertion of the 1.4 power logic

# PR-7, the SIMD operand A gate opened without an accepted operation (mutant 28)
[[fault]]
patch = "tests/faults/derivative_simd_operand_unaccepted.patch"
build = "make derivative-fix-source"
fails = "bench"

# PR-1, the SIMD M result fields loaded during a hold (mutant 99)
[[fault]]
patch = "tests/faults/derivative_simd_fields_in_hold.patch"
build = "make derivative-fix-source"
fails = "bench"

# PR-4, both banks read and no held read skipped, as if a branch were always in E (mutant 100)
[[fault]]
patch = "tests/faults/derivative_redirect_always_possible.patch"
build = "make derivative-fix-source"
fails = "bench"

# Hand-off views of 2.0.1
[[rebuilt]]
committed = "views/2.0.1/dsp_core_2k.lef"
built = "build/derivative_fix/views/dsp_core_2k.lef"

[[rebuilt]]
committed = "views/2.0.1/dsp_core_2k_*.lib"
built = "build/derivative_fix/views/dsp_core_2k_*.lib"
