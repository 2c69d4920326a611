Release 1.1, the stream status ECO on the routed 1.0 layout (r10)
=================================================================

Run r10 is the first whole sign-off of the 1.1 configuration
(``signoff/dsp_core_eco.toml``). It was made in the working checkout of commit
``2bbb07b``, on the 1.0 layout that r09 signed off, with::

    make eco-signoff SIGNOFF_ARGS=--record SIGNOFF_THREADS=8

The target applies the patches in ``eco/`` to a copy, synthesizes it, runs the
ECO stages on the routed 1.0 database, builds the 1.1 views and runs the
sign-off command and the project's own checks on the ECO layout. It ended with
SIGNOFF PASS for ``dsp_core_eco``, and every own check passed. The 1.0
configuration was not run again here, since none of its inputs changed. Its
verdict is that of r09 until the release run.

Report
------

::

    PASS  lock         1 of 1 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 3 changes
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: density was not checked
    PASS  goals        4 of 4 items passed
            note: cells_removed = 0, with no bound
            note: cells_resized = 0, with no bound
            note: nets_rerouted = 300, with no bound
    PASS  faults       6 of 6 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dsp_core_eco: 32 passed; not applicable: levels, record

The DRC deck ran all 862 rules, the kit's extra rules among them. After the
command, the crossing testbench on the patched RTL, the floorplan check and the
slice check on the ECO's DEF, the scan flush of all eight chains with the
ECO's chain lengths, the four-state reset check of the ECO netlist, the view
checks on the 1.1 views, the pin comparison with 1.0 and the SRAM path check
all passed.

How the ECO was made
--------------------

The change itself (``eco/01-rtl.patch``) adds two status bits and a
first-sample flag to ``control_regs``, entry 30 of its read table, the write
decode of offset 0x78, and bit 0 of ``ID``. A fresh synthesis would rebuild the
read multiplexers, whose host side reaches all four 512x64 SRAM outputs, so the
ECO copies no cone. It adds the patch's logic by hand at the points where the
1.0 layout already carries what the change reads:

- A second synthesis of the 1.0 RTL keeps the nets that the change reads by
  name (the write index and enable, the write data, the execute address,
  the program's read data and the fabric read data). Both netlists are
  simulated on 4,096 random states of their registers and ports, and every
  layout net whose values equal a kept net's, or their complement, is proved
  equal by the SMT solver. Write enable, for example, had 24 candidates by
  simulation and one proved.
- On the host side no layout net carries the core register data alone. The
  script walks the fan-in of ``u_agent.response_q[1:0]`` from the register
  and takes the nearest gate input off every SRAM path whose forced value the
  solver proves gives a one at the register wherever the region is the core
  registers and the index is 30. Bit 0 joins at the second input of the last
  NAND before the register, bit 1 at an input four gates before it.
- The program's read data joins at the D pins of
  ``u_core.register_data_m_q[1:0]``, whose cone holds no SRAM. ``ID`` bit 0
  joins the proved complement of the fabric read data.

The logic stage added 26 gates and three scan flops, and legalized them with
every 1.0 cell locked. The flops stand beside the microphone and receiver port
registers on the west edge. There the input side, which has about 4.6 ns after the
3.5 ns budget and a 0 ns minimum, stays short, and the read side, which has the
whole cycle, takes the 1,000 um wire to the read multiplexers. Their clock comes
from the nearest leaf of the free-running ``core_clk`` tree with room for three
sinks (``clknet_leaf_24_core_clk``, one sink before, 79 um away). Each flop was
stitched into one of the shortest core chains, after the chain flop nearest
to it.

The changed nets were then routed, extracted by sign-off, and repaired on that
extraction with every existing cell under ``dont_touch``: four buffers for the
slew of the long wires of the write decode and of the host read decode. Setup
repair found no miss, and hold repair found none either.
The changed nets were routed again, and antennas checked clean.

Release 1.0 has no spare cells, so the ECO adds cells to the base layers and
changes every mask. The pins, the outline, the power grid and the place of
every 1.0 cell are unchanged.

========================== ================================================================
Figure                     Value
========================== ================================================================
Cells added                33 (26 gates, 3 scan flops, 4 repair buffers); goal at most 80
Cells removed, resized     0 and 0
Cells moved                0 (goal at most 0)
Nets rerouted              300 (sign-off's count)
Chain lengths              481, 481, 481, 481, 481, 480, 481 on ``core_clk``, 134 on
                           ``fabric_clk`` (chains 0, 1 and 3 gained one flop)
========================== ================================================================

The router touched more than the changed nets. A comparison of the net
sections of the two DEF files, outside the project's checks, finds 33 new nets,
46 nets whose pins changed, and 232 nets whose pins are unchanged but whose
wires changed, five of them clock nets. The incremental global route left an
overflow of 46 after routing the changed nets and rerouted them together with
the nets around the congestion, and detailed routing then moved neighbours to
clear its 170 first-pass violations (none were left).

Before and after
----------------

1.0 figures from the release run r09, 1.1 figures from this run.

=================================== ======================== ========================
Figure                              r09 (1.0)                r10 (1.1)
=================================== ======================== ========================
Setup, func, slow                   +0.130 ns                +0.131 ns
Hold, func, fast                    +0.046 ns                +0.046 ns
Hold, func, slow                    +0.204 ns                +0.198 ns
Shift (recovery of the reset        +1.849 ns                +1.850 ns
bypass)
Slew and capacitance misses         0 and 0                  0 and 0
Cell area                           524,262 um2              524,764 um2
Static IR drop, 100 um straps       0.070% VDD, 0.066% VSS   0.070% VDD, 0.066% VSS
Power on the workload window        26.8 mW                  26.8 mW
DRC                                 clean (main rules)       clean (all 862 rules)
Slice check                         0.00 um                  0.00 um
Core chain lengths                  480 to 481               480 to 481
Mutants, all modules and control    28 of 30, 18 of 20       28 of 30, 18 of 20
Faults                              none planted             6 of 6 caught
=================================== ======================== ========================

The slow hold figure moved by 6 ps on ``hwdata[21]``, whose wire lies near
the ``ID`` gates in the east and was routed again. The four surviving mutants
are those of r08, with the reasons given there.

Slack of the read paths
-----------------------

``make eco-register-slack`` times the 1.0 and 1.1 layouts in the router's timer
on the sign-off extraction, one corner a session, into the D pins of each
register group (setup at the slow corner, hold at the fast corner). The
router's timer reads ``response_q`` 7 ps lower than the sign-off timer did in
r08 (+0.290 ns).

=================================== ============ ============ ============ ============
Registers                           Setup 1.0    Setup 1.1    Hold 1.0     Hold 1.1
=================================== ============ ============ ============ ============
``u_agent.response_q``              +0.283       +0.284       +0.306       +0.358
``u_dma.data_high_q``               +0.129       +0.130       +0.410       +0.408
``u_core.u_fetch.bundle_q``         +0.788       +0.788       +0.565       +0.565
``u_core.register_data_m_q``        +1.394       +1.372       +0.217       +0.215
``u_bridge.hrdata_q``               +7.240       +7.240       +0.291       +0.291
``u_regs.stream_status_q`` (D)                   +1.353                    +0.368
``u_regs.stream_status_q`` (Q to                 +6.504                    +0.151
any end)
=================================== ============ ============ ============ ============

The program's read path lost 22 ps to the new gate in front of its register.
The SRAM read classes did not lose time, and the SRAM path check found every
one of the 1,225 nets on paths from SRAM outputs with its driver and loads of
1.0.

.. image:: r10-eco.png
   :width: 300
   :alt: The 33 added cells marked over the ECO layout

The picture marks the 33 added cells in red: the three flops and their set
and clear logic at the west edge beside the audio ports, the program's read
gates by its load registers, the host read gates in the centre, and the
``ID`` gates near the bridge in the east.

Not run or not checked
----------------------

- Density rules were not run by the DRC check, and the layout has no metal
  fill, as in 1.0.
- The net matching rests on the solver's proofs of each match; the
  equivalence check of sign-off then proved the ECO netlist equal to the
  patched RTL's netlist. The match script was seen to fail on a wrong
  condition (index 29 in place of 30), where the register does not read zero.
- No 1.0 figure was measured again in this run.
