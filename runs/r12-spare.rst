Release 1.2, spare cells on the routed 1.1 layout (r12)
=======================================================

Run r12 is the first whole sign-off of the 1.2 configuration
(``signoff/dsp_core_spare.toml``). It was made in the working checkout of commit
``a3cb82a``, on the 1.1 layout of r10 and r11, which ``make eco-layout``
rebuilt with the same DEF, bit for bit, before the run, with::

    make spare-signoff SIGNOFF_ARGS=--record SIGNOFF_THREADS=8

The target runs the spare stage on the routed 1.1 database, builds the 1.2
views, and runs the sign-off command and the project's own checks on the
spare layout. It ended with SIGNOFF PASS for ``dsp_core_spare``, and every own
check passed. The 1.0 and 1.1 configurations were not run again here.

Report
------

::

    PASS  rebuilt      3 of 3 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 24 changes
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
            note: density was not checked
    PASS  goals        6 of 6 items passed
            note: nets_rerouted = 381, with no bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dsp_core_spare: 31 passed; not applicable: levels, faults, record

The DRC deck ran all 862 rules, the kit's extra rules among them. The
structure, equivalence and RTL checks judged the spare cells as they are, with
``files.synth`` the 1.1 netlist and no ``[[allow]]`` entry: the spare outputs
have no net, and the spare flops are held in reset. No item needed a pending
row. After the command, the crossing testbench, the floorplan check (24 spare
flops left out of the scan counts, 3,500 of 3,500 scan flops in chains) and its
two planted faults, the slice check (0.00 um), the scan flush with the 1.1
chain lengths, the four-state reset check, the view checks, the pin comparison
with 1.1, the SRAM path check and the spare check with its two planted faults
all passed.

The spare stage
---------------

``make spare-layout`` reads the plan (``flow/spare_plan.txt``) and the routed
1.1 database, takes the fill out and locks every 1.1 cell. For each group it
first places the flops, each at the free site nearest the nearest free-running
leaf of the group's clock that has room under the fanout limit of 8, and
connects its clock there. It then places the gates in pairs, widest first,
each pair around its tie cell as one block, at the free sites nearest the
planned point. Each flop's tie goes to the free site nearest its scan input.
Ties and spares are placed together at free sites, so the legalization that
follows moved none of the 497 new cells.

A first layout took the flops to the nearest leaves with room, wherever they
were. Free-running leaves with room are few (73 of 90, 242 free sinks in all),
because most registers sit behind clock gates, and their clock wires ran up to
436 um. The clocks check then failed the slew limit on 21 pins
(``spare_g15_flop_1/CLK``, 227.58 ps against 150 ps at the typical corner).
The flops now go to the leaf, and groups with no free-running leaf with room
within 100 um have none. A second layout put two flops on nets that are named
as leaves but drive further leaf buffers, so that one flop was clocked 0.14 ns
before any register, which moved the earliest ``core_clk`` insertion of the
timing model. The stage now takes only nets that drive no buffer, and the
spare check fails a flop on such a net. It failed the two flops of that layout.

Routing takes two passes. In the first, every routed net of 1.1 is held: its
shapes are copied into special wires, which the router keeps as they are, and
the ties are routed on Metal1 and Metal2 alone. This routed 82 of the 179 ties
short on those layers. The other 97 could only be routed with a detour (up to
188 um of wire for 10 um of pins), and 175 violations were left. The held wires are
then released, the 13 leaves that gained flops and the 97 detoured ties are
opened, and incremental global and detailed routing route them on Metal2 to
Metal5 and clear the violations, moving neighbouring wires where they must.

The router's closing check of the first pass reports about 310,000 violations
(``spare_tie_drc.rpt``), of which 307,621 are cut shorts of a single net on
Via1 to Via4 on held nets, such as a via of ``net2271`` beside a west pin.
That points to the check reading each held net twice, as its special-wire copy
and as its own wire, so that each held via meets its copy; this was not
traced further. The copies are removed before the second pass, which ends with
no violation, and the sign-off routing check, which reads the final DEF
afresh, passes.

