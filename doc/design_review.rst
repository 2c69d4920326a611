Hogback-DSP design review
=========================

The plan of the core was reviewed against the requirements before any design
work. Each finding below is a concrete case that failed in the plan as first
written, with the fix that the specification now carries, or the reason why
nothing was changed. The last column names the testbench run (``+test=NAME``,
with the test case where the run loads one) or the layout run that covers the
finding, and its status at run r03 or at the run named. Later changes to the
architecture are reviewed in the same way and added here, among them the cases
of a second review of the crossing (DR-16 to DR-19) and the review of the
release 1.1 change (ECO-1 to ECO-5), made as an ECO on the routed 1.0 layout,
of the release 1.2 change (SP-1 to SP-5), spare cells added to the routed 1.1
layout, of the release 1.3 change (MO-1 to MO-4), a metal-only change made
with those spare cells, and of the release 1.4 plan (PW-1 to PW-5 from the
review of the request, PV-1 to PV-7 from the review of the plan, PV-8 from a
run, PV-9 and PV-10 from a reading of the 1.4 candidate), a new
implementation of the 1.3 function for lower power. The plan of release 2.0,
the derivative ``dsp_core_2k`` with two 1024x64 instruction banks, was read
against the requirements, the locked testbench, the fetch and host-agent RTL,
the specification, the interface description, the spare plan, the sign-off
configurations and the kit's 512x64 and 1024x64 Liberty and LEF views, and
gives DV-1 to DV-6. The plan of release 1.5, the 125 MHz grade of
``dsp_core``, was read against the requirements, the locked limits and
testbench, the constraints, the common sign-off settings, the design
description, the fetch and bank arbiter RTL, and runs r08, r20, r22 and r26,
and gives SG-1 to SG-7. SG-8 comes from the 8.00 ns analysis of r22 (r28).
PD-1 to PD-5 are defects at the ports of 1.4, 2.0 and 1.5, four of them seen
in simulation at the ports and one read from the RTL, which releases 1.4.1,
2.0.1 and 1.5.1 mend. PD-6 is the view-check miss of the 1.4.1 and 1.5.1
layouts (runs r36 and r37), which releases 1.4.2 and 1.5.2 mend.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-1
     - ``VLD v1`` in bundle 0, loads in bundles 1 and 2, and a MAC that reads
       ``v1`` in bundle 3. Bundle 3 reads the file in the cycle in which
       ``v1`` is written, no bypass register still holds it, and the MAC uses
       the old ``v1``. Scalar loads had the same gap.
     - high
     - Both register files are write-through, and the W-stage copy of the load
       data is a bypass register.
     - ``+test=cases``, case ``hazards``: a load and its use at distances 1 to
       4 with a load in every bundle between, SIMD and scalar (passes)
   * - DR-2
     - The read budget puts the load register within 100 um of the bank pins,
       but as a bypass register it had to lie in its slice within 5 um. Bit 32
       is 1.1 mm of routing from its slice.
     - high
     - The M-stage load register stays in the data channel and is not placed by
       script. Its W-stage copy in the slices is the bypass register, and the
       load-to-use distance stays at three bundles.
     - Slice check on the routed database, and the timing of the data-bank
       read path in the placement run (slice check passes on the routed
       database of r03; the read paths meet setup at sign-off)
   * - DR-3
     - The testbench read free-running counters through the crossing about 20
       core cycles apart, so a 256-bundle window with no bubble gave
       254/256 = 0.992, below the goal of 1.0. The testbench could not see
       where the window began.
     - high
     - The program starts and stops both counters with core-register stores at
       the window's edges, only SIMD operations other than the NOP count, and
       the testbench reads the held counters.
     - ``+test=workload`` printing ``FIGURE simd_ops_per_cycle`` (1.000), and
       ``+test=arbitration``, case ``workload_stall``, in which one injected
       host access must add exactly one cycle (passes)
   * - DR-4
     - With a byte ``pc``, a bank select of ``pc`` bit 9 fetched bundle 64 from
       bank 1, and ``JAL`` linked ``pc + 4``, the middle of a bundle, so a
       return executed the call again for ever.
     - medium
     - ``pc`` is a byte address with the bank in bit 12 and the row in bits
       11:3. Sequential fetch, the link and ``AUIPC`` use the bundle address
       with a step of 8, and a target with bits 2:0 not zero is illegal.
     - ``+test=cases``, cases ``calls`` (a program longer than 512 bundles
       that crosses the bank boundary with nested calls and returns) and
       ``illegal_target`` (passes)
   * - DR-5
     - With ``rcv_ready`` only captured by a flop, the block learned of a
       transfer a cycle late and sent a sample twice or dropped it. With a
       purely registered ``hreadyout``, a read after an idle bus completed at
       once with stale data, or idle transfers got wait states.
     - high
     - ``rcv_ready`` enables the ``rcv_valid`` and ``rcv_data`` registers
       directly, and ``hsel``, ``htrans[1]`` and ``hready`` form the next
       ``hreadyout``.
     - ``+test=streams`` with random ``rcv_ready`` patterns, every sample once
       and
       in order, and ``ahb`` with back-to-back transfers and transfers after
       idle cycles in ``+test=bus`` (passes)
   * - DR-6
     - A pass over FFT bins 0 to 15 reads bank 0 for 16 cycles in a row. With
       a bound of 16 cycles, a DMA request at its start won and stalled the
       core, giving 16 operations in 17 cycles.
     - medium
     - The bound is 256 cycles. Audio needs one data-bank access in several
       thousand cycles, and each buffer holds 32 ms of samples.
     - ``+test=arbitration`` with one bank held busy while the DMA and the host
       wait,
       checking the bound, and ``+test=workload`` with no stall in its window
       while host reads run alongside (passes)
   * - DR-7
     - ``VLD v1`` in bundle 0 and an ALU operation that writes ``v1`` in bundle
       1 write ``v1`` at the end of the same cycle through different ports.
       Without a rule the older load could win.
     - medium
     - The SIMD result of the younger bundle wins, and the bypass selection
       follows the same order.
     - ``+test=cases``, case ``hazards``: a load followed by an operation that
       writes the same register at distances 1 and 2 (passes)
   * - DR-8
     - A: with the core clock divided by 16, a one-cycle fabric reset dropped
       and raised the request between two core edges, and a stale acknowledge
       completed the next write with OKAY without performing it. B: a 5 ns core
       reset was seen late, a write ended with ERROR although it was performed,
       and a stale acknowledge completed the next read with stale data.
     - high
     - After its own reset each side acts on the other's handshake signal only
       once it has seen it low. The bridge's holding registers and acknowledge
       synchronizer are not reset by ``fabric_rst_n``, the core-alive
       synchronizer is cleared asynchronously by ``core_rst_n``, and ERROR
       means not performed except for an access pending when the core
       reset falls (DR-18).
     - ``+test=core_reset`` and ``+test=fabric_reset``: each reset alone
       during a pending read and a pending write, at several phases and at a
       divided core clock, each access performed once with OKAY or not at all
       with ERROR (passes)
   * - DR-9
     - A master released by ``fabric_rst_n`` issued an address phase in the
       first cycle. The bridge's reset synchronizer still held it in reset, so
       the address phase was lost and the write completed with OKAY without
       effect.
     - high
     - ``fabric_rst_n`` is the bus reset, released synchronously by the
       system, and is used without an internal synchronizer. Its release is
       timed against ``fabric_clk``.
     - ``+test=bus`` and ``+test=fabric_reset``: a write and a read in the
       first cycle after release (passes), and the recovery and removal checks
       of the sign-off timing (pass in r03)
   * - DR-10
     - ``core_rst_n`` fell 0.3 ns after the edge that launched a store. The
       address flops cleared inside the macro's hold window of 0.85 ns, and the
       store landed in another word, such as a coefficient table loaded by the
       host.
     - medium
     - The core reset is asserted and released through the synchronizer, so
       core flops change only on clock edges, and the SRAM address, data and
       mask flops have no reset. The specification states the shortest pulse
       that is seen.
     - ``+test=core_reset``: a reset during a stream of stores, after which
       data memory holds a prefix of the program's stores and no other word
       differs (passes), and the recovery and removal checks of the sign-off
       timing (pass in r03)
   * - DR-11
     - The halos take about 126,000 um2 of the core, so 560,000 um2 of cells
       filled
       64% of the placeable area and the band alone reached 78% before the
       clock tree. The 484 um slice column, centered, fell 34 um into the audio
       buffer at 16 entries and 67 um at 20.
     - high
     - Utilization is defined over the core less the macros and their halos,
       which grows the core to about 1.85 mm2. The strips beside the data stack
       take the CORDIC unit, the DMA and load alignment, soft blockages cover
       only the channel mouths, regions are planned at 65% or less, and the
       slice column starts east of the audio stack at about x = 450 um.
     - Floorplan check in CI (utilization by the stated definition, keep-outs,
       macro places), and the density and congestion maps of the first
       placement run (the floorplan check passes in CI; see run records r01
       and r02)
   * - DR-12
     - The 512x64 data and mask pins need about 1.0 ns of hold at the slow
       corner. With a balanced clock a channel flop gives about 0.41 ns, so
       about 540 delay cells were needed and the data channel reached 92%
       density.
     - medium
     - The macros are clocked about 0.7 ns early from a branch of their own,
       which brings the hold near zero slack and widens the read margin to
       about 2.3 ns.
     - Macro clock arrivals in the clock-tree run, and the hold slack at the
       macro pins in the sign-off timing at both corners (hold passes at
       every corner in r03, by 0.001 ns at the fast corner)
   * - DR-13
     - The chip's straps and pads add their own drop to the block's 3%.
     - medium
     - No change. The block is one level, and 3% per rail is its own figure.
       The chip's drop is the chip's budget. The sources of the analysis must
       be the crossing points of the chip's TopMetal2 straps at a stated pitch,
       not the whole TopMetal1 stripes.
     - The IR-drop check of the sign-off with those sources, and the strap
       pitch stated in the integration notes (0.08% drop in r03)
   * - DR-14
     - Residual limit of the crossing. A write that the core domain performed
       fewer than two core cycles before its internal reset asserted, or whose
       acknowledge had not crossed (three fabric cycles) when ``core_rst_n``
       fell, ends with ERROR although it took effect.
     - low
     - No change to the design, because the fabric side cannot learn of a
       write whose acknowledge the reset cut off. The host reads back or
       repeats a write that ended with ERROR around a core reset. The window
       first stated here is replaced by the simpler rule of DR-18.
     - ``core_reset``: accesses outside the window performed exactly once,
       accesses inside it at most once (passes)
   * - DR-15
     - Found in the first routed layout (run r02). With 15 um halos on both
       faces, the 40 um audio channel kept 10 um, and the row cut left no row
       in it. The stream ports, the receiver read data and the microphone
       buffer inputs were driven 1.2 to 1.5 mm from the channel's east mouth
       (``A_DOUT`` loads up to 327 fF against 64 fF, 1.4 ns slew on ``A_WEN``).
       Two rows aligned in the 40 um channel then overflowed global routing at
       its east mouth at 12 entries.
     - high
     - The audio channel is 60 um, like the bank channels, and its free space
       is aligned to the rows, which leaves seven rows for the stream ports
       and the DMA buffer interface. The channel of the plan was 40 um.
     - The electrical and slack checks of sign-off on the routed layout, and
       the floorplan check in CI (the audio misses are gone in r03)
   * - DR-16
     - Second review of the crossing. With ``core_clk`` at 10 MHz, a pending
       read of A, a one-cycle fabric reset and then a write of B: if the
       reset dropped the request, the bridge could raise it again for B
       before the core side sampled it low, and the acknowledge of A would
       end B with OKAY, unwritten. The same would follow if the holding
       registers changed while the core side waited for a busy bank.
     - high
     - Already handled by the fix of DR-8: ``fabric_rst_n`` clears neither
       the request nor the holding registers, which load only when a request
       is raised, and a new address phase waits in the address registers
       with ``hreadyout`` low.
     - Crossing testbench (``make check-crossing``): a pending read and a
       pending write cut by a one-cycle fabric reset at a 100 ns core clock,
       then a write and read of B, and a monitor that fails when a holding
       register changes while the request is high (passes; the monitor and
       the test fail on a copy in which the holding registers load on every
       address phase)
   * - DR-17
     - Second review of the crossing. ``core_rst_n`` clears the core-alive
       synchronizer asynchronously, so the flag fell between ``fabric_clk``
       edges straight into the request, ``hresp``, ``hreadyout`` and state
       flops of the bridge, inside their setup windows. Flops that disagree
       can drop the request while the state machine waits for an
       acknowledge, which hangs the bus. RTL simulation shows a clean fall,
       and static timing has no relation to check.
     - high
     - Two flops that the core reset does not clear follow the cleared
       synchronizer, and the bridge logic reads only their output. The core
       side's request synchronizer is no longer reset, so a request that is
       still high after a short core reset is seen as old. With it reset,
       such a request was performed a second time.
     - Crossing testbench: a monitor that fails when the flag read by the
       bridge changes away from a ``fabric_clk`` edge, with ``core_rst_n``
       falling 0.2 to 15 ns before an edge during a pending write, and a
       monitor that fails when the core side starts an access for a request
       raised before its reset, with one-period core resets at six phases
       (both pass; the first fails 14 times on the RTL before the change, the
       second fails in all six phases with the request synchronizer reset)
   * - DR-18
     - Second review of the crossing. ERROR was defined as "not performed",
       but a write that the core side had performed can end with ERROR when
       ``core_rst_n`` falls before its acknowledge crosses. The bridge cannot
       know the outcome, and a model written from the rule would disagree
       with the hardware.
     - medium
     - The interface description now says that an access still pending when
       the flag falls may or may not have been performed, at most once and
       never after the core reset asserts, and that an access whose address
       phase comes while the flag is 0 is never passed to the core side. The
       reference model executes programs only and has no bus side, so the
       rule lives in the bench's checks. This replaces the window of DR-14.
     - ``+test=core_reset`` accepts either outcome for a pending write and
       only the old value for a pending read (passes). Crossing testbench: a
       write performed at a 139.2 ns core clock with ``core_rst_n`` falling
       1 ns later ends with ERROR and is kept (passes)
   * - DR-19
     - Found while fixing DR-17. A ``core_rst_n`` pulse too short for the
       core's reset synchronizer still lowers the flag for a cycle or two.
       The bridge ends the pending access and lowers the request, but the
       core side may go on to acknowledge it. At a slow ``core_clk`` a new
       request rose again before the core side sampled the low, and the late
       acknowledge ended that next write with OKAY before it was performed.
     - medium
     - The core side returns a busy level, high from the first sight of a
       request until it has seen the request low and gone idle, and the
       bridge raises a request only while that level is low. The core side
       no longer acknowledges a request that has been withdrawn.
     - Crossing testbench: 2 ns ``core_rst_n`` pulses at a 400 ns core clock
       during a pending write, followed at once by a second write that must
       be performed before it ends with OKAY (passes; on the RTL before the
       change the second write ended with OKAY 1.1 us before it was
       performed)
   * - DR-20
     - Found in run r05. The receiver buffer's read data went straight into
       prefetch entries placed up to 2 mm from the audio channel, and the
       microphone buffer's into the DMA's data registers. The wires took
       150 to 190 fF at ``A_DOUT`` (64 fF allowed), and the ECO rounds
       rebuffered them without converging (-0.517 ns).
     - high
     - Each buffer's read data is captured in a 32-flop register fixed in
       the two channel rows nearest to the buffer, in front of the pins, and
       the queue and the DMA take the word one cycle later.
     - The slice check of the capture flops after placement and after the
       last ECO round, and the slack and electrical checks of sign-off (pass
       in r06)
   * - DR-21
     - Found in the first layout with the capture registers (run r06). The
       audio stack stood on the core's west edge, and the macros block
       Metal1 to Metal4, so every wire between the audio channel and the
       logic south or north of the stack went round a buffer through the
       channel's east mouth. The placer counts the straight distance, so it
       put cells 300 um away that needed 1.4 mm of wire, and all 87 slew
       misses of that layout lay on such wires.
     - high
     - The audio stack stands 30 um off the west edge, and that corridor
       carries the wires. The outline was derived again for it.
     - The floorplan check in CI (corridor width and stack places), and the
       electrical check of sign-off (25 slew misses before the ECO rounds
       and none after them in r06)
   * - DR-22
     - Found when the grid script was read against the specification. The
       specification described Metal5 stripes across the whole block and
       the integration notes put most of the block's drop in them, but the
       grid has Metal5 only over the SRAMs and joins the Metal1 rails
       straight to the TopMetal1 stripes. The sizes were not derived, so a
       reader could not tell why the grid meets 3%.
     - low
     - The specification describes the grid as built and derives the drop
       of the rails, the via stacks, the stripes and the SRAM stripes from
       the workload's current (about 0.9 mV estimated against 36 mV
       allowed). The integration notes give the drop at a 100 um and a
       400 um strap pitch.
     - The IR check of sign-off at both strap pitches (run r08)
   * - ECO-1
     - The new read-table entry changes bits 1:0 of both core register read
       ports. The host read path of ``u_agent.response_q[1:0]`` reaches back
       to all four 512x64 SRAM outputs, so a fan-in cone copied from a new
       synthesis replaces repaired 1.0 gates with unrepaired ones and loads
       the SRAM outputs, on the class of path that had +0.290 ns in 1.0. The
       plan had no repair stage and locked the start cells.
     - high
     - No cone is copied. The nets that the change reads are found in the 1.0
       layout by simulation against a synthesis of the 1.0 RTL that keeps them
       by name, and each match is proved by a solver. The entry joins the
       program's read data at its load register, and the host read path at the
       gate input nearest the response register that lies off every SRAM
       path and, as a solver proves, carries the entry there. Repair inserts
       buffers only, with every start cell kept as it is. The added-cell goal
       (80) was set from the patch's 29 cells before the run.
     - The frozen check and goals of the 1.1 configuration (no cell moved,
       removed or resized, 33 added), the SRAM path check (no net on an SRAM
       path changed its driver or loads) and the register slack table of run
       r10 (``response_q`` +0.283 to +0.284 ns, ``data_high_q`` +0.129 to
       +0.130 ns, ``bundle_q`` +0.788 ns in both)
   * - ECO-2
     - Three new core flops near the west pins join chain 0, which grows by
       three, so the chain lengths differ by two or more against the
       specification's one. The floorplan and scan checks still read the 1.0
       DEF and stitch log, so they pass whatever the ECO did.
     - high
     - One new flop goes into each of three of the four shortest chains,
       after the chain flop nearest to it. The chain checks and the scan
       flush read the ECO's DEF and the chain lengths that the ECO writes, and
       the integration notes give the new lengths.
     - The floorplan check (chains of 480 to 481 flops) and the scan flush of
       all eight chains on the ECO layout (run r10)
   * - ECO-3
     - A few tens of new lines in about 6,500 leave 90% coverage unmoved, and
       the 30 and 20 mutant draw seldom lands in them, so a testbench whose
       collision test misses by one cycle passes with an RTL in which a clear
       wins over a set.
     - high
     - The 1.1 configuration plants six faults: a clear that wins, an underrun
       before the first sample, a fabric reset that clears the register, an
       overrun set one edge late, a host write that is ignored, and ``ID`` left
       at 0x48420100. The testbench must fail on each, and the coverage report
       must list no line of the patch.
     - The faults check of the 1.1 configuration (6 of 6 caught) and its
       coverage report (two uncovered items, neither in the patch), run r10
   * - ECO-4
     - The 1.0 configuration compares ``views/dsp_core.lef`` and
       ``views/dsp_core_*.lib`` with the built views. Built from the ECO
       layout they differ, and versioned 1.1 names in the same folder match
       the 1.0 pattern with no built counterpart.
     - medium
     - ``make views`` stays the 1.0 target. ``make eco-views`` builds the 1.1
       views into ``build/eco/views``, and they are committed under
       ``views/1.1/``, with rebuilt entries in the ECO configuration only.
     - The rebuilt checks of both configurations in the release run
   * - ECO-5
     - The abstract carries antenna figures from the routed port nets
       (``mic_valid`` and ``core_clk`` among them). The ECO routes beside the
       west pins and takes its clock from the tree, and the router moves
       neighbouring nets, so a correct ECO can change those lines and fail an
       equality check, while forcing equality would hand over stale antenna
       figures.
     - medium
     - The 1.1 LEF stands under ``views/1.1/``. Pins, pin order and outline
       are held by the frozen check, and the 1.0 and 1.1 pin tables are
       compared for place and layer, with changed antenna figures listed in
       the integration notes.
     - The frozen check and the pin comparison (``make check-eco-pins``: all
       151 pins equal, no antenna figure changed), run r10
   * - SP-1
     - The floorplan check counts every instance with a scan input as a scan
       flop and requires each one on a chain and reached by the ``scan_en``
       tree. Spare scan flops are on neither, so a correct 1.2 layout fails
       both items, and the specification's scan rule is broken the same way.
     - high
     - The scan rule has one stated exception, a cell named ``spare_*`` whose
       scan input and scan enable are on tie nets. The check leaves exactly
       those out, prints how many, and still fails with one logic flop off its
       chain. There is no spare clock gate.
     - The floorplan check on the 1.2 layout (24 spare flops left out, 3,500
       of 3,500 in chains) and its two planted faults (``make
       check-spare-floorplan-fault``: a logic flop off its chain, a spare flop
       with its scan enable on ``scan_en``), run r12
   * - SP-2
     - A spare flop with its clock pin on a tie cell is a register with no
       clock. The timer reports it as unclocked, and the sign-off command's
       constrained check rightly fails every mode at every corner.
     - high
     - Each spare flop's clock is a new sink on a free-running leaf of its
       region with room under the fanout limit of 8, and the flop is placed
       beside that leaf. The frozen check's clock-tree exception names the
       spare cells, with that reason.
     - The constrained, clocks and frozen checks of the 1.2 configuration and
       the spare check's clock items, run r12
   * - SP-3
     - Reach measured in a straight line runs through the SRAMs, which block
       Metal1 to Metal4. A next-PC cell at the middle of the instruction
       channel is 236 um from a group south of the lower bank, but about
       1,050 um by wire, and groups kept away from the macro halos leave the
       channel logic on the SRAM read paths with no spare in reach.
     - medium
     - Reach is a routed distance around the macro footprints, out through
       the channel mouths. Each 512x64 channel and the audio channel has a
       group of its own, and the spare check measures reach the same way.
     - The spare check's reach item on the 1.2 layout (288 um against the
       limit of 300 um), run r12
   * - SP-4
     - The plan let an item that the sign-off command cannot judge stand in
       the pending list and still defined release 1.2 as a SIGNOFF PASS under
       the release bars, which allow nothing open. With one such row no commit
       could become 1.2.
     - medium
     - With a tool row standing, the release run's record gives its verdict,
       the row and the own check that stands in, the release goes on from that
       database, and the README says that 1.2 is not signed off.
     - The release record of 1.2, run r13 (no tool row was needed: the
       command judged the spare cells as they are)
   * - SP-5
     - The plan added the spares, legalized, then added the ties. The flow's
       tie placer snaps a tie to a row rather than to a free site, and the
       spare stage has no later legalization, so ties would overlap locked
       1.1 cells.
     - medium
     - The ties are added with the spares, at free sites found by query, and
       all new cells are legalized together with every 1.1 cell locked.
     - The placement check of the 1.2 configuration (legalization moved no
       new cell), run r12
   * - MO-1
     - The plan gave every used spare flop its domain's reset. With
       ``MIC_OVERRUN`` and its enable set and ``PROG_IRQ`` low, a
       ``fabric_rst_n`` pulse cleared both new synchronizer stages while the
       previous-state flop reset to 1. Two edges after the release the
       synchronized level rose and set bit 2, against the rule that a
       condition already true at the release is not recorded again. The
       crossing check admits only the design's resets as gates.
     - high
     - The new synchronizer has no reset, like the three interrupt
       synchronizers beside it. Its reset pins are held inactive by a spare
       inverter on its group's tie. The stream part of bit 2 is level-set
       (MO-2), so the interface description states its behaviour after a bus
       reset as a level's: set again at once while the request is high.
     - The 1.3 testbench's case of a bus reset alone with the request high,
       the crossing check of the 1.3 configuration, and the four-state reset
       check on the 1.3 layout (all pass, run r14)
   * - MO-2
     - A host clear of ``MIC_OVERRUN`` takes effect at edge N and the
       decimator loses a sample at N+1. The request register is low for one
       8.70 ns cycle, which the 20 ns synchronizer misses in about 57% of the
       phases. With an edge-set stream part the synchronized level never
       falls, no edge sets bit 2, and neither clearing order brings it back,
       so the overrun goes unreported.
     - high
     - The stream part of bit 2 is set at every ``fabric_clk`` edge at which
       the synchronized request is high, ORed into the bit's next state after
       the edge detector. The ``PROG_IRQ`` part stays edge-set. The handler
       clears the source, then bit 2, then reads both sources again, and the
       interface description states the window of the one race left, a
       repeated set with no source.
     - The 1.3 testbench's cases of an event one edge after a clear at several
       phases of the two clocks and of the handler race, and the planted fault
       that edge-sets the stream part (all pass or catch, run r14)
   * - MO-3
     - The core chains hold 481 flops except chain 5 (480), and the floorplan
       check fails when lengths differ by more than one. Three spare flops of
       one group, all within 120 um of one point and each stitched after its
       nearest chain flop, can land on one chain (484 against 480). The
       check's rule on synchronizer first stages finds them by the name
       pattern ``stage1``, which a spare that keeps its name never matches.
     - medium
     - The three ``core_clk`` flops go on three different core chains, one of
       them chain 5, and the two synchronizer flops on chain 7. The floorplan
       check reads the synchronizer stages from the used-spare table.
     - The floorplan check and the scan flush on the 1.3 layout, and the
       floorplan check's planted fault of a used flop left off its chain
       without being listed (all pass or catch, run r14)
   * - MO-4
     - The plan listed the request register without its core reset as a bench
       fault. All its inputs (both status bits and both enables) are cleared
       by the same reset, so it falls one edge later anyway, and nothing can
       set bit 2 before ``BRIDGE`` bit 0 lets the host in. The fault could
       never turn a passing run into a failing one.
     - medium
     - The planted faults of 1.3 are ones that the ports show, among them the
       stream part edge-set and the enables not cleared by the core reset.
     - The fault entries of the 1.3 configuration, each of which the
       testbench must catch (seven of seven caught, run r14)
   * - PW-1
     - A planted fault ties a new clock gate's enable high. Every run of the
       locked testbench passes, since a gate left open changes no result. A
       power testbench of its own could see the gate only by reaching inside
       the core, which the bench rules forbid, and an extra bench counts for
       nothing at a release.
     - high
     - The assertions of the power logic stand inside the changed RTL modules,
       in the power patches, where every run of the locked testbench evaluates
       them. Each planted fault fails the testbench through a result or an
       assertion.
     - The faults check of the 1.4 configuration (13 of 13 caught, run r20)
   * - PW-2
     - The SRAM path check takes every net from an SRAM output to the next
       register in the start's gate netlist and requires the same driver, cell
       and loads in the final netlist. 1.4 is synthesized, placed and sized
       anew with generated net names, so the first bank multiplexer net fails.
     - high
     - The check stays with the ECO and metal-only configurations. The 1.4
       record gives the SRAM read-path slack by class at both corners against
       1.3.
     - The 1.4 run record (r20)
   * - PW-3
     - 1.3 lists the stream request register by its spare name,
       ``spare_g05_flop_3``. In 1.4 it is synthesized as
       ``u_regs.stream_request_q``, which the common settings do not list, and
       ``spare_g05_flop_3`` exists again as an unused spare, so a copied entry
       would match the wrong flop.
     - medium
     - The 1.4 configuration has its own synchronizer entry from
       ``u_regs.stream_request_q`` with the 1.3 reason, kept out of the common
       settings.
     - The crossings check of the 1.4 configuration (passes, run r20)
   * - PW-4
     - The request lets a ``tool:`` row, a bench item or a missed power goal
       stand in a pending list, and still defines release 1.4 as SIGNOFF PASS
       with the release bars, which allow nothing open (SP-4 again).
     - medium
     - With a row standing, the release record gives its verdict, each row and
       the own check that stands in, the release is made from that database,
       and the README says that 1.4 is not signed off.
     - The release record of 1.4
   * - PW-5
     - The request first costed an edge with the memory enable low and both
       strobes high at 2.1 pJ. The wrappers tie the read strobe to the inverse
       of the write strobe, so that state never occurs; an idle edge costs 0.35
       pJ (0.55 pJ with the write strobe), and all six SRAMs idle on every edge
       are worth about 0.4 mW.
     - low
     - The plan uses the kit's idle energies and states that SRAM power falls
       only with fewer real accesses.
     - The power analysis r16 and the plan in the specification
   * - PV-1
     - The plan first read an instruction bank only when the next address named
       it while a branch is in E, and skipped a stalled read on
       ``!fetch_advance``. The bank enable pins need about 1.05 ns more setup
       than the address pins at the slow corner (0.40 and 0.53 ns against -0.66
       and -0.52 ns), and the address already carries the branch decision with
       0.90 ns of slack, so the enable would miss by about 0.25 ns. With a load
       in M, a branch in E and a use in D, decode stalls while E redirects, so
       a skip on ``!fetch_advance`` alone would keep the old bundle.
     - high
     - A stalled read is skipped only when no branch is in E (``!fetch_advance
       && !fetch_start && !redirect_possible``), from terms already in the
       enable's cone. Reading only the named bank during a branch is left out
       (0.24 mW).
     - The slack check of the 1.4 sign-off run, which times the instruction
       banks' enable pins; the PR-4 assertions and the planted fault of a read
       skipped while a branch is in E (passes and caught, run r20)
   * - PV-2
     - Driving ``A_WEN`` of an instruction bank as enable and write puts it on
       the fetch enable's path, with the setup of ``A_MEN``, where it has 2.09
       ns of slack from host flops in 1.3.
     - medium
     - The write strobe of an instruction bank was to stay driven by the host's
       write terms, and only the read strobe gated by the enable. PR-5 was then
       taken out altogether (PV-8), so every strobe is driven as in 1.3.
     - Nothing left to cover; the strobes are those of 1.3
   * - PV-3
     - The existing operand mask of the multiply array acts only in the
       multiply-accumulate branch and only on the multiplier. After a complex
       multiply whose operand is forwarded from a load, bundles with vector
       loads keep ``complex_e_q`` set behind the closed operand gate, and the
       twiddle follows each new load into the Booth digits. Row 16 follows
       operand A after an accumulator write in the same way.
     - medium
     - Both operands are held at zero at the array's inputs, in every mode, by
       the multiply flag of E.
     - The PR-3 assertions on the array's inputs and the planted fault of an
       operand not held
   * - PV-4
     - One more AND on the present SIMD operand gate would also hold the
       forward selects and control fields that share it. A SIMD add whose
       operand A is forwarded would then run with the previous operation's
       selects.
     - medium
     - The operand and store data registers get three gates of their own, and
       the selects and control fields stay on the present gates.
     - The testbench; the PR-7 assertions and planted fault
   * - PV-5
     - The plan first gave PR-6 0.54 mW. The M and W stages hold 155 flops, and
       the control, destination and result fields must still load for every
       instruction that writes a register, so about 0.3 to 0.4 mW is within
       reach.
     - low
     - PR-6 is restated at 0.35 mW, and the sum at about 4.5 mW against the
       2.985 mW needed.
     - The 1.4 power breakdown against r16
   * - PV-6
     - Mutants are drawn from the RTL without its assertions. A mutant of a
       power enable changes no output, so it is proved harmless and replaced,
       or set aside as a change of idle memory pins. The mutant check can never
       show that a power assertion works.
     - low
     - Every change, PR-1 to PR-7, has a planted fault of its own, and some of
       them only an assertion can see. The specification says that mutants do
       not cover the power logic.
     - The faults check of the 1.4 configuration
   * - PV-7
     - PR-4 serves a stalled bundle from the macro's output after edges with
       its enable low. The kit's behavioural model holds its output then, but
       the Liberty has no arc that states it, and every simulation uses the
       same model.
     - low
     - The kit's datasheet of the 512x64 macro was read. Its "Operation
       Tables" call an edge with ``A_MEN`` low a no-operation of the memory,
       its "Timing Diagrams" show no change on ``A_DOUT`` in such a cycle (with
       ``A_REN`` low, and only up to half a clock-to-output delay), and no
       section states that the output keeps the last read data or gives an
       output hold time. The specification and the integration notes say so,
       and name the held output as the model's behaviour, suggested but not
       stated by the datasheet. No switch back to the 1.3 read was added, since
       it would be logic that nothing uses.
     - None in simulation; the caveat in the specification and the integration
       notes
   * - PV-8
     - Found in run r18, after the review. With both strobes following the
       enable (PR-5), the sign-off power check counted the six SRAMs at 5.54 mW
       against 12.04 mW in 1.3 with the same accesses: it weighs each strobe
       state of the macro by the product of the pins' own duties, and a read
       strobe derived from the enable breaks that product (a data bank's reads
       came out at about a third). The goal would be met on a saving of 6 mW
       that the silicon does not make.
     - high
     - PR-5 is taken out, and the strobes stay as in 1.3, where the check's
       SRAM figures agree with the accesses counted in the workload within
       0.5%. The 1.4 record compares the check's SRAM figures with the counted
       accesses again.
     - Run r18; the SRAM table of the 1.4 power breakdown against the counts
   * - PV-9
     - The 1.4 stitch ran each core chain in a U over a column of flops, so
       that the middle chains ended above the data stack, up to 1.2 mm of wire
       from their pins on the south-west edge (chain 5 from
       ``u_core.u_simd.store_e_q[6]``). The scan pins' arcs moved by up to
       409 ps against 1.3, and the slow timing model's clock to output of
       ``scan_out[5]`` stood 3.4 ps above flat timing, against the view check's
       3 ps (run r21).
     - medium
     - From 1.4, each chain starts on the flop nearest its ``scan_in`` pin and
       ends on the flop nearest its ``scan_out`` pin, with the lengths of 1.3.
       The floorplan check's 1.4 rule bounds the distance of each chain's
       ends from their pins (350 um for the core chains, 815 um for chain 7),
       derived in the specification from the floorplan.
     - The floorplan check and its planted fault of a chain end moved 1.25 mm
       from its pin; the view check (passes, run r22)
   * - PV-10
     - The specification's rules of the 1.4 changes said that a gated net of ten
       flops or fewer gets a buffer, and that groups of fewer than eight flops
       stay ungated. PR-6 and PR-7 left three 1.3 gates with 3, 2 and 4 flops,
       which the tree builder drives without a buffer.
     - low
     - The specification states what is built: the three gates stay, since
       their flops load on the 1.3 condition and cost less gated, and it gives
       the slew and arrival of those nets from the run.
     - ``make power-gated-nets`` (run r22); sign-off's clock checks
   * - DV-1
     - The bank mux of the instruction banks feeds the host agent directly,
       which loads ``u_agent.response_q`` from it at the next edge, so every
       host read of instruction memory is a one-period path from ``A_DOUT``.
       The 1024x64 macro adds 0.91 ns to it with the derate, and an advance of
       about 1.0 ns wins back only 0.20 to 0.30 ns. The host-read class had
       +0.507 ns in run r22, so if its worst path starts at an instruction bank
       it ends near -0.15 ns in 2.0. The plan derived the advance window from
       the F1 and F2 paths alone, and its fallback, a bundle register per bank,
       leaves this path as it is.
     - high
     - The advance window is derived from the F1 paths, the F2 read and the
       host read at both corners. If the host read cannot close, its data is
       captured in a register in the channel and taken one core cycle later,
       which the interface description states.
     - The 2.0 run records, with the three classes read on the 1.4 layout and
       on each 2.0 layout; the slack check of the sign-off of
       ``signoff/dsp_core_2k.toml`` (closed: on the 1.4 layout the host read from an instruction bank had
       +0.641 ns and set the lower end of the window; on the routed 2.0 layout
       of r26 it has +0.714 ns, F2 +0.738 ns and F1 +0.426 ns at the slow
       corner, and the sign-off slack check passes)
   * - DV-2
     - The plan first placed bundles 1024 to 2047 at 0x8000. The locked
       testbench uses 0x8000 as an unmapped address and expects ERROR for word
       reads, word writes and byte reads right after reset with the core
       halted, so a correct 2.0 would answer OKAY, its write would land in
       bundle 1024, and the bench would fail. The four benches that instantiate
       the core (main, crossing, four-state reset and scan flush) name
       ``dsp_core``, so none of them elaborates on a top named
       ``dsp_core_2k``. The plan also claimed that every 1.4 program and host
       sequence runs unchanged, but 1.4 wraps sequential fetch past bundle
       1023, and jump targets with ``pc`` bit 13 set, into bundles 0 to 1023.
     - high
     - The upper window is 0x6000 to 0x7FFF (``haddr[15:13]`` = 011), which no
       unmapped case of the locked testbench uses. The test patches rename the
       device under test in all four benches. The specification, the interface
       description and the integration notes list the three changed outcomes
       (the new window, fetch past bundle 1023 and jump targets with bit 13
       set), and the 2.0 testbench runs test each of them.
     - The 2.0 testbench runs, their new cases and the planted faults of the
       2.0 configuration (closed: the 2.0 bench passes 16 of 16 runs in r26, and its seven
       planted faults are caught)
   * - DV-3
     - The spare plan holds absolute points for the 1.4 die. At a core height
       of about 1,750 um the lower instruction bank spans y = 1,024.6 to
       1,361.1 um, so g15 (550, 1305) lies inside it, about 73 um from the first
       free row and beyond the spare stage's search of 70 um, and the stage stops.
       g12 and g13 lie in the bank's halo and footprint, and a decode cell at
       (75, 1740) in the 733 um west strip is 440 um from g14, beyond the reach
       of 300 um.
     - medium
     - The specification derives the spare plan again for the 2.0 outline with
       the 1.4 mix. Points inside the taller stack or its halo move to its
       channel or below it, and each instruction strip gets a second group.
     - The spare stage and the spare check on the 2.0 layout
       (closed: the spare stage placed all 18 groups of the 2.0 plan, and the
       spare check passes on the routed layout of r26 with a largest reach of
       293 um)
   * - DV-4
     - The plan overstated the band. 1,630 - 732.92 - 442.68 = 454 um, not
       about 485. At a core height of about 1,750 um the band is about 574 um
       between the macros and 544 um between the halos, not about 600, which
       leaves about 61 um beside the 483.84 um slice column (120 um in 1.4).
       The band's placeable area falls by about 13% while the added area lies
       in the instruction strips, so a band that started above about 57% in
       1.4 would pass the 65% limit of a region.
     - low
     - The plan gives the corrected figures. Units move from the band into the
       taller instruction strips where the data flow allows, and every
       region's starting density is read from the first 2.0 floorplan and held
       at 65% or less before the outline is frozen.
     - The first 2.0 floorplan record and the floorplan check
       (r24 gives the figures: 536.98 um between the halos, 53.14 um beside the
       slice column; every region starts at 65% or less except the slice
       column and the audio channel, which hold scripted flops and start above
       65% in 1.4 as well, so that part stays open)
   * - DV-5
     - B-type offsets run from -4,096 to +4,094 bytes, so with 8-byte bundles
       a branch reaches 512 bundles back but only 511 forward. A test branch
       from bundle 1000 to bundle 1512 cannot be assembled.
     - low
     - The plan and the specification state a reach of 512 bundles back and
       511 forward.
     - The assembler's range check and the 2.0 cases that branch across bundle
       1023 (closed: the assembler rejects +4,096 bytes and takes +4,094, and
       ``imem2k_jumps`` branches across the line both ways)
   * - DV-6
     - The requirements have CI run the early sign-off on every level, on the
       DEF that CI placed. The plan's CI steps for 2.0 had no early run, so a
       fault in the 2.0 constraints would first show in the release run.
     - low
     - CI runs the early sign-off on the placed 2.0 DEF.
     - The 2.0 CI step that runs ``signoff run --early`` on the placed 2.0 DEF
       (closed: the CI step ``derivative-early`` runs it; see the release
       notes, section "Continuous integration", for the CI run)
   * - SG-1
     - The plan of release 1.5 summed F1 (+0.585 ns) and the fetch (+0.889
       ns) to +0.074 ns at 8.00 ns, but the host read from an instruction bank
       had +0.641 ns on the same layout, so the stack's real sum is -0.174 ns
       and its window with 0.10 ns margin is empty. ``u_agent.response_q`` is
       fed by both stacks about 1,077 um apart, so no placement of it helps,
       and the data stack's host read (+0.507 ns) would end near -0.19 ns.
       This reopens DV-1.
     - high
     - The host read of each memory is captured in a 32-bit register in its
       channel, one cycle after the bank is read, and taken into
       ``response_q`` one core cycle later. Writes keep their timing. The interface description states
       the extra cycle. Each stack's window is derived with its host read as a
       class of its own.
     - r28 (the 8.00 ns analysis of r22: -0.059 and -0.193 ns, sums -0.174 and
       -0.295 ns), the 1.5 window derivation, sign-off slack of
       ``dsp_core_125``, the locked bench's host reads, and the planted faults
       of the 1.5 host read (closed: in r30 the host reads into the channel
       registers keep +0.448 and +0.117 ns extracted and in r34 +0.375 and
       +0.333 ns, the bus runs pass, and the three faults of the host read
       are caught)
   * - SG-2
     - In the 1.4 RTL the instruction bank enables depend on ``fetch_held``
       and on the bank bit of the next sequential bundle, which
       ``fetch_advance`` selects from the decoded stall. Deciding only the
       skip from registers leaves the worst F1 path (bundle register to
       ``A_MEN``, -0.115 ns at 8.00 ns) in place. Registers alone cannot
       foresee the first cycle of a load-use stall, so a skip built from them
       must read the bank in that cycle, and the 1.4 assertion that a held
       fetch enables no bank then fails.
     - medium
     - ``A_MEN`` is formed from registers alone: the bank of ``fetch_pc_q``,
       both banks at the last row of a bank and while a branch is in E, and
       the bank of the start address at a start. The stall reaches only the
       address, whose setup is -0.60 ns against 0.45 ns for the enable, so a
       held bundle reads its row again. The held-read skip of 1.4 is given
       up, about 926 reads of the workload or 0.33 mW at 8.00 ns, and the 1.4
       assertion becomes one that a held fetch reads its own row again. The
       start itself also reached the enables through the full address sum:
       a host write of ``CONTROL`` waits while the program writes a core
       register, a term of the E-stage address. A program register write
       implies that the core runs, when a start is ignored anyway, so the
       start is taken from the host's request alone, and an assertion checks
       that a deferred host write only ever meets a running core.
     - r28, the 1.5 fetch patch with its assertions and planted faults, the
       locked bench, and the power figure of ``dsp_core_125`` against its goal
       (closed: the enables keep +0.430 ns in r30 and +1.627 ns in r34, the
       workload reads 929 held bundles again, both faults are caught, and r34
       draws 24.09 mW)
   * - SG-3
     - In r20, a layout of the 1.4 RTL, the worst setup path ran from
       ``u_core.operand_b_e_q[10]`` into a data bank's write data at +0.134
       ns, which is -0.566 ns at 8.00 ns. A smaller advance is no way out,
       because at 0.7 ns the data and mask pins already sit at -0.05 to +0.07
       ns of hold before repair.
     - medium
     - The data stack's inputs are read on r22 (worst -0.102 ns, ``A_DIN``
       from ``u_core.operand_a_e_q`` through the address sum and the store
       select), and each window is also bounded by the hold at the data and
       mask pins at both corners. SG-8 gives the change that answers the
       store data and mask.
     - r28, the 1.5 window derivation, and hold at both corners in the
       sign-off of ``dsp_core_125`` (closed: r30 kept +0.148 ns on the data
       stack's inputs extracted but read -0.233 ns at global route; r34 keeps
       +1.131 ns at global route and +1.318 ns extracted, with hold +0.102 ns
       at the data pins at the fast corner)
   * - SG-4
     - Every configuration includes the common settings, which set
       ``max_delay_ns = 8.70`` and point ``func`` at constraints with
       ``create_clock -period 8.70`` and three ``set_max_delay 8.70`` bounds.
       A 1.5 configuration built the same way fails the constraint check
       against the locked 8.00 ns, and an included file cannot override
       another.
     - medium
     - The common settings keep nothing that follows from the period. Each
       grade has a part of its own (115 MHz for 1.0 to 1.4 and 2.0, 125 MHz
       for 1.5) with its modes and the crossing bound, and 1.5 has its own
       constraints and a design description with ``core_clk`` at 8.00 ns.
     - ``make check-settings-split`` (the merged settings of the six released
       configurations equal those before the split, and its fault is caught),
       the lock check of every configuration, and the constraint checks of
       ``dsp_core_125`` and of every released configuration in the release
       run (closed: the split check and the lock check of all seven
       configurations pass, and the constraint checks of r30 pass)
   * - SG-5
     - 25.0 mW leaves 1.14 mW over the 23.86 mW of 1.4's energy a cycle at
       125 MHz, and SG-2 takes 0.33 mW of it while a larger advance cost 0.25
       mW of clock network in 2.0.
     - low
     - The specification derives the goal with those costs, which leaves
       about 0.5 mW for the repair at the shorter period. The goal stays at
       25.0 mW.
     - The power figure of ``dsp_core_125`` and its breakdown against 1.4
       (closed: 23.99 mW in r30 and 24.09 mW in r34, with the breakdowns in
       their records)
   * - SG-6
     - The placement estimate ran 0.11 ns above the extraction on 1.4 and
       0.046 ns on 2.0, where a stack held inside its estimated window ended
       0.058 ns outside the extracted one. The 1.5 windows are about 0.1 to
       0.2 ns wide.
     - low
     - The windows are judged on global-route parasitics and on the
       extraction of the routed layout, and detailed routing starts only with
       both 512x64 stacks inside their windows with margin at global route.
     - The 1.5 run records, with each stack's advance at global route and
       extracted against its window (closed on r34, open in the flow: the
       r30 data stack had no window at global route, because the stages,
       whose corner wire values priced Metal5 at half the other layers, read
       the largest nets at 73% of their extracted capacitance (``make
       wire-estimates``); r34 prices the layers by values fitted to the
       extraction, and ``make check-stack-windows`` puts both of its stacks
       inside their windows at global route, by 0.024 and 0.009 ns, and
       extracted, by 0.057 and 0.002 ns. The check was run on the saved
       global-route database after the layout run, and no stage runs it
       before detailed routing)
   * - SG-7
     - The plan's +0.5 ns for the multiply array at 8.00 ns came from r08,
       before release 1.4 put AND gates on the array's inputs.
     - low
     - Every class is read on r22.
     - r28 (closed: multiply array +0.564 ns, accumulate loop +0.637 ns,
       scalar operands +0.040 ns at 8.00 ns)
   * - SG-8
     - The plan forms the store data, mask, address and enables of the data
       banks from registers in the data channel. The address and the
       data-memory hit come from the E-stage address sum, so forming them
       from registers would need the sum a stage earlier, behind the bypass
       in D, whose class keeps only +0.040 ns at 8.00 ns (r28). In r28 the
       worst input path is not the sum itself but the store select: the
       full sum decides ``core_bank_busy``, which selects the data and mask of
       about 137 pins a bank through a 2.8 ns buffer tree (-0.102 ns), while
       the address keeps +0.493 ns and the enables +0.119 ns.
     - medium
     - Each bank's store data and mask are selected by a term of registers
       and the low four bits of the address sum: a valid store in E, no
       forced cycle, and address bit 3 naming the bank. The store data itself
       comes from the E-stage registers as in 1.4. A host or DMA write is not
       granted a bank in a cycle in which that term claims it, which changes
       the grant only while the core stores outside data memory (a control
       register) with the same bit 3. The host's or the DMA's data go to a
       bank by their own request, the host's unless the DMA alone is forced
       on that bank, not by the grant, which the full sum decides. The address
       and enables keep the 1.4 logic with the full sum, and the 1.5 layout
       places the data channel's registers at the bank pins (R-2 of the 2.0
       findings). If the enables or address then miss the window, the sum
       moves to D.
     - The 1.5 store-select patch with its assertions and planted faults, the
       locked bench's program cycle counts against 1.4, and the data stack's
       input classes on the 1.5 layout at global route and extracted, and
       the write-grant testbench of the data channel (``make
       check-speed-store-grant``) with its fault (closed: the data pins keep
       +0.148 ns extracted in r30 and +1.455 ns in r34, and no program cycle
       count changed; no run
       of the locked testbench meets a write-grant case, so a fault that drops
       the term is caught only by the write-grant testbench, which met 1,431
       host and 2,516 DMA cases in its run of seed 1 and failed on the fault
       with 4,606 read mismatches)
   * - PD-1
     - A restart into a bundle that halts at once, a ``PROG_IRQ`` pulse of one
       bundle, or ``PROG_IRQ`` lowered and raised in consecutive bundles. The
       condition is low or high for less than a ``fabric_clk`` period, and the
       level that crossed to the bus side was never sampled there, so
       ``IRQ_STATUS`` missed the edge (6 of 24 restarts at 8.70 ns, 16 of 16
       pulses at 10.0 ns).
     - high
     - Each rising edge steps a two-bit Gray count in the core domain, and the
       bus side sets the bit at any change of the synchronized count while the
       core-alive flag is high, which masks the clear of a core reset.
     - ``irq_halt_restart``, ``irq_program_pulse`` and ``irq_program_repeat``
       of the port rules testbench, and ``irq_reset_rules`` for the rules kept
       (closed in r36: fail on 1.4, 2.0 and 1.5, pass on the fixed releases)
   * - PD-2
     - A store of ``MIC_DMA_ADDR`` while a word is moved: the word completes at
       its old address and then steps the stored address, so the next word
       goes one word past it; a stored count is stepped down the same way,
       unless the store lands in the cycle of the step.
     - high
     - A register stored after the word in flight started, the start edge
       included, is not stepped by that word.
     - ``dma_address_store``, a sweep of the store over every cycle of a word
       on both channels, for address and count (closed in r36)
   * - PD-3
     - 511 samples in the microphone buffer and ``mic_valid`` low: the next
       state of ``mic_ready`` counted a sample at every edge at which it was
       high, taken or not, so it fell in every other cycle and a sample that
       fit was dropped.
     - high
     - ``mic_ready`` counts only a sample taken at the edge; both sums are
       formed ahead of the edge, and ``mic_valid`` only selects between them.
     - ``mic_ready_511`` (closed in r36)
   * - PD-4
     - ``core_rst_n`` falls as the acknowledge of a host read crosses back. The
       core reset cleared the response and error registers, and the bridge
       still took the response, so the read ended OKAY with zero data, and a
       refused access could end OKAY.
     - high
     - The response data and error flag of the core side have no reset.
     - ``reset_during_read``, a sweep of the reset's fall in 2 ns steps across
       the data phase at four core periods (closed in r36)
   * - PD-5
     - ``fabric_rst_n`` falls inside the setup window of the edge that ends the
       cycle in which a request is raised. The request flop and the holding
       registers' clock gate sample ``raise`` as separate cells, and the
       reset cleared its terms between edges, so the request could go out with
       the previous access's address and data.
     - high
     - ``raise`` is formed only from flops that the bus reset does not clear
       between edges: a copy of the crossing phase as of the last edge and the
       ownership flag without reset.
     - ``make check-fix-request-cone``, a structural check of the synthesized
       netlist that fails on 1.4, 2.0 and 1.5 (closed in r36)
   * - PD-6
     - The 1.4.1 and 1.5.1 layouts left the stream output registers to the
       placer, which put them beside the receiver queue some 500 um from their
       pins, behind buffered wires. The slow ``func`` timing model's latest
       clock to output of the stream outputs stood 3.3 ps (1.4.1,
       ``rcv_data[0]``) and 3.2 ps (1.5.1, ``rcv_data[4]``) above flat timing,
       over the view check's 3 ps, so neither release met the rule that every
       own check passes.
     - medium
     - 1.4.2 and 1.5.2 fix the 18 registers behind ``rcv_data``, ``rcv_valid``
       and ``mic_ready`` at the slices stage in the three rows of the audio
       channel between the capture rows, in front of their pins (none more than
       131 um from the west edge), and the clock slew ECO keeps spare flops on
       their tree leaf.
     - The view check (``make check-fix-power-views``, ``check-speed-fix-views``):
       +1.7 ps and +2.0 ps in r38; the slot check of the 18 registers in
       ``check-fix-power-slices`` and ``check-speed-fix-slices``, which failed on
       a copy of the layout with one register moved 500 um (closed in r38)
