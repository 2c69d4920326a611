include = ["signoff/dsp_core_125.limits.toml", "signoff/dsp_core_common.toml", "signoff/dsp_core_125mhz.toml", "signoff/$sources.toml"]
name = "dsp_core_125"
design = "build/speed/design.json"

# Release 1.5: the 1.4 function closed at 125 MHz in the outline and at the pins of 1.4
[vars]
layout = "eco_third"
folder = "build/speed/layout"
sources = "power_sources"

[files]
synth = "build/speed/synth/dsp_core.v"
def = "$folder/$layout.def"
gds = "$folder/$layout.gds"

# The routed 1.4 layout, whose ports, pins and outline the new implementation keeps
[frozen]
start = "build/power/layout/eco_third.def"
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
