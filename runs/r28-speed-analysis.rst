The 1.4 layout timed at 8.00 ns (r28)
=====================================

Run r28 rebuilt the routed 1.4 layout of r22 from a clean build folder on a
new machine and timed it at the 125 MHz grade's core period with its sign-off
extraction, each corner in a session of its own::

    make power-layout PNR_THREADS=4
    make build/power/layout/extraction_eco_third/parasitics/slow_1p08V_125C.spef
    make power-views
    make class-paths

The rebuilt LEF abstract and both timing models are equal byte for byte to
``views/1.4``, which r22 wrote, and every 1.4 figure that the records give
reappears here less 0.70 ns (host read +0.507 and fetch +0.889 ns in r22,
-0.193 and +0.189 ns here), so the timed layout is that of r22. Its hashes,
for later runs to compare against::

    57f3ecf90218b9b227caa455f54dd64de4625797346b3380b425ec86f382c18c  eco_third.def
    0fd141b20a250068f1270fd70302ec37051f7fd5fa27c705f9bcb4fc4388dfde  final.def
    1a90d223571352531ce96e7f22f96e62b866d672ed7fdec5db67596cde17d312  detail_place.def
    80a5fabdbe973361137dab634b8a564119c101af865c686e5686cad4ebb3c92c  dsp_core.v (synthesis)

``make class-paths`` reads the layout with the 1.5 constraints
(``constraints/125mhz/dsp_core_func.sdc``) and times every class of the
specification's 1.5 part on its own: the worst path, the sum of negative
slack (TNS) and the count of failing endpoints. It fails when a class has no
constrained path, and the table fails on a report with a class left out
(``make class-paths-fault`` removes one class and is caught).

Slack by class
--------------

Setup at the slow corner, hold at both corners, ns. Setup at the fast corner
is +2.98 ns or more in every class.

==================== ======== ========= ===== ========= =========
Class                Setup    TNS       Fail  Hold slow Hold fast
==================== ======== ========= ===== ========= =========
i-in address           +0.220     0.000     0    +1.217    +0.364
i-in enables           -0.115    -0.227     2    +1.490    +0.483
i-in data              +3.701     0.000     0    +0.636    +0.154
i-in mask              +4.065     0.000     0    +1.147    +0.353
i-in all               -0.115    -0.227     2    +0.636    +0.154
i-out fetch            +0.189     0.000     0    +5.702    +2.099
i-out host             -0.059    -0.111     4    +5.998    +2.235
i-out all              -0.059    -0.111     4    +5.702    +2.099
d-in address           +0.493     0.000     0    +0.824    +0.229
d-in enables           +0.119     0.000     0    +1.435    +0.428
d-in data              -0.102    -0.158     2    +0.550    +0.111
d-in mask              +0.374     0.000     0    +1.266    +0.405
d-in all               -0.102    -0.158     2    +0.550    +0.111
d-out load             -0.304    -0.822     6    +5.786    +2.154
d-out dma              -0.310    -0.697     8    +5.416    +1.990
d-out host             -0.193    -1.321    18    +5.985    +2.229
d-out all              -0.310    -2.840    32    +5.416    +1.990
a-in address           +5.475     0.000     0    +0.679    +0.178
a-in enables           +4.601     0.000     0    +1.058    +0.328
a-in data              +4.792     0.000     0    +0.407    +0.098
a-in mask              +5.334     0.000     0    +0.534    +0.149
a-in all               +4.601     0.000     0    +0.407    +0.098
a-out all              +2.526     0.000     0    +4.113    +1.486
simd operands          +0.433     0.000     0    +0.393    +0.125
simd alu loop          +1.008     0.000     0    +0.445    +0.152
accumulate loop        +0.637     0.000     0    +0.446    +0.152
multiply array         +0.564     0.000     0    +0.495    +0.166
simd writeback         +0.393     0.000     0    +0.431    +0.138
scalar operands        +0.040     0.000     0    +0.438    +0.114
scalar result          +0.446     0.000     0    +0.347    +0.107
host read mux          -0.193    -1.345    19    +0.532    +0.180
fetch control          -0.115    -0.227     2    +0.401    +0.128
cordic                 +0.315     0.000     0    +0.409    +0.127
dma                    -0.310    -0.697     8    +0.335    +0.097
clock-gate enables     +0.215     0.000     0    +0.699    +0.249
reset                  +3.130     0.000     0    +0.505    +0.176
ports in               +0.913     0.000     0    +0.205    +0.059
ports out              +2.417     0.000     0    +0.365    +0.116
all                    -0.310    -3.249    37    +0.205    +0.059
==================== ======== ========= ===== ========= =========

Only the memory classes fail: 37 endpoints, TNS -3.249 ns, WNS -0.310 ns.
Every other class keeps at least +0.040 ns (the scalar operands, from the
bundle register through decode to ``u_core.operand_b_e_q``), and the multiply
array with the 1.4 input gates keeps +0.564 ns. The worst paths:

- Instruction bank ``A_MEN`` from ``u_core.u_fetch.bundle_q[22]``, -0.115 ns:
  decode, the load-use stall, ``fetch_advance`` and the bank bit of the next
  sequential bundle.
- Host read from an instruction bank to ``u_agent.response_q[0]``, -0.059 ns,
  and from a data bank to ``response_q[1]``, -0.193 ns. The response register
  is fed by both stacks.
- Data bank ``A_DIN[6]`` from ``u_core.operand_a_e_q[2]``, -0.102 ns: the
  16-bit address sum, the data-memory hit, ``core_bank_busy`` and the store
  data select, which drives about 137 pins of each bank through a buffer tree
  of 2.8 ns, and a 0.61 ns hold delay at the pin.
- Data bank read to ``u_core.u_data.load_second_q[34]``, -0.304 ns, and to
  ``u_dma.data_high_q[21]``, -0.310 ns. A ``sg13g2_buf_1`` drives 72 fF and an
  ``sg13g2_inv_2`` 185 fF on the load path, so the registers stand far from
  the pins, and the slow input transition raises the capture flop's setup to
  0.48 ns.

Sums of each stack
------------------

The worst path into a stack plus its worst read out, at the slow corner, is
what any advance can share out; a window with 0.10 ns margin at each end
needs at least +0.20 ns.

=========== ================== ======================== ========
Stack       Worst in           Worst out                Sum
=========== ================== ======================== ========
Instruction -0.115 (``A_MEN``) -0.059 (host read)       -0.174
Instruction -0.115             +0.189 (fetch)           +0.074
Data        -0.102 (``A_DIN``) -0.310 (DMA read)        -0.412
Data        -0.102             -0.304 (load)            -0.406
Data        -0.102             -0.193 (host read)       -0.295
Audio       +4.601             +2.526                   +7.127
=========== ================== ======================== ========

The extracted advance is 0.650 ns for the instruction stack, 0.643 ns for the
data stack and 0.662 ns for the audio buffers at the slow corner (0.203 to
0.249 ns at the fast corner). The data and mask pins of the data banks keep
+0.550 ns of hold at the slow corner and +0.111 ns at the fast corner.

What follows
------------

Neither 512x64 stack can be closed at 8.00 ns by its advance alone, so the
specification's 1.5 part lists the changes, each against the class that it
answers: the host read through a register in each channel, the instruction
bank enables from registers, the data banks' store select off the address
sum, and the data channel's read registers placed at the bank pins.
Unchecked here: the shift mode, the ports against the 1.4 models, and power.
