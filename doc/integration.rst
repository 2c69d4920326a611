Hogback-DSP chip integration
============================

``dsp_core`` is delivered as one flat hard macro on IHP SG13G2. It contains the
whole core, its six SRAMs and its power grid up to TopMetal1, and it leaves
TopMetal2 to the chip. Its outline is the one frozen in the area and outline
section of the specification, and its ports are listed in the interface
description. This note gives what you need to place it in the chip.
Release 2.0 adds a second macro, ``dsp_core_2k``, with twice the instruction
memory, described under `Release 2.0`_. Release 1.5 is a faster grade of
``dsp_core`` at 125 MHz in the same outline, described under `Release 1.5`_.
Releases 1.4.1, 2.0.1 and 1.5.1 mend five defects at the ports of 1.4, 2.0 and
1.5 in the same outlines and at the same pins, as described under `Releases
1.4.1, 2.0.1 and 1.5.1`_. Releases 1.4.2 and 1.5.2 are 1.4.1 and 1.5.1 laid
out again, as described under `Releases 1.4.2 and 1.5.2`_; 1.4.1 and 1.5.1
are not signed off and are withdrawn. Take 1.4.2 and 2.0.1 in place of 1.4,
1.4.1 and 2.0. 1.5.2, like 1.5 and 1.5.1, is not signed off.

Releases 1.4.2 and 1.5.2
------------------------

Each of these releases is a new layout of 1.4.1 or 1.5.1 with the same
function, outline and pins, the macro name ``dsp_core`` and the same ``ID``,
so it drops into the place of 1.4.1 (or 1.4) or of 1.5.1 (or 1.5) in the chip.
The timing models of 1.4.1 and 1.5.1 stood up to 3.3 ps above flat timing at
the stream outputs, over the 3 ps that the project's view check allows, which
is on the unsafe side for hold at the chip. For the chip, each differs from
the release it replaces as follows (run r38):

=============================== ====================================================================
Item                            Change from 1.4.1 and 1.5.1
=============================== ====================================================================
Outline, pins                   outline, positions, layers and shapes of all 151 pins equal
                                (``make check-fix-power-pins``, ``check-speed-fix-pins``); the
                                antenna figures of the pins changed
Masks                           every mask is new
Stream outputs                  the registers of ``rcv_data``, ``rcv_valid`` and ``mic_ready``
                                stand in front of their pins; the latest clock to output at the
                                slow corner fell from 3.714 to 3.144 ns (1.4.2) and from 3.279 to
                                2.565 ns (1.5.2), the earliest from 2.865 to 2.419 ns and from
                                2.554 to 2.333 ns
Timing models                   new at both corners, within 2.0 ps of flat timing; against
                                1.4.1 and 1.5.1, 541 and 707 of 833 slow tables moved by 0.5 ps
                                or more (``views/1.4.2/dsp_core_changes.txt``,
                                ``views/1.5.2/dsp_core_changes.txt``)
Power on the workload window    1.4.2 21.79 mW and 1.5.2 24.11 mW at the typical corner
                                (1.4.1 22.14, 1.5.1 24.72 mW)
Leakage                         8.60 and 8.81 uW at the typical corner
IR drop on ``VDD``              0.075% and 0.061% with the strap pairs every 100 um
Clock insertion                 ``core_clk`` mean arrival 2.09 and 1.85 ns at the slow corner and
                                0.84 and 0.74 ns at the fast one
Scan chains                     1.4.2: seven core chains of 485 to 486 flops and chain 7 of 148;
                                1.5.2: 495 to 496 and 148; the order along the chains changed
=============================== ====================================================================

You must time the chip again with the new models, at both corners. The
views are built by ``make fix-views`` and ``make speed-fix-views`` and
committed under ``views/1.4.2/`` and ``views/1.5.2/`` with their pin tables and
the listings of pins and arcs against 1.4.1 and 1.5.1.

Releases 1.4.1, 2.0.1 and 1.5.1
-------------------------------

Each of these releases is a new layout of its base release (1.4, 2.0 and 1.5)
with the fixes of the release notes, in the outline and at the pins of the
base release, so it drops into the base release's place in the chip. The
macro names stay ``dsp_core`` and ``dsp_core_2k``, and ``ID`` is unchanged.
For the chip, each differs from its base release as follows (run r36):

=============================== ====================================================================
Item                            Change from the base release
=============================== ====================================================================
Outline, pins                   outline, positions, layers and shapes of all 151 pins equal to the
                                base release (``make check-fix-power-pins``, ``check-speed-fix-pins``
                                and the 2.0 frame check); the antenna figures of the pins changed
