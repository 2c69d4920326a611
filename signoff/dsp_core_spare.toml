include = ["signoff/dsp_core.limits.toml", "signoff/dsp_core_common.toml", "signoff/dsp_core_crossings.toml", "signoff/dsp_core_115mhz.toml", "signoff/$sources.toml"]
name = "dsp_core_spare"
design = "build/eco/design.json"

# Release 1.2: spare cells on the routed layout of release 1.1
[vars]
layout = "spare_final"
sources = "power_sources"

[files]
synth = "build/eco/synth/dsp_core.v"
def = "build/spare/layout/$layout.def"
gds = "build/spare/layout/$layout.gds"

# The routed 1.1 layout, to which the spare stage only adds cells and wires
[frozen]
start = "build/eco/layout/eco_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "the spare flops are new sinks on leaves of the existing clock trees"

# Cells added: the planned spare cells and their ties
# Each flop has a tie of its own. The gates of a group share a tie in pairs, because
# no gate has more than 3 inputs in the kit's LEF, so a pair never passes the fanout of 8.
#   mix      gates  ties  added  groups
#   full       21    11     32     13
#   channel     9     5     14      2
#   audio       3     2      5      1
# The groups hold 13 x 32 + 2 x 14 + 5 = 449 cells, and the 24 flops with their
# ties add 48, so 497 in all (318 spare cells and 179 ties).
[[goal]]
figure = "cells_added"
max = 497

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

# No fault entries, because release 1.2 changes no function. The RTL and the bench
# are those of 1.1, whose configuration plants its faults.

# Hand-off views of 1.2: the committed LEF abstract and timing models equal the ones built from the spare layout
[[rebuilt]]
committed = "views/1.2/dsp_core.lef"
built = "build/spare/views/dsp_core.lef"

[[rebuilt]]
committed = "views/1.2/dsp_core_*.lib"
built = "build/spare/views/dsp_core_*.lib"
