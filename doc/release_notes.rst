Release notes
=============

These notes hold the history of the Hogback-DSP core, newest release first.
Releases 1.0 to 1.5, 1.4.1, 1.4.2, 1.5.1 and 1.5.2 are the macro
``dsp_core``, and 2.0 and 2.0.1 are the derivative ``dsp_core_2k``. The
figures name the runs that made them, and the run records are in ``runs/``.

Releases 1.4.2 and 1.5.2
------------------------

**Releases 1.4.2 and 1.5.2 are 1.4.1 and 1.5.1 laid out again, with the
registers that drive the stream outputs in front of their pins, so that their
timing models pass the view check. Function, outline and pins are those of
1.4.1 and 1.5.1. 1.4.2 is signed off, and 1.5.2 is not, for the one pending
run of 1.5.** The releases are commit ``f3f6035`` (tags ``v1.4.2`` and
``v1.5.2``), made from the layouts of run r38. Their release run is r39, which
rebuilt them and 2.0.1 from a fresh clone with an empty build folder and the
release bars, equal byte for byte to r38: SIGNOFF PASS with 33 checks and
every own check passing for 1.4.2 and for 2.0.1, and for 1.5.2 every check but
the four on the pending rows. The figures come from r38. Release 2.0.1 passed
its view check and is unchanged: r38 rebuilt its layout byte for byte with the
changed flow.

The 1.4.1 and 1.5.1 layouts left the 18 registers behind ``rcv_data``,
``rcv_valid`` and ``mic_ready`` to the placer, which put them beside the
receiver queue, 240 to 720 um from their pins, and the slow timing model's
latest clock to output at the stream outputs stood 3.3 and 3.2 ps above flat
timing (design review PD-6). Where in the model writer that excess arises was
not found (the run record lists what was ruled out); in 1.4 the same excess
had failed the check on a scan chain that ended far from its pin, and it
passed once the chain ends stood next to their pins. Two changes of the flow
make 1.4.2 and 1.5.2:

- The slices stage fixes the 18 registers in six columns of the three rows of
  the audio channel between the capture rows, nearest their pins first
  (``output_registers`` in ``flow/settings.tcl``, set by the fixed releases'
  make), and writes their slots to ``output_registers.tsv``, which the slices
  check compares with the routed layout (5 um).
- The clock slew ECO keeps spare flops on their tree leaf, as the spare rules
  ask, and for a leaf that holds one it hangs the new buffer beside the leaf
  buffer on the net above. The first 1.5.2 layout gave two spare flops a
  buffer of their own, which the spare check failed. On 1.4.2 and 2.0.1 the
  stage makes the same layout as before.

========================================== ==================== ====================
Item                                       1.4.2 (r38)          1.5.2 (r38)
========================================== ==================== ====================
View check, stream outputs, slow ``func``  +1.7 ps (1.4.1 +3.3) +2.0 ps (1.5.1 +3.2)
Latest stream clock to output, slow        3.144 ns (1.4.1      2.565 ns (1.5.1
                                           3.714)               3.279)
Setup, ``func``, slow                      +0.562 ns at 8.70 ns +0.131 ns at 8.00 ns
Hold, ``func``, fast and slow              +0.047, +0.191 ns    +0.058, +0.214 ns
Setup, shift, slow                         +3.614 ns            +2.816 ns
Power, workload window                     21.794 mW (goal      24.108 mW (goal
                                           24.0)                25.0)
SRAM macros, clock network                 11.59, 2.16 mW       12.82, 2.61 mW
Leakage, typical corner                    8.60 uW              8.81 uW
Static IR drop on ``VDD``                  0.075%               0.061%
Register skew, port skew (slow)            0.412, 0.166 ns      0.268, 0.110 ns
Clock slew at the registers, typ           120.6 ps             120.0 ps
Cells placed, cell area                    36,059, 530,852 um2  37,249, 543,654 um2
Global route, last overflow of the stage   114 tracks           405 tracks
Lines, branches                            99.84%, 99.62%       99.85%, 99.63%
                                                                (stand-in)
Mutants, all and control                   26 of 30, 17 of 20   26 of 30, 17 of 20
                                                                (stand-in)
Planted faults                             16 of 16             10 of 10
DRC, LVS, antennas                         clean                clean
Sign-off                                   SIGNOFF PASS, 33     not signed off, four
                                           (r39)                checks open (r39)
========================================== ==================== ====================

Every own check of the base release passes on both, the view check and the
slot check of the 18 registers among them, and so do the port rules testbench
and the request check. The 1.5.2 sign-off stays open on the four rows of
``signoff/pending`` that 1.5 and 1.5.1 have, for the stream run of seed 8 at
8.00 ns. 1.5.2 gives up 0.205 ns of setup slack against 1.5.1 and keeps
0.131 ns, on a host read from a data bank into ``host_rdata_q``.

Releases 1.4.1, 2.0.1 and 1.5.1
-------------------------------

**Releases 1.4.1, 2.0.1 and 1.5.1 mend five defects at the ports that 1.4,
2.0 and 1.5 share. Each is a new layout of its base release, in the same
outline and at the same pins, with the same function otherwise. 2.0.1 is
signed off. 1.4.1 and 1.5.1 are not signed off, since their view check fails
(1.5.1 also for the one pending run of 1.5), and they are withdrawn in favour
of 1.4.2 and 1.5.2.** The three releases are commit ``c2f34c8`` (tags
``v1.4.1``, ``v2.0.1`` and ``v1.5.1``), made from the layouts of run r36, and
their release run is r37, which rebuilt them from a fresh clone with an empty
build folder and the release bars, equal byte for byte to r36: SIGNOFF PASS
with 33 checks for 1.4.1 and for 2.0.1, and for 1.5.1 every check but the four
on the pending rows; the view checks of 1.4.1 and 1.5.1 failed, so ``make
signoff`` ended with an error. The figures come from r36.

The fix series stands in ``fix/``, one patch for each defect, and is applied
after the base release's series. The tops' wiring of the first patch stands
in ``fix/dsp_core`` and ``fix/dsp_core_2k``.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Defect of 1.4, 2.0 and 1.5
     - Fix
     - Test
   * - A rising edge of an interrupt condition is lost when the condition is
       low or high for less than about one ``fabric_clk`` period, since only a
       level crossed (PD-1)
     - Each edge steps a two-bit Gray count in the core domain, and the bus
       side sets the status bit at any change of the synchronized count
       (``01-interrupt-edges``)
     - ``irq_halt_restart``, ``irq_program_pulse``, ``irq_program_repeat``
   * - A store of a DMA channel's address or count while a word moves takes
       that word's step, so the next word goes one word past the stored
       address (PD-2)
     - A register stored after the word in flight started is not stepped by
       it (``02-dma-store``)
     - ``dma_address_store``
   * - ``mic_ready`` falls in every other cycle with 511 samples in the
       buffer, and a sample that fits is dropped (PD-3)
     - ``mic_ready`` counts only a sample taken at the edge
       (``03-mic-ready``)
     - ``mic_ready_511``
   * - A core reset during a host read can end it with OKAY and zero data,
       and a refused access with OKAY (PD-4)
     - The response data and error flag of the core side have no reset
       (``04-read-response``)
     - ``reset_during_read``
   * - A bus reset at the edge that raises a request can send the previous
       access to the core side again (PD-5)
     - The request flop and the holding registers' clock gate sample one
       decision, formed from flops that the bus reset does not clear between
       edges (``05-request-decision``)
     - ``make check-fix-request-cone`` (structural)

