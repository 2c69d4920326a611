Release 1.1, whole sign-off of both releases with the release bars (r11)
=======================================================================

Run r11 is the release run of ``dsp_core`` 1.1. It was made from a fresh
clone of commit ``935c191`` with an empty build folder::

    make signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=8

The target rebuilds 1.0 from synthesis to the GDS and its views and runs the
1.0 configuration and its own checks. It then applies the patches of ``eco/``,
runs the ECO on the rebuilt 1.0 database, builds the 1.1 views, and runs the
1.1 configuration and the own checks on the ECO layout. Both configurations
ended with SIGNOFF PASS, and every own check passed. The whole run took 40
minutes.

Report lines
------------

Release 1.0 (``signoff/dsp_core.toml``)::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS dsp_core: 31 passed; not applicable: frozen, levels, faults

Release 1.1 (``signoff/dsp_core_eco.toml``)::

    PASS  lock         1 of 1 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  lvs          11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
            note: cells_removed = 0, with no bound
            note: cells_resized = 0, with no bound
            note: nets_rerouted = 300, with no bound
    PASS  faults       6 of 6 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS dsp_core_eco: 33 passed; not applicable: levels

Own checks: on the 1.0 layout, the crossing testbench, the floorplan check,
the slice check (0.00 um), the scan flush, the four-state reset check and the
view checks; on the 1.1 layout, the same checks on the ECO's DEF, netlist,
chain lengths and views, the supply feed points (equal to 1.0's), the pin
comparison with 1.0 (151 pins equal, no antenna figure changed) and the SRAM
path check. Each check that the project writes also ran on its planted fault
and failed there, as it must.

Figures
-------

=================================== ======================== ========================
Figure                              1.0 (r11)                1.1 (r11)
=================================== ======================== ========================
Setup, func, slow                   +0.130 ns                +0.131 ns
Hold, func, fast                    +0.046 ns                +0.046 ns
Cell area                           524,262 um2              524,764 um2
Die area                            1,689,130 um2            1,689,130 um2
Static IR drop, 100 um straps       0.070% VDD, 0.066% VSS   0.070% VDD, 0.066% VSS
Power on the workload window        26.8 mW                  26.8 mW
Cells added, moved, removed         none judged              33, 0, 0
Mutants, all modules and control    28 of 30, 18 of 20       28 of 30, 18 of 20
Faults                              none listed              6 of 6 caught
=================================== ======================== ========================

Every figure of both configurations lay within 2% of the record (``1.0``
from r08, ``1.1`` from r10). The DEF files of both layouts are equal, byte for
byte, to those of r09 and r10, so the two layouts were rebuilt unchanged.

1.1 views
---------

Built by ``make eco-views`` in this run. The committed LEF abstract and timing
models under ``views/1.1/`` equal the rebuilt ones (the rebuilt check), and the
netlist, LEF, timing models, pin table and SDC views are equal, byte for byte,
to those of r10. The SPEF and GDS files carry time stamps.

=================================== ============= ==================================================================
View                                Bytes         SHA-256
=================================== ============= ==================================================================
``dsp_core.gds``                    48,377,328    ``184b7845879a6a68f5f03b7306fc37be61bc4fbe8b685b87c1cba6676cb45e46``
``dsp_core.v``                      5,551,191     ``c54bad0a4c2728664cfa1524fcf402e08ad4435f788e3e30fb21c00b126ce7a2``
``dsp_core_slow_1p08V_125C.spef``   44,752,073    ``9c1f6ffc1a642af88e5594048a3b5ca784a7e57c4e6d165b37ddda985839f947``
``dsp_core_fast_1p32V_m40C.spef``   44,752,073    ``5252e872ea0420065c3350609caf80b58495422f49cb5102df9e3b03611a651f``
``dsp_core.lef``                    66,118        ``562961caa19df18ae4e6f31223a0c8bb1a4f8fbd5723e01ebf7cc096f3d23af0``
``dsp_core_slow_1p08V_125C.lib``    401,353       ``8db5ad78f0df9fed2827863ca83b76d10ab575a3de57ffaf7392eabf465f9d11``
``dsp_core_fast_1p32V_m40C.lib``    405,217       ``9c6086bd7187ea8d189c40da77ea596467401eab4a010b8880995b117702ef14``
=================================== ============= ==================================================================

Not run or not checked
----------------------

- The release bars leave out the kit's extra DRC rules for a block of over
  10,000 cells. They passed on the same 1.1 geometry in r10, and on 1.0's in
  r08. Density rules were not run, and neither layout has metal fill.
- The four surviving mutants of r08 survive in both configurations, within
  both bars.
