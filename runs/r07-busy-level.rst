Busy level of the crossing, whole sign-off (r07)
================================================

Run r07 rebuilds every stage from commit ``a29dc95`` and runs the whole
sign-off with ``make signoff SIGNOFF_ARGS=--record``. Against r06 it carries
the core side's busy level (design review DR-19), the arbitration sweep that
catches the forced-grant mutant again, and a second setup repair at global
routing. It ended with SIGNOFF PASS.

Report
------

::

    PASS  lock         2 of 2 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
            all: 86.667 % (at least 85), 26 of 30 caught
            control: 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dsp_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

============================== ============== ============== ==============
Figure                         func slow      func typical   func fast
============================== ============== ============== ==============
Setup slack (ns)               +0.130         +3.104         +3.822
Hold slack (ns)                +0.204         +0.104         +0.046
============================== ============== ============== ==============

The worst setup path runs from ``u_dmem_bank1``'s read data into the DMA's
data register, and the worst hold path from ``hwdata`` into the bridge's
holding register. The shift mode meets setup by 1.849 ns. Other figures of the
run: 35,257 placed cells (27,096 without buffers and ties), 524,262 um2 of
cells, 2.89 m of wire, clock skew 0.198 ns, port skew 0.078 ns, 26.8 mW on the
workload window at the typical corner, and a static IR drop of 0.070% (VDD)
and 0.066% (VSS). After the run, the crossing testbench, floorplan check,
slice check (1,024 and 64 flops at 0.00 um), scan flush of all eight chains
and four-state reset check passed, and the views were written.

Global routing
--------------

After the busy-level change the first setup repair at global routing reported
+0.370 ns on its own estimates, but its fanout buffers on the multiply array
were then routed round the congestion at the data channel's west mouth, and
the stage read -0.565 ns on ``u_multiply.product_sum_q[1][25]``. The flow
stops there rather than route in detail so far from met. The stage now runs a
second setup repair on the routed estimate when setup still misses, which gave
+0.543 ns. Global routing ended with 353 tracks over the adjusted capacity on
269 gcell edges, all with free tracks, and detailed routing with no violation.

=================================== ========== =========
Stage                               Setup (ns) Hold (ns)
=================================== ========== =========
Global route, one repair (flow)     -0.565     +0.059
Global route, two repairs (flow)    +0.543     +0.059
Routed, sign-off extraction         +0.125     +0.046
ECO rounds (99, 6 and 2 nets)       +0.130     +0.046
=================================== ========== =========

Not run or unmet
----------------

No check failed or was waived. The picture ``r07-eco-third.png`` shows the
layout after the third round.

Surviving mutants
-----------------

After this run the ``isa_simd`` case gained a leading-zero operand, and a
mutants-only run (``signoff run ... --only mutants``, same draw) then caught
27 of 30 in the draw over all modules and 16 of 20 in the control draw. The
whole sign-off was not repeated for that test change. The survivors below
have no test. The reasons were found by reading the RTL, not proved:

- A load opcode with bit 2 forced to 0 in the scalar decoder. The word with
  opcode 0x07 is also decoded as illegal and killed before it acts.
- The data channel's read select set by core stores as well. The load register
  captures only for loads.
- The multiply array's clock-gate test enable stuck at 0. It acts only in test
  mode, which the bench holds at 0.
- ``valid_m_q`` inverted during a forced arbitration cycle, in the running
  status alone. It shows only when such a cycle falls in the last cycles of a
  drain after a halt.
- The receiver buffer's memory enable without reset. The core reset clears the
  buffer's pointers, so a stray access after it is not seen.
- ``jump_e`` stuck at 1 in the fetch's redirect hint, which gates fetches but
  not what they return.
- A core-register store written during a forced cycle as well. Only a register
  whose write has a side effect, such as the CORDIC start, could show it, and
  no test puts such a store on a forced cycle.
