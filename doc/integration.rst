Hogback-DSP chip integration
============================

``dsp_core`` is delivered as one flat hard macro on IHP SG13G2. It contains the
whole core, its six SRAMs and its power grid up to TopMetal1, and it leaves
TopMetal2 to the chip. Its outline is the one frozen in the area and outline
section of the specification, and its ports are listed in the interface
description. This note gives what you need to place it in the chip.

Views
-----

The views are built from the routed block after its last ECO round by
``make views`` (``make signoff`` builds them too) into ``build/dsp_core/views``.
Each Liberty view is written in a session that holds only its own corner, on
the sign-off extraction of that corner. The SPEF views are those extractions.

============== ==============================================================================
View           Contents
============== ==============================================================================
GDS            the complete layout, with the standard cells and the SRAMs merged in
LEF abstract   outline, signal pins, supply pins on TopMetal1, obstructions on Metal1 to
               TopMetal1 over the whole outline apart from the pins
Netlist        Verilog netlist of the routed block, with scan chains and the SRAM instances
Liberty, slow  timing model at 1.08 V and 125 C (cells and SRAMs at ``slow_1p08V_125C``)
Liberty, fast  timing model at 1.32 V (cells at ``fast_1p32V_m40C``, SRAMs at
               ``fast_1p32V_m55C``, the nearest pair in the PDK)
SPEF           parasitics extracted from the routed block
SDC            the block's constraints for the ``func`` and ``shift`` modes
============== ==============================================================================

Use the Liberty views for the chip's timing of the paths through the block's
pins, or read the netlist with its SPEF for flat chip timing.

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
insertion delay given in the Liberty views. Clock the decimator and the receiver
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

All signal pins sit on three edges. No pins lie on the north edge, where the
instruction memory stands.

====== ============================================================================ =====================
Edge   Ports                                                                        Pin layer
====== ============================================================================ =====================
West   ``core_clk``, ``core_rst_n``, ``mic_data``, ``mic_valid``, ``mic_ready``,     Metal3
       ``rcv_data``, ``rcv_valid``, ``rcv_ready``
East   ``fabric_clk``, ``fabric_rst_n``, the AHB-Lite ports (``h*``), ``irq``       Metal3
South  ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, beside the data       Metal4
       memory stack
====== ============================================================================ =====================

The audio ports sit in the west mouth of the audio channel, and the test ports
on both sides of the data stack. The pin positions are those of the LEF
abstract.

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
