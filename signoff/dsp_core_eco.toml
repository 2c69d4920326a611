include = ["signoff/dsp_core.limits.toml", "signoff/dsp_core_common.toml", "signoff/$sources.toml"]
name = "dsp_core_eco"
design = "build/eco/design.json"

# Release 1.1: the stream status ECO on the routed layout of release 1.0
[vars]
sources = "power_sources"

[files]
synth = "build/eco/synth/dsp_core.v"
def = "build/eco/layout/eco_final.def"
gds = "build/eco/layout/eco_final.gds"
