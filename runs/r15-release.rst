Release 1.3, whole sign-off of all four releases with the release bars (r15)
============================================================================

Run r15 is the release run of ``dsp_core`` 1.3. It was made from a fresh
clone of commit ``8aee5d6`` with an empty build folder::

    make signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=8

The target rebuilds 1.0 from synthesis to the GDS and its views and runs the
1.0 configuration and its own checks. It then runs the 1.1 ECO on the rebuilt
1.0 database, the spare stage on the rebuilt 1.1 database and the metal-only
stage on the rebuilt 1.2 database, each with its views, its configuration and
its own checks. All four configurations ended with SIGNOFF PASS, and every own
check passed. The whole run took 81 minutes. No item was pending, so no
``tool:`` row stood and the release bars applied in full to 1.3.

Report lines
------------

Release 1.0 (``signoff/dsp_core.toml``)::

    SIGNOFF PASS dsp_core: 31 passed; not applicable: frozen, levels, faults

Release 1.1 (``signoff/dsp_core_eco.toml``)::

    SIGNOFF PASS dsp_core_eco: 33 passed; not applicable: levels

Release 1.2 (``signoff/dsp_core_spare.toml``)::

    SIGNOFF PASS dsp_core_spare: 32 passed; not applicable: levels, faults

Release 1.3 (``signoff/dsp_core_metal.toml``)::

    PASS  lock         1 of 1 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    9 of 9 items passed
    PASS  frozen       11 of 11 items passed
    PASS  bench        16 of 16 items passed
    PASS  slack        42 of 42 items passed
    PASS  equiv        6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed
            note: nets_rerouted = 93, with no bound
    PASS  faults       7 of 7 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS dsp_core_metal: 33 passed; not applicable: levels

Own checks: on each layout, the crossing testbench, the floorplan check, the
slice check (0.00 um), the scan flush, the four-state reset check and the view
checks; on the 1.1, 1.2 and 1.3 layouts also the supply feed points, the pin
comparison with the release before and the SRAM path check; on the 1.2 and
1.3 layouts the floorplan check's planted scan faults and the spare check with
its planted faults, the 1.3 one against the used-spare table. Each check that
the project writes also ran on its planted fault and failed there, as it must.

Figures
-------

=================================== ================ ================ ================ ================
Figure                              1.0 (r15)        1.1 (r15)        1.2 (r15)        1.3 (r15)
=================================== ================ ================ ================ ================
Setup, func, slow                   +0.130 ns        +0.131 ns        +0.131 ns        +0.132 ns
Hold, func, fast                    +0.046 ns        +0.046 ns        +0.046 ns        +0.046 ns
Hold, func, slow                    +0.204 ns        +0.198 ns        +0.198 ns        +0.196 ns
Shift, slow                         +1.849 ns        +1.850 ns        +1.849 ns        +1.828 ns
Cell area                           524,262 um2      524,764 um2      531,452 um2      531,452 um2
Placed cells                        35,257           35,290           35,787           35,787
Static IR drop, 100 um straps       0.070% VDD       0.070% VDD       0.070% VDD       0.070% VDD
Power on the workload window        26.80 mW         26.83 mW         26.97 mW         26.99 mW
Leakage, typical corner             8.63 uW          8.63 uW          8.73 uW          8.73 uW
Cells added, moved, removed,        none judged      33, 0, 0, 0      497, 0, 0, 0     0, 0, 0, 0
resized
Nets rerouted                       none judged      300              381              93
Faults                              none listed      6 of 6 caught    none listed      7 of 7 caught
=================================== ================ ================ ================ ================

Every figure of the four configurations lay within 2% of the record (1.0 from
r08, 1.1 from r10, 1.2 from r12, 1.3 from r14). The DEF files of the four
layouts are equal, byte for byte, to those of r13 (1.0 to 1.2) and r14 (1.3),
so the layouts were rebuilt unchanged.

1.3 views
---------

Built by ``make metal-views`` in this run. The committed LEF abstract and
timing models under ``views/1.3/`` equal the rebuilt ones (the rebuilt check),
and the netlist, LEF, timing models and pin table are equal, byte for byte, to
those of r14. The SPEF and GDS files carry time stamps.

=================================== ============= ==================================================================
View                                Bytes         SHA-256
=================================== ============= ==================================================================
``dsp_core.gds``                    48,704,492    ``e7a42b485792e6b7a5d73d19c89db61320fd3686dc5ccbfaf4a86bd247331856``
``dsp_core.v``                      5,580,629     ``aa44c3a90b219e0daa10a8d3ac6002789ffa7e1fa600b69d46f2239c15e9556f``
``dsp_core_slow_1p08V_125C.spef``   45,042,336    ``cec4b3ddf527fd7bb947268db50e0c9313da92be3dff073856846f62ad80fd74``
``dsp_core_fast_1p32V_m40C.spef``   45,042,336    ``27069902e4f117d61dd0755ed98428a8e4b41c8613579207f449dc5cd90111ec``
``dsp_core.lef``                    66,127        ``56f54ffbab5362a39252810fef0a79076653d7d8c53c03aa34cc30ecc091c496``
``dsp_core_slow_1p08V_125C.lib``    401,237       ``06f57d39fd14d1e02182f4cf67c1bb20560e67acba2acdd5d95970b465f42d5f``
``dsp_core_fast_1p32V_m40C.lib``    405,332       ``47fdcfe8d92bb51361a65218cde6e87bb49030266f22327f5a3576984f7e76a5``
=================================== ============= ==================================================================

Not run or not checked
----------------------

- The release bars leave out the kit's extra DRC rules for a block of over
  10,000 cells. They passed on the same 1.3 geometry in r14, and on the earlier
  releases' in r08, r10 and r12. Density rules were not run, and no layout has
  metal fill.
- The metal-only stage rerouted 7 neighbouring nets and routed three nets with
  a detour (run record r14).
- The four surviving mutants of r08 survive in all four configurations, within
  both bars, and none of the mutants drawn in 1.3 fell in its new logic.
- CI (``.ci/run`` with an empty HOME) passed 14 of 14 steps on commit
  ``8aee5d6`` in a clone of its own, beside this run, in 18.5 minutes.
