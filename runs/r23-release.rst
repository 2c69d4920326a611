Release run of all five configurations with the release bars (r23)
==================================================================

Run r23 is the release run for 1.4. It was made from a fresh clone of commit
``232cf66`` with an empty build folder::

    make signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=8

The target rebuilt 1.0 from synthesis, then the 1.1 ECO, the 1.2 spare stage,
the 1.3 metal-only stage and the 1.4 layout, each with its views, its
configuration and its own checks, in 118 minutes (a CI run shared the machine
for the first 20). All five configurations ended with SIGNOFF PASS under the
release bars, no item stood in a pending list, and every own check passed on
all five layouts, the 1.4 view check among them, so ``make signoff`` ended
without an error.

Report lines
------------

::

    SIGNOFF PASS dsp_core: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS dsp_core_eco: 33 passed; not applicable: levels
    SIGNOFF PASS dsp_core_spare: 32 passed; not applicable: levels, faults
    SIGNOFF PASS dsp_core_metal: 33 passed; not applicable: levels

Release 1.4 (``signoff/dsp_core_power.toml``)::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  crossings    9 of 9 items passed, 80 s
    PASS  slack        42 of 42 items passed, 85 s
    PASS  equiv        6 of 6 items passed, 143 s
    PASS  frozen       4 of 4 items passed, 164 s
    PASS  bench        16 of 16 items passed, 171 s
    PASS  clocks       16 of 16 items passed, 245 s
    PASS  power        4 of 4 items passed, 426 s
    PASS  lvs          11 of 11 items passed, 495 s
    PASS  drc          3 of 3 items passed, 583 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  ir           2 of 2 items passed, 715 s
    PASS  mutants      2 of 2 items passed, 961 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       16 of 16 items passed, 497 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dsp_core_power: 33 passed; not applicable: levels

The power goal passed at 21.949 mW, the record of r22 was matched, and all 16
planted faults failed the bench. The kit's extra DRC rules, which the release
bars leave out, passed on the same 1.4 geometry in r22.

Own checks
----------

On 1.0 to 1.3 every own check passed, as in r21. On 1.4 the power frame check,
the crossing testbench, the floorplan check with its 1.4 chain rule, chain
ends among them, and its three planted faults, the slice check (0.00 um), the
scan flush through all eight chains, the four-state reset check, the view
check, the pin comparison with 1.3 and its planted fault, and the spare check
in its 1.4 mode with its two planted faults passed. The view check of 1.4 and
its planted faults::

    check sdc view: PASS, every port group within 1 ps
    check timing model: PASS, every figure within 3 ps
    check timing model: PASS, every figure within 3 ps
    views: the timing model check failed on the fault, as it must
    views: checks PASS

Equal results
-------------

The DEFs of every stage of 1.0 and the final DEFs of 1.1 to 1.3 came out equal
byte for byte to those of r21. The 1.4 DEF, synthesized netlist, LEF abstract
and both timing models equal those of r22, which was built in the working
checkout at four router threads as here.

====================== ========================== ====================
Configuration          Power, workload window     Setup, hold (ns)
====================== ========================== ====================
1.0                    26.805 mW                  +0.130, +0.046
1.1                    26.835 mW                  +0.131, +0.046
1.2                    26.968 mW                  +0.131, +0.046
1.3                    26.985 mW                  +0.132, +0.046
1.4                    21.949 mW                  +0.391, +0.059
====================== ========================== ====================

Verdict
-------

The five sign-offs pass with the release bars, 1.4 meets its power goal, and
every own check passes, so 1.4 is signed off and released as commit
``232cf66``, tagged ``v1.4``.

.. image:: r22-power.png
   :width: 300
