Release 1.5 with fitted wire values (r34)
=========================================

Run r34 is the 1.5 layout with the settings of trial c of r33 (commit
``30c3d8d``): every 1.5 stage after the clock tree prices the routing layers
by the values that ``make wire-fit`` took from the r30 extraction, and the
data stack's tree window is 0.80 to 0.90 ns. Placement is that of r30
(``detail_place.def`` hashes equal), so the chains, chain ends, slices and
spares are those of r30. Its whole sign-off ran with ``--record``, which
wrote the 17 figures of ``dsp_core_125`` into ``runs/signoff.csv``, and the
views were then recorded in ``views/1.5`` (commit ``ea25174``)::

    make speed-layout PNR_THREADS=4
    make speed-signoff SIGNOFF_THREADS=8 PNR_THREADS=4 SIGNOFF_ARGS=--record
    make speed-view-record
    signoff run signoff/dsp_core_125.toml --only rebuilt --out ...
    make speed-analysis-1.5

.. image:: r34-speed.png
   :width: 300

Sign-off
--------

::

    PASS  slack        42 of 42 items passed, 200 s
    PASS  frozen       4 of 4 items passed, 200 s
    OPEN  bench        15 of 16 items passed, 438 s
    OPEN  coverage     1 of 2 items passed, 239 s
    OPEN  mutants      0 of 1 items passed, 768 s
    OPEN  gatesim      22 of 24 items passed, 1272 s
    PASS  power        4 of 4 items passed, 1190 s
    PASS  ir           2 of 2 items passed, 1290 s
    PASS  drc          3 of 3 items passed, 1415 s
    PASS  faults       10 of 10 items passed, 444 s
    FAIL  rebuilt      0 of 5 items passed, 1 s
    SIGNOFF FAIL dsp_core_125 (not signed off): 27 passed; failed: rebuilt; open: bench, coverage, mutants, gatesim; not applicable: levels, record

``rebuilt`` compared the views of r30 in ``views/1.5`` with those of r34;
after ``make speed-view-record`` it passes (``--only rebuilt``, 5 of 5). The
four open checks are the rows of ``signoff/pending``, as in r30: the locked
testbench's stream run of seed 8 fails its own phase coverage at exactly
8.00 ns ("phases in 2 of 5 bins of 4 ns"). ``make speed-standin`` judged
coverage, mutants and faults on the other eleven runs: lines 99.844%,
branches 99.628%, mutants 26 of 30 (all) and 17 of 20 (control), the seven
survivors of 1.4, and faults 10 of 10.

Every own check passed: the 1.4 frame, both crossing testbenches, the
write-grant testbench and its fault, the floorplan check with its three
faults, the slices (1,024, 64 and 192 flops, 0.00 um), the scan flush of all
eight chains, the four-state reset, the views (SDC views within 1 ps, the
four timing models within 3 ps, faults caught on both modes), the pins
against 1.4 (outline and 151 pins equal) and the spares with their faults.

Slack by class at 8.00 ns
-------------------------

Both layouts on their sign-off extraction, each corner in a session of its
own (``make class-paths``), ns:

==================== ========= ========= ========= =========
Class                Setup r30 Setup r34 Hold r30  Hold r34
                     slow      slow      fast      fast
==================== ========= ========= ========= =========
i-in address            +0.490    +1.626    +0.189    +0.157
i-in enables            +0.430    +1.627    +0.537    +0.415
i-out fetch             +0.548    +0.414    +2.016    +2.031
i-out host              +0.448    +0.375    +2.064    +2.114
d-in address            +0.295    +1.460    +0.223    +0.183
d-in enables            +0.221    +1.318    +0.322    +0.317
d-in data               +0.148    +1.455    +0.229    +0.102
d-in mask               +1.226    +2.424    +0.492    +0.466
d-out load              +0.201    +0.491    +1.986    +1.960
d-out dma               +0.246    +0.411    +1.997    +1.969
d-out host              +0.117    +0.333    +1.987    +1.969
simd operands           +0.794    +1.335    +0.124    +0.120
accumulate loop         +1.368    +1.263    +0.153    +0.160
multiply array          +0.787    +1.090    +0.160    +0.177
scalar operands         +0.157    +1.426    +0.157    +0.166
host read mux           +0.614    +1.671    +0.152    +0.140
clock-gate enables      +0.549    +1.106    +0.280    +0.284
ports in                +1.414    +1.412    +0.042    +0.043
all                     +0.117    +0.333    +0.042    +0.037
==================== ========= ========= ========= =========

