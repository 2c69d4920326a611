Release 1.4 with its scan chains ended beside their pins (r22)
==============================================================

Run r22 is the 1.4 layout rebuilt with the chain order of commit ``93da1b3``
and its whole sign-off with ``--record``, which wrote the 17 figures of
``dsp_core_power`` into ``runs/signoff.csv``. It ran in the working checkout
with the content of that commit, from the stitch stage on (the stages before
it had not changed), at four router threads::

    make power-layout PNR_THREADS=4
    make power-views check-power-views power-view-record
    make power-signoff SIGNOFF_ARGS=--record SIGNOFF_THREADS=8

The sign-off ended with ``SIGNOFF PASS dsp_core_power: 32 passed; not
applicable: levels, record``, and every own check of 1.4 passed after it, the
view check among them::

    PASS  slack        42 of 42 items passed, 131 s
    PASS  frozen       4 of 4 items passed, 150 s
    PASS  power        4 of 4 items passed, 599 s
    PASS  mutants      2 of 2 items passed, 1077 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       16 of 16 items passed, 635 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dsp_core_power: 32 passed; not applicable: levels, record

Cause and fix
-------------

The 1.4 stitch of r19 cut the core flops into seven columns, west to east, and
ran each in a U that starts and ends at the south of its column. The scan pins
of the core chains stand on the south edge at x = 11 to 77 um, west of the data
stack, so the chains of the middle columns ended above the stack, up to 1.2 mm
of wire from their pins. The port paths were long, their arcs moved by up to
409 ps against 1.3, and the slow model's clock to output of ``scan_out[5]``
stood 3.4 ps above flat timing, over the view check's 3 ps (r21).

The stitch of 1.4 now takes each chain's first flop nearest its ``scan_in``
pin and its last flop nearest its ``scan_out`` pin, at the positions of the
stitch's own placement, and puts the columns between them. The lengths are
those of r19 (484 and 485, chain 7 138). The floorplan check's 1.4 rule bounds
the distance of each chain's ends from their pins, as derived in the
specification's scan section, and fails on a copy of the layout whose chain 5
ends on a flop moved to the middle of the core (1250 um from its pin). The
1.0 to 1.3 stitch is unchanged: the 1.0 stitch stage ran again with the new
script, and its database hashed as before, so nothing after it ran.

Chain ends, distance from the flop's centre to its pin (``make
check-power-floorplan``, on the r21 and r22 layouts), um:

===== ================= ================= =================
Chain Bound             First flop        Last flop
                        r21 / r22         r21 / r22
===== ================= ================= =================
0     350               47.0 / 56.7       33.0 / 53.9
1     350               199.5 / 49.6      133.9 / 69.8
2     350               256.6 / 51.0      285.6 / 100.6
3     350               554.6 / 43.8      712.5 / 105.8
4     350               312.1 / 65.0      243.1 / 95.4
5     350               783.4 / 62.7      1184.3 / 134.1
6     350               957.3 / 48.1      950.8 / 78.8
7     815               684.0 / 637.8     714.4 / 672.8
===== ================= ================= =================

The r21 layout fails the new rule on chains 3, 5 and 6. Chain 7 stays long in
both, since the ``fabric_clk`` flops stand north of the data stack and its pins
south of it.

Scan pin arcs of the slow models at the first point of each table (fastest
clock edge, smallest load), ns, written by ``python3 scripts/scan_port_arcs.py
1.3=views/1.3/dsp_core_slow_1p08V_125C.lib r21=... r22=views/1.4/...`` with
the r21 model taken from commit ``de56594``:

================== ===== ======= ======= =======
Arc                Chain 1.3     r21     r22
================== ===== ======= ======= =======
clock to output    0     1.990   2.226   2.059
clock to output    1     1.969   2.232   2.039
clock to output    2     2.369   2.706   2.074
clock to output    3     2.655   3.401   2.078
clock to output    4     2.449   2.679   2.090
clock to output    5     3.194   3.526   2.072
clock to output    6     2.889   2.530   2.081
clock to output    7     1.659   1.815   1.557
setup              0     -0.500  -0.709  -0.527
setup              3     -0.697  -0.976  -0.549
setup              6     -0.394  -0.136  -0.787
setup              7     0.122   -0.218  -0.014
hold               0     0.786   1.009   0.809
hold               3     0.987   1.260   0.828
hold               6     0.682   0.477   1.039
hold               7     0.036   0.416   0.204
================== ===== ======= ======= =======

Chains 1, 2, 4 and 5 read like 0 and 3 for setup and hold. At the fast corner
the core chains' clock to output lies at 0.869 to 0.888 ns (r21: 0.928 to
1.363 ns). The script was seen to fail on an empty file and on a LEF in place
of a Liberty file.

The view check
--------------

