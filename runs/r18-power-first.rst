First 1.4 layout with the new clock tree (r18)
==============================================

Run r18 is the 1.4 flow with the clock tree settings of 1.4 (``POWER_RELEASE``:
a 0.25 ns slew aim at the registers, buffers of sizes 2 to 8). It was started
while the RTL patches were being written, and ``make power-source`` took the
files of ``power/`` as they stood then: the patch of the fetch, the SRAM
wrappers and the multiply array (with PR-5, the strobes on the enable), and an
early state of the pipeline patch, without the stream patch, in the working checkout at commit ``181ca1d``
with the flow files of ``f1d8cce``. Its netlist is
therefore no release candidate, and its power figure is not compared with the
goal. It decided two things.

The first attempt stopped in the clock tree stage, as the new stop is meant to:
the register tree of 1.4 is deeper (about 2.0 ns of insertion at the slow corner
against 1.74 in 1.0), and after the six rounds of the advance loop every SRAM
stack was still 0.84 to 0.89 ns ahead of its launching flops, outside the window
of 0.70 to 0.80 ns::

    clock tree: slow stack 0, launching flops at 2.042 ns, SRAMs 0.870 to 0.870 ns ahead
    Error: clock_tree.tcl, 306 clock tree: stack 0 is outside the advance of 0.70 to 0.80 ns at the slow corner

With up to 12 rounds the loop settled at 0.735, 0.703 and 0.758 ns (1.0 settles
in three rounds, so its layout does not change). The tree has 665 buffers and
8 levels, against 741 buffers and up to 10 levels with the 1.0 settings on the
1.0 placement.

=================================== =========== ============
Figure                              r17         r18
=================================== =========== ============
Clock network (mW)                  3.734       2.679
Setup, slow corner (ns)             +0.309      +0.199
Hold, fast corner (ns)              +0.057      +0.050
Register skew (ns)                  n/a         0.364
Port skew (ns)                      n/a         0.223
SRAM macros, as the check counts    12.044      5.544
=================================== =========== ============

The slack, clock, electrical, frozen and power groups passed. The new tree
takes about 1.05 mW off the clock network, as the trial at global route had
given.

The second finding took PR-5 out of the plan. The SRAMs' accesses hardly
changed (the held fetch removes about 930 of 25,218 instruction reads), yet the
check counted the six macros at 5.544 mW against 12.044 mW. The kit's Liberty
gives the clock pin's energy for each state of enable, read strobe and write
strobe, and the check weighs each state by the product of the three pins' own
duties. In 1.3 the read strobe is the inverse of the write strobe, and the
product over-counts reads (0.17 a cycle for 0.12 in the count) while it puts
the writes into a read-and-write state of similar energy, so that each bank's
figure agrees with the counted accesses within 0.5% (r16). With the read strobe
derived from the enable, the product of a data bank's duties (0.207, 0.121 and
0.086) gives 0.023 reads a cycle for 0.121, and bank 0 came out at 0.540 mW
for 1.780. The goal would have been met on a saving that the silicon does not
make, so the strobes stay as in 1.3 (design review, PV-8).

.. image:: r18-power-first.png
   :width: 300