The paths into the banks and the datapath gained most, because the stages
now repair long nets on their extracted capacitance. The worst setup path is
a data bank's read into the data channel's host read register (+0.342 ns in
the sign-off timer), the worst hold path an audio buffer input at the fast
corner (+0.037 ns).

Stacks and windows
------------------

``make check-stack-windows`` on the class tables of global route and of the
extraction, slow corner (the specification gives the rule)::

    global route  instruction   +1.439  +0.392  +0.124    0.656  0.632 to 1.995, advance inside by 0.024
                  data          +1.131  +0.705  +0.109    0.845  0.836 to 1.876, advance inside by 0.009
    extracted     instruction   +1.626  +0.375  +0.157    0.578  0.521 to 2.104, advance inside by 0.057
                  data          +1.318  +0.333  +0.102    0.745  0.743 to 1.963, advance inside by 0.002

Both stacks lie inside their windows at global route, where the stage read
+0.283 ns after its first repair, and extracted. The lower end of the data
window is the hold end, which takes the fast-corner hold at the data pins
one to one against the slow-corner advance, so the 0.002 ns inside stands on
a bound that the specification calls pessimistic. Trial c of r33, whose only
difference was 0.001E-04 pF/um on Metal4, kept 0.075 and 0.044 ns there: the
margin moves with small changes of the settings.

Against r30
-----------

=================================== ===================== =====================
Item                                r30                   r34
=================================== ===================== =====================
Power, workload window              23.985 mW             24.087 mW (goal 25.0)
SRAM macros                         12.817 mW             12.814 mW
Clock network (tree and gates)      2.449 mW              2.460 mW
Registers                           4.417 mW              4.400 mW
Logic                               4.303 mW              4.412 mW
Leakage, typical corner             8.71 uW               8.97 uW
Instruction reads, banks 0 and 1    16,602 and 8,630      16,602 and 8,630
Setup, func, slow                   +0.120 ns             +0.342 ns
Hold, func, fast and slow           +0.042, +0.168 ns     +0.037, +0.160 ns
Setup, shift, slow                  +2.139 ns             +2.183 ns
Static IR drop, VDD and VSS         0.049%, 0.040%        0.14%, 0.04%
Register skew, port skew (slow)     0.324, 0.131 ns       0.359, 0.156 ns
Clock slew at the registers, typ    104.4 ps              103.6 ps
Cells placed, cell area             37,354, 540,900 um2   37,796, 550,124 um2
Utilization                         75.2%                 75.8%
Global route overflow               430 tracks            390 tracks on 323
                                                          gcell edges, none
                                                          short of tracks
DRC, LVS, antennas                  clean                 clean
=================================== ===================== =====================

The stages priced long nets higher and added 442 cells (9,224 um2) of
repair, which cost 0.11 mW of logic. The IR drop on ``VDD`` rose to 1.67 mV
at its worst node (0.14%); the run did not look for its place, and the limit
is 3%.

Hashes of the r34 databases, for later runs to compare against::

    e9a91414586452e8382fac28ff08318185058b187a6f18976680483b01af09b0  layout/detail_place.def
    060ebb04ed90915b2f26afb6953fcd6c746fee4560eb02382f94908849d9dd46  layout/final.def
    07828fd675a2c6a4cf5fdb1853683be86b0df7d696573513b4b00b695682d5b8  layout/eco_third.def
    10b6eba0952db37b1edb32dcbcb981d108418d0fa54a95b8f06c1a551b517100  synth/dsp_core.v