The tests are those of the port rules testbench (``tb/port_rules_tb.sv``),
which drives the macro at its ports, and the request check
(``scripts/check_request_cone.tcl``), which reads the synthesized netlist. On
each release, ``make check-fix-rules`` (``check-derivative-fix-rules``,
``check-speed-fix-rules``) runs all seven tests of the testbench on the fixed
RTL and requires them to pass, and the ``-before`` targets run the first six
on the base release and require each of them to fail. The seventh test,
``irq_reset_rules``, checks the rules that the interrupt fix keeps: a core
reset sets no status bit, and only an edge after the release of
``fabric_rst_n`` sets one. The request check lists every flop cleared by
``fabric_rst_n`` in the fan-in of the request flop and of the gate's enable;
it finds ``phase_q`` and ``owned_q`` in each base release and none in the
fixed ones.

Each release is built by its base release's flow, in a folder of its own
(``make fix-layout``, ``make derivative-fix-layout``, ``make
speed-fix-layout``), with two additions:

- A scripted clock ECO on the routed database (``flow/eco_clock.tcl``) follows
  the third ECO round. It drives the flops whose clock pin reads over 0.20 ns
  of slew at the slow corner from a buffer of their own among them, so that
  sign-off's 150 ps at the typical corner holds. On the first 1.4.1 layout two
  host read flops placed between the audio buffers, 175 um from their leaf
  buffer, read 163.8 ps at the typical corner; the stage gave them a buffer
  (r36). It found nothing to mend on 2.0.1 and gave 1.5.1 two buffers for 16
  flops.
- 2.0.1 keeps the outline and pins of 2.0 from ``flow/derivative_frame.def``,
  written from the routed 2.0 layout, since the 2.0 flow sizes the height to
  the netlist: the first 2.0.1 layout came out 7.56 um taller, over the
  die-area limit and with its pins moved. 1.4.1 and 1.5.1 keep the frame of
  1.4 as 1.5 does.
- 1.5.1 holds the receiver queue in the south-west corner and the scalar
  register file in the north-west corner during global placement, where 1.5
  has them. The first 1.5.1 placement swapped the two, so the queue's data
  from the data banks crowded the corridor beside the audio stack: global
  route ended with 3,670 tracks of overflow there and 0.640 ns short, and the
  flow stopped. With the two regions global route read -0.123 ns after its
  first repair, and the extraction +0.336 ns (r36).