The largest differences of the slow ``func`` model from flat timing, ps (the
fast model agrees within 0.5 ps in both runs):

=========================== ======================= =======================
Figure                      r21                     r22
=========================== ======================= =======================
Clock to output, core scan  +3.4 (FAIL), from       +2.6, from
                            ``store_e_q[6]``        ``dma_wait_q[0]``
Clock to output, stream     +2.9                    +2.4
Every other figure          within 1.0              within 0.7
=========================== ======================= =======================

The check passes, with 0.4 ps to spare. A probe on the r21, r22 and 1.3
databases (scratch scripts, not part of the project) wrote the model again in
the views stage's session and compared every table entry with flat timing at
the same clock slew and load. The model writer's late clock-to-output arcs
stand an almost constant amount above flat late timing at every index (about
2.6 ps on the scan outputs and 4.7 ps on ``rcv_data[7]`` in r22), while its
early arcs agree within 0.35 ps. The excess builds up on the RC of the clock
nets up to the launching flop: with ideal clocks, or without the parasitics of
those nets, it falls below 1 ps. It was there in 1.3 too (2 to 3 ps), but the
check's linear reading between the writer's load points, low by 1.7 to 2.9 ps
on a long first segment, hid it there. The 1.4 tree of smaller buffers raised
it, and on the short scan paths of r22 the reading no longer hides it. No
setting of the model writer or of the views' constraints was found that removes
it without making the views wrong, so the views stage is unchanged. Neither the
check nor its tolerance was changed.

Against r20
-----------

================================== ================== ==================
Figure                             r20                r22
================================== ================== ==================
Power, workload window             21.888 mW          21.949 mW
SRAM macros                        11.593 mW          11.594 mW
Clock network (tree and gates)     2.308 mW           2.257 mW
Registers                          4.020 mW           4.024 mW
Logic                              3.967 mW           4.074 mW
Leakage, typical corner            8.56 uW            8.69 uW
Setup, func, slow                  +0.134 ns          +0.391 ns
Hold, func, fast and slow          +0.041, +0.180 ns  +0.059, +0.205 ns
Setup, shift, slow                 +2.922 ns          +3.930 ns
Static IR drop, VDD and VSS        0.059%, 0.053%     0.061%, 0.042%
Register skew, port skew (slow)    0.297, 0.127 ns    0.259, 0.078 ns
Insertion, slow corner             1.980 ns           1.797 ns
Clock slew at the registers, typ   106.6 ps           120.1 ps
Cells placed, cell area            36,780, 530,904    36,673, 534,551
                                   um2                um2
Utilization                        74.6%              74.8%
Global route overflow              n/a                68 tracks on 66
                                                      gcell edges
DRC, LVS, antennas                 clean (590 rules,  clean (862 rules,
                                   main rules)        extra rules too)
================================== ================== ==================

The worst setup path of r20 ran from ``u_core.operand_b_e_q[10]`` to a data
bank's write data (+0.134 ns); in r22 it runs from a data bank's read data to
``u_dma.data_high_q[21]`` (+0.391 ns). The worst hold path of r20 was the
chain 2 scan input (+0.041 ns); in r22 it is ``hwdata[12]`` into the bridge
(+0.059 ns).

SRAM read paths by class (``make power-sram-slack``), setup at the slow corner
and hold at the fast one, ns:

===================================== =============== =============== ===============
Path class                            1.3             r20             r22
===================================== =============== =============== ===============
Instruction bank to bundle register   0.789 / 0.565   0.753 / 0.625   0.889 / 0.401
Data bank to load registers           0.446 / 0.255   0.620 / 0.337   0.396 / 0.237
Host read (``u_agent.response_q``)    0.283 / 0.360   0.428 / 0.309   0.507 / 0.318
===================================== =============== =============== ===============

What got worse against r20: power by 0.060 mW (logic 0.107 mW more, clock
network 0.051 mW less; the logic was not broken down further), leakage by
0.13 uW, cell area by 3,647 um2, the clock slew at the
registers by 13.5 ps (150 ps allowed), the data bank's read path to the load
registers (0.396 ns of setup, below 1.3's 0.446 ns), and the hold slack into
the bundle register (0.401 ns). Every one passes its limit. Chain 7 still ends
638 and 673 um from its pins.

Small gated nets
----------------

``make power-gated-nets`` on the r22 layout: the memory-stage, write-back and
SIMD store gates drive 3, 2 and 4 flops with no buffer of their own, with a
worst slew of 0.118 ns at the slow corner and mean arrivals within 0.034 ns of
the mean of every ``core_clk`` register. Without their flops, the registers'
arrivals span the same 1.022 ns. The specification's rules of the 1.4 changes
now state this, in place of a buffer rule that the layout did not follow.

.. image:: r22-power.png
   :width: 300
