include = ["signoff/dsp_core.limits.toml", "signoff/dsp_core_common.toml", "signoff/dsp_core_crossings.toml", "signoff/dsp_core_115mhz.toml", "signoff/$sources.toml"]
name = "dsp_core_eco"
design = "build/eco/design.json"

# Release 1.1: the stream status ECO on the routed layout of release 1.0
# Layout under judgement: the repaired ECO, or the routed logic before repair (-D layout=stream_route)
[vars]
layout = "eco_final"
sources = "power_sources"

[files]
synth = "build/eco/synth/dsp_core.v"
def = "build/eco/layout/$layout.def"
gds = "build/eco/layout/$layout.gds"

# The routed 1.0 layout, which the ECO changes only by adding cells
[frozen]
start = "build/dsp_core/eco_third.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.stream_status_q*", "u_regs.rcv_started_q*"]
reason = "the three flops of STREAM_STATUS and its first-sample flag are new sinks of a leaf of the core clock tree"

# Cells the ECO may add and move: the patch's 29 cells and room for the buffers of its repair
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 80

# Figures kept in the record
[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"

# Faults of the 1.1 change, each a bug on top of the patched RTL that the bench must catch
[[fault]]
patch = "tests/faults/eco_clear_wins.patch"
build = "make eco-source"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_underrun_before_first_sample.patch"
build = "make eco-source"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_fabric_reset_clears.patch"
build = "make eco-source"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_overrun_one_edge_late.patch"
build = "make eco-source"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_host_write_ignored.patch"
build = "make eco-source"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_id_unchanged.patch"
build = "make eco-source"
fails = "bench"

# Hand-off views of 1.1: the committed LEF abstract and timing models equal the ones built from the ECO layout
[[rebuilt]]
committed = "views/1.1/dsp_core.lef"
built = "build/eco/views/dsp_core.lef"

[[rebuilt]]
committed = "views/1.1/dsp_core_*.lib"
built = "build/eco/views/dsp_core_*.lib"
