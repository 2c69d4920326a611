Closure at the frozen outline, whole sign-off (r08)
===================================================

Run r08 rebuilds every stage from commit ``d02cef4`` in a fresh clone with an
empty build folder and runs ``make signoff SIGNOFF_ARGS=--record``
(``SIGNOFF_THREADS=8``, ``PNR_THREADS=4``). Against r07 it carries the limits
with the frozen outline as a die-area goal, the tests for three of the
survivors of r07, the feed points selected by a variable and the views built
ahead of the sign-off command, which now compares them with the committed
ones. The RTL and the layout scripts are those of r07, and the layout came out
the same: the routed DEF gives the same feed points and the same picture. It
ended with SIGNOFF PASS.

Report
------

::

    PASS  rebuilt      3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
            all: 93.333 % (at least 85), 28 of 30 caught
            control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
            die_area_um2: 1.6891e+06 (at most 1.6892e+06)
            bench_simd_ops_per_cycle: 1 (at least 1)
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dsp_core: 30 passed; not applicable: frozen, levels, faults, record

After the sign-off command, the project's own checks passed: the crossing
testbench, the floorplan check, the slice check after the last ECO round
(1,024 and 64 flops, worst 0.00 um), the scan flush of all eight chains (0 of
64 bits wrong in each), the four-state reset check and the view checks (every
port group of the SDC views within 1 ps, both timing models within 3 ps, and
both checks failing on their planted fault).

=================================== ======================== ========================
Figure                              r07 (``a29dc95``)        r08 (``d02cef4``)
=================================== ======================== ========================
Setup, func, slow                   +0.130 ns                +0.130 ns
Hold, func, fast                    +0.046 ns                +0.046 ns
Hold, func, slow                    +0.204 ns                +0.204 ns
Setup, shift (reset bypass bound)   +1.849 ns                +1.849 ns
Slew and capacitance misses         0 and 0                  0 and 0
Placed cells (without fill)         35,257                   35,257
Logic cells (without buffers, ties) 27,096                   27,096
Cell area                           524,262 um2              524,262 um2
Die area                            1,689,130 um2            1,689,130 um2 (goal
                                                             1,689,200 um2)
Static IR drop, 100 um straps       0.070% VDD, 0.066% VSS   0.070% VDD, 0.066% VSS
Power on the workload window        26.8 mW                  26.8 mW
Mutants, all modules                26 of 30 (86.7%)         28 of 30 (93.3%)
Mutants, control                    16 of 20 (80%)           18 of 20 (90%)
=================================== ======================== ========================

The layout figures are equal because no input of the layout changed. The
mutant draw is the same, and the bench caught two more in each draw: the
leading-zero operand of ``isa_simd`` (added after r07) catches a SIMD mutant,
and the new arbitration and test-mode checks catch three of the survivors
below.

IR drop at a coarser strap pitch
--------------------------------

The block's IR check was run once more on this layout with one ``VDD`` and one
``VSS`` strap every 400 um in place of 100 um
(``signoff run signoff/dsp_core.toml --only ir -D sources=power_sources_400um``,
45 feed points on each net)::

    PASS  ir           2 of 2 items passed
            0.12592 % (at most 3), 1.51 mV at clkbuf_7_5__f_core_clk (19.637, 706.407)
            0.071917 % (at most 3), 0.863 mV at _33516_ (290.845, 770.867)

The worst ``VDD`` node moves to a clock buffer near the west edge, farthest
along its TopMetal1 stripe from a feed point. Both rails stay far inside 3%,
as the grid's derivation in the specification expects (about 2.3 mV estimated
at this pitch).

Surviving mutants
-----------------

Of the seven survivors of r07 that had no test, three are caught now:

- A core-register store performed during a forced arbitration cycle (mutant
  110 in the mutants-only runs, ``!hold`` dropped from ``creg_write``). The
  arbitration run sweeps a counter-enable store across the cycle that the
  256-cycle bound forces for a waiting microphone DMA word, and reads
  ``CYCLE_COUNT``, which must count only the bundles after the store.
- ``valid_m_q`` inverted during a forced cycle in the running status. The same
  run sweeps an illegal word across the forced cycle with a host read taking
  the only free cycle of the bank, clears ``IRQ_STATUS`` bit 1 when ``irq``
  rises, and checks that it is not set again.
- The multiply array's clock-gate test enable stuck at 0. The core-reset run
  ends with ``test_mode`` high and ``scan_en`` low while the core is halted,
  and checks that the accumulators, whose gates are then open, do not keep
  their value.

