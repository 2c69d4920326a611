Release run of commit ea25174 (r35)
===================================

Run r35 is the release run of commit ``ea25174``, which holds the 1.5 layout
of r34: a fresh clone with an empty build folder, run with an empty ``HOME``
and the release bars, started at 16:46 (UTC)::

    make signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=8

It rebuilt all seven configurations from the committed files at four router
threads and ran each whole sign-off with its own checks, one after another,
in 3 hours 48 minutes (ended 20:34). The release run r32 of ``ec8e27c`` had been stopped in its 1.1
part when r33 showed the fitted wire values, and gave no verdict.

Verdicts
--------

::

    SIGNOFF PASS dsp_core: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS dsp_core_eco: 33 passed; not applicable: levels
    SIGNOFF PASS dsp_core_spare: 32 passed; not applicable: levels, faults
    SIGNOFF PASS dsp_core_metal: 33 passed; not applicable: levels
    SIGNOFF PASS dsp_core_power: 33 passed; not applicable: levels
    SIGNOFF PASS dsp_core_2k: 32 passed; not applicable: frozen, levels
    SIGNOFF FAIL dsp_core_125 (not signed off): 29 passed; failed: bench, coverage, mutants, gatesim; not applicable: levels

Each own check of 1.0 to 1.4 and 2.0 passed (floorplan, slices, scan flush,
reset x, crossing, views, pins and spares, each with its faults caught), so
those six releases stay signed off as released.

Release 1.5
-----------

Under the release bars a row of ``signoff/pending`` leaves its check failed,
not open, so ``dsp_core_125`` ends with SIGNOFF FAIL on the four checks of
those rows, as r34 left them open::

    FAIL  bench        15 of 16 items passed, 603 s
    FAIL  gatesim      22 of 24 items passed, 1010 s
    PASS  faults       10 of 10 items passed, 565 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  record       19 of 19 items passed, 0 s

The rows and the checks that stand in for them:

============================================ =================================================
Row of ``signoff/pending``                   Own check in its place (r35)
============================================ =================================================
``dsp_core_125:bench``, stream run of seed 8 every other run of the locked testbench passes;
                                             the run itself fails only the testbench's own
                                             phase coverage (2 of 5 bins), on the 1.4 RTL too
``dsp_core_125:gatesim``, the same run       the other 22 runs on both netlists pass
``dsp_core_125:coverage``                    ``make speed-standin``: lines 99.844%,
                                             branches 99.628%
``dsp_core_125:mutants``                     ``make speed-standin``: 26 of 30 (all),
                                             17 of 20 (control), the seven survivors of 1.4
============================================ =================================================

Every other check passes, the record check among them, which compares the
figures of this run with those that r34 wrote into ``runs/signoff.csv``.
Every own check of 1.5 passed: the 1.4 frame, both crossing testbenches, the
write-grant testbench and its fault, the floorplan check with its three
faults, the slices, the scan flush, the four-state reset, the views with
their faults, the pins against 1.4 and the spares with their faults, and the
stand-in's faults, 10 of 10. The only make target that failed was the 1.5
sign-off itself, on the four checks above. Release 1.5 is therefore commit
``ea25174`` (tag ``v1.5``), made from the database of r34, and it is not
signed off.

Equal results
-------------

Every DEF of the 1.0, 1.1, 1.2, 1.3, 1.4 and 2.0 layouts (56 files, from
the floorplan to the last ECO round, the spare, metal and frame databases
among them) hashes as in the release run r31 of ``58b1baa``, whose files were
kept on this machine; the 1.4 databases also equal those of r28, the rebuilt
1.4 layout of r22. The DEFs of r27 were not kept, so equality with r27 rests
on r31 and on the [[rebuilt]] items, which compare the rebuilt views of every
released configuration with the committed ones and pass above. The 1.5
databases hash as in r34::

    e9a91414586452e8382fac28ff08318185058b187a6f18976680483b01af09b0  layout/detail_place.def
    060ebb04ed90915b2f26afb6953fcd6c746fee4560eb02382f94908849d9dd46  layout/final.def
    07828fd675a2c6a4cf5fdb1853683be86b0df7d696573513b4b00b695682d5b8  layout/eco_third.def
    10b6eba0952db37b1edb32dcbcb981d108418d0fa54a95b8f06c1a551b517100  synth/dsp_core.v

The comparison was made with ``sha256sum -c`` against lists written from the
r31 build folder and from the r34 record, after each part ended.
