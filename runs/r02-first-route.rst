First routed layout (r02)
=========================

The first pass took the 16-entry design (commit ``b9595d6`` and the routing
stages committed in ``17858f8``) from placement through the clock tree, repair at
both corners, global and detailed routing and fill. It was run six times on
the same netlist while the routing stages were written. Each run was judged
with ``signoff run --only slack,electrical,clocks``.

What the runs showed
--------------------

The first sign-off run missed setup by 0.65 ns, although the flow's own timer
showed positive slack. The sign-off extraction gives about 10% more wire
capacitance at the slow corner and 13% less at the fast corner than the flow's
nominal estimate. The flow now scales its wire estimates by these factors per
corner and repairs setup with a margin of 0.3 ns.

Repair had built buffer trees on the constant nets: one tie drove 1,216 reset
pins of flops without reset, the slice flops among them, and the SRAM test
inputs. The timer treats such nets as constants and never sized them, while
sign-off measured up to 1.6 ns of slew on them. Every tied input now gets a
local tie cell, which took the slow-corner slew misses from 204 pins to 8.

Sign-off also found 41 ports without a buffer, which ``buffer_ports`` mended.

The remaining electrical misses all lie at the audio buffers. The floorplan
script had cut every row out of the 40 um audio channel, so the receiver
buffer's read data (up to 249 fF on ``A_DOUT`` against a 64 fF limit) and the
microphone buffer's inputs were driven across 1.2 to 1.5 mm from the channel's
east mouth. The macro script now aligns the audio stack to the rows and splits
rows at the keep-outs itself, which leaves two rows between the halos.

Figures
-------

============================== =================== ===================
Figure                         First run (so3)     Last run (so6)
============================== =================== ===================
Setup slack, slow (ns)         +0.169              +0.396
Hold slack, fast (ns)          +0.021              +0.015
Port skew (ns)                 pass                0.129 (limit 0.5)
Slew misses, slow corner       204 pins            8 pins
Capacitance misses, slow       17 pins             16 pins
Router violations              0                   0
Cells without fill             37,789              36,385
============================== =================== ===================

The macro clock advance over the launching flops, from the clock report at the
slow corner, was 0.67 ns for the data stack, 0.70 ns for the instruction stack
and 0.58 to 0.61 ns for the audio stack. Global routing left 36 tracks over the
adjusted capacity on 29 gcell edges and none over the real track count.

Not run on this layout: DRC, LVS, routing and antenna checks of sign-off, power
and IR drop.
