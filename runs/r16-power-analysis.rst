Power analysis of the routed 1.3 layout (r16)
==============================================

Run r16 breaks the workload power of release 1.3 down by kind, unit and
cause, as the starting point of the 1.4 power recovery. It was made in the
working checkout of commit ``69899e8``, with::

    make power-analysis

The target runs sign-off's power check on the 1.3 configuration into
``build/power_analysis/signoff_1.3``, a counting simulation of the workload
run with ``scripts/power_counters.sv`` bound into the SRAM wrappers, the
fetch unit, the data channel, the multiply array and the CORDIC, and then
``scripts/power_breakdown.py``, which writes
``build/power_analysis/power_1.3.txt``. The power check passed with
26.985 mW, the 1.3 figure. The script reads the sign-off reports
(``instances.tsv`` and ``activity.tcl``), the routed DEF for the
connectivity, and the typical Liberty of the kit for the cells and the SRAM
macros. It computes no power of its own except where marked as an estimate.

The counting run takes its window from the sign-off run (595,690 to
808,630 ns, 24,476 core cycles) and is refused unless the bench prints the
same FIGURE times. It took 5 s. With its SRAM counts, the Liberty energies
give the power that sign-off reports for each bank within 0.5%.

Power by kind
-------------

::

    kind           cells        mW      %
    SRAM macros        6    12.044   44.6
    clock network    822     3.841   14.2
    registers       3524     6.304   23.4
    logic          65747     4.797   17.8
    total          70099    26.985  100.0

The clock network is the tree's 762 buffers and 60 clock gates, traced
from ``core_clk`` and ``fabric_clk``. The registers' clock pins are
estimated at 2.336 mW of the registers' 6.304 mW (the Liberty clock-pin
energy at 0.1 ns slew times each clock pin's toggle rate), so the clock
takes about 6.2 mW in all. Logic is 3.405 mW of combinational cells and
1.392 mW of repair buffers; ties, fill, decap and the antenna cell are
leakage only.

SRAM macros
-----------

============ ====== ====== ======= ====== ======== ======== ======= ===========
SRAM          Reads Writes Enabled  Idle  Repeated Edges mW Pins mW Sign-off mW
============ ====== ====== ======= ====== ======== ======== ======= ===========
imem bank 0  16,589      0  16,589  7,887      875    5.380   0.021       5.406
imem bank 1   8,629      0   8,629 15,847      670    2.818   0.021       2.843
dmem bank 0   2,968  2,096   5,064 19,412      101    1.780   0.177       1.780
dmem bank 1   2,922  2,056   4,978 19,498       64    1.750   0.172       1.748
mic buffer       32     48      80 24,396        0    0.046   0.153       0.198
rcv buffer       32     32      64 24,412        0    0.067   0.000       0.068
============ ====== ====== ======= ====== ======== ======== ======= ===========

The edge power is the count of each edge kind times its energy in the
kit's typical Liberty: 68.90 pJ a read, 80.02 pJ a write and 0.354 pJ an
idle edge with the read strobe high for the 512x64 macro (26.01, 33.45 and
0.302 pJ for the 256x32), and 0.554 and 0.504 pJ an idle edge with the
write strobe high. An edge with enable and both strobes low costs 0 pJ in
both macros. The pin power is the counted address, data and mask toggles
times their Liberty energies. The wrappers drive the read strobe as the inverse of the write
strobe, so every idle edge pays one of the two.

The fetch unit reads 25,218 bundles in 24,476 cycles. Both banks are
enabled on 754 cycles while a branch is in E, and the bank that the address
does not select is read for nothing. Of the other 24,464 reads, 22,838 are
loaded into the bundle register, 927 are not loaded because decode stalls
(the same bundle is read again next cycle) and 699 are loaded and cleared
by a redirect. A buffer of the last 16 bundles would hold 7,623 of the
fetched bundles, and one of 64 would hold 14,663. The data channel has
5,496 core reads, 4,136 core writes, 378 host reads and 16 DMA reads and
writes. No cycle was forced, and no core read went uncaptured.

The multiply array captures products on 2,569 cycles. Its 132 operand and
mode bits toggle 255,309 times in the 21,907 idle cycles, against 128,097
in the busy ones. The CORDIC is busy on 4,896 cycles. Its write data toggle
26,815 times while it is idle, but its subtractor inputs only 2,512.

Clock network
-------------

================ ======= ================== =====
Unit             Tree mW Clock pins mW (est.) Sum
================ ======= ================== =====
u_core             1.052              0.779 1.831
u_core.u_simd      0.695              0.465 1.161
u_core.u_fetch     0.435              0.198 0.633
u_rcv              0.358              0.220 0.579
u_mic              0.257              0.165 0.422
u_dma              0.204              0.160 0.365
u_core.u_data      0.252              0.094 0.346
u_cordic           0.149              0.087 0.236
u_core.u_regfile   0.161              0.021 0.182
others             0.276              0.147 0.423
================ ======= ================== =====

Each tree cell's power is shared over the units of the registers and SRAMs
that it drives, by count. The three pipeline gates of ``u_core`` (execute,
memory and write back, 299 registers) are open 90.5% of the cycles, and the
bundle gate 93.3%. The SIMD operand gate is open 32.6%, the product gate
10.5%, and the SIMD register entries between 0.1% and 15.8%. The buffers
are 57 ``buf_16`` (1.006 mW), 360 ``buf_8`` (1.612 mW), 291 ``buf_4``
(0.892 mW), 33 ``buf_2`` and 21 ``buf_1``. The core tree has up to 11
levels, 387 buffers at level 9. Its 511 leaf buffers drive 6.8 sinks on
average, 189 of them ``buf_8``.

