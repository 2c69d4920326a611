Release 1.3, stream-fault interrupt in the metal layers of the 1.2 layout (r14)
================================================================================

Run r14 is the first whole sign-off of the 1.3 configuration
(``signoff/dsp_core_metal.toml``). It was made in the working checkout of
commit ``2da08bb``, on the 1.2 layout, which the make rules had rebuilt before
the run with a DEF equal byte for byte to that of r12 and r13, with::

    make metal-signoff SIGNOFF_ARGS=--record SIGNOFF_THREADS=8

The target runs the metal-only stage on the routed 1.2 database, builds the
1.3 views, and runs the sign-off command and the project's own checks on the
1.3 layout. It ended with SIGNOFF PASS for ``dsp_core_metal``, and every own
check passed. The 1.0, 1.1 and 1.2 configurations were not run again here.

Report
------

::

    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    9 of 9 items passed
    PASS  frozen       11 of 11 items passed
    PASS  clocks       16 of 16 items passed
    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  lvs          11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed
    PASS  faults       7 of 7 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dsp_core_metal: 32 passed; not applicable: levels, record

The frozen check kept ports, pins, pin order, outline, placement, clock tree
and base layers against the routed 1.2 DEF with no exception, and TopVia1,
TopMetal1, TopVia2 and TopMetal2 unchanged. The four cell goals were 0 each.
Equivalence and the RTL check judged the rewired spares against the
synthesized 1.3 RTL, whose five new registers the layout holds as spare flops
under their spare names. The crossing check took the new synchronizer from its
``[[crossing]]`` entry. The DRC deck ran all 862 rules. The seven planted
faults each failed the bench. After the command, the 1.3 crossing testbench,
the floorplan check and its two planted faults, the slice check (0.00 um), the
scan flush with the new chain lengths, the four-state reset check (``ID`` read
as 0x48420103 on the gate netlist), the view checks, the pin comparison with
1.2, the SRAM path check and the spare check with its planted fault all passed.

The metal-only stage
--------------------

``make metal-layout`` runs in four steps. A reference synthesis of the 1.1
RTL keeps by name the nets that the change reads, and the net matcher proves
which nets of the 1.2 gate netlist equal them, with their polarity. The used-
spare table (``flow/metal_spares.txt``) then names each spare cell, each of its
pins and each existing pin that moves. ``flow/metal_logic.tcl`` rewires the
cells as listed, connects the used flops' resets and scan enables to leaves
with room, and stitches each used flop into its chain after the nearest chain
flop whose output has 1 ns of slack. ``flow/metal_route.tcl`` holds every
routed net as special wires with its own wire detached, routes the changed
nets, and releases the holds. No cell is placed, and the fill stays.

The first wiring read the write port's index and enable from their copies
nearest the g05 flops, with branches of 300 to 560 um, and the host's region
and address registers directly. Setup then failed by 0.55 ns on the paths from
``u_agent.region_q[1]`` to the instruction banks' address, and 27 pins broke
the slew limit, at most 2.27 ns on the write index copy driven by an
``a22oi_1``. The write decode now starts in g08, 20 to 50 um from those
drivers, the host read reuses the 1.1 decode with its address bit 2 input
tied low, and the select by address bit 2 reads buffered copies with over
1 ns of slack. ``MIC_OVERRUN`` reaches its two new loads through a g05 buffer.

Routing with every wire held first stopped on seven spare pins that the held
wires shut in, mostly outputs that 1.2 had left unconnected. Opening every
net over the spare pins (83 nets) let the router in, but some opened nets came
back with detours of up to 1.5 mm. The stage now opens only the routed nets
over the pins that the router names, and routes again: two passes, seven nets
opened, six of them back within 3 um of their 1.2 length. The router's closing
check reports 1,576 violations, all on held nets' special-wire copies (1,563
off-grid ends from odd-width shapes, and spacing beside them); none is on a
routed net, and the sign-off routing check of the final DEF passes.

========================== ================================================================
Figure                     Value
========================== ================================================================
Spare cells used           30: 25 gates and 5 flops, in g04, g05, g06, g08, g09 and g10
Existing pins moved        7: the D pins of the load register's bits 0 and 1 and of
                           ``IRQ_STATUS`` bit 2, three 1.1 read-decode inputs, one ``ID``
                           read gate input
