Release 1.4 layout and its first whole sign-off (r19, r20)
==========================================================

Runs r19 and r20 are the 1.4 flow on the complete 1.4 RTL: the three patches
of ``power/`` without PR-5, the 1.4 clock tree and the spare cells designed in.
r19 built the layout (``make power-layout``, about five minutes at four
threads) and ran the power, slack, electrical, clock and frozen groups; r20 is
the whole sign-off of the same layout with ``--record``, which wrote the 17
figures of ``dsp_core_power`` into ``runs/signoff.csv``. Both ran in the
working checkout at commit ``e5665e2`` (r20 with the views of 1.4 built by
``make power-views`` beforehand)::

    make power-layout PNR_THREADS=4
    make power-power-sources power-views power-view-record
    signoff run signoff/dsp_core_power.toml -j 8 --record --out build/signoff/dsp_core_power

r20 ended with ``SIGNOFF PASS dsp_core_power: 32 passed; not applicable:
levels, record``. The power goal passed at 21.888 mW against 24.0 mW, the
frozen table held the ports, pins, pin order and outline of the routed 1.3
layout, and all 13 planted faults failed the bench (``faults 13 of 13``)::

    PASS  frozen       4 of 4 items passed, 190 s
    PASS  crossings    9 of 9 items passed, 61 s
    PASS  power        4 of 4 items passed, 696 s
    PASS  mutants      2 of 2 items passed, 1090 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       13 of 13 items passed, 469 s
    SIGNOFF PASS dsp_core_power: 32 passed; not applicable: levels, record

Against 1.3
-----------

The 1.3 figures are those of its whole run in the release run r15, and the
breakdowns are ``make power-analysis`` (r16) and ``make power-analysis-1.4``.

================================== ================== ==================
Figure                             1.3                1.4
================================== ================== ==================
Power, workload window             26.985 mW          21.888 mW
SRAM macros                        12.044 mW          11.593 mW
Clock network (tree and gates)     3.841 mW           2.308 mW
Registers                          6.304 mW           4.020 mW
Logic                              4.797 mW           3.967 mW
Leakage, typical corner            8.73 uW            8.56 uW
Instruction reads, banks 0 and 1   16,589 and 8,629   15,827 and 8,465
Data reads and writes              5,890 and 4,152    unchanged
Clock buffers (size 2, 4, 8, 16)   33, 291, 360, 57   533, 86, 180, 8
                                   and 21 of size 1
Clock levels, ``core_clk``         up to 11           up to 9
Clock gates                        60                 77
Register skew, port skew           0.823, 0.361 ns    0.297, 0.127 ns
Insertion, slow corner             1.698 ns           1.980 ns
Setup, func, slow                  +0.132 ns          +0.134 ns
Hold, func, fast and slow          +0.046, +0.196 ns  +0.041, +0.180 ns
Setup, shift, slow                 +1.828 ns          +2.922 ns
Static IR drop, VDD and VSS        0.070%, 0.066%     0.059%, 0.053%
Cells placed, logic                35,787, 27,075     36,780, 27,282
Cell area, utilization             531,452 um2, 74.6% 530,904 um2, 74.6%
DRC, LVS, antennas                 clean              clean
Core chains, fabric chain          481 to 482, 136    484 to 485, 138
Slice check                        0.00 um            0.00 um
================================== ================== ==================

By unit, the clock tree and register clock pins of ``u_core`` fell from 1.83
to 0.88 mW, those of ``u_core.u_simd`` from 1.16 to 0.85 mW, ``u_rcv`` from
0.58 to 0.13 mW, ``u_mic`` from 0.42 to 0.17 mW and ``u_dma`` from 0.37 to
0.04 mW. The logic that reaches the SIMD slot fell from 2.79 to 2.19 mW, most of
it the multiply array, whose operands are now held while it is idle. The
instruction banks read 926 fewer bundles, those of a stalled decode, and the
microphone buffer's data pins stopped following the input (0.198 to 0.046 mW).
The SRAM figures of the check agree with the accesses counted in the workload
run within 0.5% on every bank, as in 1.3 (design review, PV-8).

The SRAM read paths by class (``make power-sram-slack``, worst slack into the
register that each class ends on, on the sign-off extraction):