Each of these checks fails on its mutant. Both arbitration checks catch their
mutants only while the forced cycle falls inside the swept window (about 11 to
15 cycles either side at this RTL). The specification gives no DMA latency, so
a change of it could leave them passing on a correct design without catching
the mutants, and nothing would show that. The test-mode check only requires
the accumulators to change, since the specification does not say what they
take in test mode.

Four survivors remain, and no sequence at the ports was found that shows them.
The reasons come from reading the RTL:

- A load opcode with bit 2 forced to 0 in the scalar decoder (mutant 4). The
  mutant changes only the comparison that drives the load flag, so a word with
  opcode 0x07 raises it. The encoding check is a separate comparison, so the
  word is still illegal and its bundle never issues, and every later use of
  the flag is qualified by the valid bit of its stage.
- The data channel's read select set by stores as well (mutant 18). A store
  then selects its bank's read data for the next cycle, where zero was
  selected before. That data reaches only the two load registers, whose clock
  gates open only for a load. Test mode opens them in other cycles, but then
  both register files load in every cycle too, so no program result is
  defined there.
- The receiver buffer's memory enable without reset (mutant 97). An access
  issued in the cycle before a core reset is still performed. The reset clears
  the pointers and the capture's valid flag, so a read is discarded, and a
  written word is rewritten by the channel before the port can fetch it.
- ``jump_e`` stuck at 1 in the fetch's redirect hint (mutant 98). Every bundle
  in E then enables both instruction banks. The bundle register takes only the
  bank that the next address selects, so the same bundles arrive in the same
  cycles, and the extra read shows in no register or port. Every run of the
  bench, including the cycle counts against the reference model, passes with
  the mutant.

Worst paths
-----------

From the slack check's reports of this run, ``func`` mode. Setup is at the
slow corner (the five worst endpoints are all on ``core_clk``; the worst on
``fabric_clk`` has 8.17 ns), hold at the fast corner:

====== ================================================ ======== ================ ==========================================
Check  Endpoint (startpoint)                            Slack    Class            What limits it
====== ================================================ ======== ================ ==========================================
setup  ``u_dma.data_high_q[22]`` (``u_dmem_bank1``)     +0.130   SRAM read        the SRAM's clock-to-output (6.77 ns of
                                                                                  8.70), then 1.7 ns of wire from the data
                                                                                  stack to the DMA
setup  ``u_agent.response_q[2]`` (``u_dmem_bank1``)     +0.290   SRAM read        clock-to-output (6.67 ns), and the host
                                                                                  read path's 97 fF wire out of the stack
setup  ``u_agent.response_q[31]`` (``u_dmem_bank1``)    +0.399   SRAM read        as above
setup  ``u_dma.data_high_q[7]`` (``u_dmem_bank1``)      +0.401   SRAM read        clock-to-output (6.65 ns), and a 117 fF
                                                                                  wire round the stack
setup  ``host_scalar_rdata_q[3]`` (``load_pointer_q``)  +0.443   datapath         logic depth (15 cells from the data
                                                                                  channel's load pointer through the host
                                                                                  read mux) and wires of 190 to 300 fF
hold   ``u_bridge.hold_wdata_q[26]`` (``hwdata[26]``)   +0.046   port             the 0 ns minimum input delay against a
                                                                                  register clocked 40 ps after the
                                                                                  reference pin; one buffer on the path
hold   ``u_bridge.hold_wdata_q[23]`` (``hwdata[23]``)   +0.046   port             as above
hold   ``u_bridge.hold_wdata_q[21]`` (``hwdata[21]``)   +0.057   port             as above
hold   ``u_bridge.hold_wdata_q[17]`` (``hwdata[17]``)   +0.058   port             as above
hold   ``u_bridge.hold_wdata_q[20]`` (``hwdata[20]``)   +0.059   port             as above
====== ================================================ ======== ================ ==========================================

In ``shift`` the worst setup is +1.849 ns, from ``core_rst_n`` to
``u_core.pc_q[1]`` through the test-mode reset bypass, bounded by one core
period. It is limited by fanout: the reset reaches the core domain's 3,363
flops through a tree at the fanout limit of 8, 21 cells deep on this path. The
worst shift hold is the ``hwdata[26]`` path above (+0.046 ns), since the bus
ports keep their budgets in shift. No path of the multiply array is among the
worst: its worst endpoint, ``u_multiply.product_sum_q[0][23]``, has +1.19 ns.
No crossing is near its bound: the worst bound from the bus side to the core
side has 6.67 ns to spare.

Not run or unmet
----------------

No check failed or was waived. Density was not checked by the drc check (its
note). The layout was not changed, so no new routing experiment was made. The
picture ``r08-eco-third.png`` shows the layout after the third ECO round.