========================== ================================================================
Figure                     Value
========================== ================================================================
Cells added                497 (318 spare cells, 179 ties); goal at most 497
Cells moved, removed,      0, 0 and 0 (goals at most 0)
resized
Nets rerouted              381 (sign-off's count): 179 new tie nets and 202 existing nets
Existing nets rerouted     13 clock leaves with new flops, 4 gated clock leaves, and 185
                           signal nets, every one of which passes within 18.4 um of a spare
                           cell (90% within 5.5 um)
Tie wire                   2,262 um in all, longest tie net 39.0 um; 135 um on Metal1,
                           806 um on Metal2, 589 um on Metal3 (the router's figures)
Spare flop clocks          24 flops on 13 leaves, at most 40.7 um from the nearest other
                           pin of their leaf, every leaf at 8 sinks or fewer
Chain lengths              as 1.1: 481, 481, 481, 481, 481, 480, 481 and 134
========================== ================================================================

The count of existing nets comes from the stage itself, which compares the
wire of every routed net before and after (``spare: 202 existing nets
rerouted`` in the stage's log). The distances are measured from the route
points in the DEF, outside the project's checks.

Before and after
----------------

1.1 figures from the release run r11 (and r10 where r11 gave none), 1.2 figures
from this run.

=================================== ======================== ========================
Figure                              r11 (1.1)                r12 (1.2)
=================================== ======================== ========================
Setup, func, slow                   +0.131 ns                +0.131 ns
Hold, func, fast                    +0.046 ns                +0.046 ns
Hold, func, slow                    +0.198 ns                +0.198 ns
Shift, slow                         +1.850 ns                +1.849 ns
Slew and capacitance misses         0 and 0                  0 and 0
Cell area                           524,764 um2              531,452 um2
Placed cells                        35,290                   35,787
Utilization of the placeable area   64.0%                    64.8%
Static IR drop, 100 um straps       0.070% VDD, 0.066% VSS   0.070% VDD, 0.066% VSS
Power on the workload window        26.8 mW                  27.0 mW
Leakage, typical corner             8.63 uW (r13)            8.73 uW (spares and ties
                                                             0.095 uW)
DRC                                 clean (all 862 rules,    clean (all 862 rules)
                                    r10)
Slice check                         0.00 um                  0.00 um
Core chain lengths                  480 to 481               480 to 481
Mutants, all modules and control    28 of 30, 18 of 20       28 of 30, 18 of 20
=================================== ======================== ========================

The power grows by the internal power of the 24 spare flops' clock pins,
0.11 mW in the power check's instance table. The four surviving mutants are
those of r08 and r10.

The spare check
---------------

``make check-spares`` reads the plan, the 1.2 DEF and the gate netlist. Every
group has its planned mix and tie count, every spare input is on a tie of its
group (at most 6 inputs a tie), every flop's clock is on a true leaf of its
planned tree, no spare output has a load, and no spare flop is on a chain. The
gates and ties of each group lie within 72 um of its point in x and y (the
largest, g02 in the data channel, reaches 63.4 um), and each flop within
120 um of it.

The reach is the shortest rectilinear path around the six SRAM footprints on
a 1 um grid, from each of the 34,031 logic cells to the nearest spare cell:

===== ====== ===== ====== ===== ====== ===== ======
Group Reach  Group Reach  Group Reach  Group Reach
===== ====== ===== ====== ===== ====== ===== ======
g01   257 um g05   203 um g09   266 um g13   259 um
g02   217 um g06   208 um g10   248 um g14   229 um
g03   251 um g07   233 um g11   205 um g15   215 um
g04   280 um g08   288 um g12   266 um g16   243 um
===== ====== ===== ====== ===== ====== ===== ======

The largest, 288 um from a buffer in the west part of the audio channel to
the group at its east end, is within the plan's 300 um. With group g05
deleted the check fails on the group's content and a reach of 304 um, and with
one output of ``spare_g05_nand2_1`` loaded it fails on the unloaded-output item.

.. image:: r12-spare.png
   :width: 400
   :alt: Spare cells of release 1.2 over the routed layout

The picture marks the 497 new cells in red over the routed layout, with the
instruction stack at the top and the data stack at the bottom.

What was not run or is weak
---------------------------

- The ties are not all on Metal1 and Metal2: 97 of 179 are on Metal2 and
  Metal3, because with every 1.1 wire held the two lowest layers had no short
  path for them.
- The router moved 185 signal nets, all beside the groups, and 4 gated clock
  leaves, none of which the change touches.
- The spare flops are not on a scan chain, so they and any register later made
  from one are not covered by scan. Nine of the sixteen groups have flops.
- The spare check's reach treats the SRAMs as blocked on every layer, measures
  between cell centres and ignores congestion.
- Density was not run and there is no metal fill, as in 1.0 and 1.1.
