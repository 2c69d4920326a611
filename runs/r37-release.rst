r37: release run of 1.4.1, 2.0.1 and 1.5.1
==========================================

Run r37 rebuilt the current releases from a fresh clone of commit
``c2f34c8`` (tags ``v1.4.1``, ``v2.0.1`` and ``v1.5.1``) with an empty build
folder and an empty ``HOME``, beside the project's checkout so that the lock
check compared the locked files, and ran::

    make signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=8 PNR_THREADS=4

from 05:07 to 07:21 on 2026-12-22. ``make signoff`` built the routed layouts of 1.4,
2.0 and 1.5, which the frozen checks start from, and then laid out, signed
off and checked 1.4.1, 2.0.1 and 1.5.1 in turn.

Verdicts
--------

::

    SIGNOFF PASS dsp_core_fix: 33 passed; not applicable: levels
    SIGNOFF PASS dsp_core_2k_fix: 33 passed; not applicable: levels
    SIGNOFF FAIL dsp_core_125_fix (not signed off): 29 passed; failed: bench, coverage, mutants, gatesim; not applicable: levels

The lock check compared the project's copies with the locked files and
passed, and the record check found every main figure within 2% of the rows
that r36 wrote to ``runs/signoff.csv``. 1.4.1 and 2.0.1 are signed off with
the release bars. 1.5.1 failed exactly the four checks that stand on its
rows of ``signoff/pending``, which the release bars turn from open into
failed, as r35 did for 1.5: the locked testbench's stream run of seed 8 at
8.00 ns. Its stand-in on the other eleven runs passed as in r36.

Equal layouts
-------------

Every final DEF and synthesized netlist of r37 hashes as in r36, and the base
layouts as in their release runs (the first 16 hex digits of each SHA-256)::

    44882ccb9dd9f51f...  fix/layout/eco_clock.def (1.4.1)
    436a0113e9b46ea8...  derivative_fix/layout/eco_clock.def (2.0.1)
    14e3a83b5bbb9b65...  speed_fix/layout/eco_clock.def (1.5.1)
    57f3ecf90218b9b2...  power/layout/eco_third.def (1.4, as r31)
    6e94dfc72d824179...  derivative/layout/eco_third.def (2.0, as r31)
    07828fd675a2c6a4...  speed/layout/eco_third.def (1.5, as r34)

Own checks
----------

Every own check of the base releases passed on the fixed ones but the view
check of 1.4.1 and of 1.5.1, whose timing models stand 3.3 and 3.2 ps above
flat timing at the stream outputs, against 3 ps, as in r36. The port rules
testbench passed on each fixed release and failed each of its six defect
tests on each base release, and the request check passed on each fixed
netlist and failed on each base netlist. ``make signoff`` therefore ended
with a failure, from those two view checks and the 1.5.1 sign-off.
