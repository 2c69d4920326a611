The first 1.5 layout and sign-off (r29)
=======================================

Run r29 is the first layout of release 1.5: the 1.4 stage scripts on the 1.5
netlist (the patches of ``speed/`` at commit ``290fcac``) with the 1.5
constraints, in the outline and at the pins of 1.4, and its whole sign-off
without ``--record``::

    make speed-layout PNR_THREADS=4
    make speed-signoff SIGNOFF_THREADS=8 PNR_THREADS=4

The layout reached the GDS in about six minutes at four router threads. The
data channel is 75 um, and the 192 load and DMA read registers stand in front
of their bank pins (``data_capture.tsv``). The clock tree kept the advance
window of 0.70 to 0.80 ns of 1.4 for every stack.

Sign-off
--------

::

    PASS  slack        42 of 42 items passed, 157 s
    PASS  frozen       4 of 4 items passed, 212 s
    OPEN  bench        15 of 16 items passed, 1065 s
    OPEN  coverage     1 of 2 items passed, 635 s
    OPEN  mutants      0 of 1 items passed, 1063 s
    FAIL  gatesim      22 of 24 items passed, 1205 s
    PASS  power        4 of 4 items passed, 1098 s
    PASS  drc          3 of 3 items passed, 1366 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       7 of 7 items passed, 246 s
    ERROR rebuilt      0 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL dsp_core_125 (not signed off): 27 passed; failed: gatesim, rebuilt, record; open: bench, coverage, mutants

Setup +0.165 ns (``u_core.operand_b_e_q[0]`` to a data bank's ``A_WEN``),
hold +0.046 ns at the fast corner, 24.51 mW on the workload window against
the goal of 25.0 mW, IR drop 0.113% and 0.052%. The locked testbench's stream
run of seed 8 fails its own phase coverage at exactly 8.00 ns, as it does on
the 1.4 RTL, and stands in ``signoff/pending``. Coverage and mutants need
every run to pass, so they are open too, and the gate-level runs of the same
run failed until a row for them was added after this run. ``rebuilt`` had no
committed ``views/1.5`` yet, and ``record`` no row in ``runs/signoff.csv``.

Own checks
----------

Every own check passed but the floorplan check, which failed on five items:

::

    check floorplan: FAIL  start_utilization: 56.79 % of 819572 um2 at the floorplan, target 56 %
    check floorplan: FAIL  chain 2 ends: first flop u_rcv.g_entry\[1\].word_q\[16\]$_DFF_P_ 760.6 um from scan_in[2], ...
    check floorplan: FAIL  chain 3 ends: first flop u_rcv.g_entry\[0\].word_q\[16\]$_DFF_P_ 962.0 um from scan_in[3], ...
    check floorplan: FAIL  chain 4 ends: first flop u_rcv.g_entry\[3\].word_q\[16\]$_DFF_P_ 971.4 um from scan_in[4], ...
    check floorplan: FAIL  chain 5 ends: first flop u_rcv.g_entry\[1\].word_q\[5\]$_DFF_P_ 764.0 um from scan_in[5], ...

Cause and fix
-------------

The stitch takes each chain's first flop nearest its scan input at the
positions of its own quick placement. There the receiver queue's flops stood
by the south-west corner (about 179 um up), but the timed placement took them
to the audio stack, 756 to 968 um up. The 1.5 stitch no longer ends a chain on
a flop of ``u_rcv`` or ``u_mic``. The outline of 1.4 and the 4,200 um2 of the
host read registers start 1.5 at 56.79%, which the 1.0 target of 56% does not
allow for, so the 1.5 check holds it within 0.5 points of 57%. Both changes
went into r30.

The class table (``make class-paths``) of r29 had every class positive at
global route and extracted, with both stacks inside their windows; the
specification gives the windows.