===================================== =============== ===============
Path class                            1.3 setup/hold  1.4 setup/hold
===================================== =============== ===============
Instruction bank to bundle register   0.789 / 0.565   0.753 / 0.625
Data bank to load registers           0.446 / 0.255   0.620 / 0.337
Host read (``u_agent.response_q``)    0.283 / 0.360   0.428 / 0.309
===================================== =============== ===============

Setup is at the slow corner and hold at the fast one, ns. The hold paths into
these registers start at flops, not at the SRAMs.

Own checks
----------

The power frame check, the 1.4 crossing testbench, the floorplan check with
its 1.4 chain rule and its two planted faults, the slice check (0.00 um), the
scan flush through all eight chains, the four-state reset check, the pin
comparison with 1.3 and its planted fault, and the spare check in its 1.4
mode with its two planted faults passed.

The view check failed on one figure and stays failing::

    clock_to_output_max  core_scan_outputs   core_clk      3.5995    3.5961  +0.0034  FAIL     u_core.u_simd.store_e_q[6]$_DFF_P_/Q
    check timing model: FAIL, 1 figures differ by more than 3 ps or are missing

The slow ``func`` model gives ``scan_out[5]`` a clock to output 3.4 ps above
flat timing, 0.4 ps over the check's tolerance. The model writer's table has
load points at 0.0016 and 0.0234 pF, and the port's 0.015 pF load plus the pin's
own 0.0016 pF falls between them, where the check reads the table linearly, as
a chip's timer would. The chain that ends there runs from a flop about 1.2 mm
away (``u_core.u_simd.store_e_q[6]`` at 722, 525 um) to the port's output
buffer, which stands where it stood in 1.3, when the same figure agreed within
0.5 ps. A probe after the release run (flat timing of the same path at port
loads of 0, 0.015 and 0.0218 pF, in the view check's session) found the flat
delay linear in the load, 5.11 ns/pF on both segments, while the model's first
table segment rises 4.86 ns/pF and stands 6.9 ps above flat timing at its first
load point and 1.8 ps at its second. The difference therefore lies in the
table that the model writer made for this path, not in the check's linear
reading of it. The model is later than the layout, so it errs on the safe side
for setup at the chip, and the fast model and every other figure passed. No
change was made to the check.

The spare check's 1.4 mode first failed on two spare flops 135 and 267 um from
the nearest other pin of their clock leaf, against the 60 um of 1.2. In 1.2 the
flops were placed beside an existing leaf; in 1.4 the tree is built after them,
and the tree builder picks their leaf. The 1.4 mode now bounds only a flop's
distance from its group's point (120 um), and sign-off's clock checks judge
its clock wire, as the specification's spare-cell part states.

Mutants
-------

The mutants check passed both bars. Of its survivors, three lie in the 1.4
logic and one in the fetch's branch flag, which PR-4 now reads::

    note: survivor 27 (all): simd_slot.sv:355: 'accept_d & operation_d' stuck at 1, in the logic of u_core.u_simd.operand_a_enable
    note: survivor 97 (control): bank_arbiter.sv:75: 'dma_wait_q != 8'd0' stuck at 0, in the logic of u_core.u_data.u_arbiter.wait_enable
    note: survivor 99 (control): simd_slot.sv:537: u_core.u_data.u_arbiter.hold stuck at 0 in '~hold', in the logic of u_core.u_simd.result_fields_enable
    note: survivor 100 (control): core_pipeline.sv:246: u_core.jump_e stuck at 1 in 'branch_e_q || jump_e', in the logic of u_core.u_fetch.redirect_possible

Mutants are drawn from the RTL without its assertions, so a power enable that
is wrong changes no result they can see (PV-6). Each of the four was planted
after the run as a fault, in a scratch configuration with the faults check
alone. The operand gate (27) and the result fields (99) failed on the existing
assertions. The branch flag (100) passed: both banks are then read in every
cycle with an instruction in E, and no held read is skipped, which changes no
result. A new assertion in the pipeline, that the fetch reads both banks only
while a branch or jump is in E, fails on it. The three are planted faults of
the 1.4 configuration since. The arbiter's wait gate (97) cannot be caught by
the bench: the DMA count is cleared by a grant while the request is still up,
and the request drops only when granted, which a new assertion in the arbiter
states and every run passes, so the gate's DMA count term never decides
anything that the bench reaches. The two assertions leave the synthesized
netlist as it was, byte for byte, so the layout of r20 stands.

.. image:: r20-power.png
   :width: 300
