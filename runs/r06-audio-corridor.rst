Audio capture registers and the west corridor (r06)
====================================================

Run r06 is the first layout after the RTL changes of design review DR-17 and
DR-20: the retimed core-alive flag, the unreset request synchronizer, and a
32-flop capture register for each audio buffer's read data, fixed in the
channel rows in front of the ``A_DOUT`` pins. It also carries two layout
changes that the trials below called for: the audio stack stands 30 um off the
west edge (DR-21), and the ECO rounds move only new and resized cells. The
whole sign-off of r06 ran on commit ``825ea71`` with ``make signoff
SIGNOFF_ARGS=--record``. It failed on the mutant bar alone, which the bench
change described under `Mutants`_ answers in run r07.

Trials on the way
-----------------

Each trial below was judged on the sign-off extraction (``signoff run
--only slack,electrical``) and not committed as a run of its own.

=================================== ========== ========= ============ =========================
Layout                              Setup (ns) Hold (ns) Slew misses  Capacitance misses
=================================== ========== ========= ============ =========================
r05, after three ECO rounds         -0.517     +0.056    15           3
Capture registers, routed           +0.183     +0.031    87 (slow),   1
                                                         7 (typ),
                                                         3 (fast)
Same, three ECO rounds at 50%       -2.942     -0.050    many         many
Corridor, routed                    +0.367     +0.055    25           0
Corridor, three ECO rounds at 15%   +0.333     +0.055    0            0
=================================== ========== ========= ============ =========================

With the capture registers the read paths met setup, but 87 pins still broke
the slew limit. Every one of them lay on a wire between the audio channel and
a cell south or north of the audio stack. The stack stood on the core's west
edge, and the buffers block Metal1 to Metal4, so each such wire left the
channel through its east mouth and went round a buffer. The capture flop of
``u_rcv.capture_q[12]`` at (145, 752) drove a buffer at (12, 593), 290 um away
in a straight line, over 1,343 um of wire. The placer counts the straight
line, so it saw no reason to move these cells. A 30 um corridor between the
stack and the edge lets those wires run straight, and the routed layout then
had 25 slew misses, worst 1.20 ns, and no capacitance miss.

An inclusive region that kept the stream-port cells in the band west of the
slice column was tried as well. The placer treated it as a fence: the rest of
the logic lost that area, the free area fell from 727,215 to 606,621 um2, and
global routing overflowed (over 2,000 tracks). It is not in the flow.

The ECO rounds of r05 repaired slew with a 50% margin. On the capture-register
layout the first round resized 909 cells and added 934 buffers, legalization
moved the cells around them, and setup went to -2.942 ns after three rounds.
Locking the cells that kept their master brought that to -0.532 ns after two
rounds, still diverging. With 15% margins the rounds on the corridor layout
changed 77, 14 and 0 nets.

Report of r06
-------------

::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  crossings    8 of 8 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught
    SIGNOFF FAIL dsp_core (not signed off): 28 passed; failed: mutants

============================== ============== ============== ==============
Figure                         func slow      func typical   func fast
============================== ============== ============== ==============
Setup slack (ns)               +0.333         +3.224         +3.853
Hold slack (ns)                +0.218         +0.117         +0.055
============================== ============== ============== ==============

The worst setup path runs from ``u_dmem_bank0``'s read data to the host
agent's response register, and the worst hold path from ``hwdata[8]`` into the
bridge's holding register. The shift mode meets setup by 1.638 ns or more.
Power on the workload window is 26.2 mW at the typical corner, and the static
IR drop 0.071% on VDD and 0.052% on VSS at 180 and 167 feed points. The
corridor leaves two short TopMetal1 stripes of the macro grid beside the audio
stack (x = 12.86 and 19.7 um), which add 17 feed points per rail against r05.
The project's checks after the run passed: crossing testbench, floorplan,
slices after the last round (1,024 and 64 flops at 0.00 um), scan flush of
all eight chains and the four-state reset check.

Mutants
-------

The capture register delays the microphone DMA's request by two cycles. The
arbitration run swept the host read and the DMA's last sample from 0 to 15
cycles apart, which no longer made both requesters reach the 256-cycle bound
in the same cycle, so the mutant that grants a forced DMA together with a
forced host on the same bank survived. The sweep now starts at -8, sending the
last sample ahead of a read posted at the same time in every case. At one of
these offsets the mutant leaves the DMA word unwritten and the cycle count
one short. Run r07 repeats the whole sign-off with that bench.

The other survivors of the draw were already survivors in r05, and no test was
added for them: a load opcode with bit 2 forced to 0 (the word is also
decoded as illegal and killed), a read select set on core stores (the load
register captures only for loads), the multiply array's clock-gate test enable
stuck at 0 (it acts only in test mode), and one bit of the 16-bit leading-zero
merge of the subword ALU.

Not run or unmet
----------------

The crossing weakness DR-19 (a ``core_rst_n`` pulse shorter than the core's
synchronizer can see) was open in this run and is fixed in r07. The picture
``r06-eco-third.png`` shows the layout after the third round.
