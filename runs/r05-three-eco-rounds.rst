Three ECO rounds, whole sign-off (r05)
======================================

This is the last whole sign-off run of the session: ``make signoff`` on
commit ``d5dd12b``, which rebuilds every stage from the frozen RTL, runs three
ECO rounds on the routed database, writes the supply feed points, runs the
sign-off command with ``--record`` and then the project's own checks. Scan
chains no longer end on slice flops, which cleared the port-buffer miss of
r04.

Report
------

::

    PASS  rtl          6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  slack        41 of 42 items passed
        fail setup/func/slow_1p08V_125C: -0.51687 ns (at least 0),
        u_rcv.u_rcv_buffer.u_macro/A_DOUT[17] to u_rcv.g_entry[3].word_q[17]$_DFF_P_/D;
        8 of 7588 endpoints miss, by 2.399 ns in all
    FAIL  electrical   9 of 19 items passed
        fail slew/func/slow_1p08V_125C: 15 pins over; worst rebuffer12928/A 1.735 ns (at most 1)
        fail capacitance/func/slow_1p08V_125C: 3 pins over;
        worst u_mic.u_mic_buffer.u_macro/A_DOUT[0] 190.2 fF (at most 64)

============================== ============== ============== ==============
Figure                         func slow      func fast      func typical
============================== ============== ============== ==============
Setup slack (ns)               -0.517         +3.661         +3.005
Hold slack (ns)                +0.207         +0.056         +0.114
============================== ============== ============== ==============

The shift mode meets setup by 6.87 ns or more.

Diagnosis
---------

Before the ECO rounds the sign-off extraction of this layout met setup; the
second round left -0.796 ns on 12 endpoints and the third -0.517 ns on 8. The
failing paths all start at the receiver buffer's read data: the inverter at
the pin drives 234 fF, and a chain of slew buffers carries the bit over 350
and 311 fF of wire to the prefetch entries ``u_rcv.g_entry[*].word_q``, which
the placer put up to 2 mm away. The microphone buffer's read data reach the
DMA data registers in the same way. Each ECO round rebuffers these wires and
moves its new buffers to wherever rows are free, so the rounds do not converge
here. The cause lies in placement, not in repair: the stream ports and the
DMA's buffer interface must stay beside the audio stack.

A trial on a copy of the tree kept the 291 cells of the stream ports within
120 um of the audio stack at global placement. Global routing then ended with
congestion around the audio stack (GRT-0116), so that change is not in the
flow. The next candidates are a wider region with a lower density, or a
capture register for each buffer's read data in the audio channel, as the data
channel has for the data banks. Three rounds of ECO are kept, because on this
layout the third round improved on the second.

Not run or unmet
----------------

The setup and electrical misses above stand in ``signoff/pending``. The
picture ``r05-eco-third.png`` shows the layout after the third round.
