Release run of all six configurations with the release bars (r27)
=================================================================

Run r27 is the release run for 2.0. It was made from a fresh clone of commit
``f27fae9`` with an empty build folder::

    make signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=8

The target rebuilt 1.0 from synthesis, then the 1.1 ECO, the 1.2 spare stage,
the 1.3 metal-only stage, the 1.4 layout and the 2.0 layout, each with its
views, its configuration and its own checks, in 166 minutes (a CI run shared
the machine for 20 of them). All six configurations ended with SIGNOFF PASS
under the release bars, no item stood in a pending list, and every own check
passed on all six layouts, each check's planted faults caught, so ``make
signoff`` ended without an error.

Report lines
------------

::

    SIGNOFF PASS dsp_core: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS dsp_core_eco: 33 passed; not applicable: levels
    SIGNOFF PASS dsp_core_spare: 32 passed; not applicable: levels, faults
    SIGNOFF PASS dsp_core_metal: 33 passed; not applicable: levels
    SIGNOFF PASS dsp_core_power: 33 passed; not applicable: levels

Release 2.0 (``signoff/dsp_core_2k.toml``)::

    PASS  sdc          23 of 23 items passed, 597 s
    PASS  routing      6 of 6 items passed, 667 s
    PASS  coverage     3 of 3 items passed, 676 s
    PASS  drc          3 of 3 items passed, 909 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  power        4 of 4 items passed, 1057 s
    PASS  lvs          12 of 12 items passed, 1094 s
    PASS  gatesim      24 of 24 items passed, 1206 s
    PASS  ir           2 of 2 items passed, 1212 s
    PASS  mutants      2 of 2 items passed, 1310 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       10 of 10 items passed, 456 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dsp_core_2k: 32 passed; not applicable: frozen, levels

The die-area goal passed at 1,934,595 um2 against 1,934,600 um2, the record
of r26 was matched, and all ten planted faults failed the bench. The kit's
extra DRC rules, which the release bars leave out, passed on the same 2.0
geometry in r26 (862 rules).

Own checks
----------

On 1.0 to 1.4 every own check passed, as in r23. On 2.0 the crossing
testbench, the floorplan check with the chain-end bounds (core chains 350 um,
chain 7 815 um) and its three planted faults, the slice check (0.00 um for
1,024 and 64 flops) and its fault, the scan flush through all eight chains,
the four-state reset check, the view check, and the spare check in its 1.4
mode (largest reach 293 um) with its two planted faults passed::

    check floorplan: pass  chain 7 ends: first flop u_bridge.hold_wdata_q\[28\]$_DFF_P_ 735.6 um from scan_in[7], last flop u_bridge.hold_wdata_q\[31\]$_DFF_P_ 744.6 um from scan_out[7], bound 815 um
    check floorplan: passed
    scan flush: PASS
    reset x: PASS
    derivative views: checks PASS
    check spares: pass  reach: 293 um from remap17932 to g08 over 34664 logic cells, limit 300 um, grid 1 um, 0 cells unreached

Equal results
-------------

All 39 DEFs of 1.0 to 1.4 (every stage of 1.0 and 1.4, and those of the 1.1,
1.2 and 1.3 stages) came out equal byte for byte to those of r23, and the 1.4
netlist, LEF abstract and both timing models too. The 2.0 DEF, synthesized
netlist, LEF abstract and both timing models equal those of r26, which was
built in the working checkout at four router threads as here. The feed points
``signoff/power_sources_2k.toml`` came out unchanged.

====================== ========================== ====================
Configuration          Power, workload window     Setup, hold (ns)
====================== ========================== ====================
dsp_core (1.0)         26.80 mW                   +0.130, +0.046
dsp_core_power (1.4)   21.95 mW                   +0.391, +0.059
dsp_core_2k (2.0)      24.88 mW                   +0.126, +0.048
====================== ========================== ====================

CI beside the run, at commit ``59c25e5`` (the build files of ``f27fae9``, with
the mutants of 1.1 and 1.3 taken out of its lists), passed 19 of 19 steps in
1,217 s with an empty ``HOME``.
