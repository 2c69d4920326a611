Release 2.0, the whole layout and its sign-off (r26)
====================================================

Run r26 is the whole layout of ``dsp_core_2k`` with the instruction stack's
advance window raised to the one that the specification derives from the 1.4
layout (1.13 to 1.24 ns on the tree's estimated wires), its views, and its
whole sign-off, first without and then with ``--record``, which wrote the 17
figures of ``dsp_core_2k`` into ``runs/signoff.csv``. It ran in the working
checkout with the build files of commit ``c2f9cca``, at four router threads::

    make derivative-power-sources derivative-views derivative-view-record PNR_THREADS=4
    make derivative-signoff SIGNOFF_ARGS=--record SIGNOFF_THREADS=8 PNR_THREADS=4

The first whole run passed every check but the record, which had no row yet.
The run with ``--record`` ended as follows, and every own check of 2.0 passed
after it (crossing, floorplan with the chain-end bounds, slices, scan flush
of all eight chains, four-state reset, views, spares), each check's planted
fault caught::

    PASS  slack        42 of 42 items passed, 576 s
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       7 of 7 items passed, 410 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dsp_core_2k: 31 passed; not applicable: frozen, levels, record

The outline is the frozen one (core 1085.28 x 1742.58 um, die 1100.64 x
1757.70 um, 1,934,595 um2 against the goal of 1,934,600 um2). No ECO round
changed more than wires and buffers, and no round left a violation.

Fetch paths before and after
----------------------------

``make bank-paths`` on the routed 1.4 layout (r22) and on the routed 2.0
layout, sign-off extraction, each corner alone, slack in ns:

============================== ============ ============ ============ ============
Class                          1.4 slow     2.0 slow     1.4 fast     2.0 fast
                               setup        setup        hold         hold
============================== ============ ============ ============ ============
F1 into the instruction banks  +0.585       +0.426       +0.154       +0.363
F2, bank to bundle register    +0.889       +0.738       +2.099       +2.150
Host read, instruction bank    +0.641       +0.714       +2.235       +2.151
Host read, whole class         +0.507       +0.392       +0.318       +0.413
Instruction stack advance      0.645        1.188        0.202        0.455
============================== ============ ============ ============ ============

At the fast corner every class keeps over 5.2 ns of setup (F1 5.236, F2
5.631, host read 5.574 and 5.326 ns in 2.0), and at the slow corner over
1.0 ns of hold (F1 1.068 ns, the rest over 5.9 ns; whole host class 1.173 ns).

The 1024x64 banks give their read data 0.911 ns later (slow, derated), and
the advance, 0.543 ns larger, wins back most of it: F2 lost 0.151 ns and the
host read from an instruction bank gained 0.073 ns, its path being shorter
in 2.0. The tree held the stack at 1.234 ns on estimated wires, which came to
1.188 ns extracted, 0.058 ns above the window's upper end: the estimate stood
only 0.046 ns above extraction here, against 0.11 ns on 1.4. F1, which that
end protects, keeps +0.426 ns, because the F1 paths of 2.0 are shorter.

Against 1.4
-----------

SRAM read paths by class (``make derivative-sram-slack``), setup at the slow
corner and hold at the fast one, ns:

===================================== =============== ===============
Path class                            1.4 (r22)       2.0 (r26)
===================================== =============== ===============
Instruction bank to bundle register   0.889 / 0.401   0.738 / 0.460
Data bank to load registers           0.396 / 0.237   0.721 / 0.198
Host read (``u_agent.response_q``)    0.507 / 0.318   0.392 / 0.413
Data bank to the DMA data registers   0.390 / 0.286   0.123 / 0.292
===================================== =============== ===============

================================== ==================== ====================
Figure                             1.4 (r22)            2.0 (r26)
================================== ==================== ====================
Die                                1100.64 x 1534.68 um 1100.64 x 1757.70 um
Core                               1085.28 x 1519.56 um 1085.28 x 1742.58 um
Starting utilization               55.90% (frozen 1.0)  55.86%
Power, workload window, typ        21.949 mW            24.877 mW
SRAMs                              11.594 mW            14.222 mW
Clock network                      2.257 mW             2.506 mW
Registers                          4.024 mW             4.056 mW
Logic                              4.074 mW             4.092 mW
Leakage, typical corner            8.69 uW              9.41 uW
Setup, func, slow                  +0.391 ns            +0.126 ns
Hold, func, fast and slow          +0.059, +0.205 ns    +0.048, +0.196 ns
Setup, shift, slow                 +3.930 ns            +1.320 ns
Static IR drop, VDD and VSS        0.061%, 0.042%       0.077%, 0.046%
Register skew, port skew (slow)    0.259, 0.078 ns      0.478, 0.283 ns
Clock slew at the registers, typ   120.1 ps             143.0 ps
Cells placed, cell area            36,673, 534,551 um2  36,488, 532,407 um2
Logic cells (synthesis)            27,282               27,353
Utilization                        74.8%                77.2%
Global route overflow              68 tracks on 66      211 tracks on 151
                                   gcell edges          gcell edges
Core chains, chain 7               484 to 485, 138      485 to 486, 139
Slice check (1,024 and 64 flops)   0.00 um              0.00 um
DRC, LVS, antennas                 clean (862 rules)    clean (862 rules)
================================== ==================== ====================

Chain ends, distance from the flop's centre to its pin, um (``make
check-derivative-floorplan``): core chains first 42.7 to 78.4 and last 24.9 to
73.5 against 350; chain 7 735.6 and 744.6 against 815. Spare check: 18 groups,
360 spare cells and 201 ties, largest reach 293 um against 300 um. The view
check passes with every timing-model figure within 1.2 ps of flat timing at
the slow corner (1.4: 2.6 ps). The power breakdown with the SRAM accesses
counted is below.

