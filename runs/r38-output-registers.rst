r38: 1.4.2 and 1.5.2, the stream output registers in front of their pins
========================================================================

Run r38 laid out 1.4.1 and 1.5.1 again, as releases 1.4.2 and 1.5.2, so that
their timing models pass the view check, and signed both off whole with
``--record``, at 4 layout threads and 4 sign-off threads. 2.0.1, whose models
passed, was rebuilt with the changed flow and is unchanged.

.. image:: r38-fix.png
   :width: 160
   :alt: Routed layout of 1.4.2

.. image:: r38-speed-fix.png
   :width: 160
   :alt: Routed layout of 1.5.2

The pictures show the routed layouts of 1.4.2 and 1.5.2.

The miss
--------

The release run r37 ended with two own checks failing, the view checks of
1.4.1 and 1.5.1 (rows ``check-fix-power-views`` and ``check-speed-fix-views``
of ``signoff/pending`` from ``51f9323`` to ``ad87f00``). This run rebuilt
both layouts on a new machine, equal byte for byte to r36 and r37, and the
checks failed again on the slow ``func`` model::

    1.4.1  clock_to_output_max  stream_outputs  core_clk  3.7143  3.7110  +0.0033  FAIL  u_rcv.data_q[0]$_DFFE_PP0P_/Q
    1.5.1  clock_to_output_max  stream_outputs  core_clk  3.2786  3.2755  +0.0032  FAIL  u_rcv.data_q[4]$_DFFE_PP0P_/Q

The figure is the latest clock to output over the group's pins, in the model
and in flat timing. Read pin by pin on 1.4.1 (model against flat, late rise
and fall, in scratch sessions of the same corner and constraints), the
stream outputs stood 1.4 to 4.0 ps above flat timing, the bus outputs 0.0 to
0.7 ps and the core scan outputs 1.6 to 2.1 ps. The stream pins whose
register reached the port buffer through a repeater read 2.7 to 4.0 ps,
those with none 1.4 to 2.1 ps, except ``mic_ready`` (3.1 to 3.5 ps, 0.68 ns
of slew at its port buffer). On 1.4.1 the 18 registers behind ``rcv_data``,
``rcv_valid`` and ``mic_ready`` stood at x 8 to 28 um and y 79 to 552 um,
beside the receiver queue, about 240 to 720 um from their pins at y 772 to
791 um, and their outputs reached the port buffers through long wires with
0.3 to 0.7 ns of slew.

The scratch sessions also showed what does not explain the excess: removing
every derate, or only the wire derates, before writing the model changed no
table; with the clocks ideal the excess fell to 0.9 ps or less on the six
pins read, and with ideal clocks and a fixed latency of 2.0 ns it stayed there,
so it is not the latency itself; giving the registers' leaf buffers eight
times the drive (clock slew at the registers from 0.14 to 0.05 ns) changed
nothing; and larger port buffers raised it (``rcv_data[0]`` to 4.3 ps,
``mic_ready`` to 5.0 ps). Where in the model
writer the excess arises was not found. The earliest clock to output of
each group stood within 0.7 ps of flat timing.

The fix
-------