Registers and logic
-------------------

=============================== ===== ======
Gating class                    Count mW
=============================== ===== ======
Free-running, core clock          431  2.170
Free-running, fabric clock         33  0.072
Gated, open more than half        363  1.824
Gated, open half or less         2697  2.238
=============================== ===== ======

Of the 431 free-running core registers, 338 change on fewer than 2% of the
cycles. They take 1.565 mW, and their share of the leaf buffers that drive
them is 0.525 mW. The largest groups are ``u_core.host_scalar_rdata_q``
(32 bits, 0.159 mW, no toggle), ``u_rcv.sram_wdata_q`` (32, 0.125 mW),
``u_dma.mic_count_q`` and ``u_dma.rcv_count_q`` (16 each, 0.079 mW) and the
pointers of ``u_mic``, ``u_rcv`` and ``u_dma``. ``u_mic.sample_q`` and
``u_mic.sram_wdata_q`` (0.133 and 0.128 mW) follow the microphone input,
which toggles on half of the cycles although a sample is valid on 0.2% of
them. The 22 unused spare flops are free-running too (0.107 mW).

Each logic cell is given to the unit of the registers and SRAM inputs that
its fan-out cone reaches, or, where that cone reaches several units, to the
unit of its fan-in cone. 27,227 cells were placed by fan-out and 1,625 by
fan-in, and 937 (0.280 mW) stay unattributed.

================ ====== ======
Unit             Cells  mW
================ ====== ======
u_core.u_simd    18,036  2.786
u_core.u_data     2,121  0.652
u_core            3,535  0.528
u_core.u_fetch    1,099  0.284
several units       937  0.280
u_mic               314  0.126
u_cordic            830  0.049
others            3,083  0.092
================ ====== ======

In ``u_core.u_simd``, 7,505 cells (1.233 mW) reach only the multiply
array's registers, and 2,475 (0.274 mW) only the register file.

Where power can be recovered
----------------------------

Every figure here is an estimate from the tables above, with no change of
function or cycle count assumed. The sum is about 4.2 mW, against the
3.0 mW that 1.4 needs.

#. Clock gating of the 338 quiet free-running registers, on their existing
   load enables: about 1.8 mW (90% of their 1.565 mW and of their
   0.525 mW leaf share, less about 0.06 mW for the new gates). By unit:
   ``u_rcv`` 0.47, ``u_dma`` 0.37, ``u_core`` 0.27, ``u_mic`` 0.20,
   ``u_core.u_data`` 0.12, ``u_cordic`` 0.10 and the rest 0.25 mW, of
   which 0.13 mW is the spare flops.
#. Operand isolation of the multiply array: up to 0.82 mW, the share of its
   1.233 mW that goes with the operand toggles of idle cycles (66.6%),
   less the cost of the isolation cells.
#. Leaf buffers of the clock tree: about 0.5 mW, if the leaves drive 15 to
   20 sinks each instead of 6.8 and the ``buf_8`` leaves become ``buf_4``.
   This halves the leaves' internal power of 0.88 mW and takes off some of
   their 0.79 mW of wire switching.
#. Instruction bank reads: 0.30 mW for the 927 reads of a stalled bundle,
   which the macro's held output can serve with the bank disabled, and
   0.24 mW for the 754 reads of the bank not selected while a branch is in
   E. The 699 reads cleared by a redirect (0.23 mW) are not recoverable
   without knowing the branch earlier.
#. Loading ``u_mic.sample_q`` only when a sample is taken, and
   ``u_mic.sram_wdata_q`` only before a write: about 0.38 mW, 90% of the
   two registers' 0.261 mW and most of the microphone buffer's 0.153 mW of
   data pin toggles while it is idle. The only reader of the two is the
   buffer write, but ``sample_q`` is the input register of ``mic_data``,
   so its enable must meet the input timing.
#. Strobes while enable is low: 0.20 mW, if both strobes are driven low on
   idle edges (0.104 mW in the four 512x64 banks, 0.035 mW in the
   microphone buffer and 0.058 mW in the receive buffer, which idles with
   its write strobe high).
#. Repair buffers and cell sizes: the 4,438 repair buffers take 1.392 mW
   and the 221 ``sdfrbpq_2`` flops 0.720 mW. No figure is given, because the
   run does not show which of them timing needs.

The CORDIC's idle toggles reach logic of 0.049 mW in all, and the data
banks' 165 repeated reads cost 0.05 mW, so neither is listed.

Not checked
-----------

The activity is from a run without cell delays, so glitch power is not in
sign-off's figure or in these tables. The data banks' sign-off figures
leave out the address, data and mask pin energies that the Liberty gives
(0.177 and 0.172 mW for the counted toggles), while those of the
instruction banks and the microphone buffer include them, and the cause
was not found. The clock-pin estimate uses one slew for every register and
the mean over the states with scan enable low. The SRAM behavioural model
was read to see that the read data hold while enable is low, but the
datasheet was not. The repeated-read counts compare addresses only, and the
bank-level figures take every edge as one access, as the Liberty does.
