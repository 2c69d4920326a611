include = ["signoff/dsp_core.limits.toml", "signoff/dsp_core_common.toml", "signoff/dsp_core_crossings.toml", "signoff/dsp_core_115mhz.toml", "signoff/$sources.toml"]
design = "design.json"

# Layout under judgement: the last ECO round's result, or an earlier one (-D layout=final)
[vars]
layout = "eco_third"
# Supply feed points: the assumed chip straps, or a coarser pitch (-D sources=power_sources_400um)
sources = "power_sources"

[files]
synth = "build/dsp_core/synth/dsp_core.v"
def = "build/dsp_core/$layout.def"
gds = "build/dsp_core/$layout.gds"

# Hand-off views: the committed LEF abstract and timing models equal the ones built from this layout
[[rebuilt]]
committed = "views/dsp_core.lef"
built = "build/dsp_core/views/dsp_core.lef"

[[rebuilt]]
committed = "views/dsp_core_*.lib"
built = "build/dsp_core/views/dsp_core_*.lib"