In r22 the same excess failed the 1.4 view check on a scan output whose
chain ended far from its pin, and the check passed once the chain ends stood
next to their pins. 1.4.2 and 1.5.2 therefore fix the 18 stream output
registers at the slices stage (``output_registers`` in ``flow/settings.tcl``,
set by the fixed releases' make), in six columns of the three rows of the
audio channel between the capture rows, nearest their pins first, the first
column 10 um from the core's edge to leave room for the port buffers. The
table of slots is ``output_registers.tsv`` of each layout, and the slices
check now compares it with the routed layout (0.00 um on both; it failed on
a copy of the 1.4.2 layout with ``u_mic.ready_q`` moved 500 um south).

The first 1.5.2 layout passed the view check (+2.0 ps) but failed the spare
check: the clock slew ECO had given two spare flops of group g04 (0.208 ns
on ``clknet_leaf_21_core_clk``) a buffer of their own, and the spare rules
want each spare flop on a tree leaf that drives no buffer. The ECO now keeps
spare flops on their leaf, and for a leaf that holds one it hangs the new
buffer on the net above the leaf, beside the leaf buffer, so that the leaf
stays a leaf and loses its far flops. The second 1.5.2 layout differs from
the first only in that stage, and its spare check passes. The 1.4.2 and 2.0.1
ECOs touch no leaf with a spare flop, so their layouts are the same with
either script (1.4.2 ``18397d9e...``, 2.0.1 ``436a0113...``, as r36 and r37).

View check, before and after
----------------------------

Slow ``func`` model against flat timing, latest clock to output of each
output group, in ns (``make check-fix-power-views``,
``check-speed-fix-views``)::

    group               1.4.1 (r36, r37)           1.4.2 (r38)
    stream outputs      3.7143  3.7110  +0.0033    3.1442  3.1426  +0.0017  (u_mic.ready_q)
    bus outputs                         ok         1.5926  1.5924  +0.0002
    core scan outputs                   ok         2.5405  2.5389  +0.0016
    scan_out[7]                         ok         1.9656  1.9653  +0.0003

    group               1.5.1 (r36, r37)           1.5.2 (r38)
    stream outputs      3.2786  3.2755  +0.0032    2.5651  2.5631  +0.0020  (u_mic.ready_q)
    bus outputs                         ok         1.9464  1.9462  +0.0002
    core scan outputs                   ok         2.4911  2.4893  +0.0018
    scan_out[7]                         ok         1.8822  1.8817  +0.0005

Every other figure of both models, at both corners and for 1.5.2 in both
modes, is within 1 ps, and both checks failed on their planted faults. The
latest stream output moved 0.57 ns earlier on 1.4.2 and 0.71 ns on 1.5.2.
2.0.1 passes as before (largest difference 0.9 ps, on the core scan outputs;
stream outputs -0.1 ps).

Sign-offs
---------

Each release was signed off whole with ``--record`` on its final layout, and
its own checks ran after it (``make fix-signoff``, ``speed-fix-signoff``)::

    1.4.2  SIGNOFF PASS dsp_core_fix: 32 passed; not applicable: levels, record
    1.5.2  SIGNOFF OPEN dsp_core_125_fix (not signed off): 28 passed; open: bench, coverage, mutants, gatesim; not applicable: levels, record

The four open checks of 1.5.2 are the rows of ``signoff/pending`` that 1.5
and 1.5.1 have, the stream run of seed 8 at 8.00 ns::

    OPEN  bench        15 of 16 items passed
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed
    OPEN  gatesim      22 of 24 items passed

The 1.4.2 run was made on the layout of the first clock ECO script, before
the spare rule was added to it; the layout rebuilt with the new script is
the same file (``18397d9e...``), so the run stands for 1.4.2. Faults: 16 of
16 on 1.4.2 and 10 of 10 on 1.5.2.

Every own check of both releases passed after its sign-off (``make
fix-signoff`` and ``speed-fix-signoff`` ended with status 0): crossing
testbenches, floorplan with its chain-end rule (chains of 485 to 486 and 148
flops on 1.4.2, 495 to 496 and 148 on 1.5.2) and its planted fault, slices
with the new slot table (18 flops, 0.00 um), scan flush, four-state reset,
views (both timing models and the SDC views, each failing on its planted
fault), pins against 1.4 and 1.5 with its planted fault, spares with their
planted faults, the port rules testbench on the fixed and on the base
release, and the request check on both netlists. The 1.5.2 stand-in
(``make speed-fix-standin``) judged coverage, mutants and faults on the
eleven other runs: lines 99.847%, branches 99.634%, mutants 26 of 30 and 17
of 20 (the seven survivors of 1.5), faults 10 of 10.

=========================================== ==================== ==================== ==================== ====================
Item                                        1.4.1 (r36)          1.4.2 (r38)          1.5.1 (r36)          1.5.2 (r38)
=========================================== ==================== ==================== ==================== ====================
Setup, ``func``, slow                       +0.085 ns (8.70)     +0.562 ns (8.70)     +0.336 ns (8.00)     +0.131 ns (8.00)
Hold, ``func``, fast and slow               +0.052, +0.203 ns    +0.047, +0.191 ns    +0.054, +0.177 ns    +0.058, +0.214 ns
Setup, shift, slow                          +2.355 ns            +3.614 ns            +1.695 ns            +2.816 ns
Power, workload window                      22.141 mW            21.794 mW            24.718 mW            24.108 mW
SRAM macros, clock network                  11.59, 2.41 mW       11.59, 2.16 mW       12.82, 2.81 mW       12.82, 2.61 mW
Leakage, typical corner                     8.63 uW              8.60 uW              9.34 uW              8.81 uW
Static IR drop on ``VDD``                   0.090%               0.075%               0.050%               0.061%
Clock slew at the registers, typ            108.0 ps             120.6 ps             118.0 ps             120.0 ps
Register skew, port skew (slow)             0.455, 0.106 ns      0.412, 0.166 ns      0.275, 0.140 ns      0.268, 0.110 ns
Cells placed, cell area                     36,951, 535,047 um2  36,059, 530,852 um2  38,967, 568,553 um2  37,249, 543,654 um2
Die area                                    1,689,130 um2        1,689,130 um2        1,689,130 um2        1,689,130 um2
View check, latest stream output            +3.3 ps (fails)      +1.7 ps              +3.2 ps (fails)      +2.0 ps
=========================================== ==================== ==================== ==================== ====================

The worst setup path of 1.4.2 runs from the E-stage ALU operation into a data
bank's write data (``A_DIN[23]``), that of 1.5.2 from a data bank's read data
into the host read register (``host_rdata_q[24]``). 1.4.2 gains 0.477 ns of
setup slack against 1.4.1, and 1.5.2 gives up 0.205 ns against 1.5.1 and
keeps 0.131 ns.

Global route
------------

The last overflow of the global-route stage was 114 tracks (22 edges short)
on 1.4.2 and 405 tracks (34 edges short) on 1.5.2, against 62 and 110 on
1.4.1 and 1.5.1; detailed routing of both ended with no violation, and
sign-off's routing and DRC checks passed. The flow's timer read +0.503 ns at
the end of the 1.4.2 global route and +0.099 ns on 1.5.2.
