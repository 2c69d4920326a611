include = ["signoff/dsp_core_2k.limits.toml", "signoff/dsp_core_common.toml", "signoff/$sources.toml"]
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

# Instruction banks
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# Stream request into the bus domain
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.stream_request_q"]
reason = "the stream request register is a core-domain level taken into the bus domain through a two-flop synchronizer without reset, like the other interrupt sources"
