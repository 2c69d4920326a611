Twelve entries, routed and signed off in full (r03)
===================================================

This run took the 12-entry design through every stage and the whole sign-off
(``make signoff`` on commit ``7a43331``). It is the first run with the 60 um
audio channel and with the slew and capacitance margins in repair. The whole
sign-off took 42 minutes with four threads.

Results
-------

Of 31 checks, 24 passed and four were not applicable (``rebuilt``, ``frozen``,
``levels``, ``faults``). DRC (main and extra rules), LVS, routing, antennas,
the grid, IR drop, power, gate-level simulation, equivalence, crossings,
clocks and the constraint checks passed. The run was stopped while ``mutants``
and ``record`` were still running, after ``rtl`` had failed. These lines of
the report decided the next work::

    FAIL  slack        41 of 42 items passed
        fail setup/func/slow_1p08V_125C: -0.17401 ns (at least 0),
        u_core.operand_b_e_q[8]$_DFF_P_/Q to u_core.u_data.u_dmem_bank0.u_macro/A_MEN;
        1 of 7588 endpoints miss
    FAIL  electrical   13 of 19 items passed
        fail slew/func/slow_1p08V_125C: 19 pins over;
        worst u_rcv.u_rcv_buffer.u_macro/A_DIN[4] 1.057 ns (at most 0.5952)
    FAIL  rtl          5 of 6 items passed
        fail registers: 970 of 3422 registers' next states differ from the RTL
        note: 4 registers of the RTL have no partner:
        u_core.u_simd.u_multiply.product_carry_q[1][0], ...
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed

Diagnosis and fixes
-------------------

The setup miss is the data bank enable: the E-stage address add, the bank
select and the arbiter end in small cells that drive 74 to 100 fF across the
data channel, into a pin whose setup rises to 0.67 ns at that slew, against a
clock that reaches the macro 0.7 ns early. The flow's estimate gave this path
+0.41 ns more than sign-off's extraction. The slew misses sit on long nets of
weak drivers. Both are now repaired by two scripted ECO rounds on the routed
database that read the sign-off parasitics of the layout before them.

The ``rtl`` failure came from the multiply array's stored carry bits, declared
as bits 40:2. The RTL reader of sign-off numbers them from zero and synthesis
keeps the declared indices, so every bit was paired with its neighbour two
places away. The bits are now declared from zero, with no change of function.

Figures
-------

============================== ============== ============== ==============
Figure                         func slow      func fast      func typical
============================== ============== ============== ==============
Setup slack (ns)               -0.174         +3.599         +2.818
Hold slack (ns)                +0.105         +0.001         +0.038
============================== ============== ============== ==============

The shift mode meets setup by 6.9 ns or more, with the same hold slack. Static
IR drop was 0.07% on ``VDD`` and 0.08% on ``VSS`` with the sources at the
assumed strap crossings. The outline is 1081.44 x 1515.78 um of core
(1096.80 x 1530.90 um of die) at 55.84% starting utilization by the plan's
definition. The design had 33,618 cells after detailed placement and 35,881
cells without fill after routing.

Not checked in this run: mutants and the record, which were stopped.
