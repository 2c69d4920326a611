First floorplan of release 2.0 (r24)
====================================

Run r24 is the first layout of ``dsp_core_2k``, from the floorplan through
global route, on the 2.0 netlist of commit ``4ccf296`` with the stage scripts
of 1.0 and 1.4 under ``DERIVATIVE_LAYOUT``. It ran in the working checkout at
four router threads, with the instruction stack's advance window at 0.95 to
1.05 ns on the tree's estimated wires::

    make derivative-place derivative-route PNR_THREADS=4   # stopped after global_route

The floorplan solved the height for 56% starting utilization at the core width
of ``dsp_core``::

    floorplan: core width fixed at 1085.28 um, height solved for 56 % start utilization
    floorplan: standard cells 460937 um2, SRAMs 927074 um2
    floorplan: core 1085.28 x 1742.58 um (1.8912 mm2), height over width 1.606
    floorplan: SRAMs and halos 1065970 um2, placeable 825217 um2, start utilization 55.86 %

The die is 1100.64 x 1757.70 um, 223.02 um taller than that of ``dsp_core``.
The band between the halos is 536.98 um, which leaves 53.14 um beside the
483.84 um slice column (the plan expected about 544 and 61 um).

Starting density
----------------

``make derivative-region-density`` reads the cell area over the row area of
each region on the globally placed database. The 2.0 figures below come from
the layout of r26, whose stages up to placement differ from r24 only in the
chain start rule; r24's own reading (uncommitted script of the same content)
was within 1.3 points in every region. The 1.4 figures were read the same way
on the 1.4 layout of r22.

============================ ========== ==========
Region                       1.4        2.0
============================ ========== ==========
Instruction channel          61.2%      64.9%
Strip west of the imem stack 60.6%      60.7%
Strip east of the imem stack 57.9%      57.8%
Data channel                 66.0%      64.5%
Strip west of the data stack 56.5%      58.8%
Strip east of the data stack 56.4%      56.6%
Band west of the slices      56.1%      54.7%
Slice column                 77.3%      78.7%
Band east of the slices      59.8%      59.4%
Band as a whole              64.3%      64.5%
Audio channel                80.0%      83.5%
============================ ========== ==========

No unit was fenced into the taller instruction strips. The placer took part of
the bus side into the east strip by itself (5,700 um2 of ``u_bridge`` and
2,100 um2 of ``u_agent``). The slice column and the audio channel hold the
flops that the slice stage places by script and start above 65%, as in 1.4;
that part of the 65% rule is not met in either release and stays open.

What failed
-----------

Chain 7 broke its chain-end bound. Its first flop, the first stage of the
core-alive synchronizer (``u_bridge.u_alive_retime.stage1``), was the
``fabric_clk`` flop nearest ``scan_in[7]`` at the stitch (836, 597 um), and
timing-driven placement moved it to (1085, 788 um), 913.8 um from its pin
against the bound of 815 um::

    chain 7: first u_bridge.u_alive_retime.stage1$_DFF_P_ at (1084.6, 788.1) 913.8 um from scan_in[7]; last u_bridge.hold_wdata_q[28]$_DFF_P_ at (1079.5, 614.2) 735.8 um from scan_out[7]

The core chains started 44 to 83 um and ended 30 to 76 um from their pins.
A synchronizer stage has only its source in the other domain and its next
stage to hold it, so its place at the stitch says little about where the
placer leaves it.

Fix for r25: a 2.0 chain starts on a flop that could also end one (the stitch
setting ``chain_start_may_end``), which for chain 7 is a holding register of
the bridge that its ``hwdata`` pin keeps in place.

Every bank path class had positive setup slack at global route (slow corner:
F1 +0.430, F2 +0.653, host read from an instruction bank +0.547, data bank to
load register +0.438 ns), and the spare check passed with a largest reach of
292 um. Not run: the floorplan check, detailed routing and any sign-off step.
