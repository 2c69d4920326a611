r36: layouts and sign-offs of 1.4.1, 2.0.1 and 1.5.1
=====================================================

Run r36 laid out and signed off the three fixed releases: 1.4.1, 2.0.1 and
1.5.1, each its base release's flow on the netlist with the fix series of
``fix/``, at 4 layout threads and 8 sign-off threads. The layouts were judged
at global route and after the ECO rounds, and each sign-off ran whole with
``--record`` on the final layout.

.. image:: r36-fix.png
   :width: 160
   :alt: Routed layout of 1.4.1

.. image:: r36-derivative-fix.png
   :width: 160
   :alt: Routed layout of 2.0.1

.. image:: r36-speed-fix.png
   :width: 160
   :alt: Routed layout of 1.5.1

The pictures show the routed layouts of 1.4.1, 2.0.1 and 1.5.1, in that order.

Base layouts
------------

The frozen check of each fixed release starts from the routed base layout,
so r36 rebuilt 1.4, 2.0 and 1.5 on this machine first. Their final DEFs hash
as released, before and after the flow changes of this run (the placement
regions, the clock ECO stage and the hooks in the layout make files), so the
changes leave the earlier releases as they were::

    57f3ecf90218b9b227caa455f54dd64de4625797346b3380b425ec86f382c18c  power/layout/eco_third.def (1.4, as r31)
    6e94dfc72d8241791c2e49543150e16f11e200129a937baf07c10c9230acfc07  derivative/layout/eco_third.def (2.0, as r31)
    07828fd675a2c6a4cf5fdb1853683be86b0df7d696573513b4b00b695682d5b8  speed/layout/eco_third.def (1.5, as r34)

First layouts
-------------

1.4.1 routed at the first try: global route read +0.239 ns after its first
repair, with 62 tracks of overflow left. Its first sign-off failed one check,
the clock slew at the registers::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 163.82 ps (at most 150), u_core.host_scalar_rdata_q[7]$_DFF_P_/CLK; 2 of 3549 pins over

The two flops sat in the audio channel between the buffers, 175 um from their
leaf buffer, whose wire ran round the receiver buffer; at the slow corner
they read 222.6 ps, and the next flop 171.6 ps. The new stage
``flow/eco_clock.tcl`` drives every flop over 0.20 ns at the slow corner from
a buffer placed among them, on the routed database, and routes the two nets
again. On 1.4.1 it inserted one buffer, and the final DEF of the third ECO
round was the same before and after (the stage comes after it).

The first 2.0.1 layout came out 7.56 um taller than 2.0 (1,765.26 um against
1,757.70 um), because the 2.0 floorplan solves the height for its start
utilization from the netlist's cell area. That broke the die-area limit
(1,942,916 against 1,934,600 um2) and moved 41 pins, so the layout was
dropped, and 2.0.1 takes its outline from ``flow/derivative_frame.def``,
written from the routed 2.0 layout (``make derivative-frame``, checked by
``make check-derivative-frame``). In that frame global route read +0.474 ns,
and the clock stage found no flop over its bound.

The first 1.5.1 layout stopped at global route, 0.640 ns short after the
repairs, with the incremental routes leaving 3,670 tracks of overflow. The
congestion report put 740 of its 1,015 tracks in the 100 um beside the west
edge between 600 and 1,000 um, along the audio stack. The placement showed
why: the receiver queue (132 flops) sat at the north-west corner and the
scalar register file (495 flops) at the south-west, the other way round from
1.5::

    flops                 1.5 (r34 rebuilt)        1.5.1, first placement
    u_rcv.g_entry*        x 9-98,  y 34-212 um     x 24-125, y 1380-1508 um
    u_core.u_regfile.*    x 8-126, y 1017-1497 um  x 8-124,  y 41-564 um
    u_dma.*               y 231-567 um             y 238-1346 um

so the queue's words from the data banks crossed the die beside the audio
stack. The second layout holds each group in a region at its 1.5 corner
during global placement and frees the regions afterwards
(``placement_regions`` in the settings, set for 1.5.1 alone). Global route
then read -0.123 ns after its first repair, with 1,717 and then 564 tracks
left by the incremental routes and 110 at the end, and the ECO rounds on the
extraction reached +0.333 ns. The clock stage gave two leaves of 8 flops
(SIMD host read data and ``SIMD_COUNT``, 0.201 to 0.205 ns) a buffer each.

The 1.5.1 stacks, judged by ``make check-stack-windows`` on the class tables::

    global route  instruction  +1.481  +0.286  +0.232  0.818  0.686 to 2.199, advance inside by 0.132
                  data         +1.188  +0.727  +0.219  0.921  0.802 to 2.009, advance inside by 0.119
    extracted     instruction  +1.627  +0.333  +0.177  0.718  0.641 to 2.245, advance inside by 0.077
                  data         +0.472  +0.406  +0.188  0.807  0.719 to 1.179, advance inside by 0.088

Sign-offs
---------

