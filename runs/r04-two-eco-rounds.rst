Two ECO rounds (r04)
====================

This run rebuilt the frozen RTL (commit ``5257a62``) from synthesis and added
two ECO rounds on the routed database, each timed on the sign-off extraction of
the layout before it. It was stopped after the timing and electrical checks
had reported, because their results already called for the next change.

Before the ECO the sign-off extraction gave +0.140 ns of setup slack at the
slow corner. The first round found 995 slew pins inside its 50% margin,
resized 701 cells and added 599 buffers. The second found 153, resized 120
cells and added 147 buffers. The sign-off report then read::

    PASS  slack        42 of 42 items passed
    FAIL  electrical   10 of 19 items passed
        fail slew/func/slow_1p08V_125C: 11 pins over;
        worst load_slew20161/A 1.298 ns (at most 1)
        fail capacitance/func/slow_1p08V_125C: 1 pins over;
        worst u_mic.u_mic_buffer.u_macro/A_DOUT[8] 194.8 fF (at most 64)
        fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[5]

============================== ============== ============== ==============
Figure                         func slow      func fast      func typical
============================== ============== ============== ==============
Setup slack (ns)               +0.047         +3.363         +2.427
Hold slack (ns)                +0.211         +0.056         +0.116
============================== ============== ============== ==============

The eleven slew pins are all inputs of buffers that the ECO itself added
beside their loads, at the end of wires of 400 to 500 um from small drivers,
which the estimate had read about 1.5 times faster. A third round repairs them
on their own extraction. The capacitance miss is a microphone buffer output
whose new buffer was legalized on the far side of the macro. The port miss
came from a scan chain that ended on a slice flop, which is fixed in place and
whose net port buffering leaves alone, so chains no longer end on slice flops.

The picture (``r04-eco.png``) shows the layout after the second round.

Not checked in this run: everything after ``corners`` in the report order,
which the stop cut off.