Masks                           every mask is new
Timing models                   new at both corners; against the base release 547 (1.4.1), 725
                                (2.0.1) and 709 (1.5.1) of 833 slow tables moved by 0.5 ps
                                or more, the most on the scan outputs and on ``rcv_valid`` and
                                ``rcv_data`` (``views/*/dsp_core*_changes.txt``)
Interrupts                      every rising edge of a condition sets its ``IRQ_STATUS`` bit,
                                however briefly the condition is high or low
DMA                             a store to a channel register while a word moves takes effect for
                                the next word
``mic_ready``                   stays high with 511 samples in the buffer
Host access, core reset         a read that ends with OKAY returns the data read, and a refused
                                access ends with ERROR
Bus reset                       an access that was due to cross at the edge after ``fabric_rst_n``
                                asserts crosses once, with ``hwdata`` of that edge
Power on the workload window    1.4.1 22.14 mW, 2.0.1 25.03 mW, 1.5.1 24.72 mW at the
                                typical corner (1.4 21.95, 2.0 24.88, 1.5 24.09 mW)
Leakage                         8.63, 9.60 and 9.34 uW at the typical corner
IR drop on ``VDD``              0.090%, 0.105% and 0.050% with the strap pairs every 100 um
Clock insertion                 ``core_clk`` mean arrival 2.35, 2.12 and 1.94 ns at the
                                slow corner and 0.95, 0.86 and 0.78 ns at the fast one
Scan chains                     1.4.1: seven core chains of 485 to 486 flops and chain 7 of 148;
                                2.0.1: 486 to 487 and 149; 1.5.1: 495 to 496 and 148
=============================== ====================================================================

You must time the chip again with the new models, at both corners, before
taking one of these releases. The fixes need no change of software that
follows the interface description.

The views are built by ``make fix-views``, ``make derivative-fix-views`` and
``make speed-fix-views`` into ``build/fix/views``, ``build/derivative_fix/views``
and ``build/speed_fix/views``, and committed under ``views/1.4.1/``,
``views/2.0.1/`` and ``views/1.5.1/`` with their pin tables and the listings
of pins and arcs against the base release.

Release 1.1
-----------

Release 1.1 adds the ``STREAM_STATUS`` core register and raises ``ID`` to
0x48420101 (see the interface description). It was made as an ECO on the
routed layout of release 1.0: the outline, the ports, the pin shapes and
order, the power grid and the place of every 1.0 cell are unchanged, and 33
cells were added (29 of the change and 4 repair buffers). Release 1.0 has no
spare cells, so the ECO adds cells to the base layers, and the whole mask set
changes. For the chip, 1.1 differs from 1.0 as follows (run r10):

=============================== ====================================================================
Item                            Change from 1.0
=============================== ====================================================================
``ID``                          0x48420101, was 0x48420100
``STREAM_STATUS``               new core register at 0x4178, reached through the existing core
                                register path, with no new port, interrupt or crossing
Scan chains                     chains 0, 1 and 3 hold 481 flops (480 in 1.0), chain 5 still 480,
                                chains 2, 4 and 6 481, chain 7 134; lengths still within one flop
Pins                            positions, layers and shapes of all 151 pins equal to 1.0, and no
                                pin's antenna figures changed (``make check-eco-pins``)
``core_clk`` insertion, slow    latest sink 1.710 ns (1.659 ns in 1.0), earliest 0.841 ns
``core_clk`` insertion, fast    latest sink 0.747 ns (0.745 ns in 1.0), earliest 0.388 ns
Timing model figures            within 31 ps of 1.0 on every port arc but one (the stream input
                                setup arc at the slow corner moved from 1.461 to 1.492 ns); the
                                ``core_rst_n`` setup arc against ``fabric_clk`` went from 0.738
                                to 0.876 ns (slow) and from 0.262 to 0.322 ns (fast)
=============================== ====================================================================

The latest ``core_clk`` sink is the ``MASK0`` register behind its clock gate.
Its leaf wire was routed again when the router moved the wires around the new
cells, which made it 51 ps later at the slow corner. The clocks check of
sign-off passes on the 1.1 layout.

The 1.1 views are built by ``make eco-views`` from the ECO layout into
``build/eco/views``, and ``make check-eco-views`` runs on them the checks that
``make check-views`` runs on 1.0. The LEF abstract and the timing models of
1.1 are committed under ``views/1.1/``, and the ECO's sign-off configuration
compares them with the rebuilt ones. ``make views`` stays the 1.0 target.

Release 1.2
-----------

Release 1.2 adds groups of spare cells to the routed layout of release 1.1, so
that later functional fixes can be made in Metal1 to Metal5 and the vias alone.
Its function is that of 1.1: the RTL, the ports, the registers and ``ID``
(0x48420101) are unchanged, and so are the outline, the pin shapes and order,
the power grid, the clock buffers and the place of every 1.1 cell. The spare
and tie cells are new cells, so 1.2 is a new mask set. For the chip, 1.2
differs from 1.1 as follows (run r12):

=============================== ====================================================================
Item                            Change from 1.1
=============================== ====================================================================
Spare cells                     318 (294 gates, 24 scan flops with asynchronous reset) and 179 tie
                                cells in 16 groups; inputs tied low, flops held in reset, outputs
                                unconnected, flops clocked from 13 free-running leaves
Cell area                       531,450 um2, 6,688 um2 more than 1.1 (1.3%); utilization of the
                                placeable area 64.8% (64.0% in 1.1), in the same outline
Leakage and power               leakage 8.73 uW at the typical corner (8.63 uW in 1.1), of which
                                the spare and tie cells take 0.095 uW; the spare flops' clock pins
                                add 0.11 mW of internal power, 26.97 mW in all on the workload
                                window (26.83 mW in 1.1, run r13)
Pins                            positions, layers and shapes of all 151 pins equal to 1.1, and no
                                pin's antenna figures changed (``make check-spare-pins``)
Scan chains                     unchanged, 481 or 480 flops on ``core_clk`` and 134 on
                                ``fabric_clk``; no spare flop is on a chain
``core_clk`` insertion          earliest and latest sinks within 1 ps of 1.1 at both corners
Timing model figures            port arcs within 10 ps of 1.1 (``mic_valid`` setup and
                                ``scan_out[5]`` at the slow corner)
=============================== ====================================================================

The groups stand where the specification's floorplan part plans them. Each has
a full mix of 21 gates in the strips beside the 512x64 stacks and in the band,
nine gates in each 512x64 channel and three in the audio channel. Their names
give group and kind (``spare_g07_nand2_1``), so a later change finds them by
name:

====================== ========================================== ========================
Groups                 Place                                      Flops
====================== ========================================== ========================
g01, g03, g14, g16     strips beside the data and instruction     3, 0, 3, 0
                       stacks
g02, g15               middle of the data and instruction         none
                       channels
g04                    control and status registers at the west   3
                       audio ports
g05, g06, g07          band, south of the slice column and beside 3, 1, 0
                       it
g08                    east end of the audio channel              none
g09                    read multiplexers east of the slice column 3
g10                    bridge and fabric registers at the east    2, on ``fabric_clk``
                       edge
g11, g12, g13          band, north                                0, 3, 3
====================== ========================================== ========================

A fix that uses spare cells changes only Metal1 to Metal5 and the vias of this
block. Its views are built again and compared with these pin tables, as for
1.1 and 1.2. An unused spare flop is not on a scan chain. A spare flop that a
change uses is stitched into a chain in the metal layers, as in release 1.3.

The 1.2 views are built by ``make spare-views`` from the spare layout into
``build/spare/views``, and ``make check-spare-views`` checks them. The LEF
abstract and the timing models of 1.2 are committed under ``views/1.2/``, and
the 1.2 sign-off configuration compares them with the rebuilt ones.

Release 1.3
-----------

Release 1.3 lets a lost stream sample raise ``irq``. It adds the core register
``STREAM_IRQ_ENABLE`` at 0x417C, widens ``IRQ_STATUS`` bit 2 to "program
interrupt request or an enabled stream fault", and raises ``ID`` to 0x48420103
(see the interface description). It was made in the metal layers of the
routed 1.2 layout with the 1.2 spare cells alone: every cell, its place and
orientation, the filler cells, the SRAMs, TopMetal1, TopVia1 and the power
grid are those of 1.2. For the chip, 1.3 differs from 1.2 as follows (run
r14):

=============================== ====================================================================
Item                            Change from 1.2
=============================== ====================================================================
Masks                           new Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and
                                Metal5 (``make metal-mask-layers``); every other mask is that of
                                1.2
``ID``                          0x48420103, was 0x48420101
``STREAM_IRQ_ENABLE``           new core register at 0x417C, reached through the existing core
                                register path
``IRQ_STATUS`` bit 2            set by a rising ``PROG_IRQ`` as before, and also, as a level,
                                while an enabled stream fault is pending; the host tells the two
                                apart by ``PROG_IRQ`` and ``STREAM_STATUS``
Power-up                        release ``fabric_rst_n`` no earlier than two ``core_clk`` periods
                                plus three ``fabric_clk`` periods after ``core_rst_n`` falls, with
                                both clocks running (77.4 ns at 8.70 ns)
Pins                            positions, layers and shapes of all 151 pins equal to 1.2, and no
                                pin's antenna figures changed (``make check-metal-pins``)
Scan chains                     the five used spare flops are on chains: core chains 2 and 3 hold
                                482 flops and chain 5 481, the others 481, and chain 7 136
``core_clk`` insertion          the timing models' clock tree arcs within 8.2 ps of 1.2
                                (``core_clk`` at the fast corner), ``fabric_clk`` within 1.8 ps
Timing model figures            ``hwdata[2]`` setup 348 ps longer at the slow corner and 129 ps at
                                the fast corner, through the new OR before ``IRQ_STATUS`` bit 2;
                                ``core_clk`` minimum period 33 ps longer at the fast corner; every
                                other arc within 21 ps of 1.2; eight ``hrdata`` transition tables
                                written with one more index value, not compared
                                (``views/1.3/dsp_core_changes.txt``)
Power and leakage               26.99 mW on the workload window and 8.73 uW of leakage at the
                                typical corner, as in 1.2 within 0.02 mW
=============================== ====================================================================

The stage uses 30 of the 318 spare cells and leaves 269 gates and 19 flops, all
of these flops on ``core_clk``, for a later change; the specification's part on
changes made as an ECO lists them by group. The used spares keep their names,
and ``flow/metal_spares.txt`` gives each one's function and pins.

The 1.3 views are built by ``make metal-views`` from the 1.3 layout into
``build/metal/views``, and ``make check-metal-views`` checks them. The LEF
abstract and the timing models of 1.3 are committed under ``views/1.3/``, with
their pin table and the listing of pins and arcs against 1.2, and the 1.3
sign-off configuration compares them with the rebuilt ones.

Release 1.4
-----------

Release 1.4 is a new implementation of the 1.3 function on every layer, for
lower power. Its function, registers, access outcomes, cycle counts and ``ID``
(0x48420103) are those of 1.3, so software cannot tell the two apart: a chip
tells the 1.3 and 1.4 masks apart by the views it was built from and by its own
revision register. The outline, the pins and every timing target are those of
1.3, so the block drops into the same place at the chip's top, but many arcs of
its timing models moved (``views/1.4/dsp_core_changes.txt``). You must run the
chip's own timing again with the 1.4 models, at both corners, before taking
1.4. For the chip, 1.4 differs from 1.3 as follows (run r22):

=============================== ====================================================================
Item                            Change from 1.3
=============================== ====================================================================
Masks                           every mask is new: the cells are synthesized, placed and routed
                                anew, with the spare cells designed in
Outline, pins                   outline, positions, layers and shapes of all 151 pins equal to 1.3
                                (``make check-power-pins``); the antenna figures of the pins
                                changed with the new routing (``views/1.4/dsp_core_changes.txt``)
Function, ``ID``                unchanged, 0x48420103
Power on the workload window    21.95 mW at the typical corner, against 26.99 mW: SRAMs 11.59 mW,
                                clock network 2.26 mW, registers 4.02 mW, logic 4.07 mW
Leakage                         8.69 uW at the typical corner, against 8.73 uW
IR drop                         0.061% on ``VDD`` and 0.042% on ``VSS`` with the strap pairs every
                                100 um of this page, against 0.070% and 0.066%
Clock insertion                 ``core_clk`` mean arrival 1.80 ns at the slow corner (1.70 in 1.3),
                                from a tree of smaller buffers; the SRAMs stay 0.71 to 0.75 ns ahead
                                of their launching flops at the tree stage
Timing model figures            many arcs moved, among them ``mic_valid`` setup (its new load
                                enable) and the ``hrdata`` clock to output, within the port budgets;
                                the scan ports' clock to output now lies at 2.04 to 2.09 ns at the
                                slow corner on every core chain (1.97 to 3.19 ns in 1.3); the full
                                listing is ``views/1.4/dsp_core_changes.txt``
Scan chains                     the 24 spare flops are on the chains: core chains 484 and 485
                                flops, chain 7 138; each chain starts and ends on the flops nearest
                                its pins, within 134 um on the core chains
Spare cells                     the 16 groups of 1.2 at their planned points, every flop clocked
                                by the tree, chained and reset, so that a metal-only change needs
                                no clock, scan or reset wiring
=============================== ====================================================================

The instruction fetch skips the read of a bundle that decode holds, and
serves it from the SRAM's read data, which the kit's behavioural model keeps
on clock edges with the enable low. The kit's datasheet of the 512x64 macro
calls such an edge a no-operation of the memory ("Operation Tables") and draws
no change on ``A_DOUT`` in its one cycle with the enable low ("Timing
Diagrams"), but no section states that the output keeps the last read data,
and it gives no output hold time. The kit's Liberty has no arc that states it
either, so the held read data is a property of the model that the datasheet
suggests and does not state.

The 1.4 views are built by ``make power-views`` from the 1.4 layout into
``build/power/views``, and ``make check-power-views`` checks them. The LEF
abstract and the timing models of 1.4 are committed under ``views/1.4/``, with
their pin table and the listing of pins and arcs against 1.3, and the 1.4
sign-off configuration compares them with the rebuilt ones. The clock to
output figures of the slow model stand up to 2.6 ps above flat timing, against
the view check's 3 ps, which is on the safe side for setup at the chip and
0.4 ps short of the check's limit for hold.

Release 1.5
-----------

Release 1.5 is the 125 MHz grade of ``dsp_core``: the function of 1.4 closed
with ``core_clk`` at 8.00 ns, in the outline and at the pins of 1.4. The
macro keeps its name, so a chip holds 1.4 or 1.5, not both. Release 1.5 is
not signed off: its sign-off stays open on one run of the locked testbench
(the README gives the reason), and every other check passes. For the chip,
1.5 differs from 1.4 as follows (run r34):

=============================== ====================================================================
Item                            Change from 1.4
=============================== ====================================================================
Core clock                      ``core_clk`` timed at 8.00 ns (125 MHz) at the slow corner, with the
                                uncertainties, 5% on-chip variation and port budgets of 1.4; the
                                fabric clock stays at 20 ns and scan shift at 25 MHz
Timing models                   ``func`` and ``shift`` models at both corners in ``views/1.5``
                                (1.4 had ``func`` only); 615 of 833 slow tables moved by 0.5 ps or
                                more against 1.4 (``views/1.5/dsp_core_changes.txt``)
Masks                           every mask is new
Outline, pins                   outline, positions, layers and shapes of all 151 pins equal to 1.4
                                (``make check-speed-pins``); the antenna figures of the pins changed
Host reads                      a read of instruction or data memory takes one more core cycle, which
                                the bus sees as zero to two more ``fabric_clk`` wait cycles
Host and DMA writes             not granted a data bank in a cycle in which the program stores
                                outside data memory with address bit 3 naming that bank
Function, ``ID``                otherwise unchanged, 0x48420103, every program cycle count of 1.4
Power on the workload window    24.09 mW at the typical corner, against 21.95 mW: SRAMs 12.81 mW,
                                clock network 2.46 mW, registers 4.40 mW, logic 4.41 mW; the same
                                energy a cycle as 1.4 would draw 23.86 mW at 125 MHz
Leakage                         8.97 uW at the typical corner
IR drop                         0.14% on ``VDD`` and 0.04% on ``VSS`` with the strap pairs every
                                100 um of this page
Clock insertion                 ``core_clk`` mean arrival 1.82 ns at the slow corner and 0.74 ns at
                                the fast one
Scan chains                     seven core chains of 494 flops and chain 7 of 138, each starting and
                                ending within 161 um of its pins on the core chains
=============================== ====================================================================

You must time the chip's interface again at 8.00 ns with the 1.5 models of
both modes, at both corners, before taking 1.5. A bus master that waits on
``hreadyout`` needs no change for the longer host reads, but software that
counts fabric cycles for a download or a read-back of memory must allow them.

The 1.5 views are built by ``make speed-views`` from the 1.5 layout into
``build/speed/views``, and ``make check-speed-views`` checks the SDC views
and all four timing models against flat timing. The LEF abstract and the
timing models are committed under ``views/1.5/``, with their pin table and
the listing of pins and arcs against 1.4.

Release 2.0
-----------

Release 2.0 is a second macro, ``dsp_core_2k``, for firmware that does not fit
the 1,024 bundles of ``dsp_core``. It has two 1024x64 instruction banks, so
2,048 bundles, and the function, power logic, data and audio memories, clocks,
modes, port budgets and timing targets of release 1.4. Its macro, LEF macro,
GDS top cell, Liberty cell and netlist top are all named ``dsp_core_2k``, so a
chip library can hold it beside ``dsp_core``. It is not a drop-in replacement
for 1.4: the outline is taller and the pins stand at new positions. For the
chip, ``dsp_core_2k`` differs from ``dsp_core`` 1.4 as follows
(runs r26 and r27):

=============================== ====================================================================
Item                            Change from ``dsp_core`` 1.4
=============================== ====================================================================
Name                            ``dsp_core_2k`` for the macro, every view and the top module
Outline                         1100.64 x 1757.70 um, the width of 1.4 and 223.02 um taller
Pins                            the 151 pins of 1.4 on the same edges, in the same order and on the
                                same layers, at positions that follow the new outline
                                (``views/2.0/dsp_core_2k_pins.txt``); the west pins lie
                                34.02 um lower, the south and east pins where they were
Supply pins                     ``VDD`` and ``VSS`` stripes on TopMetal1 north to south over the
                                whole outline at the pitch of 1.4, 13 stripes on each net
``ID``                          0x48420200, against 0x48420103
Instruction memory              2,048 bundles; bundles 1024 to 2047 at 0x6000 to 0x7FFF
``pc``, ``CORE_PC``             14 bits, ``CORE_PC`` bits 13:3
Power on the workload window    24.88 mW at the typical corner, against 21.95 mW: the SRAMs
                                draw 2.63 mW more (1024x64 reads at 91.8 pJ against 68.9 pJ)
                                and the clock tree 0.25 mW more
Leakage                         9.41 uW at the typical corner, against 8.69 uW
IR drop                         0.077% on VDD and 0.046% on VSS with the strap pairs every
                                100 um of this page
Clock insertion                 1.962 ns at most on ``core_clk`` and 0.740 ns on
                                ``fabric_clk`` (slow model); the instruction SRAMs run 1.188 ns
                                (slow) and 0.455 ns (fast) ahead of their launching flops,
                                the other SRAMs about 0.7 ns
Timing model figures            stream clock to output up to 3.105 ns (slow), 0.59 ns later than
                                1.4 on ``mic_ready`` and ``rcv_data``; 595 of 833 slow tables
                                moved by 0.5 ps or more (``views/2.0/dsp_core_2k_changes.txt``)
Scan chains                     seven core chains of 485 or 486 flops and chain 7 of 139, each
                                starting and ending beside its pins
Spare cells                     18 groups, 336 gates and 24 flops, designed in as in 1.4, with a
                                second group in each strip beside the taller instruction stack
                                (360 spare cells and 201 ties counted by the spare check)
=============================== ====================================================================

The host reaches the upper half of instruction memory at 0x6000 to 0x7FFF, an
8 KB window that is unmapped in 1.4, under the condition of the lower half
(core halted with the pipeline empty, else ERROR). Three outcomes of 1.4
change. A host access to 0x6000 to 0x7FFF, which 1.4 refuses with ERROR,
reaches bundles 1024 to 2047. Sequential fetch past bundle 1023, which wraps to
bundle 0 in 1.4, continues at bundle 1024. A jump target with ``pc`` bit 13
set, which 1.4 wraps into bundles 0 to 1023, reaches the upper half. A host
write of ``CORE_PC`` also keeps bit 13. The interface description gives the
whole map.

What you do differently for ``dsp_core_2k``:

- Place the taller outline, and run the chip's TopMetal2 straps over its full
  height at the assumed pitch, or run the block's IR-drop analysis again with
  your own crossings (the 2.0 sources are written for the taller die).
- Connect the pins at their 2.0 positions. The audio ports and the core clock
  and reset sit lower on the west edge, with the audio channel.
- Run the chip's timing again with the 2.0 timing models at both corners, and
  take its power budget with the 2.0 figure.
- Load bundles 1024 to 2047 through 0x6000 to 0x7FFF. Software can tell the
  two macros apart by ``ID``. Assemble programs for 2,048 bundles, and check
  that a program written for 1.4 does not rely on the wraps above.
- Build the scan patterns again for the 2.0 netlist and chains.

Everything else on this page holds for ``dsp_core_2k``: the clocks, resets,
port loads and drives, the neighbour budgets, the AHB-Lite window of 64 KB,
the interrupt, the test ports and the keep-out over the outline.

The 2.0 views are built by ``make derivative-views`` from the 2.0
layout, and ``make check-derivative-views`` checks them. The LEF
abstract, the timing models and the pin table of 2.0 are committed under
``views/2.0/``, and the 2.0 sign-off configuration compares them with the
rebuilt ones.

Views
-----

The views are built from the routed block after its last ECO round by
``make views`` (``make signoff`` builds them too) into ``build/dsp_core/views``.
The LEF abstract and the two timing models are also committed under ``views/``,
and every whole sign-off run checks that they equal the rebuilt ones.

====================== ==============================================================================
View                   Contents
====================== ==============================================================================
GDS                    the complete layout, with the standard cells and the SRAMs merged in
LEF abstract           outline, signal pins, supply pins on TopMetal1, obstructions on Metal1 to
                       TopMetal1 over the whole outline
Netlist                Verilog netlist of the routed block, with scan chains and the SRAM instances
Liberty, slow          timing model at 1.08 V and 125 C (cells and SRAMs at ``slow_1p08V_125C``)
Liberty, fast          timing model at 1.32 V (cells at ``fast_1p32V_m40C``, SRAMs at
                       ``fast_1p32V_m55C``, the nearest pair in the PDK)
SPEF                   parasitics of each corner, the sign-off extraction of the routed block
SDC                    ``dsp_core_MODE_CORNER.sdc`` for the ``func`` and ``shift`` modes at each
                       corner
Pin table              ``dsp_core_pins.txt``, pins, supplies and obstructions read from the LEF
====================== ==============================================================================

Each SDC view is plain SDC that reads without any other file: clocks,
uncertainties, derates, case analysis, port drivers and loads, port delays and
the exceptions, each with its reason. The port delays count from the mean clock
arrival at the block's registers, so each view names the register clock pin
nearest that mean on the built tree as its ``-reference_pin``. That register
differs between the corners, which is why there is one view for each mode and
corner. ``make check-views`` reads each view on the routed netlist with the SPEF
of its corner and compares the worst setup and hold slack of every input and
output port group with the block's working constraints. All 72 rows agreed to
0.00 ps on the layout of run r08.

Use the timing models for the chip's timing of the paths through the block's
pins, or read the netlist with its SPEF and the SDC views for flat chip timing.
Each model is written in a session that holds only its own corner, from the
``func`` view without port drivers, because a driver on the clock port would be
counted into every arc. Its setup and hold arcs include the block's 5% derates.
Its clock-to-output and insertion-delay arcs carry no derate, so apply your own
derates to the block. Read clock-to-output at your load plus the output pin's
capacitance, since the model's load axis starts at the block's own net.

``make check-views`` also compares each model's port arcs with flat timing of
the routed netlist, its SPEF and the model's constraints, with derates of 1 on
the delay figures. The tolerance is 3 ps, and the largest difference on the
layout of run r08 was 0.7 ps, from the model's table interpolation. All
figures in ns:

================= ================= ======== ======== ======== ========
Arc               Port group        Slow     Slow     Fast     Fast
                                    model    flat     model    flat
================= ================= ======== ======== ======== ========
setup             stream inputs     1.4608   1.4608   0.3937   0.3937
hold              stream inputs     1.0655   1.0656   0.5224   0.5224
setup             bus inputs        0.5610   0.5610   0.2001   0.1999
hold              bus inputs        0.2864   0.2864   0.1356   0.1356
setup             core scan inputs  -0.3935  -0.3935  -0.2219  -0.2219
hold              core scan inputs  1.1178   1.1178   0.5294   0.5294
setup             ``scan_in[7]``    0.1221   0.1221   0.0240   0.0241
hold              ``scan_in[7]``    0.0926   0.0926   0.0602   0.0602
setup, core_clk   ``core_rst_n``    -0.6742  -0.6742  -0.3476  -0.3476
setup, fabric_clk ``core_rst_n``    0.7380   0.7380   0.2620   0.2620
clock to out, max stream outputs    3.2000   3.1996   1.3424   1.3421
clock to out, min stream outputs    2.4922   2.4924   1.0560   1.0559
clock to out, max bus outputs       1.3444   1.3440   0.5499   0.5497
clock to out, min bus outputs       1.1972   1.1978   0.5013   0.5017
clock to out, max core scan outputs 3.2383   3.2378   1.2877   1.2872
clock to out, min core scan outputs 2.0239   2.0241   0.8892   0.8893
clock to out, max ``scan_out[7]``   1.7292   1.7285   0.6901   0.6896
clock to out, min ``scan_out[7]``   1.6611   1.6611   0.6661   0.6660
================= ================= ======== ======== ======== ========

No port arc starts or ends at an SRAM pin, so none of these figures rests on
the SRAMs' Liberty alone. The SRAMs' Liberty enters only as the load of their
clock pins and as the earliest sink of the ``core_clk`` insertion delay below.
The ``core_rst_n`` arcs stand for the bound on its wire (one core period), which
the model turns into setup arcs. One end of that bound, a multiplexer input of
the test-mode reset bypass, has no check in Liberty and is left out of the
model. The model covers the ``func`` mode only, and its slew axes were not
compared.

Clocks
------

``core_clk`` comes from the chip's clock divider. The block works at any period
of 8.70 ns or longer. The division may change at any time, provided that no
cycle is shorter than 8.70 ns. ``fabric_clk`` is the bus clock at 50 MHz and is asynchronous to
``core_clk``. The block uses the rising edges alone, and the high and low phases
of each clock must each meet the minimum pulse widths of the Liberty views. In
shift mode the tester drives both clocks at 25 MHz.

The port budgets of the interface description count from the mean arrival of
each clock at the block's registers, which is the clock port plus the block's
insertion delay given in the Liberty views. The insertion delays of the routed
block, from the clock pin without derate, are below (run r08, in ns; the
models and flat timing agree within 0.1 ps):

=============== ======== ========= ========= ===============================
Clock           Corner   Latest    Earliest  Earliest sink
=============== ======== ========= ========= ===============================
``core_clk``    slow     1.659     0.840     an instruction SRAM's clock pin
``fabric_clk``  slow     0.568     0.541     a bridge register
``core_clk``    fast     0.745     0.387     an instruction SRAM's clock pin
``fabric_clk``  fast     0.255     0.234     a bridge register
=============== ======== ========= ========= ===============================

The six SRAMs are clocked from an early branch of the tree, as the timing
budgets of the specification derive, so the earliest ``core_clk`` sinks are
SRAM clock pins. Clock the decimator and the receiver
driver from the same divided clock as ``core_clk``, and the bus fabric from the
same clock as ``fabric_clk``, with the phase of that mean arrival at the
boundary.

Resets
------

``core_rst_n`` resets the core domain and may be asserted at any time. Keep it
low for at least one ``core_clk`` period plus 1 ns, with ``core_clk`` running,
because the block synchronizes it in both directions and acts on it only at
clock edges. The core domain leaves reset two ``core_clk`` edges after the pin
rises. Before the first access to the core domain after a core reset, the host
polls bit 0 of the ``BRIDGE`` register. An access that ends with ERROR around a
core reset can, within the window stated in the interface description, have been
performed, so the host's driver reads back or repeats such a write.

``fabric_rst_n`` is the AHB-Lite bus reset (HRESETn). It may be asserted at any
time, but its release must come from the chip's reset controller synchronously to
``fabric_clk`` and meet the 10 ns input budget of the AHB-Lite ports, because
the block uses it without a synchronizer.

Either reset can be applied alone. The other domain keeps working, as the
interface description states. At power-up assert both. While ``test_mode`` is 1,
``core_rst_n`` reaches the core flops directly. Hold both resets high during
scan shift.

Power
-----

The block's supply pins are its TopMetal1 stripes, ``VDD`` and ``VSS``, which run
north to south over the whole outline. The SRAM array supply is joined to
``VDD`` inside the block. Connect them with the chip's TopMetal2 straps, which
run east to west over the block, with vias at every crossing with a stripe of
the same net.

The block's IR-drop analysis assumes one ``VDD`` and one ``VSS`` strap every
100 um, with a source at each crossing. At this pitch every point of a TopMetal1
stripe lies within 50 um of a source, so the drop inside the block comes mostly
from the via stacks between the Metal1 rails and the TopMetal1 stripes and from
the rails themselves, as the power-grid section of the specification derives. A
strap pair every 100 um also leaves most of TopMetal2 over the block free for the
chip's own routing.

The analysis was also run with a strap pair every 400 um, which is the coarsest
arrangement that has been run:

=============== ========================= ============== ============== ===========
Strap pitch     Sources (VDD, VSS)        Drop on VDD    Drop on VSS    Run
=============== ========================= ============== ============== ===========
100 um          180, 167                  0.070%         0.066%         r07
400 um          45, 45                    0.126%         0.072%         r08
=============== ========================= ============== ============== ===========

Both meet the 3% share on each rail with a wide margin. If your straps are
further apart than 400 um or lie elsewhere, run the block's IR-drop analysis
again with the real crossing points (``scripts/power_sources.py --pitch`` writes
the sources for a regular pitch).

The block's share of the static IR drop is 3% of the supply on each rail,
measured from the crossing points. The slow views are characterized at 1.08 V,
10% below the nominal 1.2 V. The block's 3% lies inside that margin, and the
chip's own drop from the pads to the crossing points and the tolerance of the
supply must fit in the rest.

Pins
----

All signal pins sit on three edges, as the views step reads them from the LEF
abstract (run r08). No pins lie on the north edge, where the instruction memory
stands. The outline is 1100.64 x 1534.68 um, with its origin at the south-west
corner. The full list, pin by pin, is ``dsp_core_pins.txt`` among the views.

================================== ======== ========= ========= ========================
Ports                              Edge     Layer     x (um)    y (um)
================================== ======== ========= ========= ========================
``core_clk``                       west     Metal3    0.36      506.94
``core_rst_n``                     west     Metal3    0.36      622.02
``mic_data``, ``mic_valid``,       west     Metal3    0.36      767.34 to 800.94
``mic_ready``, ``rcv_data``,
``rcv_valid``, ``rcv_ready``
``fabric_clk``                     east     Metal3    1100.28   971.46
``fabric_rst_n``                   east     Metal3    1100.28   929.46
``haddr``, ``hwrite``, ``hsize``,  east     Metal3    1100.28   610.26 to 981.54
``hwdata``, ``hready``, ``hsel``,
``htrans[1]``, ``hrdata``,
``hreadyout``, ``hresp``, ``irq``
``htrans[0]`` (not read)           east     Metal3    1100.28   465.78
``test_mode``                      south    Metal4    36.00     0.36
``scan_en``                        south    Metal4    142.56    0.36
``scan_in[0..6]``,                 south    Metal4    11.04 to  0.36
``scan_out[0..6]``                                    139.68
``scan_in[7]``, ``scan_out[7]``    south    Metal4    957.60,   0.36
                                                      958.56
================================== ======== ========= ========= ========================

The audio ports sit in the west mouth of the audio channel, and the scan ports
on both sides of the data stack. The supply pins are 13 ``VDD`` and 13 ``VSS``
stripes on TopMetal1, as the power section describes.

The abstract obstructs Metal1, Metal2, Metal3, Metal4, Metal5 and TopMetal1 over
the whole outline, pins included, so your router reaches a pin only at its edge
and routes nothing over the block below TopMetal2.

What the chip provides
----------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Requirement
   * - Output loads
     - At most 15 fF on the audio outputs and ``scan_out``, and at most 50 fF on
       the AHB-Lite outputs and ``irq``, which means a first repeater of the
       fabric's route within about 270 um of the east pins.
   * - Input drive
     - Every input, the clock ports included, driven by a cell at least as
       strong as ``sg13g2_buf_4``, with a transition at the pin no slower than
       that cell gives on the same net.
   * - Neighbour timing
     - The audio neighbours take at most 3.5 ns and the bus fabric at most
       10 ns of their clock period outside the block, on both inputs and outputs,
       and their outputs do not change before the block's mean clock arrival
       (minimum delay 0 ns).
   * - AHB-Lite
     - ``hsel`` from the chip's decoder for the block's 64 KB window, and the
       low 16 address bits on ``haddr``. The block has no ``hburst``, ``hprot``
       or ``hmastlock`` ports.
   * - Interrupt
     - ``irq`` taken as an active-high level, synchronous to ``fabric_clk``.
   * - Scan
     - ``scan_in[k]`` and ``scan_out[k]`` of chain ``k`` connected to the chip's
       test access, chains 0 to 6 shifted on ``core_clk`` and chain 7 on
       ``fabric_clk``, with 10 ns for the paths outside the block at 25 MHz
       and the budgets of the interface description in functional mode.
       ``scan_en`` and ``test_mode`` are held at 0 in functional operation and
       at 1 during shift.
   * - Supply
     - TopMetal2 straps at the assumed pitch, or a new IR-drop run of the block
       with the chip's own crossings.
   * - Keep-out
     - No chip routing on TopMetal1 or below over the outline.
