Release 1.2, whole sign-off of all three releases with the release bars (r13)
=============================================================================

Run r13 is the release run of ``dsp_core`` 1.2. It was made from a fresh
clone of commit ``6764711`` with an empty build folder::

    make signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=8

The target rebuilds 1.0 from synthesis to the GDS and its views and runs the
1.0 configuration and its own checks. It then applies the patches of ``eco/``,
runs the ECO on the rebuilt 1.0 database and runs the 1.1 configuration and
its own checks. Last, it runs the spare stage on the rebuilt 1.1 database,
builds the 1.2 views, and runs the 1.2 configuration and its own checks. All
three configurations ended with SIGNOFF PASS, and every own check passed. The
whole run took 61 minutes. No item was pending, so no ``tool:`` row stood and
the release bars applied in full to 1.2.

Report lines
------------

Release 1.0 (``signoff/dsp_core.toml``)::

    PASS  rebuilt      3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       19 of 19 items passed
    SIGNOFF PASS dsp_core: 31 passed; not applicable: frozen, levels, faults

Release 1.1 (``signoff/dsp_core_eco.toml``)::

    PASS  frozen       7 of 7 items passed
    PASS  goals        4 of 4 items passed
            note: nets_rerouted = 300, with no bound
    PASS  faults       6 of 6 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS dsp_core_eco: 33 passed; not applicable: levels

Release 1.2 (``signoff/dsp_core_spare.toml``)::

    PASS  lock         1 of 1 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 24 changes
    PASS  clocks       16 of 16 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  lvs          11 of 11 items passed
    PASS  goals        6 of 6 items passed
            note: nets_rerouted = 381, with no bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed
    SIGNOFF PASS dsp_core_spare: 32 passed; not applicable: levels, faults

Own checks: on each layout, the crossing testbench, the floorplan check, the
slice check (0.00 um), the scan flush, the four-state reset check and the view
checks; on the 1.1 layout also the supply feed points, the pin comparison with
1.0 and the SRAM path check; on the 1.2 layout the supply feed points, the pin
comparison with 1.1, the SRAM path check against the 1.1 netlist, the
floorplan check's two planted scan faults and the spare check with its two
planted faults. Each check that the project writes also ran on its planted
fault and failed there, as it must.

Figures
-------

=================================== ==================== ==================== ====================
Figure                              1.0 (r13)            1.1 (r13)            1.2 (r13)
=================================== ==================== ==================== ====================
Setup, func, slow                   +0.130 ns            +0.131 ns            +0.131 ns
Hold, func, fast                    +0.046 ns            +0.046 ns            +0.046 ns
Hold, func, slow                    +0.204 ns            +0.198 ns            +0.198 ns
Shift, slow                         +1.849 ns            +1.850 ns            +1.849 ns
Cell area                           524,262 um2          524,764 um2          531,452 um2
Placed cells                        35,257               35,290               35,787
Static IR drop, 100 um straps       0.070% VDD           0.070% VDD           0.070% VDD
Power on the workload window        26.80 mW             26.83 mW             26.97 mW
Leakage, typical corner             8.63 uW              8.63 uW              8.73 uW
Cells added, moved, removed         none judged          33, 0, 0             497, 0, 0
Nets rerouted                       none judged          300                  381
Mutants, all modules and control    28 of 30, 18 of 20   28 of 30, 18 of 20   28 of 30, 18 of 20
Faults                              none listed          6 of 6 caught        none listed
=================================== ==================== ==================== ====================

Every figure of the three configurations lay within 2% of the record (``1.0``
from r08, ``1.1`` from r10, ``1.2`` from r12). The DEF files of the three
layouts are equal, byte for byte, to those of r09, r10 and r12, so the layouts
were rebuilt unchanged.

1.2 views
---------

Built by ``make spare-views`` in this run. The committed LEF abstract and
timing models under ``views/1.2/`` equal the rebuilt ones (the rebuilt check),
and the netlist, LEF, timing models, pin table and SDC views are equal, byte
for byte, to those of r12. The SPEF and GDS files carry time stamps.

=================================== ============= ==================================================================
View                                Bytes         SHA-256
=================================== ============= ==================================================================
``dsp_core.gds``                    48,645,614    ``11114b80a528c2c063260f0a7742006b709b4ec1128daca3c70f542af7571ff8``
``dsp_core.v``                      5,578,618     ``dbb7ab33b665ed840b37af3d3717b43f20f9112967eebe7879e6d805296d0f37``
``dsp_core_slow_1p08V_125C.spef``   44,970,525    ``eedd1a756dc0bd404f62980d628d3a3d831c82c2743fe89ddfc3a5235c72962e``
``dsp_core_fast_1p32V_m40C.spef``   44,970,525    ``70022600719c58469e852b630b03fe43459abd7a68f8e1372335a1b69c6cd65b``
``dsp_core.lef``                    66,127        ``246fbae336c63413e603d8779b8f86f995353d3a1a68102cfed40dc71d241400``
``dsp_core_slow_1p08V_125C.lib``    401,246       ``fcb37f11960a2004128f0b9250798a526773d595a243052f517cb87aa47550de``
``dsp_core_fast_1p32V_m40C.lib``    405,223       ``11d08b4aa977d69fc3334901ddf76352036ee5126d9f27d998cb6438a449c0bb``
=================================== ============= ==================================================================

Not run or not checked
----------------------

- The release bars leave out the kit's extra DRC rules for a block of over
  10,000 cells. They passed on the same 1.2 geometry in r12, on 1.1's in r10
  and on 1.0's in r08. Density rules were not run, and no layout has metal
  fill.
- 97 of the 179 spare ties are routed on Metal2 and Metal3 rather than on
  Metal1 and Metal2 alone, and the spare stage moved 189 existing nets that it
  does not touch, besides the 13 clock leaves that took spare flops (run
  record r12).
- The four surviving mutants of r08 survive in all three configurations,
  within both bars.
- CI (``.ci/run`` with an empty HOME) passed 13 of 13 steps on commit
  ``6764711`` in a clone of its own, outside this run.
