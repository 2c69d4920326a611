r39: release run of 1.4.2, 2.0.1 and 1.5.2
==========================================

Run r39 rebuilt the current releases from a fresh clone of commit
``f3f6035`` (tags ``v1.4.2`` and ``v1.5.2``; 2.0.1 as in ``c2f34c8``) with an
empty build folder and an empty ``HOME``, beside the project's checkout so
that the lock check compared the locked files, and ran::

    make signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=8 PNR_THREADS=4

from 17:07 to 19:10 on 2026-12-22. ``make signoff`` built the routed
layouts of 1.4, 2.0 and 1.5, which the frozen checks start from, and then
laid out, signed off and checked 1.4.2, 2.0.1 and 1.5.2 in turn.

Verdicts
--------

::

    SIGNOFF PASS dsp_core_fix: 33 passed; not applicable: levels
    SIGNOFF PASS dsp_core_2k_fix: 33 passed; not applicable: levels
    SIGNOFF FAIL dsp_core_125_fix (not signed off): 29 passed; failed: bench, coverage, mutants, gatesim; not applicable: levels

The lock check compared the project's copies with the locked files and
passed, and the record check found every figure within its bound of the rows
that r38 wrote to ``runs/signoff.csv`` (19 of 19 items on each release).
1.4.2 and 2.0.1 are signed off with the release bars. 1.5.2 failed exactly
the four checks that stand on its rows of ``signoff/pending``, which the
release bars turn from open into failed, as r35 and r37 did for 1.5 and
1.5.1: the locked testbench's stream run of seed 8 at 8.00 ns. Its stand-in
on the other eleven runs passed as in r38.

Equal layouts
-------------

Every final DEF and synthesized netlist of r39 hashes as in r38, and the base
layouts as in their release runs (the first 16 hex digits of each SHA-256)::

    18397d9e5a6aa2b5...  fix/layout/eco_clock.def (1.4.2, as r38)
    436a0113e9b46ea8...  derivative_fix/layout/eco_clock.def (2.0.1, as r36, r37 and r38)
    8fa81ae915b356aa...  speed_fix/layout/eco_clock.def (1.5.2, as r38)
    57f3ecf90218b9b2...  power/layout/eco_third.def (1.4, as r31)
    6e94dfc72d824179...  derivative/layout/eco_third.def (2.0, as r31)
    07828fd675a2c6a4...  speed/layout/eco_third.def (1.5, as r34)
    c59e9484ec1f76e5...  fix/synth/dsp_core.v (as r38)
    27ac3869d90ada84...  derivative_fix/synth/dsp_core_2k.v (as r38)
    815ff59dbffc4dc7...  speed_fix/synth/dsp_core.v (as r38)

Own checks
----------

Every own check of the three releases passed: the crossing testbenches, the
floorplan check with its chain-end rule and planted faults, the slices check
with the 18 stream output registers of 1.4.2 and 1.5.2 at their slots, the
scan flush, the four-state reset check, the view check of every model (the
1.4.2 and 1.5.2 stream outputs within 3 ps, each check failing on its planted
fault), the pin comparison with its fault, the spare check with its faults,
the 2.0 frame check, the port rules testbench on each fixed release and, with
each of its six defect tests failing, on each base release, and the request
check on each fixed netlist and, failing, on each base netlist. ``make
signoff`` ended with an error from the 1.5.2 sign-off alone, whose four failed
checks stand on the pending list.
