Release 1.4 flow on the 1.3 RTL (r17)
=====================================

Run r17 is the first run of the 1.4 flow (``make power-layout``) from
synthesis to the third ECO round, with the power series still empty, so that
its netlist is a new synthesis of the 1.3 RTL. It shows what a new
implementation alone gives, before any RTL change, and that the flow holds
the 1.3 outline, pins and slices with the spare cells designed in. It was run
in the working checkout at commit ``181ca1d``, with the 1.4 flow files that
landed later in ``f1d8cce`` and before the 1.4 clock tree settings were
switched on, with::

    make power-layout PNR_THREADS=4
    signoff run signoff/dsp_core_power.toml -j 4 --only power,slack,electrical,frozen

The whole layout took about five minutes. The sign-off run passed all four
groups (``SIGNOFF PARTIAL``): the frozen table holds the ports, pins, pin order
and outline of the routed 1.3 layout with no change.

==================================== =========== ===========
Figure                               1.3 (r16)   r17
==================================== =========== ===========
Power (mW)                           26.985      26.865
SRAM macros (mW)                     12.044      12.044
Clock network (mW)                   3.546       3.734 (1)
Registers (mW)                       6.304       6.320
Logic (mW)                           5.091       4.767
Setup, slow corner (ns)              +0.132      +0.309
Hold, fast corner (ns)               +0.046      +0.057
==================================== =========== ===========

(1) As sign-off's figures count it (``clock_power_mw``); the r16 breakdown
counts 3.841 mW for the tree and gates of 1.3 by its own rule.

A new layout of the same RTL saves 0.12 mW, so the goal must come from the
RTL and the clock tree. The SRAMs draw the same 12.044 mW, since their
accesses do not change. Setup improved by 0.18 ns, because the layout is no
longer tied to the 1.0 placement that the three ECOs of 1.1 to 1.3 kept.

The spare cells of the 1.2 plan stand at their planned points: all 497 cells
kept their places from the stitch stage to detailed placement, the largest
reach is 292 um of 300, and the 24 spare flops are on the chains (core chains
484 to 485 flops, the fabric chain 138). The floorplan check, the slice check
(0.00 um), the scan flush, the four-state reset check and the crossing
testbench passed. The spare check of 1.2 failed three items on this layout,
because the flops are chained on purpose, which led to its 1.4 mode.

Not run: coverage, mutants, gate simulation, equivalence, crossings, routing,
antenna, IR drop, DRC, LVS and the views.

.. image:: r17-power-baseline.png
   :width: 300
