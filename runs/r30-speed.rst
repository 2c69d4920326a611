Release 1.5 at 125 MHz (r30)
============================

Run r30 is the 1.5 layout with the chain-end and start-utilization changes of
r29 (commit ``8353085``) and its whole sign-off with ``--record``, which wrote
the 17 figures of ``dsp_core_125`` into ``runs/signoff.csv``; the views of
this layout were then recorded in ``views/1.5`` (commit ``58b1baa``)::

    make speed-layout PNR_THREADS=4
    make speed-signoff SIGNOFF_THREADS=8 PNR_THREADS=4 SIGNOFF_ARGS=--record
    make speed-view-record
    make speed-analysis-1.5

.. image:: r30-speed.png
   :width: 300

Sign-off
--------

::

    PASS  slack        42 of 42 items passed, 447 s
    PASS  frozen       4 of 4 items passed, 154 s
    OPEN  bench        15 of 16 items passed, 386 s
    OPEN  coverage     1 of 2 items passed, 778 s
    OPEN  mutants      0 of 1 items passed, 1019 s
    OPEN  gatesim      22 of 24 items passed, 1362 s
    PASS  power        4 of 4 items passed, 998 s
    PASS  drc          3 of 3 items passed, 1484 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       10 of 10 items passed, 539 s
    FAIL  rebuilt      0 of 5 items passed, 1 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL dsp_core_125 (not signed off): 27 passed; failed: rebuilt; open: bench, coverage, mutants, gatesim; not applicable: levels, record

``rebuilt`` compared the views of r29 in ``views/1.5`` with those of r30;
after ``make speed-view-record`` it passes (``--only rebuilt``). The four open
checks are the rows of ``signoff/pending``: the locked testbench's stream run
of seed 8 fails its own phase coverage at exactly 8.00 ns, on the RTL and on
both netlists, as it does on the 1.4 RTL, and coverage and mutants need every
run to pass. 1.5 is therefore not signed off. In their place ``make
speed-standin`` runs coverage, mutants and faults on the other eleven runs:
lines 99.84%, branches 99.63%, mutants 26 of 30 (all) and 17 of 20
(control), the seven survivors of 1.4 and none in the 1.5 logic, and the
faults as below.

Every own check passed: the 1.4 frame, both crossing testbenches, the
floorplan check with its three faults, the slices (1,024, 64 and 192 flops,
0.00 um), the scan flush of all eight chains, the four-state reset, the views
(SDC views within 1 ps, the four timing models within 3 ps, faults caught on
both modes), the pins against 1.4 (outline and 151 pins equal) and the spares
with their faults.

Slack by class at 8.00 ns
-------------------------

The routed 1.4 layout (r28) against r30, both on their sign-off extraction,
each corner in a session of its own (``make class-paths``), ns:

==================== ========= ========= ========= ========= ========= =========
Class                Setup r28 Setup r30 Setup r28 Setup r30 Hold r28  Hold r30
                     slow      slow      fast      fast      fast      fast
==================== ========= ========= ========= ========= ========= =========
i-in address            +0.220    +0.490    +4.900    +5.067    +0.364    +0.189
i-in enables            -0.115    +0.430    +4.696    +5.080    +0.483    +0.537
i-out fetch             +0.189    +0.548    +4.927    +5.080    +2.099    +2.016
i-out host              -0.059    +0.448    +4.735    +5.038    +2.235    +2.064
d-in address            +0.493    +0.295    +4.966    +4.958    +0.229    +0.223
d-in enables            +0.119    +0.221    +4.792    +4.949    +0.428    +0.322
d-in data               -0.102    +0.148    +4.651    +4.939    +0.111    +0.229
d-in mask               +0.374    +1.226    +4.981    +5.164    +0.405    +0.492
d-out load              -0.304    +0.201    +4.781    +4.969    +2.154    +1.986
d-out dma               -0.310    +0.246    +4.818    +4.985    +1.990    +1.997
d-out host              -0.193    +0.117    +4.671    +4.944    +2.229    +1.987
a-in all                +4.601    +4.418    +6.545    +6.513    +0.098    +0.083
a-out all               +2.526    +2.547    +5.812    +5.840    +1.486    +1.459
simd operands           +0.433    +0.794    +5.003    +5.012    +0.125    +0.124
simd alu loop           +1.008    +1.383    +5.064    +5.249    +0.152    +0.150
accumulate loop         +0.637    +1.368    +4.897    +5.210    +0.152    +0.153
multiply array          +0.564    +0.787    +4.904    +4.957    +0.166    +0.160
scalar operands         +0.040    +0.157    +5.007    +4.971    +0.114    +0.157
host read mux           -0.193    +0.614    +4.671    +5.187    +0.180    +0.152
clock-gate enables      +0.215    +0.549    +4.865    +5.010    +0.249    +0.280
reset                   +3.130    +1.713    +5.924    +5.378    +0.176    +0.127
ports in                +0.913    +1.414    +2.987    +3.162    +0.059    +0.042
ports out               +2.417    +2.609    +3.490    +3.634    +0.116    +0.113
all                     -0.310    +0.117    +2.987    +3.162    +0.059    +0.042
==================== ========= ========= ========= ========= ========= =========

No class fails. The worst setup path runs from a data bank's read data to the
data channel's host read register (+0.120 ns in the sign-off timer, +0.117 ns
in the class table), the worst hold path from ``hwdata`` into the bridge
(+0.042 ns at the fast corner).

Stacks and windows
------------------

