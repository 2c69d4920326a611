include = ["signoff/dsp_core_125.limits.toml", "signoff/dsp_core_common.toml", "signoff/dsp_core_crossings_fix.toml", "signoff/dsp_core_125mhz.toml", "signoff/$sources.toml"]
name = "dsp_core_125_fix"
design = "$description"

# Release 1.5.2: release 1.5 with the port fixes (1.5.1) laid out again, as a new implementation in the outline and at the pins of 1.4
[vars]
layout = "eco_clock"
folder = "build/speed_fix/layout"
description = "build/speed_fix/design.json"
sources = "power_sources"

[files]
synth = "build/speed_fix/synth/dsp_core.v"
def = "$folder/$layout.def"
gds = "$folder/$layout.gds"

# The routed 1.5 layout, whose ports, pins and outline the new implementation keeps
[frozen]
start = "build/speed/layout/eco_third.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Power on the workload window, against 23.86 mW for the 1.4 energy a cycle at 125 MHz
[[goal]]
figure = "power_mw"
max = 25.0

# Stream request into the bus domain
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.stream_request_q"]
reason = "the stream request register, synthesized from the 1.3 RTL as u_regs.stream_request_q, is a core-domain level taken into the bus domain through a two-flop synchronizer without reset, like the other interrupt sources"

# Faults of the 1.5 changes, each a bug on top of the patched RTL that the bench must catch
# SG-1, the response of a memory read taken in the first capture cycle, from the old word
[[fault]]
patch = "tests/faults/speed_response_first_cycle.patch"
build = "make speed-fix-source"
fails = "bench"

# SG-1, the data channel's host read register loaded on every cycle
[[fault]]
patch = "tests/faults/speed_dmem_read_register_open.patch"
build = "make speed-fix-source"
fails = "bench"

# SG-1, the other half of the bundle taken into the fetch's host read register
[[fault]]
patch = "tests/faults/speed_imem_read_other_half.patch"
build = "make speed-fix-source"
fails = "bench"

# SG-2, the last-row term dropped, so the next bank is not read at a bank boundary
[[fault]]
patch = "tests/faults/speed_fetch_last_row_dropped.patch"
build = "make speed-fix-source"
fails = "bench"

# SG-2, the stall back in the bank enables, a held bundle skipping its read as in 1.4
[[fault]]
patch = "tests/faults/speed_fetch_held_skips_read.patch"
build = "make speed-fix-source"
fails = "bench"

# SG-3 and SG-8, the store select of the data banks open during a hold
[[fault]]
patch = "tests/faults/speed_store_select_in_hold.patch"
build = "make speed-fix-source"
fails = "bench"

# SG-3 and SG-8, the host's write data left on a bank that the DMA alone is forced to write
[[fault]]
patch = "tests/faults/speed_host_data_over_forced_dma.patch"
build = "make speed-fix-source"
fails = "bench"

# Faults in the logic of the mutants that survive in the 1.4 power logic, as in 1.4 and 2.0,
# each caught by an assertion

# PR-7, the SIMD operand A gate opened without an accepted operation (mutant 27)
[[fault]]
patch = "tests/faults/power_simd_operand_unaccepted.patch"
build = "make speed-fix-source"
fails = "bench"

# PR-1, the SIMD M result fields loaded during a hold (mutant 99)
[[fault]]
patch = "tests/faults/power_simd_fields_in_hold.patch"
build = "make speed-fix-source"
fails = "bench"

# PR-4, both banks read as if a branch were always in E (mutant 100)
[[fault]]
patch = "tests/faults/power_redirect_always_possible.patch"
build = "make speed-fix-source"
fails = "bench"

# Hand-off views of 1.5.2, the models of both modes at both corners
[[rebuilt]]
committed = "views/1.5.2/dsp_core.lef"
built = "build/speed_fix/views/dsp_core.lef"

[[rebuilt]]
committed = "views/1.5.2/dsp_core_*.lib"
built = "build/speed_fix/views/dsp_core_*.lib"
