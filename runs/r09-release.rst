Release 1.0, whole sign-off with the release bars (r09)
=======================================================

Run r09 is the release run of ``dsp_core`` 1.0. It was made from a fresh
clone of commit ``1209211`` with an empty build folder::

    make signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=8 PNR_THREADS=4
    make views

The first command rebuilds every stage from synthesis to the GDS, builds the
views, runs the sign-off command with the release bars, under which nothing
may be open, and then the project's own checks. The second writes the views
once more after the run. It ended with SIGNOFF PASS, and every own check
passed.

Report
------

::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
            all: 93.333 % (at least 85), 28 of 30 caught
            control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    PASS  goals        2 of 2 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS dsp_core: 31 passed; not applicable: frozen, levels, faults

After the sign-off command the crossing testbench, the floorplan check, the
slice check after the last ECO round (1,024 and 64 flops, worst 0.00 um), the
scan flush of all eight chains, the four-state reset check and the view checks
passed. The record check compared all 17 recorded figures with those of r08,
and each lay within 2%.

=================================== ======================== ========================
Figure                              r08 (closure)            r09 (release)
=================================== ======================== ========================
Setup, func, slow                   +0.130 ns                +0.130 ns
Hold, func, fast                    +0.046 ns                +0.046 ns
Setup, shift                        +1.849 ns                +1.849 ns
Slew and capacitance misses         0 and 0                  0 and 0
Logic cells (without buffers, ties) 27,096                   27,096
Cell area                           524,262 um2              524,262 um2
Die area                            1,689,130 um2            1,689,130 um2
Static IR drop, 100 um straps       0.070% VDD, 0.066% VSS   0.070% VDD, 0.066% VSS
Power on the workload window        26.8 mW                  26.8 mW
Mutants, all modules and control    28 of 30, 18 of 20       28 of 30, 18 of 20
=================================== ======================== ========================

No input of the layout changed between the two runs. The netlist, the LEF
abstract, the timing models, the SDC views and the pin table of r09 are equal,
byte for byte, to those of r08. The SPEF files differ only in their date line.
The GDS files differ only in the time stamps that the GDS writer puts into
every cell, and KLayout's layout comparison of the two found them equal.

Views
-----

The views were built from the routed database that this run judged. The
committed LEF abstract and timing models under ``views/`` equal the rebuilt
ones (the rebuilt check, and a byte comparison after the second
``make views``). The other views are not committed:

=================================== ============= ==================================================================
View                                Bytes         SHA-256
=================================== ============= ==================================================================
``dsp_core.gds``                    48,214,686    ``c9484dfd505d87260517adfacaebdda8418e3282872634304f54847cc25fe41b``
``dsp_core.v``                      5,546,964     ``12bbb205b90eb5b72e8ea03339336849739fcd2082de9c3a01d29377939e6991``
``dsp_core_slow_1p08V_125C.spef``   44,617,895    ``4270dd41c6127f28811cc1b6aa634cc83fae8e31065de3a5e8b0de936632cac3``
``dsp_core_fast_1p32V_m40C.spef``   44,617,895    ``5dd2c4e98d055be1f3d37b01a9746454c8014cd70edfa3554eab6f6395f2f56f``
``dsp_core.lef``                    66,105        ``19566842b55c50f3a962180a20a531a9ed0facab1565ab8ee76a1e9a9833aa3b``
``dsp_core_slow_1p08V_125C.lib``    402,009       ``05038b0e1f5eda4e0f1fa668d46a0c00711428fc6153cd07350498dd01469719``
``dsp_core_fast_1p32V_m40C.lib``    405,474       ``75228e42ee73f20b12c8469cba8cff503574d3c0be178331fa03e6fbbb7b8d64``
=================================== ============= ==================================================================

Because of their time stamps, a GDS or SPEF built again from the same commit
has another SHA-256. Compare such a GDS with this one by its geometry, and such
a SPEF without its date line.

After the run, the view checks were changed to time the SDC views and the
timing models' flat figures on the routed netlist and the SPEF of the views,
as a chip reads them, in place of the routed database. The working
constraints are still timed on the database. Run again on a build of the same
layout, every port group agreed to 0.00 ps and every model figure within 3 ps,
and both checks failed on their planted faults, as in the run.

Not run or unmet
----------------

- The kit's extra DRC rules: the sign-off command leaves them out of a release
  of over 10,000 cells. They ran and passed in the closure run r08, on a GDS
  with the same geometry.
- The density rules of the DRC deck, which the drc check did not run (its
  note). The layout has no metal fill.
- Glitch power: the activity comes from a simulation without cell delays.
- The stricter antenna deck of the command's notes, which is meant for a top
  that uses a hardened block's abstract, was not run on the block.
- The SDC views are checked in the router's timer only, and the timing models
  cover the ``func`` mode only (see the integration notes).
- Two mutants of each draw survive, with the reasons in run record r08.

No check failed or was waived.