Each stack's advance on the extraction lies inside the window that its own
classes give (the specification gives the rule and the windows of r29 and
r30):

=========== ===================== ================== ================ ==============
Stack       Advance, tree         Advance, global    Advance,         Window,
            estimate (slow)       route (slow)       extracted        extracted
=========== ===================== ================== ================ ==============
Instruction 0.70 to 0.80 window   0.636              0.614            0.525 to 0.944
Data        0.70 to 0.80 window   0.784              0.638            0.621 to 0.686
=========== ===================== ================== ================ ==============

The data stack lies 0.017 ns inside its extracted window. At global route the
class table found one path (``u_agent.phase_q[1]`` through the host's request
to the data select of ``A_DIN[10]``) at -0.233 ns, which left the data stack
no window there, while the flow's own timer read +0.411 ns at the end of that
stage and detailed routing followed in the same make run. The path ends at
+0.148 ns extracted. This is listed as open.

The two readings differ in their wires, not in their paths. A layout stage
loads the slow and the fast scene and sets each scene's wire values by layer
(``set_layer_rc -corner``, ``flow/corner_wires.tcl``), and the class table
loads one corner with the same values set for the session.
``make wire-estimates`` reads the slow corner's wire capacitance of every net
of ``global_route.odb`` in both kinds of session and compares it with the slow
extraction of the first routed database (``extraction_eco``), over the 26,934
nets above 2 fF in both::

    session     sum ratio   median     10%     90%   largest 2000
    stage           0.892    1.174   0.687   1.859          0.726
    corner          0.940    1.023   0.738   1.314          0.886

The stage's session takes the 2,000 largest nets at 73% of their extracted
capacitance, and the one-corner session at 89%. The inverter but one of the
-0.233 ns path, for example, drives 83 fF of wire in the class table, 57 fF
in the stage's session and 72 fF extracted, and the path reads +0.583 ns in
the stage's session. Sessions made by hand on the same database (not
committed) place the cause: with both scenes and no corner values the net
reads 76 fF at nominal values, as in one corner's session; any corner value
set by ``set_layer_rc -corner`` makes the estimate price each layer by its own
value, 52 fF at nominal values, and the platform gives Metal5 0.086 fF/um,
about half of Metal2 to Metal4. With Metal5 priced as Metal4 in the corner
values, the net reads 69 fF at the slow corner, the 2,000 largest nets 0.870
of their extracted capacitance, and the stage's worst setup slack at global
route -0.793 ns instead of +0.411 ns, though short nets then read high (median
1.248).

The flow's timer at global route is therefore optimistic on long nets, and
the class table, which the windows are judged on, is the nearer reading. The
stages' repairs and the stop before detailed routing read the same optimistic
wires. ``make check-stack-windows`` derives the windows from a class table: on
the r30 database it fails at global route (no data window) and passes
extracted. Both analyses were run on the r30 database after the release
candidate was made, and no stage was changed.

Against 1.4
-----------

=================================== ===================== =====================
Item                                1.4 (r22), 8.70 ns    1.5 (r30), 8.00 ns
=================================== ===================== =====================
Power, workload window              21.949 mW             23.985 mW (goal 25.0)
SRAM macros                         11.594 mW             12.817 mW
Clock network (tree and gates)      2.257 mW              2.449 mW
Registers                           4.024 mW              4.417 mW
Logic                               4.074 mW              4.303 mW
Leakage, typical corner             8.69 uW               8.71 uW
Instruction reads, banks 0 and 1    15,827 and 8,465      16,602 and 8,630
Data reads and writes (both banks)  5,890 and 4,152 (r20)  5,850 and 4,152
Setup, func, slow                   +0.391 ns             +0.120 ns
Hold, func, fast and slow           +0.059, +0.205 ns     +0.042, +0.168 ns
Setup, shift, slow                  +3.930 ns             +2.139 ns
Static IR drop, VDD and VSS         0.061%, 0.042%        0.049%, 0.040%
Register skew, port skew (slow)     0.259, 0.078 ns       0.324, 0.131 ns
Clock slew at the registers, typ    120.1 ps              104.4 ps
Cells placed, cell area             36,673, 534,551 um2   37,354, 540,900 um2
Utilization                         74.8%                 75.2%
Synthesized cells                   28,666                28,712
Global route overflow               68 tracks             430 tracks on 325
                                                          gcell edges, none
                                                          short of tracks
Chains, longest end from its pin    7 x 485 and 138,      7 x 494 and 138,
                                    134 um (core)         161 um (core)
DRC, LVS, antennas                  clean (862 rules)     clean (862 rules)
=================================== ===================== =====================

Power rises 2.04 mW, 1.6 mW of it from the shorter period (23.86 mW for the
1.4 energy a cycle). The SRAMs draw 1.22 mW more: every SRAM edge costs 8.7%
more power at 125 MHz, and the instruction banks read 940 times more than in
1.4, 929 of them held bundles read again (SG-2). The data banks are written as
often as in 1.4 and read 40 times less.

Hashes of the r30 databases, for later runs to compare against::

    e9a91414586452e8382fac28ff08318185058b187a6f18976680483b01af09b0  layout/detail_place.def
    05ef7634aeb3b4034178e2d62cfe5c72f8ef650d86b3a74ed6eab9ed29af7956  layout/final.def
    c7410df378e9f0d264f38d5952d935d3541ccf1d5cd92ce6242a2c76b393be06  layout/eco_third.def
    10b6eba0952db37b1edb32dcbcb981d108418d0fa54a95b8f06c1a551b517100  synth/dsp_core.v