Power with the SRAM accesses counted
------------------------------------

``make derivative-power-analysis`` counts the accesses of every SRAM in a
simulation of the workload window of the sign-off run (595,690 to 808,630 ns,
24,476 core cycles) and sets them against the sign-off power of 1.4 (r22) and
2.0 (r26), typical corner:

================================== ======================= =======================
Item                               1.4 (r22)               2.0 (r26)
================================== ======================= =======================
Total                              21.949 mW               24.877 mW
Instruction bank 0                 15,827 reads, 5.161 mW  23,538 reads, 10.182 mW
Instruction bank 1                 8,465 reads, 2.790 mW   754 reads, 0.397 mW
Data banks                         5,890 reads, 4,152      the same counts and
                                   writes                  power
Audio buffers                      64 reads, 80 writes,    the same
                                   0.114 mW
Energy of an instruction read      68.897 pJ (512x64)      91.827 pJ (1024x64)
Clock network                      2.257 mW, 772 cells     2.506 mW, 810 cells
Registers, logic                   4.024, 4.074 mW         4.056, 4.092 mW
Leakage                            8.69 uW                 9.41 uW (SRAMs 2.57)
================================== ======================= =======================

The workload lies wholly below bundle 1024, so in 2.0 bank 0 takes every
fetch, and bank 1 is read only on the 754 edges where a branch in E enables
both banks. The fetch reads on the same 23,538 edges in both releases, so
the SRAMs' 2.63 mW more is the 1024x64 read energy (33% more a read); for
those banks the power computed from the counts agrees with sign-off (10.570
against 10.579 mW).

After r26, the three mutants that survive the 2.0 draw in the power logic of
1.4 were planted as faults of the 2.0 configuration (commit ``f27fae9``), as
1.4 plants them; ``signoff run signoff/dsp_core_2k.toml --only faults``
caught 10 of 10, each of the three by an assertion of the power logic.

What got worse against 1.4, each within its limit: setup slack (+0.126 ns,
on a data bank's read into ``u_dma.data_low_q[2]``, through an ``inv_1`` that
drives 115 fF over about 800 um to the east strip, a path the repair left
since it met), shift setup (+1.320 ns), register and port skew (0.478 and
0.283 ns; the port skew limit is 0.5 ns, and register skew has none), clock slew at the registers (143.0 ps
against 150 ps, on the audio stack's write-data registers), global-route
overflow (211 tracks; detailed routing ended clean), utilization, leakage
(+0.72 uW), IR drop, and power (+2.93 mW, 2.63 mW of it in the 1024x64 reads).
The host read class lost 0.115 ns (on a data bank path, which the advance of
the instruction stack does not touch) and the data bank's load hold 0.039 ns.

Why the repair left the ``inv_1`` (added with release 1.5, read from the ECO
settings of ``flow/settings.tcl`` and this record, not from a new run): the
ECO rounds repair a path only below their setup margin of 0.05 ns, and a pin
only over 85% of its slew or capacitance limit. The path met by 0.126 ns, the
``inv_1``'s 115 fF lies under 85% of its 300 fF limit, and the electrical
check found no slew over its limit, so no round had a reason to size it up.
The DMA data registers stood in the east strip because the placer put them
there; no stage placed them by the data flow, which 1.5 does by fixing them
in front of their bank pins.
Better: the data bank to load register setup (+0.721 ns against +0.396 ns),
F1 hold, and the model figures.

.. image:: r26-derivative.png
   :width: 300
   :alt: Routed layout of dsp_core_2k

The picture shows the routed 2.0 layout: the taller instruction stack at the
top, the data stack at the bottom, the audio buffers on the west of the band.
