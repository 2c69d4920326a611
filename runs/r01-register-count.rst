Register-count trial (r01)
==========================

The SIMD register file's entry count moves the size of the core most, and the
specification lets it lie anywhere from 12 to 20. The full RTL was synthesized
and placed at five values on the RTL and scripts of commit ``b9595d6``, each
through timing-driven placement and repair at the slow corner with ideal clocks. The aim is the entry count that comes nearest to
33,000 placed cells.

============ =========== =========== ============ =================== ============
Entries      Synthesized Synthesized Placed cells Core (um)           WNS placed
             cells       logic cells (no fill)                        (ns)
============ =========== =========== ============ =================== ============
12           28,444      26,947      33,475       1081.44 x 1515.78   -0.069
13           28,853      27,470      34,048       1084.80 x 1519.56   -0.174
14           29,123      27,669      34,364       1089.60 x 1527.12   -0.677
16           29,910      28,151      35,212       1097.76 x 1538.46   +0.014
20           31,556      29,827      36,661       1114.56 x 1561.14   -0.014
============ =========== =========== ============ =================== ============

Placed cells count every standard cell in the detailed-placement DEF, buffers
and ties included, without macros, fill or taps. Each entry adds about 150
synthesized cells and 400 placed cells, most of them in the three read
multiplexers and the repair buffers of the operand buses.

Twelve entries come nearest to 33,000 placed cells (33,475, 1.4% over), so
``NUM_SIMD_REGS`` is set to 12. The workload program's register allocation was
written for 16 entries and is moved down to fit 12. The placed WNS values
differ by up to 0.7 ns between neighbouring counts with no trend, which is the
spread of one placement draw rather than an effect of the entry count. All are
within the 0.44 ns that the placement stage allows.
