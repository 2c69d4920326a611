include = ["signoff/dsp_core_2k.limits.toml", "signoff/dsp_core_common.toml", "signoff/dsp_core_crossings.toml", "signoff/dsp_core_115mhz.toml", "signoff/$sources.toml"]
name = "dsp_core_2k"
design = "build/derivative/design.json"

# Release 2.0: the derivative with two 1024x64 instruction banks, the 1.4 function otherwise
[vars]
layout = "eco_third"
sources = "power_sources_2k"

[files]
synth = "build/derivative/synth/dsp_core_2k.v"
def = "build/derivative/layout/$layout.def"
gds = "build/derivative/layout/$layout.gds"

# The die-area goal of the frozen outline stands in the limits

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
build = "make derivative-source"
fails = "bench"

[[fault]]
patch = "tests/faults/derivative_upper_window_error.patch"
build = "make derivative-source"
fails = "bench"

[[fault]]
patch = "tests/faults/derivative_upper_window_low.patch"
build = "make derivative-source"
fails = "bench"

[[fault]]
patch = "tests/faults/derivative_pc_bit13_dropped.patch"
build = "make derivative-source"
fails = "bench"

[[fault]]
patch = "tests/faults/derivative_fetch_wraps_1024.patch"
build = "make derivative-source"
fails = "bench"

[[fault]]
patch = "tests/faults/derivative_target_13_bits.patch"
build = "make derivative-source"
fails = "bench"

[[fault]]
patch = "tests/faults/derivative_id_unchanged.patch"
build = "make derivative-source"
fails = "bench"

# Faults in the logic of the mutants that survive the 2.0 draw as they survived run r20 of 1.4,
# each caught by an assertion of the 1.4 power logic

# PR-7, the SIMD operand A gate opened without an accepted operation (mutant 28)
[[fault]]
patch = "tests/faults/derivative_simd_operand_unaccepted.patch"
build = "make derivative-source"
fails = "bench"

# PR-1, the SIMD M result fields loaded during a hold (mutant 99)
[[fault]]
patch = "tests/faults/derivative_simd_fields_in_hold.patch"
build = "make derivative-source"
fails = "bench"

# PR-4, both banks read and no held read skipped, as if a branch were always in E (mutant 100)
[[fault]]
patch = "tests/faults/derivative_redirect_always_possible.patch"
build = "make derivative-source"
fails = "bench"

# Hand-off views of 2.0
[[rebuilt]]
committed = "views/2.0/dsp_core_2k.lef"
built = "build/derivative/views/dsp_core_2k.lef"

[[rebuilt]]
committed = "views/2.0/dsp_core_2k_*.lib"
built = "build/derivative/views/dsp_core_2k_*.lib"
