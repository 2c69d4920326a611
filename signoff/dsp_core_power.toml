include = ["signoff/dsp_core.limits.toml", "signoff/dsp_core_common.toml", "signoff/$sources.toml"]
name = "dsp_core_power"
design = "build/power/design.json"

# Release 1.4: the 1.3 function as a new implementation on every layer, for less power
[vars]
layout = "eco_third"
sources = "power_sources"

[files]
synth = "build/power/synth/dsp_core.v"
def = "build/power/layout/$layout.def"
gds = "build/power/layout/$layout.gds"

# The routed 1.3 layout, whose ports, pins and outline the new implementation keeps
[frozen]
start = "build/metal/layout/metal_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Power on the workload window, against 26.99 mW in release 1.3
[[goal]]
figure = "power_mw"
max = 24.0

# Stream request into the bus domain
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.stream_request_q"]
reason = "the stream request register, synthesized from the 1.3 RTL as u_regs.stream_request_q, is a core-domain level taken into the bus domain through a two-flop synchronizer without reset, like the other interrupt sources"

# Hand-off views of 1.4
[[rebuilt]]
committed = "views/1.4/dsp_core.lef"
built = "build/power/views/dsp_core.lef"

[[rebuilt]]
committed = "views/1.4/dsp_core_*.lib"
built = "build/power/views/dsp_core_*.lib"
