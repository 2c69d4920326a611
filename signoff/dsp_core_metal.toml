include = ["signoff/dsp_core.limits.toml", "signoff/dsp_core_common.toml", "signoff/dsp_core_crossings.toml", "signoff/dsp_core_115mhz.toml", "signoff/$sources.toml"]
name = "dsp_core_metal"
design = "build/metal/design.json"

# Release 1.3: the stream-fault interrupt as a metal-only change on the routed layout of release 1.2
[vars]
layout = "metal_final"
sources = "power_sources"

[files]
synth = "build/metal/synth/dsp_core.v"
def = "build/metal/layout/$layout.def"
gds = "build/metal/layout/$layout.gds"

# The routed 1.2 layout, whose cells, places and fill the change keeps
[frozen]
start = "build/spare/layout/spare_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# Only spare cells are rewired, so nothing is added, moved, removed or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Figures kept in the record
[[goal]]
figure = "nets_rerouted"

# Faults of the 1.3 change, each a bug on top of the patched RTL that the bench must catch
[[fault]]
patch = "tests/faults/metal_enable_ignored.patch"
build = "make metal-source"
fails = "bench"

[[fault]]
patch = "tests/faults/metal_enables_swapped.patch"
build = "make metal-source"
fails = "bench"

[[fault]]
patch = "tests/faults/metal_stream_edge_set.patch"
build = "make metal-source"
fails = "bench"

[[fault]]
patch = "tests/faults/metal_enable_bus_reset.patch"
build = "make metal-source"
fails = "bench"

[[fault]]
patch = "tests/faults/metal_stream_sync_bus_reset.patch"
build = "make metal-source"
fails = "bench"

[[fault]]
patch = "tests/faults/metal_id_unchanged.patch"
build = "make metal-source"
fails = "bench"

[[fault]]
patch = "tests/faults/metal_enable_reads_zero.patch"
build = "make metal-source"
fails = "bench"

# Stream request into the bus domain
[[crossing]]
scheme = "synchroniser"
from = ["spare_g05_flop_3"]
reason = "the stream request register, a used spare flop that keeps its spare name, is a core-domain level taken into the bus domain through a two-flop synchronizer without reset, like the other interrupt sources"

# Hand-off views of 1.3
[[rebuilt]]
committed = "views/1.3/dsp_core.lef"
built = "build/metal/views/dsp_core.lef"

[[rebuilt]]
committed = "views/1.3/dsp_core_*.lib"
built = "build/metal/views/dsp_core_*.lib"
