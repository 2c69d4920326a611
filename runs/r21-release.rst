Release run of all five configurations with the release bars (r21)
==================================================================

Run r21 is the release run for 1.4. It was made from a fresh clone of commit
``de56594`` with an empty build folder::

    make signoff SIGNOFF_ARGS=--release SIGNOFF_THREADS=8

The target rebuilt 1.0 from synthesis, then the 1.1 ECO, the 1.2 spare stage,
the 1.3 metal-only stage and the 1.4 layout, each with its views, its
configuration and its own checks, in 106 minutes. All five configurations
ended with SIGNOFF PASS under the release bars. No item stood in a pending
list. Every own check passed except the view check of 1.4, which failed on the
one figure that it failed on in r20, so ``make signoff`` ended with an error
and 1.4 does not meet the release rule that every own check passes.

Report lines
------------

::

    SIGNOFF PASS dsp_core: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS dsp_core_eco: 33 passed; not applicable: levels
    SIGNOFF PASS dsp_core_spare: 32 passed; not applicable: levels, faults
    SIGNOFF PASS dsp_core_metal: 33 passed; not applicable: levels

Release 1.4 (``signoff/dsp_core_power.toml``)::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  crossings    9 of 9 items passed, 71 s
    PASS  equiv        6 of 6 items passed, 106 s
    PASS  slack        42 of 42 items passed, 158 s
    PASS  frozen       4 of 4 items passed, 175 s
    PASS  bench        16 of 16 items passed, 350 s
    PASS  clocks       16 of 16 items passed, 404 s
    PASS  power        4 of 4 items passed, 611 s
    PASS  drc          3 of 3 items passed, 630 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  ir           2 of 2 items passed, 691 s
    PASS  lvs          11 of 11 items passed, 718 s
    PASS  mutants      2 of 2 items passed, 885 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       16 of 16 items passed, 485 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dsp_core_power: 33 passed; not applicable: levels

The power goal passed at 21.888 mW, the record of r20 was matched, and all 16
planted faults failed the bench, the three added after r20 among them.

Own checks
----------

On 1.0 to 1.3 every own check passed, as in r15. On 1.4 the power frame check,
the crossing testbench, the floorplan check with its 1.4 chain rule and its
two planted faults, the slice check (0.00 um), the scan flush, the four-state
reset check, the pin comparison with 1.3 and its planted fault, and the spare
check in its 1.4 mode with its two planted faults passed. The view check
failed::

    check sdc view: PASS, every port group within 1 ps
    check timing model: FAIL, 1 figures differ by more than 3 ps or are missing

The failing figure is the clock to output of ``scan_out[5]`` in the slow
``func`` model, 3.4 ps above flat timing against a tolerance of 3 ps, as in
r20 (see that record).

Equal results
-------------

The DEFs of 1.0 to 1.3 came out equal byte for byte to those of r15, and the
1.4 DEF, synthesized netlist, LEF abstract and both timing models equal those
of r19 and r20, which were built in the working checkout at four router
threads as here.

====================== ========================== ====================
Configuration          Power, workload window     Setup, hold (ns)
====================== ========================== ====================
1.0                    26.805 mW                  +0.130, +0.046
1.1                    26.835 mW                  +0.131, +0.046
1.2                    26.968 mW                  +0.131, +0.046
1.3                    26.985 mW                  +0.132, +0.046
1.4                    21.888 mW                  +0.134, +0.041
====================== ========================== ====================

Verdict
-------

The five sign-offs pass with the release bars, and 1.4 meets its power goal,
but with the view check of 1.4 failing, 1.4 is not signed off under the
project's release rule. Commit ``de56594`` and this run's database are the
1.4 candidate.

.. image:: r20-power.png
   :width: 300