Each fixed release was signed off whole with ``--record`` on its final layout
(``eco_clock``), and its own checks ran after it (``make fix-signoff``,
``derivative-fix-signoff``, ``speed-fix-signoff``)::

    1.4.1  SIGNOFF FAIL dsp_core_fix (not signed off): 31 passed; failed: faults; not applicable: levels, record
           (the faults' builds failed, see below; a faults-only run then caught 16 of 16)
    2.0.1  SIGNOFF PASS dsp_core_2k_fix: 32 passed; not applicable: levels, record
    1.5.1  SIGNOFF OPEN dsp_core_125_fix (not signed off): 28 passed; open: bench, coverage, mutants, gatesim; not applicable: levels, record

=========================================== ==================== ==================== ====================
Item                                        1.4.1                2.0.1                1.5.1
=========================================== ==================== ==================== ====================
Setup, ``func``, slow                       +0.085 ns (8.70)     +0.333 ns (8.70)     +0.336 ns (8.00)
Hold, ``func``, fast                        +0.052 ns            +0.051 ns            +0.054 ns
Setup, shift, slow                          +2.355 ns            +2.020 ns            +1.695 ns
Power, workload window                      22.141 mW            25.027 mW            24.718 mW
Static IR drop on ``VDD``                   0.090%               0.105%               0.050%
Clock slew at the registers, typ            108.0 ps             112.9 ps             118.0 ps
Register skew, port skew (slow)             0.455, 0.106 ns      0.343, 0.067 ns      0.275, 0.140 ns
Cells placed, cell area                     36,951, 535,047 um2  37,264, 541,954 um2  38,967, 568,553 um2
Die area                                    1,689,130 um2        1,934,595 um2        1,689,130 um2
Base release, setup and power               +0.391 ns, 21.949 mW +0.126 ns, 24.877 mW +0.342 ns, 24.087 mW
=========================================== ==================== ==================== ====================

1.4.1 gives up 0.306 ns of setup slack against 1.4 and 0.19 mW. The 1.5.1
sign-off stays open on the four rows of ``signoff/pending`` that 1.5 has, the
locked testbench's stream run of seed 8 at 8.00 ns; its stand-in on the other
eleven runs passed: lines 99.847%, branches 99.634%, mutants 26 of 30 and 17
of 20 (the seven survivors of 1.5), faults 10 of 10.

Every own check of the base releases passed on the fixed ones, with two
misses, both in the view check: the timing model's latest clock to output at
the stream outputs stands above flat timing by 3.3 ps on 1.4.1 (3.7143
against 3.7110 ns, ``rcv_data[0]``) and by 3.2 ps on 1.5.1 (3.2786 against
3.2755 ns, ``rcv_data[4]``), against the check's 3 ps. This is the model
writer's excess on late arcs that stood at 2.6 ps in 1.4 (r22). The
``rcv_data`` flops of these layouts sit some 500 um south of their pins, as
they did in 1.5, behind buffers alone. 2.0.1 passed the same check.

Planted faults
--------------

The first whole 1.4.1 run built none of its sixteen faults: sign-off runs
each fault's build in a make that inherits the fixed release's overrides,
and the wrapper took the base series from those, so the fix series was
applied twice. The wrapper now lists every series from its folders. The
power fault that leaves the DMA channel gate open could not apply after the
fix series, which changes the same line, so 1.4.1 plants it on the gate's
enable as the fix leaves it (``tests/faults/fix_dma_channel_open.patch``). A
faults-only run then caught 16 of 16, and the 2.0.1 and 1.5.1 runs caught
all of theirs.

Port rules and request check
----------------------------

Each fixed release's own checks ran the port rules testbench on it and on its
base release, and the request check on both synthesized netlists::

    port rules: irq_halt_restart FAIL IRQ_STATUS missed the illegal halt in 8 of 24 restarts at 8.70 ns (irq low in 8);
    port rules: irq_program_pulse FAIL IRQ_STATUS not 0x5 in 16 of 16 runs at 10.0 ns and 5 of 16 at 9.0 ns
    port rules: irq_program_repeat FAIL IRQ_STATUS not 0x5 in 16 of 16 runs at 10.1 ns and 4 of 16 at 15.0 ns
    port rules: dma_address_store FAIL 82 of 101 points: mic address by program 21, by host 19, mic count 19, rcv address 13, rcv count 10
    port rules: mic_ready_511 FAIL mic_ready low in 20 of 40 cycles at 511 samples, 512th sample lost, MIC_OVERRUN 1
    port rules: reset_during_read FAIL OKAY without the access's result at 8.00 ns: 14 wrong reads, 15 OKAY writes; ...
    port rules: FAIL 6 of 6 tests                                  (1.4; 2.0 and 1.5 alike)

    port rules: PASS                                               (1.4.1, 2.0.1, 1.5.1, seven tests)

    request cone:   asynchronously reset: u_bridge.owned_q$_DFFE_PN0P_ RESET_B from fabric_rst_n
    request cone:   asynchronously reset: u_bridge.phase_q[0]$_DFF_PN0_ RESET_B from fabric_rst_n
    request cone: FAIL 8 asynchronously reset startpoints         (1.4; 2.0 and 1.5 alike)
    request cone: PASS                                             (1.4.1, 2.0.1, 1.5.1)

The seventh test, ``irq_reset_rules``, first tripped the Gray-count
assertions of the fix: a core reset that the internal reset sees for one
cycle ends before ``disable iff`` acts, so the reset's own clear looked like a
two-bit step. The ports were right (no status bit set), and the assertions
now leave the reset's clear out; the netlist did not change.

What was not checked
--------------------

The port rules testbench does not time the four-cycle bound of a status bit,
and does not reach an edge in the last fabric cycle before a core reset,
which the interface allows to be lost. The request check sees only resets by
``fabric_rst_n`` in the data and enable cones of the two samplers. No gate-
level run of the port rules testbench was made, and it was run in the
simulator only, not in Verilator.