The signoff configurations (``signoff/dsp_core_fix.toml``,
``dsp_core_2k_fix.toml`` and ``dsp_core_125_fix.toml``) hold the locked limits
of the base release, its goals and planted faults (for 1.4.1 the DMA channel
fault is planted on the gate's enable as the fix series leaves it), the frozen
ports, pins and outline of the routed base layout, the new views, and the
crossings of ``signoff/dsp_core_crossings_fix.toml``, whose reasons state how
the interrupt counts and the response cross now. The locked testbench passes
on 1.4.1 and 2.0.1 unchanged, with the cycle counts of the base releases.

========================================== ==================== ==================== ====================
Item                                       1.4.1 (r36)          2.0.1 (r36)          1.5.1 (r36)
========================================== ==================== ==================== ====================
Setup, ``func``, slow                      +0.085 ns at 8.70 ns +0.333 ns at 8.70 ns +0.336 ns at 8.00 ns
Hold, ``func``, fast and slow              +0.052, +0.203 ns    +0.051, +0.202 ns    +0.054, +0.177 ns
Setup, shift, slow                         +2.355 ns            +2.020 ns            +1.695 ns
Power, workload window                     22.141 mW (goal      25.027 mW            24.718 mW (goal
                                           24.0)                                     25.0)
SRAM macros, clock network                 11.59, 2.41 mW       14.22, 2.63 mW       12.82, 2.81 mW
Leakage, typical corner                    8.63 uW              9.60 uW              9.34 uW
Static IR drop on ``VDD``                  0.090%               0.105%               0.050%
Register skew, port skew (slow)            0.455, 0.106 ns      0.343, 0.067 ns      0.275, 0.140 ns
Clock slew at the registers, typ           108.0 ps             112.9 ps             118.0 ps
Cells placed, cell area                    36,951, 535,047 um2  37,264, 541,954 um2  38,967, 568,553 um2
Global route, last overflow of the stage   62 tracks            120 tracks           110 tracks
Lines, branches                            99.84%, 99.62%       99.84%, 99.63%       99.85%, 99.63%
                                                                                     (stand-in)
Mutants, all and control                   26 of 30, 17 of 20   26 of 30, 17 of 20   26 of 30, 17 of 20
                                                                                     (stand-in)
Planted faults                             16 of 16             10 of 10             10 of 10
DRC, LVS, antennas                         clean                clean                clean
Sign-off, r37                              SIGNOFF PASS, 33     SIGNOFF PASS, 33     not signed off, four
                                           checks               checks               checks open
========================================== ==================== ==================== ====================

Every own check of the base release passes on each fixed release, and so do
the port rules testbench and the request check, with two misses in the view
check. ``make check-fix-power-views`` finds the 1.4.1 timing model's latest
clock to output at the stream outputs 3.3 ps above flat timing at the slow
corner (3.714 against 3.711 ns at ``rcv_data[0]``), and ``make
check-speed-fix-views`` finds the 1.5.1 model 3.2 ps above (3.279 against
3.276 ns at ``rcv_data[4]``), over the check's 3 ps, so neither release is
signed off. A model that stands above flat timing errs on the safe side for
the chip's setup and on the unsafe side for its hold. The 2.0.1 models pass
the same check. Releases 1.4.2 and 1.5.2 mend the miss.

The 1.5.1 sign-off stays open on the rows of ``signoff/pending`` that 1.5
has, for the same stream run of seed 8 at 8.00 ns: bench and gate-level
simulation on that run, coverage and mutants, which need every run to pass.
``make speed-fix-standin`` judges coverage, mutants and faults on the other
eleven runs: lines 99.85%, branches 99.63%, mutants 26 of 30 and 17 of 20
(the seven survivors of 1.5), faults 10 of 10. Its 512x64 stacks lie inside
their advance windows at global route (instruction by 0.132 ns, data by
0.119 ns) and on the extraction (0.077 and 0.088 ns).

Release 1.5
-----------

**Release 1.5 is the 125 MHz grade of ``dsp_core``: the function of 1.4
closed with ``core_clk`` at 8.00 ns in the outline and at the pins of 1.4. It
is built and every check passes but one run of the locked testbench, so it
is not signed off.** Release 1.5 is commit ``ea25174`` (tag ``v1.5``), made
from the layout of run r34, and its release run is r35. The figures come
from r34. Release 1.5 has the five port defects PD-1 to PD-5 that 1.5.1
mends (section "Releases 1.4.1, 2.0.1 and 1.5.1").

The plan's analysis came first. ``make class-paths`` timed the routed 1.4
layout of r22, rebuilt, at 8.00 ns with its sign-off extraction (r28): only
the memory classes failed, 37 endpoints with a worst slack of -0.310 ns, and
neither 512x64 stack had an advance window (sums -0.174 and -0.412 ns). The
changes each answer a class of r28 and keep every program cycle count:

========================================= ========== ================= =================
Change                                    Review     Class, r28        Class, r34
========================================= ========== ================= =================
Host read through a register in each      SG-1       -0.059, -0.193 ns +0.375, +0.333 ns
channel, a core cycle later
Instruction bank enables from registers   SG-2       -0.115 ns         +1.627 ns
Data bank store data and mask selected    SG-8       -0.102 ns         +1.455 ns
off the address sum
Load and DMA registers in front of the    R-2 of 2.0 -0.304, -0.310 ns +0.491, +0.411 ns
bank pins, a 75 um data channel
Routing layers priced by values fitted    SG-6       data stack -0.233 +1.131 ns at
to the extraction, data tree window 0.80             ns at global      global route
to 0.90 ns                                           route (r30)
========================================= ========== ================= =================

The first 1.5 layouts (r29, r30) closed 8.00 ns on the extraction, but the
stages priced Metal5 at half the capacitance that sign-off extracts, so the
data stack had no window at global route in r30 (``make wire-estimates``).
``make wire-fit`` fitted each layer's value to the r30 extraction, and r33
tried it in three layouts; r34 is the layout with its settings.

``speed/`` holds the RTL patches and two test patches (the crossing
testbench at 8.00 ns and the write-grant testbench of the data channel),
``make speed-layout`` runs the 1.4 stage scripts on the 1.5 netlist in
``build/speed``, and ``signoff/dsp_core_125.toml`` holds the locked limits,
the power goal of 25.0 mW, ten planted faults, the frozen ports, pins and
outline of the routed 1.4 layout, and the 1.5 views.

=================================== =====================
Item                                1.5 (r34)
=================================== =====================
Setup, ``func``, slow, 8.00 ns      +0.342 ns
Hold, ``func``, fast and slow       +0.037, +0.160 ns
Setup, shift, slow                  +2.183 ns
Power, workload window              24.087 mW (goal 25.0)
Leakage, typical corner             8.97 uW
Static IR drop, VDD and VSS         0.14%, 0.04%
Register skew, port skew (slow)     0.359, 0.156 ns
Clock slew at the registers, typ    103.6 ps
Cells placed, cell area             37,796, 550,124 um2
Advance extracted, instruction and  0.578 and 0.745 ns,
data                                windows 0.521 to
                                    2.104 and 0.743 to
                                    1.963 ns
Chains                              7 x 494 and 138
DRC, LVS, antennas                  clean
=================================== =====================

The sign-off of r34 left four checks open on the rows of
``signoff/pending``. The locked testbench's stream run of seed 8 fails its
own phase coverage at exactly 8.00 ns, which the 1.4 RTL does too, so bench
and gate-level simulation stay open on that run, and coverage and mutants
need every run to pass. ``make speed-standin`` judges coverage, mutants and
faults on the other eleven runs: lines 99.84%, branches 99.63%, mutants 26 of
30 and 17 of 20, faults 10 of 10. The README lists what else is open.

Release 2.0
-----------

**Release 2.0 is a derivative macro, ``dsp_core_2k``, with two 1024x64
instruction banks (2,048 bundles) and the function, power logic, clocks,
modes, port budgets and timing targets of 1.4, and is signed off and
released.** The release run r27, made from a fresh clone of commit
``f27fae9`` with an empty build folder and the release bars, rebuilt all six
releases and ended with SIGNOFF PASS for each configuration: 31 checks for
1.0, 33 for 1.1, 32 for 1.2, 33 for 1.3, 33 for 1.4 and 32 for 2.0, the 2.0
die-area goal, ten planted faults and the record of r26 among them.
Every own check passed on all six layouts. The 1.0 to 1.4 layouts came out
equal byte for byte to those of r23. Figures of 2.0 come from r26 and r27
(commit ``f27fae9``). Release 2.0 has the five port defects PD-1 to PD-5 that
2.0.1 mends (section "Releases 1.4.1, 2.0.1 and 1.5.1").

Release 2.0 is commit ``f27fae9`` (tag ``v2.0``), signed off by run r27. It is
a second hard macro, ``dsp_core_2k``, for a chip whose firmware does not fit
the 1,024 bundles of ``dsp_core``: the workload alone fills 920. Its top
module, netlist, LEF macro, GDS top cell and Liberty cell are all named
``dsp_core_2k``, ``ID`` reads 0x48420200, ``pc`` has 14 bits and ``CORE_PC``
bits 13:3, and the host reaches bundles 1024 to 2047 at 0x6000 to 0x7FFF.
Three outcomes of 1.4 change (a host access to that window, fetch past bundle
1023 and jump targets with ``pc`` bit 13), which the specification, the
interface description and the integration notes state; every other address,
register, outcome and cycle count is that of 1.4. ``derivative/`` holds the
RTL patch and the test patches, applied after the 1.1, 1.3 and 1.4 series to
a copy of their own, and ``make derivative-layout`` runs the stage scripts of
1.0 and 1.4 on the 2.0 netlist in ``build/derivative``. The outline keeps the
core width of ``dsp_core`` and takes the height that 56% starting utilization
gives (core 1085.28 x 1742.58 um, die 1100.64 x 1757.70 um), and it is frozen
by a die-area goal of 1,934,600 um2. The instruction stack runs 1.188 ns ahead
of its launching flops (slow corner, extracted), so the fetch read into the
bundle register keeps +0.738 ns and the host's read of instruction memory
+0.714 ns, and neither fallback of the plan (a bundle register per bank, or
the host's read taken one core cycle later) was needed (runs r24 to r26).

============================= ==================== ====================
Item                          1.4 (r23)            2.0 (r26, r27)
============================= ==================== ====================
Macro                         ``dsp_core``         ``dsp_core_2k``
``ID``                        0x48420103           0x48420200
Instruction memory            1,024 bundles        2,048 bundles
Die                           1100.64 x 1534.68 um 1100.64 x 1757.70 um
Power, workload window        21.95 mW             24.88 mW
Setup, func, slow             +0.391 ns            +0.126 ns
Hold, func, fast              +0.059 ns            +0.048 ns
Shift setup, slow             +3.930 ns            +1.320 ns
Static IR drop, VDD           0.061%               0.077%
Leakage, typical corner       8.69 uW              9.41 uW
Cell area                     534,551 um2          532,407 um2
Core chain lengths            484 to 485           485 to 486
Planted faults                16 of 16             10 of 10
Pins                          151                  151, west pins 34.02 um
                                                   lower
Committed views               views/1.4            views/2.0
============================= ==================== ====================

Build 2.0 and its views from a clean checkout with::

    make derivative-layout
    make derivative-views
    make check-derivative-views

``make derivative-signoff`` runs the 2.0 configuration and the own checks on
the 2.0 layout, ``make bank-paths BANK_LAYOUT=build/derivative/layout`` times
the path classes at the instruction banks, ``make derivative-sram-slack``
gives the SRAM read paths of 1.4 and 2.0 by class, and ``make
derivative-power-analysis`` breaks the 2.0 power down against 1.4 with the
SRAM accesses counted.

Release 1.4
-----------

**Release 1.4 is the function of 1.3 in a new implementation on every layer,
at 21.95 mW on the workload window against 26.99 mW, with the outline, pins,
registers, ID and timing targets of 1.3, and is signed off and released.**
Release 1.4 has the five port defects PD-1 to PD-5 that 1.4.1 mends (section
"Releases 1.4.1, 2.0.1 and 1.5.1"). Releases 1.0 to 1.3 have the logic of all
five in their RTL, as read from it, and no release mends them for 1.0 to 1.3.
The
release run r23, made from a fresh clone of commit ``232cf66`` with an empty
build folder and the release bars, rebuilt all five releases and ended with
SIGNOFF PASS for each configuration: 31 checks for 1.0, 33 for 1.1, 32 for 1.2,
33 for 1.3 and 33 for 1.4, the 1.4 power goal, its frozen check against the
routed 1.3 layout, 16 planted faults and the record of r22 among them. Every
own check passed on all five layouts, the 1.4 view check among them. The 1.0
to 1.3 layouts came out equal byte for byte to those of r21. Figures of 1.4
come from r22 and r23 (commit ``232cf66``). An earlier candidate,
``de56594`` with run r21, was not released: its scan chains ended up to 1.2 mm
from their pins and its view check failed on one figure.

Release 1.4 is commit ``232cf66`` (tag ``v1.4``), signed off by run r23.
It keeps the function, registers, ``ID``, outline, pins and timing targets of
1.3 and draws 21.95 mW on the workload window against 26.99 mW (runs r22 and
r23). It is a new implementation on every layer: the power part of the
specification gives the analysis of 1.3 (run r16), the plan, its review and
what was left out, ``power/`` holds the three RTL patches with the assertions
of their power logic, and ``make power-layout`` runs the stage scripts of 1.0
on the 1.4 netlist in ``build/power``, with the 1.4 clock tree settings, the
spare cells of 1.2 designed in and each scan chain started and ended on the
flops nearest its pins. The RTL changes put quiet registers behind clock
gates, load the microphone sample register only for a sample, hold the
multiply array's operands at zero while it is idle, skip the instruction read
of a bundle that decode holds, and split the pipeline's memory, write-back and
SIMD operand gates; the clock tree uses smaller buffers and fewer levels. A
chip that takes 1.4 must run its own timing again with the 1.4 models, since
many port arcs moved (integration notes, "Release 1.4").

============================= ============ ============ ============ ============= ============
Item                          1.0 (r23)    1.1 (r23)    1.2 (r23)    1.3 (r23)     1.4 (r23)
============================= ============ ============ ============ ============= ============
``ID``                        0x48420100   0x48420101   0x48420101   0x48420103    0x48420103
Power, workload window        26.80 mW     26.83 mW     26.97 mW     26.99 mW      21.95 mW
Setup, func, slow             +0.130 ns    +0.131 ns    +0.131 ns    +0.132 ns     +0.391 ns
Hold, func, fast              +0.046 ns    +0.046 ns    +0.046 ns    +0.046 ns     +0.059 ns
Shift setup, slow             +1.849 ns    +1.850 ns    +1.849 ns    +1.828 ns     +3.930 ns
Static IR drop, VDD           0.070%       0.070%       0.070%       0.070%        0.061%
Leakage, typical corner       8.63 uW      8.63 uW      8.73 uW      8.73 uW       8.69 uW
Cell area                     524,262 um2  524,764 um2  531,452 um2  531,452 um2   534,551 um2
Core chain lengths            480 to 481   480 to 481   as 1.1       481 to 482    484 to 485
Planted faults                none         6 of 6       none         7 of 7        16 of 16
Pins                          151          equal to 1.0 equal to 1.1 equal to 1.2  equal to 1.3
Committed views               views/       views/1.1    views/1.2    views/1.3     views/1.4
============================= ============ ============ ============ ============= ============

Build 1.4 and its views from a clean checkout with::

    make power-layout
    make power-views
    make check-power-views

``make power-signoff`` runs the 1.4 configuration and the own checks on the
1.4 layout, ``make power-analysis-1.4`` breaks its power down against 1.3,
``make power-sram-slack`` gives the SRAM read-path slack of 1.3 and 1.4, and
``make signoff`` runs all six releases, 1.0 first.

Release 1.3
-----------

**Release 1.3 lets a lost stream sample raise irq, adds STREAM_IRQ_ENABLE and
raises ID to 0x48420103, as a change in the metal layers of the routed 1.2
layout made with its spare cells alone, and is signed off and released.** The
release run r15, made from a fresh clone of commit ``8aee5d6`` with an empty
build folder and the release bars, rebuilt all four releases and ended with
SIGNOFF PASS for each configuration: 31 checks for 1.0, 33 for 1.1, 32 for 1.2
and 33 for 1.3, the 1.3 frozen check of the base layers against the 1.2
layout, its four cell goals at 0, seven planted faults and the record among
them. Every own check passed on all four layouts. Figures of 1.3 come from r14
and r15 (commit ``8aee5d6``).

Release 1.3 is commit ``8aee5d6`` (tag ``v1.3``), signed off by run r15. It
adds the stream-fault interrupt of the interface description:
``STREAM_IRQ_ENABLE`` at 0x417C, a request register and an unreset two-flop
synchronizer, and a level-set stream part of ``IRQ_STATUS`` bit 2. It uses 30
of the 1.2 spare cells (25 gates, 5 flops) and moves 7 pins of existing cells,
so only Metal1 to Metal5 and Via1 to Via4 change. The specification's part on
changes made as an ECO gives the plan, the RTL, model and test changes are the
patches in ``metal/``, ``flow/metal_spares.txt`` lists every used spare and
pin, and ``make metal-layout`` runs the stage on the routed 1.2 database.

============================= ================ ================ ================== ==================
Item                          1.0 (r09, r15)   1.1 (r10, r15)   1.2 (r12, r15)     1.3 (r14, r15)
============================= ================ ================ ================== ==================
``ID``                        0x48420100       0x48420101       0x48420101         0x48420103
Setup, func, slow             +0.130 ns        +0.131 ns        +0.131 ns          +0.132 ns
Hold, func, fast and slow     +0.046 ns,       +0.046 ns,       +0.046 ns,         +0.046 ns,
                              +0.204 ns        +0.198 ns        +0.198 ns          +0.196 ns
Shift                         +1.849 ns        +1.850 ns        +1.849 ns          +1.828 ns
Cells                         35,257 placed,   33 added,        497 added,         none added; 30
                              524,262 um2      524,764 um2      531,452 um2        spares used
Cells moved, removed, resized                  0, 0, 0          0, 0, 0            0, 0, 0
Nets rerouted                                  300              381                93 (75 changed)
Static IR drop, VDD           0.070%           0.070%           0.070%             0.070%
Power, workload window        26.80 mW         26.83 mW         26.97 mW           26.99 mW
Leakage, typical corner       8.63 uW          8.63 uW          8.73 uW            8.73 uW
Core chain lengths            480 to 481       480 to 481       as 1.1             481 to 482
Mutants                       28 of 30,        28 of 30,        28 of 30,          28 of 30,
                              18 of 20         18 of 20         18 of 20           18 of 20
Planted faults                none             6 of 6           none               7 of 7
Pins                          151              equal to 1.0     equal to 1.1       equal to 1.2
Committed views               ``views/``       ``views/1.1/``   ``views/1.2/``     ``views/1.3/``
============================= ================ ================ ================== ==================

Build 1.3 and its views from a clean checkout with::

    make metal-layout
    make metal-views
    make check-metal-views

``make metal-signoff`` runs the 1.3 configuration and the own checks on the
1.3 layout, ``make check-metal-spares`` the spare check against the used-spare
table, and ``make signoff`` runs all four releases, 1.0 first.

Release 1.2
-----------

**Release 1.2 adds 16 groups of spare cells to the routed 1.1 layout, for
fixes in the metal layers alone, changes no function, and is signed off and
released.** The release run r13, made from a fresh clone of commit
``6764711`` with an empty build folder and the release bars, rebuilt all three
releases and ended with SIGNOFF PASS for each configuration: 31 checks for
1.0, 33 for 1.1 and 32 for 1.2, the 1.2 frozen check against the 1.1 layout
and its cell goals among them. Every own check passed on all three layouts,
the spare check among them. Figures of 1.2 come from r12 and r13 (commit
``6764711``).

Release 1.2 is commit ``6764711`` (tag ``v1.2``), signed off by run r13. It
adds 318 spare cells (294 gates and 24 scan flops) and 179 tie cells in 16
groups to the routed 1.1 layout, with every 1.1 cell in its place,
so that later functional fixes need new Metal1 to Metal5 and via masks only.
The RTL, ``ID`` and the pins are those of 1.1. The specification's floorplan
part gives the plan (mixes, places, ties, clocks and a reach of 300 um around
the SRAMs), ``flow/spare_plan.txt`` holds it, and ``make spare-layout`` runs
the spare stage on the routed 1.1 database.

============================= ======================== ======================== ==========================
Item                          Release 1.0 (r09, r13)   Release 1.1 (r10, r13)   Release 1.2 (r12, r13)
============================= ======================== ======================== ==========================
``ID``                        0x48420100               0x48420101               0x48420101
Setup, func, slow             +0.130 ns                +0.131 ns                +0.131 ns
Hold, func, fast and slow     +0.046 ns, +0.204 ns     +0.046 ns, +0.198 ns     +0.046 ns, +0.198 ns
Shift                         +1.849 ns                +1.850 ns                +1.849 ns
Cells                         35,257 placed,           33 added, 524,764 um2    497 added (318 spares,
                              524,262 um2                                       179 ties), 531,452 um2
Cells moved, removed, resized                          0, 0, 0                  0, 0, 0
Nets rerouted                                          300                      381 (179 new, 202
                                                                                existing)
Static IR drop                0.070% VDD, 0.066% VSS   0.070% VDD, 0.066% VSS   0.070% VDD, 0.066% VSS
Power, workload window        26.80 mW                 26.83 mW                 26.97 mW
Leakage, typical corner       8.63 uW                  8.63 uW                  8.73 uW
Spare cells, reach            none                     none                     16 groups, 288 um (plan
                                                                                300 um)
Core chain lengths            480 to 481               480 to 481               as 1.1
Mutants, faults               28 of 30, 18 of 20,      28 of 30, 18 of 20,      28 of 30, 18 of 20, none
                              none                     6 of 6                   (no function changed)
Pins                          151                      equal to 1.0             equal to 1.1
Committed views               ``views/``               ``views/1.1/``           ``views/1.2/``
============================= ======================== ======================== ==========================

Build 1.2 and its views from a clean checkout with::

    make spare-layout
    make spare-views
    make check-spare-views

``make spare-signoff`` runs the 1.2 configuration and the own checks on the
spare layout, ``make check-spares`` the spare check alone, and ``make signoff``
runs all three releases, 1.0 first.

Release 1.1
-----------

**Release 1.1 adds the STREAM_STATUS core register and raises ID to
0x48420101, as an ECO on the routed 1.0 layout, and is signed off and
released.** The release run r11, made from a fresh clone of commit
``935c191`` with an empty build folder and the release bars, rebuilt both
releases and ended with SIGNOFF PASS for each configuration: 31 checks for
1.0 and 33 for 1.1, the 1.1 frozen check against the 1.0 layout, its cell
goals and six planted faults among them. Every own check passed on both
layouts. Figures of 1.0 come from r09 and r11, those of 1.1 from r10 and r11
(commit ``935c191``); ``runs/`` holds their records.

Release 1.1 is commit ``935c191`` (tag ``v1.1``), signed off by run r11. It is
one functional change, made as an ECO so that 1.0 stays buildable as
released. The 1.0 sources stay as they are, every RTL, model and
test change is a patch in ``eco/``, and ``make eco-layout`` runs the ECO as
scripted stages on the routed 1.0 database. The specification's verification
section describes the rule and the interface description the register.

============================= ================================== ==================================
Item                          Release 1.0 (r09, r11)             Release 1.1 (r10, r11)
============================= ================================== ==================================
``ID``                        0x48420100                         0x48420101
``STREAM_STATUS`` (0x4178)    not present                        ``MIC_OVERRUN``, ``RCV_UNDERRUN``
Setup, func, slow             +0.130 ns                          +0.131 ns
Hold, func, fast and slow     +0.046 ns, +0.204 ns               +0.046 ns, +0.198 ns
Shift                         +1.849 ns                          +1.850 ns
Cells                         35,257 placed, 524,262 um2         33 added (0 moved, removed or
                                                                 resized), 524,764 um2
Static IR drop                0.070% VDD, 0.066% VSS             0.070% VDD, 0.066% VSS
Power, workload window        26.8 mW                            26.8 mW
Core chain lengths            480 to 481                         480 to 481 (chains 0, 1, 3 gained
                                                                 one flop)
Mutants, faults               28 of 30 and 18 of 20, none        28 of 30 and 18 of 20, 6 of 6
Pins                          151                                equal to 1.0 in place, layer and
                                                                 antenna figures
Committed views               ``views/``                         ``views/1.1/``
============================= ================================== ==================================

Build 1.1 and its views from a clean checkout with::

    make eco-layout
    make eco-views
    make check-eco-views

``make eco-signoff`` runs the 1.1 configuration and the own checks on the ECO
layout, and ``make signoff`` runs both releases, 1.0 first.

Release 1.0
-----------

**Release 1.0 is signed off and released.** The release run r09, made from a
fresh clone of commit ``1209211`` with an empty build folder and the release
bars, ended with SIGNOFF PASS: 31 checks passed, both goals and the record
among them, and frozen, levels and faults had nothing to judge.

.. image:: images/layout.png
   :width: 300
   :alt: Routed layout of dsp_core

The picture shows the routed layout after the ECO rounds (run r08, whose
layout the release run r09 rebuilt unchanged): the
instruction banks at the top, the data banks at the bottom, the audio buffers
30 um off the west edge and the register-file slices east of them.

=========================== ===============================================================
Item                        Value
=========================== ===============================================================
Version                     1.0
Commit                      ``1209211``
Run                         r09, ``make signoff SIGNOFF_ARGS=--release``, SIGNOFF PASS
Committed views             ``views/``: LEF abstract, timing models at the slow and fast
                            corners
Built views                 GDS, netlist, SPEF of each corner, SDC of each mode and corner
GDS SHA-256 (r09)           ``c9484dfd505d87260517adfacaebdda8418e3282872634304f54847cc25fe41b``
=========================== ===============================================================

Build the views from a clean checkout of the release commit with::

    make views
    make check-views

The first command runs synthesis and the layout, if they are not built yet,
and writes every view into ``build/dsp_core/views``. The second checks the SDC
views against the working constraints and the timing models against flat
timing. The integration notes describe the views and what the chip must
provide. The GDS and SPEF carry time stamps, so their SHA-256 changes from
build to build. The release record gives the sums of r09 and how to compare.

Targets and results
~~~~~~~~~~~~~~~~~~~

The table gives release 1.0. Figures come from the sign-off command on the
release run r09 (commit ``1209211``), whose record is in ``runs/``; "bench" is
the top-level testbench, which sign-off runs in every whole run. The 1.1
figures are in the table above. The IR drop at a 400 um
strap pitch comes from the IR check run once on the layout of r08.

================================= ================================== ======================================= =======
Target                            Specification                      Measured                                Run
================================= ================================== ======================================= =======
Core clock setup, slow corner     8.70 ns at 1.08 V, 125 C, 5% OCV,  +0.130 ns                               r09
                                  0.26 ns uncertainty
Hold, every corner                0.05 ns uncertainty                +0.046 ns (fast), +0.204 ns (slow)      r09
Fabric clock                      20 ns, 0.6 ns uncertainty          met at every corner                     r09
Scan shift mode                   25 MHz on both clocks              +1.849 ns setup, hold as func           r09
Audio stream ports                3.5 ns in and out                  met (port budgets from the mean clock   r09
                                                                     arrival; sdc and slack checks pass)
AHB-Lite and irq                  10 ns in and out                   met                                     r09
Slew, capacitance, fanout         Liberty and 1.0 ns, fanout 8       no pin over                             r09
Clock tree                        one per clock, fanout 8            passes, port skew within the limit      r09
Static IR drop                    3% per rail                        0.070% (VDD), 0.066% (VSS) at the       r09
                                                                     assumed 100 um strap crossings;
                                                                     0.126% and 0.072% at 400 um
Outline                           1.4:1 at 56% starting utilization  1085.28 x 1519.56 um core, 1.400,       r09
                                                                     55.90%
Die area                          at most 1,689,200 um2 (frozen      1100.64 x 1534.68 um, 1,689,130 um2     r09
                                  outline)
Standard cells                    about 33,000 placed                35,257 placed, 27,096 without           r09
                                                                     buffers and ties
SIMD operations per cycle         at least 1.0                       1.000 (workload window)                 bench
Load to dependent operation       within four cycles                 three bundles, no bank conflict         bench
Slice placement                   every scripted flop within 5 um    0.00 um (and 0.00 um for the 64 audio   r09
                                                                     capture flops)
DRC and LVS                       clean, no waiver                   DRC (main rules) and LVS pass; the      r09
                                                                     extra rules passed in r08
Antennas, routing                 clean                              clean                                   r09
Power on the workload window      none stated                        26.8 mW at the typical corner           r09
Layers                            signals Metal1 to Metal5, grid     routing check passes, nothing on        r09
                                  Metal5 and TopMetal1               TopMetal2
================================= ================================== ======================================= =======

What is closed and what is open
-------------------------------

Closed:

- The specification, the interface description, the review table (DR-1 to
  DR-22, with the cases of a second review of the crossing, and ECO-1 to
  ECO-5 for release 1.1) and the integration notes.
- The reference model, the assembler and 17 generated test cases; the
  self-checking bench passes all twelve runs on the RTL and on both netlists,
  with 99% line and branch coverage and the mutant bars met (28 of 30 and 18
  of 20 in r08 and r09).
- A directed crossing testbench (``make check-crossing``) that watches the
  core-alive flag, the holding registers and the core side's starts from
  inside the core, with resets of either side at chosen phases and core
  clocks from 8.70 to 400 ns. Each of its monitors was seen to fail on a copy
  with the fault it looks for (run record r06 and the design review).
- ``NUM_SIMD_REGS`` set to 12 from measured cell counts (run r01).
- The RTL, frozen at commit ``5257a62`` and changed since only for the reasons
  that the design review gives (DR-17, DR-19, DR-20), with the outline derived
  again as the specification states and then frozen by the die-area limit.
- The layout through routing, fill, three ECO rounds and the GDS, with every
  sign-off check passing, the slice check at 0.00 um, the scan flush through
  all eight chains and the four-state reset check.
- The power grid as built is the one that the specification describes, with
  its sizes derived from the block's current, and the IR check was also run at
  a 400 um strap pitch.
- The hand-off views (``make views``): GDS, LEF abstract, netlist, timing
  models and SPEF at the slow and fast corners, and stand-alone SDC views of
  each mode and corner. ``make check-views`` holds the SDC views to the
  working constraints and the timing models to flat timing, and the LEF and
  models are committed under ``views/`` and compared with the rebuilt ones in
  every whole run.
- Release 1.1: the register and ``ID`` change specified first, the RTL, model
  and test changes as patches in ``eco/``, the ECO on the routed 1.0 layout
  (33 cells added, none moved, removed or resized), its own sign-off
  configuration passing in r10 with the frozen check, the cell goals and six
  planted faults, the 1.1 views committed under ``views/1.1/``, and the own
  checks on the ECO layout, among them a check that every net on a path from
  an SRAM output keeps its driver and loads.
- Release 1.2: the spare-cell plan in the specification, the spare stage
  (497 cells added, none moved, removed or resized), the 1.2 configuration
  passing in r12 and, with the release bars, in r13, with the frozen check and
  the cell goals, the review rows SP-1 to SP-5, the 1.2 views under
  ``views/1.2/``, the floorplan check's exception for tied spare flops, and the
  spare check with its reach figure, each with planted faults that it fails
  on. No item of 1.2 needed a pending row.
- Release 1.3: the stream-fault interrupt specified first, the RTL, model and
  test changes as patches in ``metal/``, the metal-only stage (30 spare cells
  used, no cell added, moved, removed or resized, base layers and TopMetal1
  unchanged), the 1.3 configuration passing in r14 with the frozen check, the
  cell goals and seven planted faults and, with the release bars, in r15, the
  review rows MO-1 to MO-4, the 1.3
  views under ``views/1.3/`` with the pins and arcs that changed, the five
  used spare flops on scan chains with the chains balanced, and the spare and
  floorplan checks reading the used-spare table, each with a planted fault
  that it fails on. No item of 1.3 needed a pending row. The 1.1 weaknesses of
  narrow ``STREAM_STATUS`` loads and of bit 0 across a fabric reset are now
  tested by the 1.3 bench (on the 1.3 RTL; the 1.1 bench is unchanged).
- Release 1.4: the power analysis of 1.3 by kind, unit and cause (r16), the
  plan in the specification and its review before the RTL (PW-1 to PW-5,
  PV-1 to PV-8), the RTL patches in ``power/`` with 49 assertions of the power
  logic, the 1.4 flow on the 1.0 stage scripts with the spare cells designed
  in and their flops clocked, chained and reset from the start, the 1.4
  configuration passing in r22 and, with the release bars, in r23, with the
  24.0 mW goal (21.949 mW), the frozen check against the routed 1.3 layout,
  its own crossing entry and 16 planted faults (three of them for the mutants
  that survived r20), the 1.4 views under ``views/1.4/``, and every own check
  on the 1.4 layout. The locked 1.3 testbench passes unchanged on the 1.4 RTL
  and netlists, with the cycle counts of 1.3. The scan chains of 1.4 start and
  end on the flops nearest their pins (within 134 um on the core chains), and
  the floorplan check bounds those distances, with a planted fault that it
  fails on (run r22). The view check that failed in r21 stood in
  ``signoff/pending`` as a row of its own until the layout of r22 passed it.
  The specification states what was built for the three small gated nets
  (PV-10), and the SRAM datasheet was read for the held read data (PV-7).
- Release 2.0: the derivative part of the specification, the interface
  description and the integration notes, with the three changed outcomes and
  the 1024x64 read path from the kit's Liberty; the review rows DV-1 to DV-6
  before the RTL; the RTL patch in ``derivative/`` and the model and assembler
  with the memory size as a parameter (the 1.x cases regenerate unchanged);
  the 2.0 bench as test patches of the locked 1.3 bench, with three new cases
  and host tests of both windows, passing all twelve runs on the RTL and both
  netlists; the workload and every 1.x case with the results and cycle counts
  of 1.4, and no 1.x case meeting a changed outcome; seven planted faults of
  the new logic and three of the mutants that survive in the 1.4 power logic,
  all caught; the advance window of the instruction stack
  derived from the three path classes on the 1.4 layout
  (``make bank-paths``); the outline derived, read for region densities and
  frozen by a die-area goal; the 2.0 layout with the spare plan derived again
  (18 groups, largest reach 293 um), the chains ended beside their pins, the
  equivalence check of its placed netlist, its sign-off passing in r26 with
  ``--record`` and, with the release bars, in r27, and every own check on the
  2.0 layout; the 2.0 views under ``views/2.0/``.
- A build folder brought back with new file dates reruns nothing: every layout,
  merge and extraction rule of 1.0 to 2.0 reruns on a change of content only,
  and a SPEF is hashed without its date. With the stage scripts changed for
  1.4 and again for 2.0, the 1.0 to 1.4 layouts were rebuilt and came out
  equal byte for byte.

Open:

- Two regions of 2.0 start above the specification's 65%: the slice column
  (78.7%) and the audio channel (83.5%), which hold the flops that the slice
  stage places by script. They start above 65% in 1.4 as well (77.3% and
  80.0%, read the same way); every other region of 2.0 starts at 65% or less
  (run record r24). The project's density reading is a report, not a check.
- The instruction stack of 2.0 runs 1.188 ns ahead of its launching flops
  (extracted, slow corner), 0.058 ns above the upper end of the window that
  the specification derives from the 1.4 layout, because the tree's estimated
  wires stood only 0.046 ns above extraction, not 0.11 ns as on 1.4. The class
  that this end protects (F1 into the banks) keeps +0.426 ns (run r26).
- What 2.0 gives up against 1.4, each within its limit (run r26): setup slack
  +0.126 ns, on a data bank's read into the DMA's data register through a weak
  inverter over about 800 um; shift setup +1.320 ns; clock slew at the
  registers 143.0 ps against 150 ps; port skew 0.283 ns; global-route overflow
  211 tracks (detailed routing clean); and 2.93 mW of power, 2.63 mW of it in
  the 1024x64 reads.
- The 2.0 mutants miss the seven of 1.4 (four of the draw over all modules,
  three of the control draw, both bars met), and none lies in the 2.0 logic.
  Three lie in the power logic and are planted as faults that assertions
  catch, as in 1.4; the arbiter's wait gate and the three of 1.0 (run record
  r08) stay unseen at the ports, and no new test was written for them in 2.0.
  The host tests of the upper window run in the two bus runs only.
- The 1.4 timing models' clock to output at the slow corner stands up to
  2.6 ps above flat timing (run r22), within the view check's 3 ps by 0.4 ps.
  The model writer's late arcs carry an almost constant excess over flat late
  timing that builds up on the clock nets' RC (2 to 3 ps in 1.3 too, where the
  check's linear reading between load points hid it); no setting of the views
  stage was found that removes it (run record r22).
- The 1.4 fetch serves a stalled bundle from the SRAM's held read data, which
  the kit's behavioural model keeps while the enable is low. The kit's
  datasheet calls such an edge a no-operation of the memory and draws no change
  on the output, but states neither that the output holds nor an output hold
  time, and the Liberty has no arc for it (PV-7).
- Mutants cannot judge the power logic of 1.4, since they are drawn from the
  RTL without its assertions; the planted faults judge it instead (PV-6). In
  r20 three mutants survived in the 1.4 logic and one in the fetch's branch
  flag, with both bars met. Faults of the same change for three of them fail
  on the assertions, one on a new assertion that both banks are read only
  while a branch or jump is in E, and these faults are now planted. The fourth,
  the arbiter's wait gate blind to a DMA count left non-zero, changes nothing
  that the bench reaches: a waiting DMA request stays up until it is granted
  (a new assertion), so its count clears while the gate is open. Some gates
  open on a superset of their registers' load condition, so their assertions
  check that superset and not the exact load.
- The sign-off power check weighs the SRAM strobe states by independent pin
  duties. Its SRAM figures of 1.3 and 1.4 agree with the counted accesses, but
  a design whose read strobe follows the enable would be under-counted (PV-8),
  so idle-edge savings on the strobes were not taken.
- Chain 7 of 1.4 starts and ends 638 and 673 um from its pins, within its
  815 um bound: the ``fabric_clk`` flops stand north of the data stack and its
  pins south of it.

- The router rerouted 300 nets in the ECO, of which about 230 only because
  they lay beside the changed ones (run record r10). The spare stage rerouted
  202 existing nets, 13 of them the clock leaves that took spare flops and 185
  signal nets beside the groups (run record r12).
- Of the 179 spare ties, 97 are routed on Metal2 and Metal3, not on Metal1
  and Metal2 alone: with every 1.1 wire held, those layers had no short path
  for them (run record r12).
- Unused spare flops are not on a scan chain. Seven of the sixteen groups have
  no flop, because no free-running clock leaf with room lies within 100 um of
  them, and after 1.3 no ``fabric_clk`` spare flop is left, so a later change
  can add no bus-domain register in the metal layers alone.
- The 1.3 stage routed three nets with a detour while every other wire was
  held, the longest a neighbour opened over a spare pin at 84 um over its 1.2
  length, and 7 neighbours were rerouted (run record r14).
- The handler's race of the interface description did not show in simulation
  for the host's own clearing write; the 1.3 bench accepts bit 2 set once more
  and requires it clear after the window. No mutant drawn in r14 fell in the
  new logic, which the seven planted faults judge instead.
- Weaknesses of the 1.1 checks: the testbench ties program cycles to port
  edges through the rise of ``mic_ready`` after ``MIC_LEVEL`` falls below 512
  (measured in every run, so a change there fails the runs); a clear that
  takes effect one edge early is caught by one of the five timed scenarios
  only; narrow program loads of ``STREAM_STATUS`` are not tested; and across a
  fabric reset bit 0 is checked only when the random traffic has set it. The
  1.3 bench tests the last two on the 1.3 RTL.
- Density rules are not run by the DRC check, and no layout has metal fill.
  The release bars leave out the kit's extra DRC rules, which passed on the
  1.0 geometry in r08, on the 1.1 geometry in r10, on the 1.2 geometry in r12,
  on the 1.3 geometry in r14 and on the 1.4 geometry in r22 (862 rules).
- Two mutants of the draw over all modules and two of the control draw
  survive; both bars are met. No sequence at the ports was found that shows
  them, and run record r08 gives what each changes and why it stays unseen.
  Two of the new checks catch their mutants only while the forced arbitration
  cycle falls inside the swept window (the same record).
- The IR-drop figures rest on assumed strap crossings (see the integration
  notes).
- The SDC views are generated and checked in the router's timer, which picks
  other register reference pins than the sign-off timer does. In one trial in
  the sign-off timer, outside the project's checks, the port slacks of the
  views and of the working constraints differed by up to 1.3 ps on the slow
  ``core_clk`` groups. The timing models cover the ``func`` mode only, and
  their slew axes were not compared.

Files of each release
---------------------

- ``views/``: the committed LEF abstract and timing models of 1.0, of 1.1
  under ``views/1.1/``, of 1.2 under ``views/1.2/``, of 1.3 under
  ``views/1.3/``, of 1.4 under ``views/1.4/``, of ``dsp_core_2k`` under
  ``views/2.0/``, of 1.5 under ``views/1.5/``, of 1.4.1, 2.0.1 and 1.5.1
  under ``views/1.4.1/``, ``views/2.0.1/`` and ``views/1.5.1/``, and of 1.4.2
  and 1.5.2 under ``views/1.4.2/`` and ``views/1.5.2/``.
- ``eco/``: the patches of release 1.1; ``metal/``: those of release 1.3;
  ``power/``: those of release 1.4; ``derivative/``: those of release 2.0;
  ``speed/``: those of release 1.5; ``fix/``: the fix series of 1.4.1, 2.0.1
  and 1.5.1, which 1.4.2 and 1.5.2 keep, with the tops' wiring in
  ``fix/dsp_core`` and ``fix/dsp_core_2k``.
- ``flow/derivative_frame.def``: the outline and pins of 2.0, which 2.0.1
  keeps.
- ``flow/spare_plan.txt``: the spare-cell plan of release 1.2;
  ``flow/metal_spares.txt``: the spare cells that release 1.3 uses;
  ``flow/spare_plan_2k.txt``: the spare-cell plan of release 2.0.

Continuous integration
----------------------

The test command is ``make ci``, which CI runs through ``.ci/run``. It runs
the lock, design, bench, mutants and coverage checks of sign-off on 1.0, the
model's tests, a regeneration check of the test cases, the crossing
testbench, synthesis, the 1.0 layout through detailed placement with the flow
checks, the equivalence check of the placed netlist, the early sign-off on
the placed DEF and the floorplan, scan and slice checks; the crossing
testbench with the lock, design and bench checks of 1.4 and of 2.0; both
crossing testbenches of 1.5, its write-grant testbench with its fault and the
lock, design, bench and mutants checks of its configuration; and for each of
1.4.2, 2.0.1 and 1.5.2 the locked crossing testbench (both for 1.5.2), the
port rules testbench on the fixed release and on its base release, the
request check on both synthesized netlists, and the lock, design and bench
checks of its configuration. The 1.5.2 flow runs through detailed placement
with the floorplan check and its planted faults, the equivalence check of the
placed netlist and the early sign-off on the placed DEF.

The bench steps of 1.5 and 1.5.2 stay open on the stream run of seed 8, which
is pending, and sign-off ends such a step without a failure, so CI passes
with it. The steps of the ECO releases 1.1 to 1.3 (``ci-eco``, ``ci-spare``
and ``ci-metal``) stay in the Makefile but are out of CI, as the 1.5
placement, equivalence and early steps are, which moved to the fixed 1.5
releases; CI at ``ea25174`` runs them. CI at ``c2f34c8`` passed 20 of 20 steps
in 1,681 s with an empty ``HOME``, and CI at ``264d370`` (the 1.4.2 and 1.5.2
flow) 20 of 20 in 1,562 s.

Make targets
------------

Beside ``make ci``, the Makefile has these targets. The targets of releases
1.1 to 1.3 stay for those releases, outside ``make signoff`` and CI; they run
at ``ea25174``.

==================================== ==================================================
Target                               What it does
==================================== ==================================================
``make cases``                       regenerates the test cases from the model
``make synth``                       synthesis
``make place``                       floorplan to detailed placement
``make route gds``                   clock tree, routing, fill and the GDS
``make check-crossing``              directed clock-domain crossing testbench
``make check-scan``                  flushes every scan chain of the layout netlist
``make check-x``                     four-state reset check of the layout netlist
``make views``                       the hand-off views, into ``build/dsp_core/views``
``make check-views``                 checks the SDC views and the timing models
``make eco-source``                  applies the patches of ``eco/`` to a copy
``make eco-layout``                  the 1.1 ECO on the routed 1.0 layout
``make eco-views``                   the 1.1 views, into ``build/eco/views``
``make check-eco-views``             checks the 1.1 SDC views and timing models
``make eco-register-slack``          slack of the read paths on both layouts
``make eco-signoff``                 the 1.1 sign-off and the own checks on its layout
``make spare-layout``                the 1.2 spare stage on the routed 1.1 layout
``make spare-views``                 the 1.2 views, into ``build/spare/views``
``make check-spares``                the spare check and its two planted faults
``make spare-register-slack``        slack into every block's registers on 1.1 and 1.2
``make spare-signoff``               the 1.2 sign-off and the own checks on its layout
``make metal-source``                applies the patches of ``eco/`` and ``metal/`` to a copy
``make metal-layout``                the 1.3 metal-only stage on the routed 1.2 layout
``make metal-views``                 the 1.3 views, into ``build/metal/views``
``make metal-view-record``           copies them to ``views/1.3/`` with the pin table and
                                     the pins and arcs changed against 1.2
``make check-metal-spares``          the spare check against the used-spare table, and its
                                     planted fault
``make metal-mask-layers``           the layers whose wiring differs from 1.2
``make metal-signoff``               the 1.3 sign-off and the own checks on its layout
``make power-source``                applies the patches of ``eco/``, ``metal/`` and ``power/``
``make power-layout``                the 1.4 layout, the 1.0 stage scripts on its netlist
``make power-views``                 the 1.4 views, into ``build/power/views``
``make power-view-record``           copies them to ``views/1.4/`` with the pin table and
                                     the pins and arcs changed against 1.3
``make power-frame``                 writes ``flow/power_frame.def`` from the 1.3 layout
``make power-analysis``              the power breakdown of 1.3 (run r16)
``make power-analysis-1.4``          the same breakdown of the whole 1.4 run
``make power-sram-slack``            SRAM read-path slack by class on 1.3 and 1.4
``make power-gated-nets``            slew and arrival of the 1.4 gated clock nets of ten
                                     flops or fewer, at both corners
``make power-signoff``               the 1.4 sign-off and the own checks on its layout
``make derivative-source``           applies the patches of the 1.x series and ``derivative/``
``make derivative-synth``            synthesis of ``dsp_core_2k``
``make derivative-layout``           the 2.0 layout, the 1.0 and 1.4 stage scripts on its
                                     netlist
``make derivative-views``            the 2.0 views, into ``build/derivative/views``
``make derivative-view-record``      copies them to ``views/2.0/`` with the pin table and
                                     the pins and arcs changed against 1.4
``make derivative-region-density``   starting density of each 2.0 region
``make bank-paths``                  the path classes at the instruction banks of a layout
``make derivative-sram-slack``       SRAM read-path slack by class on 1.4 and 2.0
``make derivative-power-analysis``   the 2.0 power breakdown against 1.4
``make derivative-signoff``          the 2.0 sign-off and the own checks on its layout
``make speed-source``                applies the 1.5 patches of ``speed/`` after the 1.1,
                                     1.3 and 1.4 series, with ``core_clk`` at 8.00 ns
``make speed-synth``                 synthesis of the 1.5 RTL
``make check-speed-crossing``        the locked crossing testbench on the 1.5 RTL
``make check-speed-crossing-125``    its copy with the core at 8.00 ns
``make check-speed-store-grant``     the write-grant testbench of the data channel, and
                                     with ``-fault`` the run that must fail
``make speed-place``                 the 1.5 layout through detailed placement
``make speed-layout``                the whole 1.5 layout, the 1.4 stage scripts on its
                                     netlist in the 1.4 frame
``make check-speed-floorplan``       floorplan and chain-end check, and its faults
``make check-speed-equivalence``     equivalence of the placed 1.5 netlist
``make speed-views``                 the 1.5 views, both modes at both corners
``make speed-view-record``           copies them to ``views/1.5/``
``make class-paths``                 slack by path class of a layout at 8.00 ns, each
                                     corner in a session of its own
``make check-stack-windows``         each 512x64 stack's advance window on a class table,
                                     and with ``-fault`` a table that must fail
``make wire-estimates``              wire capacitance at global route in a stage's session
                                     and in one corner's, against the extraction
``make speed-standin``               coverage, mutants and faults of 1.5 on the bench runs
                                     that pass
``make speed-signoff``               the 1.5 sign-off, the own checks and the stand-in
``make speed-analysis-1.5``          the 1.5 power breakdown and access counts
``make fix-source``                  applies the 1.4 series and ``fix/`` to a copy, in
                                     ``build/fix``; ``derivative-fix-source`` and
                                     ``speed-fix-source`` do the same for 2.0.1 and 1.5.2
``make fix-layout``                  the 1.4.2 layout, the 1.4 stages with the stream
                                     output registers fixed, and the clock ECO;
                                     ``derivative-fix-layout`` and ``speed-fix-layout``
                                     for 2.0.1 and 1.5.2
``make fix-views``                   the 1.4.2 views, and ``fix-view-record`` copies them
                                     to ``views/1.4.2/``; the same with ``derivative-fix-``
                                     (``views/2.0.1/``) and ``speed-fix-`` (``views/1.5.2/``)
``make fix-TARGET``                  any ``power-TARGET`` of 1.4 run for 1.4.2, and
                                     ``check-fix-power-CHECK`` any ``check-power-CHECK``;
                                     ``derivative-fix-`` and ``speed-fix-`` likewise
``make check-fix-rules``             the port rules testbench on 1.4.2, and with
                                     ``-before`` its six defect tests on 1.4, which must
                                     each fail; the same with ``check-derivative-fix-rules``
                                     and ``check-speed-fix-rules``
``make check-fix-request-cone``      the request check on the 1.4.2 netlist, and with
                                     ``-before`` on the 1.4 netlist, which must fail; the
                                     same for ``derivative-fix`` and ``speed-fix``
``make derivative-frame``            writes ``flow/derivative_frame.def`` from the 2.0
                                     layout, and ``check-derivative-frame`` compares it
``make fix-signoff``                 the 1.4.2 sign-off with the own checks of 1.4 and of
                                     1.4.2; ``derivative-fix-signoff`` and
                                     ``speed-fix-signoff`` for 2.0.1 and 1.5.2
``make signoff``                     rebuilds 1.4.2, 2.0.1 and 1.5.2 with their base
                                     layouts and runs the three sign-offs
==================================== ==================================================