Cells added, moved,        0, 0, 0 and 0 (goals at most 0)
removed, resized
Nets rerouted              93 (sign-off's count): 75 changed nets, 11 tie nets left with no
                           load, 7 opened neighbours
Changed nets               30 new; 18 existing nets that gained a load (proved copies,
                           reset and scan-enable leaves, 1.1 decode and status nets); 11
                           that gained and lost one (chain hops, joined pins' old nets); 1
                           that lost one (``u_agent.address_q[2]``, off the 1.1 decode); 15
                           tie nets
Wire of the changed nets   13,233 um, the request wire into g10 the longest at 974 um
                           (the stage's figures)
Routes with a detour       3: ``enable_index`` 727 um for a limit of 549 um,
                           ``enable_port`` 553 um for 534 um, and the opened ``net7610``
                           892 um, 808 um in 1.2
New crossing               request flop to first synchronizer stage 1.379 ns at the slow
                           corner, through the g09 buffer, against the 8.70 ns bound (slack
                           6.955 ns, the router's timer on sign-off's extraction)
Chains                     spares stitched into chains 3, 5 and 2 (core) and 7 (both
                           synchronizer stages); chain 2, 3: 482, chain 5: 481, others 481,
                           chain 7: 136
========================== ================================================================

Before and after
----------------

1.2 figures from r12 and r13, 1.3 figures from this run.

=================================== ======================== ========================
Figure                              1.2 (r12, r13)           1.3 (r14)
=================================== ======================== ========================
Setup, func, slow                   +0.131 ns                +0.132 ns
Hold, func, fast                    +0.046 ns                +0.046 ns
Hold, func, slow                    +0.198 ns                +0.196 ns
Shift, slow                         +1.849 ns                +1.828 ns
Slew and capacitance misses         0 and 0                  0 and 0
Cell area, placed cells             531,452 um2, 35,787      531,452 um2, 35,787
Wire length                         2,898,180 um             2,905,268 um
Static IR drop, 100 um straps       0.070% VDD, 0.066% VSS   0.070% VDD, 0.066% VSS
Power on the workload window        26.97 mW                 26.99 mW
Leakage, typical corner             8.73 uW                  8.73 uW
DRC                                 clean (all 862 rules)    clean (all 862 rules)
Slice check                         0.00 um                  0.00 um
Core chain lengths                  480 to 481               481 to 482
Fabric chain length                 134                      136
Mutants, all modules and control    28 of 30, 18 of 20       28 of 30, 18 of 20
=================================== ======================== ========================

The four surviving mutants are those of r08 to r13, none in the new logic,
and none of the 51 mutants that this run drew or redrew fell in it, so the new logic is judged by the
seven planted faults and the bench. The 1.3 views list the arcs that moved
against 1.2 (``views/1.3/dsp_core_changes.txt``): the ``hwdata[2]`` setup arc
by 348 ps at the slow corner, through the new OR before ``IRQ_STATUS`` bit 2,
and every other arc by at most 33 ps.

``make metal-register-slack`` times the registers of each block on the 1.2 and
1.3 layouts on sign-off's extraction, one corner a session (run after r14 on
the same layouts). Only the control registers lost setup slack, through the
write index nets that the new decode loads:

=========== ================== ================== =================== ===================
Registers   Setup 1.2 (ns)     Setup 1.3 (ns)     Hold 1.2 (ns)       Hold 1.3 (ns)
=========== ================== ================== =================== ===================
u_core      +0.311             +0.319             +0.117              +0.114
u_cordic    +1.032             +1.045             +0.248              +0.248
u_rcv       +1.539             +1.545             +0.184              +0.184
u_dma       +0.130             +0.131             +0.249              +0.249
u_mic       +1.441             +1.441             +0.074              +0.067
u_regs      +1.351             +1.115             +0.215              +0.215
u_agent     +6.667             +6.665             +0.191              +0.191
u_bridge    +7.187             +7.187             +0.046              +0.046
=========== ================== ================== =================== ===================

.. image:: r14-metal.png
   :width: 400
   :alt: Used spare cells and changed nets of release 1.3

The picture marks the 30 used spare cells in red and the wires of the 75
changed nets in orange over the routed layout. Most lie in the band south of
the slice column, between the stream status flops at the west edge, g05 and
the host read; the request wire runs north-east through g09 to g10.

What was not run or is weak
---------------------------

- Three routes took a detour with every other wire held, the longest the
  opened ``net7610`` at 84 um over its 1.2 length.
- The router's closing check counts the held copies' off-grid ends; the stage
  checks that no held net changed and that no violation names a routed net,
  and sign-off's routing check reads the final DEF.
- The handler's race did not show in simulation for the host's own clearing
  write (the interface description explains why); the bench accepts bit 2 set
  once more and requires it clear after the window.
- No drawn mutant fell in the new logic.
- Density was not run and there is no metal fill, as in the earlier releases.
