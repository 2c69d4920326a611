Release run of commit 58b1baa (r31)
===================================

Run r31 is the release run of commit ``58b1baa``, which holds the 1.5 layout
of r30: a fresh clone with an empty build folder, run with an empty ``HOME``
and the release bars, started at 11:26 (UTC)::

    make signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=8

It rebuilds all seven configurations from the committed files at four router
threads and runs each whole sign-off with its own checks, one after another.
The session's time ran out while the 1.5 part was still running, so that part
did not end and gives no verdict here. The verdicts of the six released
configurations, each with every own check passing:

::

    SIGNOFF PASS dsp_core: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS dsp_core_eco: 33 passed; not applicable: levels
    SIGNOFF PASS dsp_core_spare: 32 passed; not applicable: levels, faults
    SIGNOFF PASS dsp_core_metal: 33 passed; not applicable: levels
    SIGNOFF PASS dsp_core_power: 33 passed; not applicable: levels
    SIGNOFF PASS dsp_core_2k: 32 passed; not applicable: frozen, levels

Each own check of 1.0 to 1.4 and 2.0 passed (floorplan, slices, scan flush,
reset x, crossing, views, pins and spares, each with its faults caught). The
1.5 part had reached its layout stages when this record was written, at
14:38.

Equal results
-------------

The DEFs of r27 were not kept on this machine, so r31 compares the releases
with what was kept. The [[rebuilt]] items of each released configuration
compare the rebuilt LEF abstracts and timing models with the committed views
of 1.0 to 1.4 and 2.0, and all of them pass above. The 1.4 databases hash as
in r28, the rebuilt 1.4 layout of r22::

    1a90d223571352531ce96e7f22f96e62b866d672ed7fdec5db67596cde17d312  detail_place.def
    0fd141b20a250068f1270fd70302ec37051f7fd5fa27c705f9bcb4fc4388dfde  final.def
    57f3ecf90218b9b227caa455f54dd64de4625797346b3380b425ec86f382c18c  eco_third.def

Hashes of the final 1.0 and 2.0 layouts of r31, for later runs to compare
against::

    9808080252b4cf0ecb6761835f0fc0b702d684dcf9d875b84f778227b7f87dcf  dsp_core/eco_third.def
    6e94dfc72d8241791c2e49543150e16f11e200129a937baf07c10c9230acfc07  derivative/layout/eco_third.def

Release 1.5
-----------

The 1.5 part of r31 did not end. Its status is that of r30, the whole
sign-off in the working checkout of the same layout: 27 checks pass, and
bench, gate-level simulation, coverage and mutants stay open on the rows of
``signoff/pending`` (the locked testbench's stream run of seed 8 fails its
own phase coverage at exactly 8.00 ns). The release bars take no open row, so
1.5 is not signed off in any case, and its release run is still to be made.
