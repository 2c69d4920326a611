Hogback-DSP core specification
==============================

The Hogback-DSP core is the audio processor of a hearing-aid system chip. Each
64-bit bundle that it executes carries one RV32E instruction in the scalar slot
and one subword-SIMD operation in the SIMD slot. The core runs the weighted
overlap-add filter bank (128-tap analysis window, 64-tap synthesis window,
32-point complex FFT, 8-sample hop at 16 kHz) and adaptive-gain noise reduction
over 17 bands. It is delivered as one flat hard macro, ``dsp_core``, on IHP
SG13G2 and is timed for 115 MHz (8.70 ns) at the slow corner.
Release 2.0 adds a derivative macro, ``dsp_core_2k``, with twice the
instruction memory, described under `Derivative dsp_core_2k in release 2.0`_.

A host loads the program and reads results over a 32-bit AHB-Lite slave port on
the fabric clock. Microphone samples arrive on a 16-bit valid/ready stream and
receiver samples leave on another, both on the core clock. The port list, the
register map and the outcome of every conflict between requesters are given in
the interface description. This document defines the instruction set, the
pipeline and the behaviour of each unit.

Programmer's model
------------------

The architectural state is listed below. The host can read and write ``pc`` and
both register files over AHB-Lite while the core is halted, and data memory at
any time. The accumulators are reached by the program alone (``VMVA``,
``VWACC``).

============================ ========================================================
State                        Contents
============================ ========================================================
``pc``                       Byte address of the next bundle, 8-byte aligned, 13 bits
``x1`` to ``x15``            Scalar registers, 32 bits (``x0`` reads as zero)
``v0`` and up                SIMD registers, 64 bits (``NUM_SIMD_REGS`` entries, 12 to 20)
``acc0``, ``acc1``           Multiply accumulators, 32 bits, signed, cleared by the core reset
``mask0``, ``mask1``         Circular-addressing masks, 16 bits
Instruction memory           1,024 bundles of 64 bits
Data memory                  1,024 words of 64 bits (8 KB)
Microphone buffer            512 samples of 16 bits
Receiver buffer              512 samples of 16 bits
CORDIC unit                  Operands, partial result and iteration count
Performance counters         Cycle counter and SIMD operation counter, 32 bits each
============================ ========================================================

``NUM_SIMD_REGS`` is a parameter of ``dsp_core``. Its default is 12, the
count that comes nearest to the planned 33,000 placed cells (see the
register-count trial in the run records). A SIMD register specifier at or
above ``NUM_SIMD_REGS`` is an illegal instruction.

Bundle format
-------------

A bundle is 64 bits and is fetched from the byte address in ``pc``. Bits 31:0
hold the scalar slot and bits 63:32 hold the SIMD slot. In memory the scalar
slot is at the lower word address. The canonical RISC-V NOP (``0x00000013``,
``addi x0, x0, 0``) is the NOP of either slot, so an empty bundle is
``0x00000013_00000013``.

Sequential fetch steps ``pc`` by 8. ``JAL`` and ``JALR`` link ``pc + 8`` and
``AUIPC`` adds to the bundle address. ``JALR`` clears bit 0 of its target, as
RV32E does, before the alignment check. Branch and jump offsets are byte offsets
as in RV32E, so a target with bits 2:0 not zero is possible to encode. Such a
branch or jump, when taken, is an illegal instruction. Its bundle has no
effect at all (no link, no SIMD result, no counter or CORDIC step), and the core
halts with ``pc`` pointing to it.

Both slots of a bundle read their operands before either writes. A bundle must
not name one SIMD register as both the ``VLD`` destination and the SIMD
destination. The result of such a bundle is undefined, and the assembler
rejects it. A bundle is executed as a whole or not
at all.

Scalar slot
-----------

The scalar slot executes RV32E (RISC-V base integer instruction set with 16
registers, version 2.1) with these exceptions and additions:

- A register specifier above 15 is an illegal instruction.
- ``FENCE`` and ``FENCE.I`` (MISC-MEM with funct3 000 or 001) are NOPs. Their
  other fields are not checked. MISC-MEM words with any other funct3 are
  illegal.
- ``EBREAK`` (exactly ``0x00100073``) halts the core after the bundle that
  holds it. Any other SYSTEM encoding is illegal. ``ECALL`` is an
  illegal instruction. There are no CSR instructions and no other system
  instructions.
- Loads and stores ignore the address bits below their size, so every access is
  naturally aligned. ``LB``, ``LH``, ``LW``, ``LBU``, ``LHU``, ``SB``, ``SH``
  and ``SW`` reach data memory and the core registers.
- ``VLD`` and ``VST`` move 64 bits between a SIMD register and data memory.

Any other opcode in the scalar slot is an illegal instruction.

Vector load and store
~~~~~~~~~~~~~~~~~~~~~

``VLD`` and ``VST`` use the custom-0 major opcode (``0001011``). ``VLD`` has the
I-type layout with ``vd`` in bits 11:7, and ``VST`` the S-type layout with the
stored register ``vs`` in bits 24:20. Address bits 2:0 are ignored, and both
reach data memory only. A ``VLD`` or ``VST`` whose address lies outside data
memory is performed as a NOP for the memory (a load returns zero).

====== =========== ==================== ==============================================
funct3 Mnemonic    Address              Base register afterwards
====== =========== ==================== ==============================================
000    ``VLD``     ``rs1 + imm``        unchanged
001    ``VLD.C0``  ``rs1``              ``circ(rs1, rs1 + imm, mask0)``
010    ``VLD.C1``  ``rs1``              ``circ(rs1, rs1 + imm, mask1)``
100    ``VST``     ``rs1 + imm``        unchanged
101    ``VST.C0``  ``rs1``              ``circ(rs1, rs1 + imm, mask0)``
110    ``VST.C1``  ``rs1``              ``circ(rs1, rs1 + imm, mask1)``
====== =========== ==================== ==============================================

Other values of funct3 are illegal. The post-increment forms write the new base
to ``rs1`` (no write when ``rs1`` is ``x0``). Masked circular addressing follows
the reference paper on VLIW-SIMD processors for hearing aids (Section IV-A,
filter bank implementation): the bits of the result where the mask is 1 come
from the old address, and the bits where it is 0 come from the incremented
address. The masks are 16 bits wide and bits 31:16 of the result always come
from the incremented address::

    circ(old, new, mask) = (old & {16'h0000, mask}) | (new & ~{16'h0000, mask})

A buffer of 2^k bytes therefore needs a mask with bits 15:k set and bits k-1:0
clear, and must start at a multiple of 2^k.

SIMD slot
---------

The SIMD slot executes one operation from the custom-1 (``0101011``) or
custom-2 (``1011011``) major opcode, or the NOP. Both use the R-type layout:
``vd`` in bits 11:7, ``funct3`` in 14:12, ``va`` in 19:15, ``vb`` in 24:20 and
``funct7`` in 31:25. Any other word in the SIMD slot is an illegal instruction.

Lanes and widths
~~~~~~~~~~~~~~~~

A 64-bit register holds eight 8-bit, four 16-bit or two 32-bit lanes. Lane 0
is in the least significant bits. Signed lanes are two's complement. The
subword ALU takes the lane width from ``funct7[1:0]``: ``00`` is 8 bits, ``01``
16 bits and ``10`` 32 bits. ``11`` is illegal. Saturation clamps to the signed
range of the lane.

Subword ALU, custom-1
~~~~~~~~~~~~~~~~~~~~~

``funct7[6:2]`` selects the operation. With ``funct3 = 000`` both operands come
from registers. With ``funct3 = 001`` the ``vb`` field is an unsigned 5-bit
immediate ``imm``. Other values of funct3 are illegal, as are operation codes
not listed.

Register forms (``funct3 = 000``), computed lane by lane:

==== ============ ================================================================
Code Mnemonic     Result lane
==== ============ ================================================================
0    ``VADD``     ``a + b``, wrapped
1    ``VSUB``     ``a - b``, wrapped
2    ``VADDS``    ``a + b``, saturated
3    ``VSUBS``    ``a - b``, saturated
4    ``VMIN``     signed minimum
5    ``VMAX``     signed maximum
6    ``VSLL``     ``a`` shifted left by ``b mod w``
7    ``VSRL``     ``a`` shifted right logically by ``b mod w``
8    ``VSRA``     ``a`` shifted right arithmetically by ``b mod w``
9    ``VAND``     ``a & b`` (the width is ignored but must be legal)
10   ``VOR``      ``a | b``
11   ``VXOR``     ``a ^ b``
12   ``VPACK``    narrowing: the low halves of the 2w-bit lanes of ``va`` fill the
                  low 32 bits of the result, those of ``vb`` the high 32 bits. ``w``
                  is 8 or 16. 32 is illegal.
13   ``VUNPKL``   widening: the w/2-bit lanes in bits 31:0 of ``va``, sign-extended
                  to w bits. ``w`` is 16 or 32. 8 is illegal.
14   ``VUNPKH``   as ``VUNPKL``, from bits 63:32 of ``va``
==== ============ ================================================================

Here ``w`` is the lane width, ``a`` and ``b`` are the lanes of ``va`` and
``vb``, and ``b mod w`` uses the low log2(w) bits of ``b``.

Immediate forms (``funct3 = 001``):

==== ============ ================================================================
Code Mnemonic     Result lane
==== ============ ================================================================
0    ``VSLLI``    ``a`` shifted left by ``imm mod w``
1    ``VSRLI``    ``a`` shifted right logically by ``imm mod w``
2    ``VSRAI``    ``a`` shifted right arithmetically by ``imm mod w``
3    ``VSATI``    ``a`` saturated to ``imm + 1`` signed bits, that is clamped to
                  ``[-2^imm, 2^imm - 1]``. With ``imm + 1 >= w`` the lane is unchanged.
4    ``VCLZ``     number of leading zero bits of ``a``, from 0 to ``w``
==== ============ ================================================================

Multiply array, custom-2
~~~~~~~~~~~~~~~~~~~~~~~~

The multiply array holds four signed 24x16 multipliers and the two
accumulators. ``funct7`` must be zero. Register fields that an operation does
not use are ignored, and only the fields that it uses are checked against
``NUM_SIMD_REGS``. The same holds for the subword ALU (``vb`` of ``VUNPKL`` and
``VUNPKH``, and the immediate of the immediate forms, are not specifiers).

====== ============ ============================================================
funct3 Mnemonic     Operation
====== ============ ============================================================
000    ``VMAC``     ``acc0 = sat32(acc0 + a0*b0 + a1*b1)``,
                    ``acc1 = sat32(acc1 + a2*b2 + a3*b3)``
001    ``VMACZ``    ``acc0 = sat32(a0*b0 + a1*b1)``, ``acc1 = sat32(a2*b2 + a3*b3)``
010    ``VCMUL.L``  complex multiply of ``va`` by the twiddle in ``vb[31:0]``
011    ``VCMUL.H``  complex multiply of ``va`` by the twiddle in ``vb[63:32]``
100    ``VMVA``     ``vd = {acc1, acc0}``
101    ``VWACC``    ``acc0 = va[31:0]``, ``acc1 = va[63:32]``
====== ============ ============================================================

For ``VMAC`` and ``VMACZ``, ``ai`` and ``bi`` are the signed 16-bit lanes of
``va`` and ``vb``. Each sum is formed exactly and saturated once to the 32-bit
signed range.

For the complex multiply, the data operand holds a 24-bit signed real part in
``va[23:0]`` and a 24-bit signed imaginary part in ``va[55:32]``. Bits 31:24 and
63:56 are ignored. The twiddle holds a Q1.15 real part in its bits 15:0 and a
Q1.15 imaginary part in bits 31:16. With ``ar``, ``ai``, ``wr`` and ``wi``::

    re = (ar*wr - ai*wi + 2^14) >>> 15
    im = (ar*wi + ai*wr + 2^14) >>> 15
    vd = {sext32(im), sext32(re)}

The sums are exact (41 bits) and ``>>>`` is an arithmetic shift, so the result
is rounded half up at bit 15. Each result fits in 26 bits and is sign-extended
to its 32-bit lane, so nothing saturates.

Memory map of the core
----------------------

The program sees one 64 KB map. Address bits 31:16 are ignored. The same map is
used by the host, except that the host can reach instruction memory and the
register windows, and the program cannot.

=================== ================= ==================================================
Address             Contents          Program access
=================== ================= ==================================================
0x0000 to 0x1FFF    Instruction mem.  none (a load returns zero, a store is dropped)
0x2000 to 0x3FFF    Data memory       any width; word ``w`` at ``0x2000 + 8w``
0x4100 to 0x41FF    Core registers    32-bit loads and stores
other               unmapped          a load returns zero, a store is dropped
=================== ================= ==================================================

Data memory word ``w`` (bits 9:0 of ``(address - 0x2000) / 8``) lies in data
bank ``w[0]`` at row ``w[9:1]``, so consecutive words alternate between banks.
Bundle ``n`` lies in instruction bank ``n[9]`` at row ``n[8:0]``, which is
``pc[12]`` and ``pc[11:3]``. Bytes within a 64-bit word are little-endian.

Core registers
~~~~~~~~~~~~~~

These registers sit in the core clock domain. The program reaches them with
32-bit loads and stores, the host through the clock-domain crossing. A narrower
store from the program writes nothing, and a narrower load returns the selected
bytes.

====== ===================== ====== ========================================================
Offset Name                  Access Contents
====== ===================== ====== ========================================================
0x4100 ``CORE_CTRL``         W      bit 0 ``START``, bit 1 ``HALT`` (host only, write 1)
0x4104 ``CORE_STATUS``       R      bit 0 running, bit 1 halted by ``EBREAK``, bit 2 halted
                                    by an illegal instruction, bit 3 halted by the host
0x4108 ``CORE_PC``           RW     ``pc`` in bits 12:3, other bits zero. The host writes it
                                    while halted.
0x410C ``COUNT_CTRL``        RW     bit 0 counters enabled, bit 1 clear both counters (write 1,
                                    reads 0, wins over a count in the same cycle)
0x4110 ``CYCLE_COUNT``       R      cycles counted while enabled
0x4114 ``SIMD_COUNT``        R      SIMD operations counted while enabled
0x4118 ``MASK0``             RW     bits 15:0 ``mask0``
0x411C ``MASK1``             RW     bits 15:0 ``mask1``
0x4120 ``PROG_IRQ``          RW     bit 0 program interrupt request (level)
0x4140 ``CORDIC_NUM``        W      dividend, unsigned 32 bits
0x4144 ``CORDIC_DEN``        W      divisor, unsigned 32 bits; the store starts a division
0x4148 ``CORDIC_SQRT``       W      radicand, unsigned 32 bits; the store starts a square root
0x414C ``CORDIC_RESULT``     R      bits 15:0 the partial result, bits 20:16 iterations done
0x4160 ``MIC_DMA_ADDR``      RW     data-memory byte address of the next microphone word,
                                    reads as ``0x2000 + 8w`` for word ``w``
0x4164 ``MIC_DMA_COUNT``     RW     bits 15:0, 64-bit words still to move; a store or host
                                    write starts the channel
0x4168 ``RCV_DMA_ADDR``      RW     data-memory byte address of the next receiver word,
                                    reads as ``0x2000 + 8w`` for word ``w``
0x416C ``RCV_DMA_COUNT``     RW     bits 15:0, 64-bit words still to move; a store or host
                                    write starts the channel
0x4170 ``MIC_LEVEL``         R      samples waiting in the microphone buffer, 0 to 512
0x4174 ``RCV_LEVEL``         R      samples waiting in the receiver buffer, 0 to 512
0x4178 ``STREAM_STATUS``     R/W1C  bit 0 ``MIC_OVERRUN``, bit 1 ``RCV_UNDERRUN`` (release 1.1;
                                    see the interface description)
0x417C ``STREAM_IRQ_ENABLE`` RW     bit 0 enables ``MIC_OVERRUN``, bit 1 ``RCV_UNDERRUN`` as a
                                    stream fault (release 1.3; see the interface description)
====== ===================== ====== ========================================================

Reserved bits read as zero. Write-only registers read as zero. Offsets not
listed read as zero and ignore writes.
``CORE_CTRL`` writes from the program are ignored.

``STREAM_STATUS`` records samples that the audio neighbours lose, because
neither the decimator nor the receiver driver can wait. Its two bits and the
receiver's first-sample flag are core-domain flops on ``core_clk``, cleared by
the internal core reset and by nothing else. At every rising edge at which the
internal core reset is released, each bit takes the value
``(bit and not clear) or event``, where ``clear`` is bit 0 or 1 of a 32-bit
store or host write to 0x4178 in that cycle, and ``event`` is:

- bit 0: ``mic_valid`` high and ``mic_ready`` low at that edge;
- bit 1: ``rcv_ready`` high and ``rcv_valid`` low at that edge, with the
  first-sample flag set.

The first-sample flag is set at the first rising edge at which ``rcv_valid``
is high after the internal core reset is released, and stays set until the
next core reset. A halt and ``START`` leave all three flops as they are. The
cycles around a core reset follow from the rule above and from the internal
reset's timing, which the interface description spells out.

Control of execution
--------------------

After reset the core is halted with ``pc`` at 0. The host loads the program,
writes ``CORE_PC`` if the program does not start at 0, and writes ``START``.
The core then fetches from ``pc`` until one of these events halts it:

- ``EBREAK``: the bundle that holds it completes, and ``pc`` points to the next
  bundle.
- An illegal instruction: the bundle does not execute, and ``pc`` points to it.
- ``HALT`` from the host: the bundle in decode does not issue, older bundles
  complete, and ``pc`` points to the first bundle that did not issue.

A halt clears the running bit and sets the bit of its cause. ``START`` clears
the cause bits and resumes from ``pc``. ``START`` while running and ``HALT``
while halted are ignored. A write with both bits set acts as ``START`` while
the core is halted and as ``HALT`` while it runs. ``CORE_PC`` writes while
running are ignored.

CORDIC unit
-----------

The CORDIC unit is a radix-2 shift-and-add unit in the linear form for division
and the digit-recurrence form for the square root. It produces one result bit
per iteration, most significant first, and runs 16 iterations.

A division starts with the store to ``CORDIC_DEN`` and uses the last value
stored to ``CORDIC_NUM`` before it, also one stored before a core reset. The
unit copies that value at the start. It is undefined after power-up. The
result is the unsigned Q0.16 quotient ``floor(N * 2^16 / D)``. When
``N >= D``, including ``D = 0``, the result is ``0xFFFF`` from the start, and
the iteration count still advances.

A square root starts with the store to ``CORDIC_SQRT`` and gives the 16-bit
``floor(sqrt(X))``.

After ``k`` iterations the result register holds the top ``k`` bits of the full
result with zeros below::

    division:     floor(N * 2^k / D) << (16 - k)
    square root:  floor(sqrt(X >> (32 - 2k))) << (16 - k)

The unit advances one iteration at the end of each cycle in which a bundle
other than the starting store leaves execute. It holds while the pipeline
stalls or bubbles. A load from ``CORDIC_RESULT`` reads the register in its own
execute cycle. A load in the bundle ``d`` bundles after the starting store
(counted in executed bundles) therefore sees ``min(d - 1, 16)`` iterations,
however many cycles the pipeline took, and it never stalls. A new start abandons the running operation.

Audio streams and DMA
---------------------

Each audio buffer holds 512 16-bit samples in a 256x32 single-port SRAM. Sample
``i`` lies in word ``i[8:1]``, in bits 15:0 when ``i[0]`` is 0 and in bits 31:16
when it is 1. Each buffer is a circular queue with a stream end and a DMA end,
and its level (``MIC_LEVEL``, ``RCV_LEVEL``) is the number of samples between
them.

The microphone port accepts a sample when ``mic_valid`` and ``mic_ready`` are
both high at a rising edge of ``core_clk``. ``mic_ready`` is low while the
buffer could not take another sample. The receiver port presents a sample on
``rcv_data`` with ``rcv_valid`` high and holds both until ``rcv_ready`` is high
at a rising edge. It then presents the next sample in the same way, without a
gap, if one is waiting. Every sample leaves exactly once and in order.

A DMA channel moves 64-bit words, four samples each, with sample ``4j`` in bits
15:0 of word ``j``. The program starts a channel by storing the data-memory byte
address to ``*_DMA_ADDR`` and the word count to ``*_DMA_COUNT``. The microphone
channel moves one word from the buffer to data memory once four samples are
waiting. The receiver channel moves one word from data memory to the buffer
once four places are free. After each word the address steps by 8, wrapping
from 0x3FF8 to 0x2000, and the count steps down. A store to ``*_DMA_ADDR`` or
``*_DMA_COUNT`` made while the channel moves a word, from the edge at which
the word starts on, is not stepped by that word: the word completes at its old
address, the next word goes to the stored address, and a stored count is the
number of words that follow. The channel is idle when the count reads zero,
and the program polls the count to wait for it. The address bits 2:0 and those
outside data memory are ignored.

At each buffer the stream has priority over the DMA. At each data bank the core
has priority, and the DMA takes free cycles within the bound described in the
interface description.

Pipeline
--------

========= ========================================= ================================= ========================================
Stage     Scalar slot                               SIMD slot                         Memories
========= ========================================= ================================= ========================================
F1        next-PC select                                                              instruction bank address and enables
F2                                                                                    instruction bank read, bank mux, bundle register
D         decode, register read, branch target      decode, three-port read, bypass
E         ALU, branch resolve, address generation   subword ALU, multiply stage 1     data bank address, enables and store data
M                                                   multiply stage 2, accumulate,     data bank read, bank mux, load register
                                                    results written
W         load alignment, scalar write-back         load write-back
========= ========================================= ================================= ========================================

A bundle issues when it moves from D to E. Results reach later bundles as
follows. The distance is counted in execute cycles, so a bubble that is
already between the producer and the consumer (after a taken branch or an
earlier stall) counts towards it:

======================================== ============= ===========================================
Producer                                 Distance 1    Distance 2 and more
======================================== ============= ===========================================
Scalar ALU, ``LUI``, ``AUIPC``, link,    bypass        bypass or register file
post-incremented base
Scalar load                              stall 2       distance 2: stall 1, 3 and more: no stall
Subword ALU                              bypass        bypass or register file
``VCMUL``, ``VMVA``                      stall 1       no stall
``VLD``                                  stall 2       distance 2: stall 1, 3 and more: no stall
``VMAC``, ``VMACZ``, ``VWACC`` (acc)     no stall      no stall
======================================== ============= ===========================================

Only the youngest older bundle that writes a register decides whether a bundle
stalls. A bundle whose destination is ``x0`` writes no register. A stalled
bundle waits in D, and a bubble goes to E. A ``VST`` reads its stored register
like any other operand. A taken branch or jump is resolved in E and costs two
bundles, which are discarded. ``VLD`` data and a SIMD result of the younger
bundle can write one register in the same cycle: the SIMD result wins, and
every bypass follows the same order.

The program counter, both register files and the accumulators change only at
the end of the stage named above, so a program that runs into no stall sees the
results of the table, and the reference model reproduces every cycle count.

A cycle in which a data bank is taken by the DMA or the host, because that
requester has waited 256 cycles, holds the whole pipeline for one cycle.

Performance counters
--------------------

``CYCLE_COUNT`` and ``SIMD_COUNT`` count while ``COUNT_CTRL`` bit 0 is 1.
The program sets and clears that bit with stores, which take effect at the end
of their execute cycle. ``CYCLE_COUNT`` adds one for every cycle in which the
bit is set. ``SIMD_COUNT`` adds one for every bundle with a SIMD operation
other than the NOP that leaves execute while the bit is set. With the enabling
store in bundle ``s`` and the disabling store in bundle ``t``, both counters
therefore cover bundles ``s + 1`` to ``t``, and the counters hold their values
afterwards. With no stall in that window and a SIMD operation in every bundle,
``SIMD_COUNT`` equals ``CYCLE_COUNT``. A load of either counter returns its
value before the load's own execute cycle.

Interrupts
----------

``irq`` is high while any bit of ``IRQ_STATUS`` is set whose bit in
``IRQ_ENABLE`` is set (see the interface description). The status bits record
the rising edges of three core-domain conditions: halted by ``EBREAK``, halted
by an illegal instruction, and ``PROG_IRQ`` bit 0. From release 1.3, bit 2 is
also set, as a level, while a ``STREAM_STATUS`` bit and its enable in
``STREAM_IRQ_ENABLE`` are both set, as described under `Changes made as an
ECO`_.

Clocks, modes and resets
------------------------

The block has two clocks, and they are asynchronous to each other in every
mode. Both are used on their rising edge only.

============== ============ ============== ============ ================== ================
Clock          Domain       Func period    Shift period Setup uncertainty  Hold uncertainty
============== ============ ============== ============ ================== ================
``core_clk``   core         8.70 ns        40 ns        0.26 ns            0.05 ns
``fabric_clk`` fabric       20 ns          40 ns        0.6 ns             0.05 ns
============== ============ ============== ============ ================== ================

``core_clk`` comes from a divider outside the block and is slowed in the field,
so the design must work at any period of 8.70 ns or longer. Nothing inside the
block divides either clock, and no logic depends on the ratio of the two
periods. Every signal that passes between the domains does so through the
crossing described below.

There are two modes:

=========== ============= =============== ============================================
Mode        ``scan_en``   ``test_mode``   Use
=========== ============= =============== ============================================
``func``    0             0               normal operation, and the timing of capture
``shift``   1             1               scan shift, both clocks driven by the tester
=========== ============= =============== ============================================

Scan capture runs with ``test_mode`` at 1 and ``scan_en`` at 0 on the functional
clocks and is timed in ``func``. While ``test_mode`` is 1, every clock gate is
open and the core reset synchronizer is bypassed, so the tester drives the
core-domain reset directly from ``core_rst_n``.

Core reset
~~~~~~~~~~

``core_rst_n`` passes a two-flop synchronizer on ``core_clk`` for both assertion
and release. The two flops have no asynchronous clear. Their output is the
internal core reset, which clears the core-domain flops asynchronously but
changes only just after a rising edge of ``core_clk``. It asserts at the second
rising edge after ``core_rst_n`` falls and releases at the second rising edge
after ``core_rst_n`` rises. A low pulse must last at least one ``core_clk``
period plus 1 ns with the clock running, which makes it span one rising edge
with the setup and hold of the first flop. A shorter pulse, or one while
``core_clk`` stops, may or may not reset the core domain. The crossing below
stays aligned in either case.

The core reset halts the core with ``pc`` at 0, makes every core register read
as zero (``MIC_DMA_ADDR`` and ``RCV_DMA_ADDR`` read 0x2000), stops both DMA channels, empties both audio buffers and drives
``mic_ready`` and ``rcv_valid`` low. Instruction and data memory keep their
contents, apart from the stores described in the interface description. The
register files have no reset, so their contents are undefined after power-up and
unchanged by a reset. The SRAM address, data and mask flops have no reset either,
so the memory inputs never change between clock edges. The memory enables are
reset. The fabric domain keeps running, and the bridge reports the core domain
as being in reset (see the interface description).

Fabric reset
~~~~~~~~~~~~

``fabric_rst_n`` is the bus reset (HRESETn). The system asserts it at any time
and releases it on a ``fabric_clk`` edge, as AMBA specifies, so the block uses
it without a synchronizer as the asynchronous reset of the fabric flops, and its
release is timed against ``fabric_clk``. An address phase in the first cycle
after the release is accepted. The bridge's holding registers (address, write
data, size, write flag and region), its request flop and its acknowledge
synchronizer are not reset, to keep the crossing aligned. The request falls
only when the acknowledge arrives or the core domain is in reset, so an access
that was pending at a bus reset completes its handshake, and the next one waits
for it. The request flop and the clock gate of the holding registers sample
one decision, which is formed only from flops that the bus reset does not
clear between edges (a copy of the crossing phase as of the last edge, and the
flag that marks the request as the data phase's own). Both therefore load at
the same edge or neither does, even when the bus reset falls inside the setup
window of that edge. An access that was due to be passed on in the cycle in
which the bus reset asserts is passed on at the next edge, once, with the
write data on ``hwdata`` at that edge. The fabric reset clears ``IRQ_STATUS`` and
``IRQ_ENABLE`` and returns the bus interface to idle. The program, the audio
streams and the DMA continue.

Clock-domain crossing
~~~~~~~~~~~~~~~~~~~~~

An AHB-Lite access to the core domain is captured in the bridge's holding
registers and passed to the core side by a four-phase handshake. The request
level ``bridge_request`` and the acknowledge level ``agent_ack`` each pass a
two-flop synchronizer. The address and data are qualified by the handshake and
are stable while the request is high. The core side performs the access, holds
the response (32 bits of read data and an error bit) in core-domain registers
that have no reset, and keeps it stable from before the acknowledge rises until
the next access, through a core reset too. The bridge may still take a
response whose acknowledge crossed just before a core reset, and it then gets
the response as the core side formed it.

The handshake stays aligned through a reset of either side alone because of
these rules:

- After its own reset, each side acts on the other side's handshake signal only
  once it has seen that signal low.
- The bridge raises a request only while the synchronized acknowledge is low,
  and while the core side's busy level, which passes a two-flop synchronizer
  of its own, is low too. The core side holds that level high from the first
  cycle in which it sees a request until it has seen the request low and is
  idle again.
- The core side ignores a request that is already high when its reset ends.
  Its request synchronizer has no reset, so such a request reads high from the
  first cycle after the release, and the core side waits until it has been
  seen low.
- A core-domain flop that is 0 in reset and 1 from the first ``core_clk`` edge
  after the internal reset releases is passed to the fabric domain as the
  core-alive flag. Its synchronizer is cleared asynchronously by ``core_rst_n``
  itself, so the fabric side sees even the shortest core reset. That clear
  comes between ``fabric_clk`` edges, so two flops that it does not clear
  follow the synchronizer, and only their output reaches the bridge logic. The
  flag therefore falls at the second ``fabric_clk`` edge after ``core_rst_n``
  falls.
- The bridge ends a pending access with ERROR and lowers its request when the
  flag falls. The acknowledge and the flag are the only things that lower the
  request.
- The core side acknowledges only a request that is still high. One that the
  bridge has withdrawn may already have been performed, but it gets no
  acknowledge.

A ``core_rst_n`` pulse that the core domain does not see still lowers the flag
for a cycle or two, and the core side may go on working on the access that the
bridge has ended. The busy level keeps the next request down until the core
side has seen the withdrawal, so no late acknowledge can meet a new request,
however slow ``core_clk`` runs.
Each rising edge of the three interrupt conditions of the core domain (halted by
``EBREAK``, halted by an illegal instruction, ``PROG_IRQ`` bit 0) steps a
two-bit Gray count of its own, and each count bit passes a two-flop
synchronizer into the fabric domain. The fabric side sets the status bit at any
change of the count while the core-alive flag is high. One bit changes for each
edge, and the edges of one condition are at least two ``core_clk`` cycles
apart, so fewer than four fall between two ``fabric_clk`` edges and no edge is
lost, however briefly the condition is high or low. A core reset clears the
counts. That change reaches the fabric side no earlier than the fall of the
core-alive flag, which masks it, so a core reset sets no status bit. From
release 1.3 the stream request passes a synchronizer of its own, which has no
reset either.

Timing budgets
--------------

The block is one level, so sign-off timing is flat timing of the routed block.
Setup is checked at the slow corner (1.08 V, 125 C) and hold at the slow and fast
corners, with 5% on-chip variation and the uncertainties above. The budgets
below are derived from the PDK's views. Figures that depend on placement come
from the placement, clock-tree and routing runs and are not given here.

SRAM read path
~~~~~~~~~~~~~~

The Liberty views of the two macros give these values, read at a clock
transition of 0.107 ns, a data transition of 0.107 ns and, for the output, a load
of 10 fF. The worse of rise and fall is quoted.

================================= ==================== ==================== ==================== ====================
Figure                            512x64 slow          512x64 fast          256x32 slow          256x32 fast
================================= ==================== ==================== ==================== ====================
Clock to ``A_DOUT`` at 10 fF      6.48 ns              2.37 ns              5.19 ns              1.90 ns
Clock to ``A_DOUT`` at 34 fF      6.53 ns              2.39 ns              5.25 ns              1.92 ns
Setup ``A_MEN``, ``A_WEN``        0.45 ns              0.21 ns              0.45 ns              0.21 ns
Setup ``A_ADDR``                  -0.60 ns             -0.18 ns             -0.60 ns             -0.18 ns
Setup ``A_DIN``, ``A_BM``         -0.77 ns             -0.22 ns             -0.68 ns             -0.19 ns
Hold ``A_ADDR``                   0.85 ns              0.34 ns              0.85 ns              0.34 ns
Hold ``A_DIN``, ``A_BM``          0.99 ns              0.37 ns              0.85 ns              0.32 ns
Hold ``A_MEN``, ``A_WEN``         0.38 ns              0.18 ns              0.38 ns              0.18 ns
================================= ==================== ==================== ==================== ====================

The hold figures grow as the clock transition slows and the data transition
sharpens. At a data transition of 0.029 ns the data and mask hold of the 512x64
macro is 1.06 ns at the slow corner, and the largest value of its table (clock
0.60 ns, data 0.008 ns) is 1.22 ns. A negative setup means that the macro
samples the pin after its clock edge.

A read of a 512x64 bank starts at the macro clock edge and ends at the capture
flop (bundle register or load register) one period later. With the 5% late
derate the clock-to-output becomes 6.81 ns. The setup uncertainty of 0.26 ns
leaves 8.70 - 0.26 - 6.81 = 1.63 ns for the bank mux, its wires and the setup
of the capture flop. A load of 34 fF instead of 10 fF at the output pins costs a
further 0.05 ns. The bank mux and the capture flops must therefore sit in the
channel within about 100 um of both banks' output pins. The 256x32 buffers
leave 8.70 - 0.26 - 5.45 = 2.99 ns. Their output pins may carry only 64 fF, so
each buffer's read data is captured in a register of 32 flops, fixed in the
audio channel in front of the pins, and the receiver's prefetch queue and the
DMA take the word from that register one cycle later.

Early macro clock
~~~~~~~~~~~~~~~~~

The six macros are clocked about 0.7 ns ahead of the flops, from a branch of the
``core_clk`` tree of their own. This has three effects:

- The read margin grows by the same amount, to 2.33 ns for the 512x64 banks and
  3.69 ns for the audio buffers.
- The macro inputs lose 0.7 ns of setup. The enables still have
  8.70 - 0.7 - 0.26 - 0.45 = 7.29 ns for the launching flop, the logic and the
  wire, and the address and data pins have more.
- The input hold gains 0.7 ns. A scan flop (``sg13g2_sdfrbpq_1``) launches at
  the slow corner in 0.32 ns at 1 fF and 0.44 ns at 23 fF (clock transition
  0.10 ns). With a balanced clock, every data and mask pin of a 512x64 macro
  would miss hold by 0.6 to 0.7 ns. With the early branch, the slow-corner hold
  slack at those pins lies between about -0.05 ns and +0.07 ns before derating,
  the address pins keep about 0.2 ns and the 256x32 data pins about 0.15 ns. At
  the fast corner every macro input keeps about 0.4 ns.

Because the slack at the 512x64 data and mask pins is this small, the clock-tree
run reports the macro clock arrival against the flops, and the sign-off timing
reports the hold slack at every macro pin at both corners. Whatever hold repair
remains at those pins is added by the router and is small against the 0.6 ns
that a balanced clock would need.

Core paths
~~~~~~~~~~

Every other path in the core domain has 8.70 - 0.26 = 8.44 ns between launch and
capture, or about 8.0 ns of delay before the 5% derate, including the launching
flop and the capture setup. The multiply array splits each multiply across E
and M with the products in carry-save form, so the accumulate loop holds one
carry-save compression, one 32-bit carry-propagate add and the saturation.

Ports
~~~~~

The outside part of each port budget, the driving cell and the load are given in
the interface description. Both parts count from the mean arrival of the clock
at the block's registers, so the clock insertion delay is charged to neither
side, and the registers on port paths are kept close to that mean. The inside
part is the period less the outside budget and the setup uncertainty.

==================================== =========== ================= ================ ==============
Interface                            Period      Outside budget    Uncertainty      Inside
==================================== =========== ================= ================ ==============
Audio streams (``mic_*``, ``rcv_*``) 8.70 ns     3.5 ns            0.26 ns          4.94 ns
AHB-Lite and ``irq``                 20 ns       10 ns             0.6 ns           9.4 ns
Scan chains 0 to 6 (``shift``)       40 ns       10 ns             0.26 ns          29.74 ns
Scan chain 7 (``shift``)             40 ns       10 ns             0.6 ns           29.4 ns
==================================== =========== ================= ================ ==============

Every output is driven by a flop next to its pin, and every input is captured by
a flop next to its pin. The minimum input and output delays are zero, so each
input path must be longer than the hold time of its capture flop, the hold
uncertainty and that flop's clock offset from the mean. The router's hold repair
adds delay on the input side where it is short.

Two inputs must act in the cycle in which they arrive, because the protocols
require it:

- ``rcv_ready`` enables the ``rcv_valid`` and ``rcv_data`` registers directly
  (they load when ``rcv_valid`` is low or ``rcv_ready`` is high).
- ``hsel``, ``htrans[1]`` and ``hready`` form the next value of ``hreadyout``,
  which is low for one cycle after every selected non-idle address phase.

Each of these paths is one or two gates beside the pin and its register, well
inside the budget of its interface.

Crossings
~~~~~~~~~

Every path from a register of one clock domain to a register of the other is
bounded by a maximum delay of 8.70 ns, counted on the data path alone, and has no
hold check. This covers the holding registers of the bridge, the request, the
acknowledge, the busy level, the response registers, the core-alive flag and
the interrupt sources. The bound keeps each qualified bus stable at its
destination before the synchronized request or acknowledge that qualifies it
arrives. ``core_rst_n``
has the same bound, without a hold check, into the first flop of the core reset
synchronizer, the asynchronous clear of the core-alive synchronizer and, in test
mode, the clears of the core flops. No clock launches it, and the core-alive
synchronizer releases while the flag is still 0, so the flops that it clears do
not change at its release. ``fabric_rst_n`` is timed like the AHB-Lite inputs,
and its release is checked for recovery and removal against ``fabric_clk``.

Area and outline
----------------

Starting utilization is the standard-cell area of the scan-inserted netlist at
the floorplan, without taps and fill, divided by the placeable area, which is the
core less the macro footprints and their keep-out halos. The outline is a
rectangle 1.4 times as tall as it is wide.

========================================== ===========================================
Item                                       Value
========================================== ===========================================
512x64 macro (LEF size)                    784.48 x 191.34 um, 150,102 um2, four placed
256x32 macro (LEF size)                    416.64 x 118.78 um, 49,489 um2, two placed
Six macro footprints                       699,387 um2
Keep-out halo around every macro           15 um
Halo area, counted in full                 154,600 um2
Standard-cell area, estimated              560,000 um2
Starting utilization                       56%
Placeable area                             1.00 mm2
Core area                                  about 1.85 mm2
Core outline                               about 1,150 um wide and 1,610 um tall
Growth by clock tree and timing repair     15 to 20% of cell area, ending near 66%
========================================== ===========================================

The halos are counted in full here. Where a stack stands at the core edge, part
of its halo lies outside the core (about 29,000 um2 in the floorplan below),
which lowers the starting utilization of this outline to about 55% by the
definition above. The outline is recomputed from the first scan-inserted
netlist, with its measured standard-cell area and the halos as placed, and is
then frozen. The figures in the table above are the plan's estimates.

The RTL was frozen at commit ``5257a62``, with ``NUM_SIMD_REGS`` at 12. Later RTL
changes need a reason from a report, a review or a failing test. The floorplan
script computes the outline from the scan-inserted netlist by the definition
above, with the halos as placed. At the freeze it gave a core of 1081.44 x
1515.78 um for 454,569 um2 of cells (55.84%). Three RTL changes followed, the
retimed core-alive flag with the unreset request synchronizer (design review
DR-17), the capture registers of the audio buffers (DR-20) and the core side's
busy level (DR-19), and the audio stack moved 30 um off the west edge to open
its corridor. The outline was derived again from that netlist and floorplan,
and this outline is frozen. Its die area is a limit of the specification (at
most 1,689,200 um2), so a later netlist that needs a larger outline fails
sign-off.

========================================== ===========================================
Item                                       Value
========================================== ===========================================
Standard-cell area, scan-inserted          458,170 um2
Placeable area (core less macros, halos)   819,571 um2
Starting utilization                       55.90%
Core                                       1085.28 x 1519.56 um, 1.6491 mm2
Die                                        1100.64 x 1534.68 um, 1.6891 mm2
Height over width                          1.400
========================================== ===========================================

The core is smaller than the plan's estimate because the measured cell area is
458,000 um2, not 560,000 um2, and because the halos of the stacks at the core
edges lie partly outside the core.

Floorplan
---------

No two 512x64 macros fit side by side in the core width, so each pair of banks is
stacked face to face. The macro pins all lie on one long edge, on Metal2 and
Metal3. The upper bank of a stack is placed R0 with its pins facing down and the
lower bank MX with its pins facing up, across a channel. Bit i of both banks
then lies at the same x, and the bank mux, the capture registers and the address
drivers are placed in the channel beside the pins. The macros block Metal1 to
Metal4, and Metal5 runs east to west, so signals leave a channel only through
its ends.

==================================== =============================== ===================================================
Region                               Place                           Contents
==================================== =============================== ===================================================
Instruction stack                    centered on the north edge      ``u_imem_bank0`` and ``u_imem_bank1``, with fetch
                                                                     and next-PC logic in the channel
Data stack                           centered on the south edge      ``u_dmem_bank0`` and ``u_dmem_bank1``, with the
                                                                     load register, store data and address drivers in
                                                                     the channel
Strips beside the instruction stack  east and west of the stack      decode and the scalar slot
Strips beside the data stack         east and west of the stack      the CORDIC unit, the DMA engine and load alignment
Band                                 between the stacks              the rest of the logic, as below
Audio stack                          west side of the band, 30 um    ``u_mic_buffer`` and ``u_rcv_buffer``, with the
                                     from the west edge              read data capture registers in the two channel
                                                                     rows nearest to each buffer; in 1.4.2 and 1.5.2
                                                                     the 18 registers that drive ``rcv_data``,
                                                                     ``rcv_valid`` and ``mic_ready`` in six columns
                                                                     of the three rows between, from 17.76 um from
                                                                     the west edge, nearest their pins first
Slice column                         in the band, from x = 470 um    SIMD register file, bypass and accumulator slices
Datapath                             east of the slice column        subword ALU beside the slices, multiply array east
Bus side                             east edge, in the band          AHB-Lite bridge and control registers
==================================== =============================== ===================================================

The sizes follow from the outline and the macros:

========================================== ===========================================
Item                                       Value
========================================== ===========================================
Channel between 512x64 banks               60 um, of which 30 um (seven rows) lie outside
                                           the halos
Channel between the audio buffers          60 um, of which 30 um (seven rows) lie outside
                                           the halos, aligned to the rows
Height of each 512x64 stack                442.68 um
Band height                                about 695 um
Strip width beside each 512x64 stack       about 168 um
Corridor west of the audio stack           30 um, of which 15 um lie outside the halo
East end of the audio stack with its halo  461.64 um from the west edge
Row height                                 3.78 um
Slice height (two rows)                    7.56 um
Slice column height (64 slices)            483.84 um
Scripted row of one slice                  268.8 um at 12 entries, 403.2 um at 20
Slot tolerance in the routed database      5 um
Soft blockage at each channel mouth        the first 20 um inside the channel
Starting density of each region            65% or less
========================================== ===========================================

The register file, bypass and accumulator flops are placed by script in 64
slices. Bit i of every such register lies in slice i, and the slices are in bit
order from bit 0 at the south. Each slice holds its scripted flops in its lower
row, one scan flop (16.8 um wide in the PDK) for each of the ``NUM_SIMD_REGS``
entries, the three bypass registers and one accumulator bit. The scripted
registers are ``u_regfile.gen_entry[k].entry_q``, ``alu_result_em_q``, ``result_mw_q``,
``load_copy_w_q``, ``u_multiply.acc0_q`` and ``u_multiply.acc1_q`` inside the
SIMD slot. The placer puts the read muxes and the rest of the logic around
them, and every scripted flop must lie within the slot tolerance of its slot in
the routed database. The M-stage load register stays in the data channel and is
not scripted. Its W-stage copy in the slices is the load bypass register.

The slice column starts east of the audio stack and its halo, so it does not
overlap the buffers at any entry count. The corridor between the audio stack
and the west edge carries the wires between the audio channel and the logic
south and north of the stack. Without it, every such wire left the channel at
its east mouth and went round the buffer, up to 1.4 mm for cells 300 um away. The soft blockages keep the standard
cells from crowding the channel mouths, which every signal of a channel must
pass. Region densities are checked at the first placement.

Pins are placed on the edges given in the port table of the interface
description: the core clock, core reset and audio streams on the west edge, the
fabric clock, fabric reset, AHB-Lite port and ``irq`` on the east edge, and the
test ports on the south edge beside the data stack.

Spare cells
-----------

Releases 1.0 and 1.1 have no spare cells, so every fix after tape-out changes
the whole mask set. From release 1.2 on, groups of spare cells stand in the
routed layout, so that a later functional fix can be made in Metal1 to Metal5
and the vias alone. The groups are added to the routed 1.1 database, with every
1.1 cell in its place.

The mix of a group follows what the ECOs so far needed and the fixes most often
made after tape-out. Release 1.1 took 26 two- to four-input gates of the AND,
OR, NAND, NOR and AND-OR kinds, three scan flops and four buffers. The usual
fixes are an added or inverted term in a decode, a gated enable, a few new
register bits with a two-flop synchronizer on the fabric side, and a buffer on
a long wire. A group therefore holds the design's own gate families in their
two-times drive (four times for the inverter), which drive a few hundred um,
and up to three of the design's scan flops with asynchronous reset:

=========== ============= ===== ==============================================
Kind        Cell          Count Use
=========== ============= ===== ==============================================
``inv``     inv_4         2     an inverted term, a strong inverter
``buf``     buf_4, buf_8  2     a buffer on a long wire
``nand2``   nand2_2       3     a decode term
``nor2``    nor2_2        3     a decode term
``and2``    and2_2        2     a decode term, a gated enable
``or2``     or2_2         2     a decode term
``and3``    and3_2        1     a three-input term
``nor3``    nor3_2        1     a three-input term
``a21oi``   a21oi_2       2     an enable or a set term into a register
``a21o``    a21o_2        1     an enable or a set term into a register
``xor2``    xor2_1        1     an inverted or compared bit
``mux2``    mux2_2        1     a select or a load enable
``flop``    sdfrbpq_2     0-3   new register bits, a two-flop synchronizer
=========== ============= ===== ==============================================

All cells are from the ``sg13g2`` library. A full group has 21 spare gates.
A spare flop's clock must come from a free-running leaf with room for one more
sink, and most registers of the core sit behind clock gates, so such leaves are
few (73 of the 90 free-running leaves of 1.1, with 242 free sinks in all) and
unevenly spread. Each flop is therefore placed beside the nearest free-running
leaf of its group's clock that has room, at most 120 um from the group's point,
and a group whose region has no such leaf within 100 um has no flops. The
group table gives the count of each group, 24 flops in all.

The two 512x64 channels and the audio channel each get a group of their own,
because a cell in a channel reaches anything outside only through the
channel's mouths. Those groups are smaller, since the channels hold little free
room after 1.1 (``channel`` mix: nine gates, the full mix less the three-input,
AND-OR, XOR and MUX kinds and one of each pair, with one ``a21oi``). Neither has
a flop. The data channel has no free span of 17.3 um, the width of a scan flop,
within 250 um of its middle, and the instruction channel has no free-running
leaf with room within 150 um. The audio channel is full to its ends, and its
only free sites clear of the mouth blockages are two spans of 7.6 and 4.7 um at
its east end, which take a ``nand2_1``, a ``nor2_2`` and an ``inv_2`` with their
ties (``audio`` mix).

Every spare input is tied low by an ``sg13g2_tielo`` of its own group. Each
flop has a tie of its own, placed at the free site nearest its scan input, and
the gates, widest first, are taken in pairs, each pair sharing a tie placed
between its two gates. No tie drives more than 8 inputs. A spare flop thus has its data, scan
input, scan enable and reset inputs low, so it is held in reset and its output
is known. Spare outputs are left unconnected. Each spare flop's clock pin is a
new sink on a leaf of the free-running tree of its region (``fabric_clk`` for
the group beside the bridge, ``core_clk`` elsewhere), on the nearest leaf that
still has room under the fanout limit of 8, as placed above. A tied clock pin would be an
unclocked register, which the timing checks rightly fail. There is no spare
clock gate. Spare cells are named by group and kind, ``spare_gNN_KIND_I``
(``spare_g07_nand2_1``), and their ties ``spare_gNN_tielo_I``, so that a later
change finds them by name.

The groups are planned so that every logic cell has a group within a short wire.
The reach is measured as a wire must run. The SRAMs block Metal1 to Metal4, so
the distance is the shortest rectilinear path around the macro footprints, and a
cell in a channel reaches a group only through the channel's mouths. A next-PC
cell at the middle of the instruction channel, for example, is 236 um from a
point south of the lower bank in a straight line, but about 1,050 um by wire.
With the groups below, the largest reach at the planned points is 300 um, and
that is the limit. The spare stage places the gates and ties of each group at
the free sites nearest its planned point, within 70 um of it in each direction,
clear of the slice column, the mouth blockages and the cells on port nets (5 um
around each).

===== ============= ======= ===================================================== ============== =====
Group Planned point Mix     Region                                                Clock          Flops
===== ============= ======= ===================================================== ============== =====
g01   75, 230       full    strip west of the data stack                          ``core_clk``   3
g02   550, 228      channel data channel, middle                                  ``core_clk``   0
g03   1025, 230     full    strip east of the data stack                          ``core_clk``   0
g04   30, 590       full    control and status registers at the west audio ports  ``core_clk``   3
g05   300, 520      full    band, south-west                                      ``core_clk``   3
g06   600, 490      full    band, south of the slice column                       ``core_clk``   1
g07   900, 520      full    band, south-east                                      ``core_clk``   0
g08   430, 767      audio   audio channel, east end                               ``core_clk``   0
g09   760, 760      full    read multiplexers, east of the slice column           ``core_clk``   3
g10   1045, 800     full    bridge and fabric registers at the east edge          ``fabric_clk`` 2
g11   80, 990       full    band, north-west                                      ``core_clk``   0
g12   420, 1020     full    band, north, west of the slice column                 ``core_clk``   3
g13   830, 1030     full    band, north-east                                      ``core_clk``   3
g14   75, 1300      full    strip west of the instruction stack                   ``core_clk``   3
g15   550, 1305     channel instruction channel, middle                           ``core_clk``   0
g16   1025, 1300    full    strip east of the instruction stack                   ``core_clk``   0
===== ============= ======= ===================================================== ============== =====

Points are in um from the die's lower left corner. The plan is kept in
``flow/spare_plan.txt``, which the spare stage and the spare check both read.

========================================== ===========================================
Item                                       Value
========================================== ===========================================
Groups                                     16 (13 full, two channel, one audio)
Spare cells                                318 (294 gates, 24 flops)
Tie cells                                  179
Cells added                                497, 1.4% of the 35,290 placed cells
Area added                                 6,688 um2, 1.3% of the cell area
Utilization of the placeable area          64.0% in 1.1, 64.8% with the spares
Largest reach, planned points              300 um
========================================== ===========================================

The outline is frozen, so the utilization is given and kept.

A later metal-only change uses a spare by cutting its inputs from their tie,
routing its pins to the logic and leaving the base layers alone. Its sign-off
configuration then keeps ``base_layers``, ``pins``, ``outline`` and
``placement`` under ``[frozen]``, against the routed database of the release
it changes, and adds nothing. A spare flop that becomes a register takes a
reset from the logic in place of its tie, or none where it is a synchronizer
stage. From release 1.3 it also joins a scan chain by a stitch in the metal
layers, as described under `Changes made as an ECO`_, so it is tested by scan
like every other register.

In release 1.4 the spare cells are designed in by the flow rather than added to
a routed layout. The scan stitch stage adds the groups of the spare plan after
the first global placement, at their planned points, and fixes them there, so
that the timing-driven placement builds the design around them. Gates keep
every input on their group's ties, as in 1.2. Each spare flop is clocked from
its group's clock tree with no clock gate in its path and is on a scan chain of
that clock from the start: its scan input comes from the previous flop of the
chain or from ``scan_in``, its output drives only the next flop's scan input or
a ``scan_out`` port, and its scan enable is on the ``scan_en`` tree. Its reset
is its domain's reset (the core's internal reset for ``core_clk`` flops,
``fabric_rst_n`` for ``fabric_clk`` flops), and only its data input stays tied.
A later metal-only change on 1.4 therefore needs no new clock, scan or reset
wiring. The spare check in its 1.4 mode requires all of this on the layout and
its netlist, beside the mix, ties, places and reach of 1.2. The tree builder
picks each spare flop's leaf, so the check bounds only a flop's distance from
its group's point (120 um), and sign-off's clock checks judge its clock wire.
The floorplan check counts every spare flop as a logic flop, so a spare flop
off its chain fails the chain coverage.

Power grid
----------

The grid has three parts, all built by the power-grid script of the flow:

=================== ========== ============ ========== ==============================================
Part                Layer      Width        Pitch      Joined to
=================== ========== ============ ========== ==============================================
Rails               Metal1     0.44 um      3.78 um    each row's cells; ``VDD`` and ``VSS`` alternate
Core stripes        TopMetal1  4.0 um       100.8 um   every rail they cross, by a stack of Via1 to
                                            per net    Via4 (10 cuts each) and TopVia1 (4 cuts)
Macro stripes       Metal5     2.0 um       24 um      the SRAM's Metal4 supply pins below and the
                                            per net    TopMetal1 stripes above, over the SRAMs only
=================== ========== ============ ========== ==============================================

The TopMetal1 stripes run north to south across the whole block, a ``VDD``
and a ``VSS`` stripe in every 100.8 um, and they are the block's supply pins.
The Metal5 stripes run east to west over each SRAM and its halo and cross the
macro's Metal4 supply stripes (2.81 um wide, north to south over the macro's
full height). ``VDDARRAY!`` is joined to ``VDD!``. Outside the SRAMs there is no
Metal5 or Metal2 to Metal4 supply wiring, so those layers are left to the
signals apart from the via stacks at the rail crossings. TopMetal2 is not used
and is left to the chip.

The static IR drop must stay within 3% of the supply on each rail, 36 mV at
1.2 V. The sources of the IR analysis are the points where the chip's TopMetal2
straps cross the block's TopMetal1 stripes, at the strap pitch that the
integration notes assume, and not the whole TopMetal1 stripes.

The sizes follow from the block's current. The workload draws 26.8 mW at 1.2 V
(run r07), 22 mA, of which the SRAMs take 12 mW (10 mA) and the standard cells
15 mW (12 mA). Spread over the 0.82 mm2 of placeable area, the cells draw about
15 mA per mm2, and a rail, which feeds one row height of cells, carries
j = 0.057 uA per um. The drops below take the average density ten times over,
since clock buffers and the SIMD slices are denser than the average.

- A rail is fed from both ends by the stacks of the two nearest stripes of its
  net, 100.8 um apart. With Metal1 at 0.135 ohm per square, the 0.44 um rail has
  0.31 ohm per um, and its drop at mid-span is j r L^2 / 8, 0.22 mV at ten
  times the average. The same rail at 3% would allow a span of 1.3 mm, so the
  stripe pitch is not set by the rails.
- Each stack carries the current of one span, 5.8 uA on average and 58 uA at ten
  times that. Its resistance is about 9 ohm (four cut layers of 10 cuts at
  20 ohm and one of 4 cuts at 4 ohm), so it drops 0.5 mV. At 0.4 mA per cut on
  Via1 to Via4, a stack can carry 4 mA, 70 times its load.
- A TopMetal1 stripe feeds a band 100.8 um wide, 15 uA per um of stripe at
  ten times the average. At 0.021 ohm per square the 4 um stripe has 5.3 mohm
  per um, so between two strap crossings 100 um apart it drops 0.1 mV, and
  1.6 mV at a 400 um strap pitch. At 15 mA per um of width, the stripe can
  carry 60 mA, more than the whole block draws.
- The largest SRAM draws 4.5 mA (5.4 mW in the workload) through about nine
  ``VDD`` Metal5 stripes over its 784 um width. With Metal5 at 0.103 ohm per
  square the 2 um stripe has 0.05 ohm per um, and between TopMetal1 stripes
  100.8 um apart it drops 0.04 mV.

The estimate is about 0.9 mV at the 100 um strap pitch, under 0.1% of the
supply, so the grid is over thirty times inside the limit, and the drop comes
mostly from the via stacks and the rails. The pitch of the TopMetal1 stripes is set so that every region between
the macros has stripes of both nets and that the stacks, which block Metal2 to
Metal5 at each crossing, take a small share of those layers. Their width is the
width of four TopVia1 cuts with enclosure. The IR-drop run of the routed block
gives the figure that is judged (run r07: 0.070% on ``VDD``, 0.066% on ``VSS``).

Clock tree, scan and test
-------------------------

Each clock is one tree from its port. The six macros take their clock from an
early branch of the ``core_clk`` tree, as derived under the timing budgets.
Registers with a common enable share an ``sg13g2_slgcp_1`` clock gate, and every
SIMD register file entry has its own. Groups of fewer than eight flops are not
gated. The test enable of every clock gate is driven by ``scan_en`` or
``test_mode``. The fanout limit of 8 applies to the tree.

Every flop is a scan flop on a chain. The one exception is an unused spare
flop (a cell named ``spare_*``) whose scan input and scan enable are on tie
nets, as described under spare cells. The floorplan check leaves exactly those
out of its chain and scan-enable counts, and prints how many it left out. A
spare flop that a later change uses is stitched into a chain and counted as a
logic flop (release 1.3, under `Changes made as an ECO`_). Each chain
holds the flops of one clock, so no lockup latch is needed. The chains are stitched by location after the first global
placement and are balanced within each clock.

========= ============== ===============================================
Chain     Clock          Contents
========= ============== ===============================================
0 to 6    ``core_clk``   the core-domain flops, lengths within one flop
7         ``fabric_clk`` the fabric-domain flops
========= ============== ===============================================

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. No chain ends on the first
stage of a synchronizer, so that stage drives only its second stage and the next
scan input, and never a port.

From release 1.4, each chain starts on the flop nearest its ``scan_in`` pin and
ends on the flop nearest its ``scan_out`` pin, taken at the stitch, so that the
port paths are short and the timing models' port arcs rest on a short wire
(design review, PV-9). The core scan pins stand on the south edge at x = 11 to
77 um, beside the region west of the data stack, which is 143 um wide and
reaches 214 um up to the end of the lower data bank's placement blockage. A flop
anywhere in that region lies within 132 + 214 = 346 um of every core scan pin,
so a core chain's first and last flop must each lie within 350 um of its pin.
The ``fabric_clk`` flops stand north of the data stack, whose blockage ends
465 um up, and chain 7's pins stand south of it at x = 958 um, so chain 7 is
given the same 350 um above that edge: its ends must lie within 815 um of its
pins. The floorplan check measures each distance from the flop's centre to its
pin. ``scan_en`` reaches every scan flop through a
buffer tree of its own. ``scan_en`` and ``test_mode`` are static in each mode,
so they are set as constants in the timing of both modes and their tree is held
to the slew, capacitance and fanout limits alone. ``scan_in`` and ``scan_out``
are timed in ``shift`` against the clock of their chain, with the budgets given
under the timing budgets.

Verification
------------

A Python reference model executes bundles with the same architectural state as
the RTL, and an assembler builds the test programs. Both come before the RTL,
and the model reproduces every cycle count given in this specification. Test
programs, their data and the expected results are kept as cases in
``tests/cases``.

The self-checking top-level testbench is written from this specification and
the interface description, not from the RTL. It loads
programs over AHB-Lite, streams microphone samples, takes receiver samples, and
checks memories and registers, read back over AHB-Lite, against the model's
results. It is selected with ``+test=NAME``:

=================== ============================================================================
Run                 Contents
=================== ============================================================================
``workload``        audio blocks through the filter bank and noise reduction, with the
                    throughput figure
``directed``        one case for each instruction and rule of this specification
``random``          random bundles checked against the model
``ahb``             every region, size and response of the AHB-Lite port, back-to-back
                    transfers and transfers after idle cycles
``core_reset``      core resets during traffic, at several phases and at a divided core clock,
                    and test mode with ``scan_en`` low, in which every clock gate is open
``fabric_reset``    fabric resets during traffic, and transfers in the first cycle after release
``streams``         random ``mic_valid`` and ``rcv_ready`` patterns, back-pressure on both
                    streams
``arbitration``     a bank held busy while the DMA and the host wait, and the 256-cycle bound,
                    with a counter-enable store and a halt swept across the forced cycle
``hazards``         every distance of the bypass and stall table, and two writes to one
                    register in one cycle
=================== ============================================================================

In its steady window the workload carries a SIMD operation in every bundle and a
64-bit load or store in every other one. The program enables the performance
counters in the first bundle of the window and disables them in its last. The
testbench reads the held counters over AHB-Lite afterwards and prints
``FIGURE simd_ops_per_cycle``, which is ``SIMD_COUNT`` divided by
``CYCLE_COUNT``. It must be at least 1.0, which needs a window with no stall.
The same testbench runs on the RTL and on the netlists, and the workload run
gives the switching activity for the power analysis.

The top-level testbench sees only the ports. A second, directed testbench
(``make check-crossing``) watches the crossing from inside the core. It checks
that the core-alive flag read by the bridge changes only at a ``fabric_clk``
edge, that the holding registers never change while the request is high, and
that the core side never starts an access for a request raised before its last
reset. Its tests reset the core between ``fabric_clk`` edges during a pending
write, pulse a one-period core reset while a request is high, reset the bus
during a pending access with ``core_clk`` at 10 MHz, reset the core just after
it has performed a write, write while the core is in reset, and pulse
``core_rst_n`` for 2 ns, too short for the core domain, during a pending write
at a 400 ns core clock, followed at once by another write.

Changes made as an ECO
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 (``STREAM_STATUS`` and the ``ID`` revision) is a functional ECO on
the routed database of release 1.0. The RTL, testbench, model, cases and flow
scripts of 1.0 stay as they are, so that make still rebuilds the 1.0 database,
its views and its whole run. Every RTL, model and test change is a patch in
``eco/``, which ``make eco-source`` applies in name order to a copy in
``build/eco/src``. The ECO itself is a script on the 1.0 database
(``make eco-layout``), and it has a sign-off configuration of its own with the
same limits, a frozen table against the 1.0 layout and its own goals.

The checks of 1.1 are written from the interface description and added to
existing runs, so the testbench keeps its twelve runs. ``streams`` runs a
program that loads ``STREAM_STATUS`` in known cycles while the testbench
drives ``mic_valid`` and ``rcv_ready`` at chosen edges, and so checks that each
bit is set at its own edge, that a clear at the event's edge leaves it set and
a clear one edge later clears it. ``core_reset`` and ``fabric_reset`` check the
register across each reset and in the first access after it, and every run
reads ``ID``. A few new lines among the whole RTL seldom receive a mutant, so
the ECO's configuration also plants six faults in the patched RTL (a clear that
wins, an underrun before the first sample, a fabric reset that clears the
register, an overrun set one edge late, a host write that is ignored, and
``ID`` left at its 1.0 value), and the testbench must fail on each.

Release 1.2 adds the spare cells described under the floorplan to the routed
database of release 1.1, before its fill, and changes no function: the RTL is
that of 1.1 and ``ID`` stays 0x48420101. The spare stage (``make
spare-layout``) adds the cells with every 1.1 cell locked, legalizes the new
cells alone, ties and clocks them, and routes the new nets. It first routes the
ties on Metal1 and Metal2 with every other wire held as it is, then routes the
opened clock leaves and mends what the first pass left, with the router free to
move neighbouring wires. Its sign-off configuration has the same limits, a
frozen table against the routed 1.1 database and its own goals. Release 1.2
has no faults of its own, since its function is that of 1.1.

Release 1.3 adds the stream-fault interrupt (``STREAM_IRQ_ENABLE`` at 0x417C,
the wider meaning of ``IRQ_STATUS`` bit 2 and ``ID`` 0x48420103, described in
the interface description) as a metal-only change on the routed database of
release 1.2, made with the 1.2 spare cells alone. The base layers of 1.2 stay
exactly as they are: every cell with its place and orientation, the filler
cells and the SRAMs. Only Metal1 to Metal5 and Via1 to Via4 change, and
TopMetal1, TopVia1 and the power grid stay as well. The RTL, model and test
changes are patches in ``metal/``, which ``make metal-source`` applies after
those of ``eco/`` to a copy of their own in ``build/metal/src``. The stage
(``make metal-layout``) rewires spare cells on the routed 1.2 database. Its
sign-off configuration has the same limits, a frozen table against the routed
1.2 database that keeps the ports, pins, pin order, outline, placement, clock
tree and base layers, and goals of no cell added, moved, removed or resized.

The change adds three flops in the core domain and a synchronizer in the fabric
domain:

- ``STREAM_IRQ_ENABLE``, two flops on ``core_clk``, loaded with bits 1:0 of a
  32-bit store or host write to offset 0x7C through the write port that every
  core register shares, and cleared by the internal core reset.
- The stream request register, one flop on ``core_clk`` whose next state is
  ``(MIC_OVERRUN and enable bit 0) or (RCV_UNDERRUN and enable bit 1)``,
  cleared by the internal core reset. The request is registered so that a
  single flop feeds the crossing, and it adds one ``core_clk`` period to the
  bound that the interface description derives.
- A two-flop synchronizer of its own on ``fabric_clk``, with no reset. The
  groups hold only tie-low cells, so a spare inverter whose input stays on its
  group's tie holds both reset pins inactive. Resetting the stages with
  ``fabric_rst_n`` would make a request that is already high look like a new
  one after every bus reset, and the three interrupt synchronizers beside it
  have no reset for the same reason.

The synchronized request is ORed into the next state of ``IRQ_STATUS`` bit 2
after the edge detector of ``PROG_IRQ``, so a set still wins over a clear at
the same edge. The stream fault shares bit 2 with ``PROG_IRQ`` because a status
bit of its own would need five ``fabric_clk`` flops (two synchronizer stages, a
previous-state flop, a status flop and an enable flop), and the spare plan has
two ``fabric_clk`` spare flops, both in g10. The path from the request flop to
the first synchronizer stage is a crossing, bounded by the 8.70 ns maximum
delay like the other interrupt sources.

The synchronizer holds an unknown value after power-up until the cleared
request has passed both stages, and the stream part of bit 2 is a level. At
power-up, ``fabric_rst_n`` must therefore be released no earlier than two
``core_clk`` periods plus three ``fabric_clk`` periods after ``core_rst_n``
falls, with both clocks running (77.4 ns at 8.70 ns). The internal core reset
clears the request at the second ``core_clk`` edge, and the two stages take the
cleared value at the following ``fabric_clk`` edges, with one period allowed
for resolution. The four-state reset check holds each reset for six periods of
its clock, which meets this length, and must still find no control output and
no read data unknown with the unreset synchronizer in.

The change takes these spare cells, by group and kind, against what each
group holds. Instance names follow the spare plan (``spare_g05_flop_3``), and
the used-spare table ``flow/metal_spares.txt`` records each cell that the stage
uses, with every pin, and each existing pin that it moves.

===== ========= ==== ==== ======================================================
Group Kind      Held Used Use
===== ========= ==== ==== ======================================================
g04   ``and3``  1    1    program read of offset 0x7C, address decode
g04   ``a21o``  1    1    program read bit 0, into the load register
g04   ``and2``  2    1    program read bit 1
g04   ``or2``   2    1    program read bit 1, into the load register
g05   ``flop``  3    3    ``STREAM_IRQ_ENABLE`` bits 0 and 1, stream request
g05   ``and2``  2    2    write decode of offset 0x7C, request term of bit 0
g05   ``inv``   2    2    hold of both enable bits between writes
g05   ``nor2``  3    2    hold of enable bit 0
g05   ``a21oi`` 2    1    hold of enable bit 0
g05   ``nand2`` 3    3    hold of enable bit 1
g05   ``a21o``  1    1    stream request
g05   ``buf``   2    1    ``MIC_OVERRUN`` towards the request and the host read
g05   ``mux2``  1    1    host read bit 1, ``STREAM_STATUS`` or the enable
g06   ``mux2``  1    1    host read bit 0, ``STREAM_STATUS`` or the enable
g06   tie       12   1    holds address bit 2 of the 1.1 host decode low
g08   ``nor2``  1    1    write decode, port enable and index bit 0
g08   ``nand2`` 1    1    write decode, index bits 1 to 5
g08   ``inv``   1    1    drives the index decode to g05
g09   ``buf``   2    1    request wire into g10
g10   ``flop``  2    2    synchronizer stages 1 and 2
g10   ``inv``   2    1    on its tie, holds both synchronizer reset pins high
g10   ``or2``   2    1    level set of ``IRQ_STATUS`` bit 2
g10   ``and2``  2    1    ``ID`` bit 1
===== ========= ==== ==== ======================================================

The three ``core_clk`` flops stand in g05, not in g09 beside the read
multiplexers. The core-side logic that the change reads and feeds (the
``STREAM_STATUS`` flops in the west, the program's load register, the host
response register and the 1.1 write decode) lies within about 350 um of g05
and 550 to 900 um from g09, so g05 needs about half the new wire. Only the
request wire into g10 is longer, about 1 mm, and a buffer of g09 on its route
drives the second half.

The write decode starts in g08, beside the drivers of the write port's index
and enable, because those nets have about 1 ns of slack, and a branch of 300 um
to g05 from their small drivers broke the slew limit and setup on the paths
through them. The host read reads neither the host's address bit 2 nor its
region bit 1 directly, since both registers have under 0.6 ns of slack. It
reuses the 1.1 decode of offset 0x78 instead: with that decode's address bit 2
input tied low, it takes both offsets, and each bit's term then selects
``STREAM_STATUS`` or ``STREAM_IRQ_ENABLE`` by a buffered copy of address bit 2
that has slack. Every net that the change reads is proved equal to its net in a
reference synthesis of the 1.1 RTL, as for release 1.1.

The change cuts the output of no existing gate. It moves seven input pins of
existing cells: the D pins of the program's load register bits 0 and 1 and of
``IRQ_STATUS`` bit 2, and the 1.1 read and ``ID`` gates' inputs that now take a
spare gate's output or a tie.

The change leaves 269 of the 294 spare gates and 19 of the 24 spare flops for
the next change. Every flop left is on ``core_clk``, so the next change can add
no ``fabric_clk`` register in the metal layers alone.

====== ================================================================================== ===========
Group  Gates left                                                                         Flops left
====== ================================================================================== ===========
g04    17 of 21: all but ``and3``, ``a21o``, one ``and2`` and one ``or2``                 3
g05    8 of 21: ``buf_8``, ``nor2``, two ``or2``, ``and3``, ``nor3``, ``a21oi``, ``xor2`` none
g06    20 of 21: all but ``mux2``                                                         1
g08    none of 3                                                                          none
g09    20 of 21: all but ``buf_4``                                                        3
g10    18 of 21: all but one each of ``inv``, ``or2`` and ``and2``                        none
others as in 1.2                                                                          as in 1.2
====== ================================================================================== ===========

Each used spare flop joins a scan chain by a stitch in the metal layers, so
that its register is tested by scan like every other register. Its scan input
takes the output of the chain's previous flop, the flop that followed takes its
scan input from the spare, and its scan enable comes from a leaf of the
``scan_en`` tree that has room under the fanout limit. Chain lengths must stay
within one flop, so the three ``core_clk`` flops go on three different core
chains, one of them chain 5, and the two ``fabric_clk`` flops go on chain 7,
with the first stage not at the chain's end. The enable and request flops take
the core domain's internal reset on their reset pins in place of their tie, and
the synchronizer flops take none. Unused spares join no chain and keep every
input on its tie. A spare keeps its name, so the floorplan check reads the
synchronizer stages from the used-spare table. If a stitch could be made only
in the base layers, the flop would stay off its chain, and this part would name
it with the reason.

============================= ============ ============
Chains                        1.2 length   1.3 length
============================= ============ ============
5                             480          481
two other core chains         481          482
the four other core chains    481          481
7                             134          136
============================= ============ ============

The checks of 1.3 are written from the interface description. The 1.3
configuration plants faults of its own in the patched RTL, each of which the
testbench must catch. A fault that no port can show, such as the request
register without its reset, is not among them (design review, MO-4).

Power recovery in release 1.4
-----------------------------

Release 1.4 is a new implementation of the 1.3 function on every layer. It
keeps the programmer's model of 1.3 exactly: every instruction, register,
access outcome, cycle count, latency and port behaviour, and ``ID``
(0x48420103). The outline, the SRAM places, the pins, the grid, the slices,
the chain lengths and every timing target are those of 1.3, and the chains are ordered anew so that they start and end beside their pins (see `Clock tree, scan and test`_). Its workload power, as the
sign-off power check measures it (the final netlist with its extracted
parasitics, the workload run's activity between ``program_start_ns`` and
``program_end_ns``, 24,476 cycles, at the typical corner), must be at most
24.0 mW, 11% below the 26.985 mW of 1.3. The activity comes from a simulation
without cell delays, so glitch power is not counted and no saving is claimed
from it.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The power analysis of the routed 1.3 layout (``make power-analysis``, run r16)
gives the breakdown below. The SRAM figures follow from the accesses counted in
the workload run and the kit's energies: 68.9 pJ a read and 80.0 pJ a write of
a 512x64 macro, so one read every cycle costs 7.9 mW. The wrappers drive
exactly one strobe on every edge (the read strobe is the inverse of the write
strobe), and an edge with the memory enable low then costs 0.35 pJ (0.55 pJ
with the write strobe), against nothing with both strobes low. Idle edges of
all six SRAMs together are worth about 0.2 mW, so SRAM power falls only with
fewer real accesses.

=========================== ======== ============================================================
Part                        mW       Largest items
=========================== ======== ============================================================
Instruction banks           8.249    25,218 reads in 24,476 cycles: 927 of a stalled bundle, 754 of
                                     the bank not addressed while a branch is in E
Data banks                  3.528    5,890 reads and 4,152 writes, no repeated read worth a change
Audio buffers               0.266    mostly idle edges and data pin toggles
Clock tree and gates        3.841    762 buffers (189 of the 511 leaves ``buf_8``, 6.8 sinks a leaf),
                                     60 gates
Registers                   6.304    431 free-running ``core_clk`` flops 2.170 (338 of them change on
                                     fewer than 2% of the cycles), 363 behind gates open more than
                                     half the time 1.824
Logic                       4.797    multiply array 1.233, of which about two thirds follow
                                     operand toggles in cycles without a multiply
Total                       26.985
=========================== ======== ============================================================

Changes
~~~~~~~

Each change below was chosen from the analysis. The savings are estimates from
the 1.3 figures (a free-running flop costs about 4.95 uW, a gated flop 0.38 uW
while its gate is closed, and a closed ``sg13g2_slgcp_1`` about 1.7 uW, so a new
gate pays only for a group of flops that stays closed most of the time). The
costs are given at 8.70 ns and the slow corner, where 1.3 has 0.132 ns of setup
slack. The function of every change is shown by the locked 1.3 testbench, which
must pass unchanged on the 1.4 RTL and netlists, and by assertions of the power
logic in the changed modules, which every run of that testbench evaluates. The
saving is shown by the sign-off power check of 1.4 and the same breakdown
against r16.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 26 26

   * - Change
     - What changes
     - Saves
     - Cost
     - Function shown by
   * - PR-1
     - Quiet free-running registers go behind clock gates that open on their
       load condition or a superset of it: the host read data of the scalar
       registers, the buffer ports, pointers and queues of ``u_mic`` and
       ``u_rcv``, the DMA channel and step registers, the arbiter's wait
       counters, the CORDIC's quotient and count (on its existing operand
       gate), the SIMD M and W destination fields, and the decode PC (on the
       bundle gate)
     - 1.36 mW
     - About 12 gates. Most enables come from flops, with 2 to 5.5 ns of slack
       in 1.3. The enables of the DMA channel and of the microphone read
       pointer start at the E-stage address and the arbiter grant (about 1 ns
       expected).
     - Testbench; assertions that each gate is closed when its registers would
       keep their values and open when any would change
   * - PR-2
     - The microphone sample register loads only when a sample is taken, so
       that neither it nor the buffer's write data follow ``mic_data`` while no
       sample is offered
     - 0.15 mW
     - A load enable on the port register, whose clock stays free, so that its
       port budget and clock arrival are those of 1.3
     - Testbench; assertion that the sample register keeps its value unless a
       sample is taken
   * - PR-3
     - Both operands of the multiply array are held at zero at its inputs while
       no multiply is in E, in every mode, so that no Booth digit, partial
       product or compressor changes
     - 0.75 mW
     - 128 AND gates at the array's inputs, from the multiply flag of E (a
       register). The product registers have 1.19 ns of slack.
     - Testbench; assertions that the array's operands are zero in every idle
       cycle and equal the forwarded operands in every busy one
   * - PR-4
     - No instruction bank is read while decode stalls, the fetch address is
       held and no branch is in E, because the macro still holds the bundle
       read before
     - 0.30 mW at most
     - One AND on the bank enables, from terms already in their cone
       (``fetch_advance``, ``fetch_start`` and the branch flag of E)
     - Testbench; assertions that no bank is enabled while the fetch is held
       and that a bank is enabled for every new bundle
   * - PR-6
     - The memory and write-back pipeline registers of ``u_core`` load their
       result fields only for an instruction that writes a register, and their
       load data only for a load
     - 0.35 mW
     - Two more gates in each of M and W, with enables from flops and ``hold``
       like the present gates
     - Testbench; assertions that each new gate is closed for an instruction
       that does not use its fields
   * - PR-7
     - The SIMD operand and store data registers load from the register file
       only when E will read them there, not when a forwarded value replaces
       them. Their select and control fields stay on the present gates.
     - 0.25 mW
     - Three gates of their own, each enabled by the present enable and the
       operand's forward select, one AND deeper than the present gates (1.12 ns
       of slack in 1.3)
     - Testbench; assertions that the registers keep their values when E takes
       the operand from a forward
   * - PI-1
     - Clock tree with smaller buffers and fewer levels: a 0.25 ns slew aim at
       the registers and buffers of sizes 2 to 8, so that size-2 and size-4
       buffers drive the leaves that took size 8
     - 1.1 mW
     - Register skew about 150 ps against 80, about 10 more hold buffers. The
       SRAM advance must still fall within 0.70 to 0.80 ns.
     - Sign-off timing and clock checks; the tree stage stops when an SRAM
       stack leaves its advance window
   * - PI-2
     - Cells sized down where routed slack allows, in the last ECO round
     - not counted
     - Setup margin of the ECO rounds
     - Sign-off timing

The changes add up to about 4.3 mW, which would bring the workload to about
22.7 mW, 1.3 mW below the goal. With only half of each of PI-1 and PR-3 the sum
is still 3.4 mW. PI-1 was measured at global route on the placed 1.0 database,
where it took the clock network from 4.00 to 2.81 mW with setup and hold met at
both corners. The gating figures count neither the tree buffers below a new gate
nor the logic behind registers that no longer change.

Several candidates were left out. Driving both strobes of an SRAM low while its
enable is low (PR-5 of the first plan, 0.20 mW) was built and taken out again.
The sign-off power check weighs the macro's energies by the probability of each
strobe state, taken from each pin's own duty as if the pins were independent.
With the read strobe derived from the enable, the check counted a data bank's
reads at a third of their number, and the six SRAMs at 5.54 mW against the
12.04 mW of 1.3 with the same accesses (run r18). The figure would then show a
saving of 6 mW that the silicon does not make, so the strobes stay as in 1.3,
where the check's SRAM figures agree with the counted accesses within 0.5%
(r16, design review PV-8). Reading only the bank that the next address
names while a branch is in E (754 reads, 0.24 mW) would make the enable wait for
the branch decision, and the enable pins need about 1.05 ns more setup than the
address pins, which already carry that decision with 0.9 ns of slack (design
review, PV-1). Moving each clock gate to the centroid of its
registers before the tree was tried at global route and dropped: most gates are
closed nearly always, and the moves lengthened the free-running tree and put an
SRAM stack outside its advance window. Splitting the execute gate of ``u_core``
and tightening the SIMD result and load gates (0.46 mW together) would need
enables with the depth of ``issue_d``, about 1 ns of slack, and the goal does not
need them. The program counters, the fetch address and the halt cause registers
load in 90% or more of the cycles, so a gate would cost what it saves. The
CORDIC's idle operand toggles reach logic of only 0.049 mW, and the data banks'
165 repeated reads cost 0.05 mW, so neither is worth a change. The 699
instruction reads that a redirect cancels cannot be saved without knowing the
branch a cycle earlier, which would change the pipeline. The synchronizers, the
stream and interrupt flops, the handshake flops of ``u_agent`` and the spare
flops stay on free clocks.

Rules of the changes
~~~~~~~~~~~~~~~~~~~~

Every new clock gate is an instance of the clock-gate wrapper, and its test
enable is ``test_en`` like that of every other gate, so scan and ``test_mode``
see every register clocked. A gate's enable comes from registers or from the
load condition that the register used before, and it must reach the gate's
latch before the rising edge at the slow corner. Groups of fewer than eight
flops stay ungated unless they share an enable with a larger group. The
synchronizers, the reset synchronizer and the spare flops stay on free clocks.
No change adds a cycle, removes one or moves an access to another cycle, and
none renames a module, instance or register that the testbenches, the crossing
entries, the slice plan or the flow's queries use. Some gates open on a superset
of their registers' load condition, and the registers keep that condition
inside. A register without a reset that loaded every cycle in 1.3 stays unknown
until its first load in 1.4, so each of its readers must be qualified by a flag
with a reset, and the four-state reset check must still see every control output
known after reset.

PR-6 and PR-7 moved the wide fields of three 1.3 gates to gates of their own, and
left the 1.3 gates with small groups: the memory-stage gate of ``u_core`` with
its three control flags, the write-back gate with two and the SIMD store gate
with the four store select flops. Each flop still loads on its 1.3 condition,
so these gates stay. Three flops behind a closed gate cost about
1.7 + 3 x 0.38 = 2.8 uW, against 14.9 uW free-running. The tree builder drives
these nets from their gates without a buffer of their own, as it does every net
small enough for one gate's drive, and the three gated nets of eight to ten flops
got one to four buffers. The clock of these small nets is within the limits and
adds no skew (``make power-gated-nets``, run r22):

=================================== ===== ============ ============ ==================
Gate                                Flops Worst slew   Worst slew   Mean arrival against
                                          slow, ns     fast, ns     all ``core_clk``
                                                                    registers, slow, ns
=================================== ===== ============ ============ ==================
``u_core.u_memory_gate``            3     0.096        0.042        -0.019
``u_core.u_write_back_gate``        2     0.078        0.033        -0.034
``u_core.u_simd.u_store_gate``      4     0.118        0.051        +0.011
=================================== ===== ============ ============ ==================

The ``core_clk`` registers' arrivals span 1.022 ns at the slow corner (1.053 to
2.074 ns, worst slew 0.198 ns) with or without these nets.

PR-4 rests on the macro keeping its read data on edges with its enable low. The
kit's datasheet of the 512x64 macro (RM_IHPSG13_1P_512x64_c2_bm_bist datasheet)
lists ``A_DOUT`` as clocked and never high-impedance under "Macro Interface
Signal List", and calls every edge with ``A_MEN`` low a no-operation under
"Operation Tables", but that table describes the memory array and not the
output. Its only cycle with ``A_MEN`` low under "Timing Diagrams" shows no
change on ``A_DOUT``, with ``A_REN`` low (the design holds it high on such
edges) and a drawing that ends before one clock-to-output delay has passed. No
section states that ``A_DOUT`` keeps the last read data while the macro is
disabled, nor that it becomes unknown, and the datasheet gives no output hold
time. The kit's behavioural model keeps ``A_DOUT`` on every edge without a read,
and the Liberty view has a single unconditional clock-to-output arc. Holding the
read data is therefore the model's behaviour and what the datasheet's
no-operation entry suggests, not a stated property, and it stays a caveat of
1.4 (design review, PV-7). Mutants are drawn from the RTL without its assertions, and a
mutant of a power enable changes no output, so the mutant check cannot judge the
power logic. Every change therefore has a planted fault of its own, and some of
them only an assertion can see (PV-6).

``ID`` stays 0x48420103, because the programming model is that of 1.3, as 1.2
kept the ``ID`` of 1.1. A chip tells the 1.3 and 1.4 masks apart by the views
it was built from and by its own revision, not by the core's ``ID``.

The RTL changes are patches in ``power/``, applied after those of ``eco/`` and
``metal/`` to a copy of their own in ``build/power/src`` (``make
power-source``), and they change RTL files and the design description's file
list only. Each change carries its assertions in the module it changes, and the
1.4 configuration plants faults of each kind (a gate left open, a strobe left
on, an operand not held, a gate closed one cycle early), each of which must fail
the testbench through a result or an assertion.

The layout of 1.4 runs the stage scripts of 1.0 on the 1.4 netlist in a build
folder of its own. The spare cells of the 1.2 plan are placed by the flow after
the first global placement at their planned points, their flops clocked from
the tree and stitched into the chains from the start, so that a later
metal-only change needs no clock or scan rewiring. A setting that differs for
1.4 stands in its stage with the reason.

Derivative ``dsp_core_2k`` in release 2.0
-----------------------------------------

The workload program fills 920 of the 1,024 bundles of instruction memory, so
the firmware that is to follow the filter bank and the noise reduction does not
fit. Release 2.0 is a derivative, ``dsp_core_2k``, with two 1024x64
instruction banks in place of the two 512x64 banks, which gives 2,048 bundles.
Everything else is that of release 1.4: the function, the power logic, the
data and audio memories, the clocks, the modes, the port budgets and every
timing target. Releases 1.0 to 1.4 of ``dsp_core`` stay buildable and signed
off as released.

``dsp_core_2k`` is a flat hard macro of its own. Its top module, netlist top,
LEF macro, GDS top cell and Liberty cell are all named ``dsp_core_2k``, so a
chip library can hold both macros. Its sign-off configuration is
``signoff/dsp_core_2k.toml``, which includes the locked limits of 2.0. Those
are the limits of ``dsp_core`` without the die-area limit, which is added once
the outline of 2.0 is frozen. The clocks ``core_clk`` and ``fabric_clk``, the
modes ``func`` and ``shift``, the ports and the port prefixes are those of
``dsp_core``, and ``ID`` reads 0x48420200.

Memories
~~~~~~~~

================== =================================== ===================================== ======================
Memory             Instances                           Macro (LEF size)                      Against 1.4
================== =================================== ===================================== ======================
Instruction memory ``u_imem_bank0``, ``u_imem_bank1``  RM_IHPSG13_1P_1024x64_c2_bm_bist,     1,024 rows a bank
                                                       784.48 x 336.46 um                    instead of 512
Data memory        ``u_dmem_bank0``, ``u_dmem_bank1``  RM_IHPSG13_1P_512x64_c2_bm_bist       unchanged
Audio buffers      ``u_mic_buffer``, ``u_rcv_buffer``  RM_IHPSG13_1P_256x32_c2_bm_bist       unchanged
================== =================================== ===================================== ======================

The instruction banks stay inside the fetch unit under their 1.4 names, each
behind a 1024x64 wrapper of its own. Bundle ``n`` lies in bank ``n[10]`` at row
``n[9:0]``, which is ``pc[13]`` and ``pc[12:3]``.

Four 512x64 instruction banks were the other choice. Their reads cost less
(68.9 pJ against 91.8 pJ at the typical corner), but four banks need two
instruction stacks about 450 um apart with a 4:1 bank mux across one of them,
and about 72,500 um2 more macro area. The 1024x64 pair keeps the face-to-face stack
and its channel.

Programmer's model of ``dsp_core_2k``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The programmer's model is that of release 1.4 with these differences:

============================ ======================================= =======================================
Item                         ``dsp_core`` 1.4                        ``dsp_core_2k``
============================ ======================================= =======================================
``pc``                       13 bits                                 14 bits
Instruction memory           1,024 bundles                           2,048 bundles
``CORE_PC``                  ``pc`` in bits 12:3                     ``pc`` in bits 13:3
``ID``                       0x48420103                              0x48420200
============================ ======================================= =======================================

Each rule of this specification that names the size of instruction memory
reads as follows in 2.0:

- Sequential fetch steps ``pc`` by 8 and wraps from bundle 2047 to bundle 0.
- A branch or ``JAL`` target is ``pc`` plus the offset, taken to bits 13:0.
  ``JALR`` keeps bits 13:0 of ``rs1 + imm``, with bit 0 cleared, and drops
  the bits above 13, as 1.4 drops those above 12. The alignment check is
  unchanged.
- ``JAL`` and ``JALR`` link ``pc + 8`` as before, so a call in bundle 2047
  links 0x4000, which a ``JALR`` takes back to bundle 0.
- The host writes ``CORE_PC`` bits 13:3 while the core is halted. The other
  bits are ignored, and a read returns zero in them.
- A B-type offset spans -4,096 to +4,094 bytes, so a branch reaches 512
  bundles back and 511 forward. A farther target needs ``JAL`` or ``JALR``,
  and the assembler rejects a branch beyond that reach.

The map of 2.0 adds the upper half of instruction memory at 0x6000 to 0x7FFF,
an 8 KB window that is unmapped in 1.4. The program cannot reach it, as it
cannot reach the lower half.

=================== ============================ ==================================================
Address             Contents                     Program access
=================== ============================ ==================================================
0x0000 to 0x1FFF    Bundles 0 to 1023            none (a load returns zero, a store is dropped)
0x2000 to 0x3FFF    Data memory                  as in 1.4
0x4100 to 0x41FF    Core registers               as in 1.4
0x6000 to 0x7FFF    Bundles 1024 to 2047         none (a load returns zero, a store is dropped)
other               unmapped                     a load returns zero, a store is dropped
=================== ============================ ==================================================

The host reaches both halves under the condition of instruction memory (core
halted with the pipeline empty, else ERROR), bundle ``n`` of the upper half at
``0x6000 + 8 (n - 1024)``. ``haddr[15:13]`` selects the lower half (000), data
memory (001), the register windows (010) and the upper half (011). The rest of
the map stays unmapped, so every address that the locked testbench uses for
its unmapped accesses keeps its outcome. The interface description gives the
host's view.

Three outcomes of 1.4 change:

=============================================== ================================ ================================
Case                                            ``dsp_core`` 1.4                 ``dsp_core_2k``
=============================================== ================================ ================================
Host access to 0x6000 to 0x7FFF                 ERROR                            reaches bundles 1024 to 2047
Sequential fetch past bundle 1023               wraps to bundle 0                continues at bundle 1024
Branch or jump target with ``pc`` bit 13 set    wraps into bundles 0 to 1023     reaches the upper half
=============================================== ================================ ================================

Because ``CORE_PC`` is one bit wider, a host write with bit 13 set also starts
the core in the upper half, where 1.4 ignores that bit. Every other address,
register, access outcome, cycle count and latency is that of 1.4, so a 1.4
program that relies on none of these wraps runs unchanged.

Read path of the 1024x64 banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's Liberty views of the 1024x64 macro give these values, read at the
same table points as the figures of the 512x64 under the timing budgets. The
worse of rise and fall is quoted. At the fast corner the kit's tables use other
index values, and the figures of both macros there are read at the fourth point
of each axis (0.066 ns), not at 0.107 ns.

================================= ============ ============ =====================
Figure                            Slow         Fast         Against the 512x64
================================= ============ ============ =====================
Clock to ``A_DOUT`` at 10 fF      7.35 ns      2.70 ns      +0.86 ns, +0.32 ns
Clock to ``A_DOUT`` at 34 fF      7.40 ns      2.72 ns      +0.86 ns, +0.32 ns
Setup ``A_MEN``, ``A_WEN``        0.45 ns      0.21 ns      equal
Setup ``A_ADDR``                  -0.60 ns     -0.18 ns     equal
Setup ``A_DIN``, ``A_BM``         -0.77 ns     -0.22 ns     equal
Hold ``A_ADDR``                   0.85 ns      0.34 ns      equal
Hold ``A_DIN``, ``A_BM``          0.99 ns      0.37 ns      equal
Hold ``A_MEN``, ``A_WEN``         0.38 ns      0.18 ns      equal
================================= ============ ============ =====================

Over the whole table the 1024x64 clock to output is 0.855 to 0.870 ns longer
than that of the 512x64 at the slow corner (7.16 to 7.58 ns against 6.31 to
6.73 ns) and 0.319 to 0.323 ns longer at the fast corner. The input pins'
setup and hold tables of the two macros agree within 0.6 ps at every point,
with one exception of 3.9 ps (``A_ADDR`` hold at the slow corner, clock
transition 0.008 ns, data transition 0.595 ns).

With the 5% late derate the clock to output at 34 fF becomes 7.77 ns, 0.91 ns
more than the 6.86 ns of the 512x64. The setup uncertainty of 0.26 ns leaves
8.70 - 0.26 - 7.77 = 0.67 ns for the bank mux, its wires and the setup of the
capture flop before any clock advance, against 1.58 ns for the 512x64 (0.73
and 1.63 ns at 10 fF). At the capture flops the longer output adds about
0.82 ns of hold margin at the slow corner and 0.31 ns at the fast corner, with
the 5% early derate.

Two classes of path start at the instruction banks' outputs:

- The fetch read in F2, through the bank mux into the bundle register. It had
  +0.889 ns of setup slack on the 1.4 layout (run r22) with an advance of 0.70
  to 0.80 ns, and would end near -0.02 ns at the same advance.
- The host's read of instruction memory, through the bank mux into
  ``u_agent.response_q``. The host-read class had +0.507 ns in r22, so its
  paths from an instruction bank would end near -0.4 ns at the same advance.

The instruction stack therefore gets an advance of its own, about 1.0 ns, from
its own branch of the ``core_clk`` tree. The data and audio macros keep 0.70
to 0.80 ns. A larger advance only adds hold margin at the macro inputs.

Advance window of the instruction stack
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The advance costs setup on the F1 paths into the instruction banks, the address
and enables formed by the next-PC select with the E-stage redirect. The window
is derived from the measured slack of three classes on the 1.4 layout, setup at
the slow corner and hold at both corners:

- F1: from the next-PC select into ``A_ADDR`` and ``A_MEN`` of
  ``u_imem_bank0`` and ``u_imem_bank1``.
- F2: from ``A_DOUT`` of the instruction banks through the bank mux into the
  bundle register.
- Host read: from ``A_DOUT`` of the instruction banks through the bank mux
  into ``u_agent.response_q``, taken on its own and not as part of the whole
  host-read class.

With ``a0`` the advance of the instruction stack on the 1.4 layout and ``a``
that of 2.0, both at the slow corner, and ``f0`` and ``f`` the same at the fast
corner, the slack of each class moves as follows:

================ ======== ===================== ======================================= ==========================
Class            Check    1.4 slack, ns         Slack in 2.0                            Bound on the advance
================ ======== ===================== ======================================= ==========================
F1               setup    0.585                 ``S_F1 - (a - a0)``                     ``a <= a0 + S_F1``
F2               setup    0.889                 ``S_F2 - 0.91 + (a - a0)``              ``a >= a0 + 0.91 - S_F2``
Host read        setup    0.641                 ``S_H - 0.91 + (a - a0)``               ``a >= a0 + 0.91 - S_H``
F2               hold     5.702 slow,           ``H_F2 + 0.82 - (a - a0)`` slow,        ``a <= a0 + H_F2 + 0.82``,
                          2.099 fast            ``H_F2 + 0.31 - (f - f0)`` fast         ``f <= f0 + H_F2 + 0.31``
Host read        hold     5.998 slow,           as F2                                   as F2
                          2.235 fast
F1               hold     0.636 slow,           grows with the advance                  none
                          0.154 fast
================ ======== ===================== ======================================= ==========================

The slacks are those of the routed 1.4 layout with its sign-off extraction,
each corner timed alone (``make bank-paths``). The worst F1 setup path starts
at the bundle register and ends at ``A_MEN``, the E-stage registers follow at
1.102 ns, and the worst F1 hold path (fast corner) runs from the host agent's
write data into ``A_DIN``. The worst path of the whole host-read class (0.507 ns)
starts at a data bank, so it does not move with this advance. The 1024x64
output is 0.911 ns later than that of the 512x64 with the late derate at the
layout's slews and loads, and the fast corner's advance moves by about 0.31 of
the slow corner's.

On the 1.4 layout ``a0`` is 0.645 ns and ``f0`` is 0.202 ns, measured as the
mean clock arrival of the 269 launching flops less that of ``A_CLK``. With a
margin of 0.10 ns on every class, the host read sets the lower bound,
0.645 + 0.911 - 0.641 + 0.10 = 1.015 ns, and the F1 setup the upper bound,
0.645 + 0.585 - 0.10 = 1.130 ns. The hold bounds lie several nanoseconds
away. The window is therefore 1.015 to 1.130 ns of extracted advance at the
slow corner. The tree stage measures the advance on estimated wires, which
read about 0.11 ns above the extraction on the 1.4 layout, so it holds the
instruction stack within 1.13 to 1.24 ns, and it stops if the stack leaves
that window. The fetch and the host read are timed again on each 2.0 layout,
by class, at both corners.

If no advance closes the fetch, the next attempt keeps one bundle register per
bank in the channel and moves the bank mux to the start of D, with the cycle
counts of 1.4. If no advance closes the host read, the host's instruction read
data is captured in a register in the channel and taken one core cycle later,
as the interface description then states. No program cycle count changes,
because the host reads instruction memory only while the core is halted.
Outcome in this release:
neither fallback was needed (run record r26).

On the routed 2.0 layout of r26 the tree held the instruction stack at
1.234 ns on estimated wires, which is 1.188 ns extracted (slow corner) and
0.455 ns at the fast corner. The estimate lay only 0.046 ns above the
extraction there, not the 0.11 ns of 1.4, so the extracted advance ended
0.058 ns above the upper end of the window. The F1 paths of the 2.0 layout
are shorter than those of 1.4 and keep +0.426 ns, so every class still has
more than the margin:

============================== ========== ========== ========== ==========
Class, slack in ns             1.4 slow   2.0 slow   2.0 slow   2.0 fast
                               setup      setup      hold       hold
============================== ========== ========== ========== ==========
F1 into the instruction banks  +0.585     +0.426     +1.068     +0.363
F2, bank to bundle register    +0.889     +0.738     +5.922     +2.150
Host read, instruction bank    +0.641     +0.714     +5.906     +2.151
Host read, whole class         +0.507     +0.392     +1.173     +0.413
============================== ========== ========== ========== ==========

The worst path of the whole host-read class starts at a data bank in both
releases. Measured on the 2.0 layout itself, the window with the same margin
would be 0.574 to 1.514 ns.

Area and outline of ``dsp_core_2k``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Starting utilization keeps the definition and the 56% of ``dsp_core``. The six
macros cover 927,074 um2 (2 x 263,946 + 2 x 150,102 + 2 x 49,489), 227,687 um2
more than in ``dsp_core``. A 1.4:1 outline of that area, about 1,165 x
1,630 um, would leave 1,630 - 732.92 - 442.68 = 454 um between the stacks and
about 424 um between their halos, less than the 483.84 um of the slice column.
``dsp_core_2k`` therefore keeps the core width of ``dsp_core``, 1085.28 um, so
its strips, channels and Metal5 direction are those of 1.4, and takes the
height that 56% gives.

With ``A`` the standard-cell area of the scan-inserted netlist at the
floorplan (without taps and fill) and ``B(H)`` the area of the macro
footprints and their halos inside a core of height ``H``, as placed, the
height solves

::

    H = (A / 0.56 + B(H)) / 1085.28

rounded up to whole rows of 3.78 um. The floorplan script solves it by
iteration. The halos of the two stacks on the north and south edges lie partly
outside the core, about 24,400 um2 of the 163,300 um2 that the halos would
cover in full.

========================================== ===========================================
Item                                       Value
========================================== ===========================================
1024x64 macro (LEF size)                   784.48 x 336.46 um, 263,946 um2, two placed
512x64 macro                               150,102 um2, two placed
256x32 macro                               49,489 um2, two placed
Six macro footprints                       927,074 um2
Standard-cell area, scan-inserted          460,937 um2
Placeable area (core less macros, halos)   825,217 um2
Starting utilization                       55.86%
Core                                       1085.28 x 1742.58 um, 1.8912 mm2
Die                                        1100.64 x 1757.70 um, 1.9346 mm2
Height over width                          1.606
========================================== ===========================================

The plan's estimate is a core about 1,750 um tall. The outline and the 2.0
RTL (the ``derivative/`` RTL patch of commit ``4ccf296``) were frozen after
the first 2.0 layout (run records r24 and r25). Placed timing at the slow
corner was -0.538 ns with ideal clocks, 6.2% of the period, a little over the
5% aimed at. The worst path was the recovery of the core reset into the host
agent through a chain of placement buffers, which the repair after the tree
closes (+1.37 ns at sign-off), and the SRAM path classes stood at -0.26 to
-0.58 ns before their early clocks. Once the tree was built the worst slack
was +0.101 ns. The die area of the frozen outline is a limit of the specification
(at most 1,934,600 um2), so a later netlist that needs a larger outline fails
sign-off. Later RTL changes need a reason from a report, a review or a failing
test.

Floorplan of ``dsp_core_2k``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The regions of ``dsp_core`` stand. The instruction stack stands face to face on
the north edge, the data stack on the south edge, and the band between them
holds the audio stack on the west, the 64 slices east of it, the datapath and
the bus side in the east. Only the instruction stack and the strips beside it
grow, and the band is lower and shorter:

========================================== ========================= ===========================================
Item                                       ``dsp_core`` 1.4          ``dsp_core_2k``
========================================== ========================= ===========================================
Instruction stack (two banks and channel)  442.68 um tall            732.92 um tall (2 x 336.46 + 60 um)
Data stack                                 442.68 um tall            442.68 um tall
Channels of the two 64-bit stacks          60 um                     60 um
Strips beside the instruction stack        150.40 x 442.68 um        150.40 x 732.92 um
Band between the macros                    634.20 um                 566.98 um
Band between the halos                     604.20 um                 536.98 um
Room beside the slice column (483.84 um)   120.36 um                 53.14 um
Placeable area of the band                                           about 13% less than in 1.4
========================================== ========================= ===========================================

The band loses about 13% of its placeable area, and the added area lies in the
instruction strips, now 733 um tall. A band that started above about 57% in
1.4 would pass the 65% limit of a region. Units may therefore move from the
band into those strips where the data flow allows, such as the bus side into
the east strip, which lies on the east edge with the AHB-Lite port. No unit is
fenced there in 2.0. The placer takes part of the bus side into the east strip
by itself (5,700 um2 of ``u_bridge`` and 2,100 um2 of ``u_agent``, where 1.4
had almost none), and the band as a whole starts at 64.5%. A fence of the
whole bridge in the strip would put the ``fabric_clk`` flops more than 350 um
above the data stack, out of reach of the chain 7 bound below.

The starting densities below are the standard-cell area over the row area of
each region at the first 2.0 placement, beside those of 1.4 read the same way
(run record r24):

============================================ ============ ============
Region                                       1.4          2.0
============================================ ============ ============
Instruction channel                          61.2%        64.9%
Strip west of the instruction stack          60.6%        60.7%
Strip east of the instruction stack          57.9%        57.8%
Data channel                                 66.0%        64.5%
Strip west of the data stack                 56.5%        58.8%
Strip east of the data stack                 56.4%        56.6%
Band as a whole                              64.3%        64.5%
Band west of the slice column                56.1%        54.7%
Slice column                                 77.3%        78.7%
Band east of the slice column                59.8%        59.4%
Audio channel                                80.0%        83.5%
============================================ ============ ============

Every region starts at 65% or less except the slice column and the audio
channel. These two hold the flops that the slice stage places by script (the
slices and the audio capture registers), and they start above 65% in 1.4 as in
2.0, so the limit is not met there and stays open.

The pins keep their edges, order and layers, and their positions follow the
new outline. The audio ports and the core clock and reset keep their offsets
from the lower edge of the audio channel, which lies lower with the band. The
power-grid sources of the IR analysis, placed at the assumed strap crossings,
are written again for the taller die. The core scan pins, the data stack and
the region west of it are those of 1.4, so the bounds on the chain ends
derived under the clock tree, scan and test stand for the core chains
(350 um), and for chain 7 (815 um) while ``fabric_clk`` flops stay within
350 um above the data stack. The chains start and end beside their pins.
The floorplan check of 2.0 applies the bounds of 350 um and 815 um.

Spare cells of ``dsp_core_2k``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare plan of 1.4 holds absolute points for the 1.4 die, and it does not
fit the 2.0 outline. At a core height of about 1,750 um the lower instruction
bank spans y = 1,024.6 to 1,361.1 um, so g15 would lie inside it, beyond the
70 um search of the spare stage, g12 and g13 would lie in its halo and
footprint, and a decode cell at the top of the west strip would be 440 um from
g14. The plan is therefore derived again for the 2.0 outline, with the mixes,
the tie and flop rules and the reach of 1.4:

- Points that fall inside the taller instruction stack or its halo move to its
  channel or below it.
- Points in the band follow the band and the audio stack, which lie lower.
- Each instruction strip gets a second full group, so that every logic cell
  stays within the reach of 300 um.

The spare stage designs the groups in as in 1.4, and the spare check in its
1.4 mode judges the 2.0 layout. The plan is kept in ``flow/spare_plan_2k.txt``.
Points are in um from the die's lower left corner, on the frozen outline.

===== ============= ======= ===================================================== ============== =====
Group Planned point Mix     Region                                                Clock          Flops
===== ============= ======= ===================================================== ============== =====
g01   75, 230       full    strip west of the data stack                          ``core_clk``   3
g02   550, 228      channel data channel, middle                                  ``core_clk``   0
g03   1025, 230     full    strip east of the data stack                          ``core_clk``   0
g04   30, 556       full    control and status registers at the west audio ports  ``core_clk``   3
g05   300, 520      full    band, south-west                                      ``core_clk``   3
g06   600, 478      full    band, south of the slice column                       ``core_clk``   1
g07   900, 520      full    band, south-east                                      ``core_clk``   0
g08   430, 733      audio   audio channel, east end                               ``core_clk``   0
g09   760, 730      full    read multiplexers, east of the slice column           ``core_clk``   3
g10   1045, 800     full    bridge and fabric registers at the east edge          ``fabric_clk`` 2
g11   80, 960       full    band, north-west                                      ``core_clk``   0
g12   420, 985      full    band, north, west of the slice column                 ``core_clk``   3
g13   900, 985      full    band, north-east                                      ``core_clk``   3
g14   75, 1300      full    strip west of the instruction stack, lower            ``core_clk``   3
g15   550, 1384     channel instruction channel, middle                           ``core_clk``   0
g16   1025, 1300    full    strip east of the instruction stack, lower            ``core_clk``   0
g17   75, 1580      full    strip west of the instruction stack, upper            ``core_clk``   0
g18   1025, 1580    full    strip east of the instruction stack, upper            ``core_clk``   0
===== ============= ======= ===================================================== ============== =====

========================================== ===========================================
Item                                       Value
========================================== ===========================================
Groups                                     18 (15 full, two channel, one audio)
Spare cells                                360 (336 gates, 24 flops)
Tie cells                                  201
Largest reach, planned points              293 um on the routed layout (r26), limit 300 um
========================================== ===========================================

Power of ``dsp_core_2k``
~~~~~~~~~~~~~~~~~~~~~~~~

No power goal is set for 2.0. A read of a 1024x64 bank costs 91.8 pJ against
68.9 pJ at the typical corner, and the fetch reads about one bundle a cycle in
the workload window, so the workload is expected to draw about 2.6 mW more
than the 21.95 mW of 1.4. The sign-off power check gives
24.88 mW (run r26): the SRAMs draw 14.22 mW, 2.63 mW more than in 1.4, and
the clock tree 2.51 mW, 0.25 mW more. The run record gives the whole
breakdown.

Verification of ``dsp_core_2k``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model and the assembler take the instruction-memory size, 1,024 or 2,048
bundles. The locked testbench runs on ``dsp_core_2k`` with the device under
test renamed by the test patches in all four benches that instantiate the core
(the main testbench, the crossing testbench, the four-state reset check and
the scan flush). Three cases of 2.0 run programs across the halves:

=================== ==========================================================================
Case                Contents
=================== ==========================================================================
``imem2k_random_5`` a random program of about 1,200 bundles that runs on from bundle 1023 to
                    1024 and branches forward across that line
``imem2k_jumps``    calls, ``JALR`` and branches across bundles 1023 and 1024 both ways,
                    targets with ``pc`` bit 13 set and beyond the memory, the link of a
                    ``JAL`` in bundle 2047 and a halt in the upper half
``imem2k_wrap``     a start at bundle 1900 through ``CORE_PC``, and fetch past bundle 2047
                    into bundle 0
=================== ==========================================================================

The host's accesses to 0x6000 to 0x7FFF are checked by the two bus runs of the
testbench (``+test=bus``, seeds 5 and 11): every access size at both ends of
the window, a read-back of distinct values at addresses where the two windows
or the two banks could alias (0x0000 and 0x6000, 0x1000 and 0x7000, 0x1FF8
and 0x7FF8), ERROR while the core runs, refused wide sizes, and ``CORE_PC``
writes of 0x2000 and 0xFFFFFFFF (read back as 0x3FF8). The new cases join the
case runs of seeds 2 and 3, since the testbench allows twelve runs and had
twelve. The workload and every 1.x case give the results and cycle counts of
1.4 on the 2.0 RTL (the workload takes 129,566 cycles), and no 1.x case meets
a changed outcome: all of them give the same results, final ``pc`` and cycle
counts in the model at 1,024 and at 2,048 bundles.

The 2.0 configuration plants seven faults of the new logic, each of which the
testbench catches:

========================================== ==================================================
Fault                                      Seen as
========================================== ==================================================
Bank select on ``pc[12]`` (bundle bit 9)   ``imem2k_jumps`` never halts
Upper window refused with ERROR            the load at 0x6000 ends with ERROR
Upper window reaching bundles 0 to 1023    ``imem2k_jumps`` halts on an illegal bundle, and
                                           the read-back of the bus runs fails
``CORE_PC`` bit 13 dropped                 ``CORE_PC`` reads 0x1B60 for 0x3B60
Sequential fetch wrapping at bundle 1024   ``imem2k_jumps`` never halts
Jump target kept to 13 bits                ``imem2k_jumps`` never halts
``ID`` left at 0x48420103                  the ``ID`` check fails
========================================== ==================================================

Three mutants of the 2.0 draw survive in the power logic of 1.4, as they did
in 1.4: the SIMD operand A gate opened without an accepted operation, the
result fields loaded during a hold, and both banks read as if a branch were
always in E. Mutants are drawn without the assertions of the power logic, so
the 2.0 configuration plants these three as faults as well, and each fails an
assertion of the testbench on the 2.0 RTL.

Speed grade ``dsp_core_125`` in release 1.5
-------------------------------------------

Release 1.5 closes the function of release 1.4 at 125 MHz (8.00 ns) in the
outline and at the pins of 1.4, so a chip that takes 1.4 can take 1.5 in the
same place, and a chip that divides a faster source gets 8.7% more core
cycles. The macro stays ``dsp_core`` (top module, netlist, LEF macro, GDS top
cell and Liberty cell), since a chip holds one grade. Its sign-off
configuration is ``dsp_core_125``.

What stays
~~~~~~~~~~

Everything but the core period is that of 1.4: the function, the registers,
``ID`` (0x48420103), every program cycle count and latency except for the
hold of a write that reaches the 256-cycle bound while the program stores
outside data memory, the power logic except where a change below gives part
of it up, the memories, the fabric clock at 20 ns, the shift mode at 25 MHz,
the port budgets, the uncertainties and the 5% on-chip variation. Two
outcomes differ, and the interface description states both:

- A host read of instruction or data memory takes one more core cycle before
  the core side acknowledges it.
- A host or DMA write is not granted a data bank in a cycle in which the
  program stores to an address outside data memory whose bit 3 names that
  bank. It is granted in a later cycle, as in any other cycle in which the
  program uses the bank.

Limits and figures at 8.00 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The limits are those of ``dsp_core`` with the ``func`` period of
``core_clk`` at 8.00 ns and the die-area goal of the 1.4 outline
(1,689,200 um2). The common sign-off settings hold nothing that follows from
the period. Each grade has a part of its own with its two modes and the bound
on crossings, and 1.5 has its own constraints and a design description with
``core_clk`` at 8.00 ns. Every figure that follows from the core period is
derived again:

=================================================== ============== ==============
Figure                                              1.0 to 1.4     1.5
=================================================== ============== ==============
``func`` period of ``core_clk``                     8.70 ns        8.00 ns
``set_max_delay`` on the core reset and both        8.70 ns        8.00 ns
crossing directions (one core period)
Sign-off bound on crossings (``max_delay_ns``)      8.70 ns        8.00 ns
Period in the design description and the bench      8.70 ns        8.00 ns
(``+period_ns``)
512x64 read, clock to capture setup, no advance     1.63 ns        0.93 ns
(period - 0.26 - 6.81)
256x32 read, no advance (period - 0.26 - 5.45)      2.99 ns        2.29 ns
Enables of a bank, for launch, logic and wire,      8.44 - a ns    7.29 - a ns
advance a (period - 0.26 - 0.45)
Every other path in the core domain                 8.44 ns        7.74 ns
=================================================== ============== ==============

The crossing bound stays one core period because the capture side waits for
the synchronizer, so any longer wire could still reach the capture register in
the cycle that the synchronizer's second stage reads it. The locked crossing
testbench fixes its fastest core period at 8.7 ns, so a copy of it that runs
the core at 8.00 ns runs beside it.

SRAM cycles at 8.00 ns
~~~~~~~~~~~~~~~~~~~~~~

A stack's advance a moves time from the paths into its banks to the reads out
of them: at the slow corner, each path in loses what a gains and each read out
gains it. For each stack, the worst slack in plus the worst slack out, at any
one advance, is therefore all that any advance can share out. A window with
0.10 ns of margin at each end needs that sum to be at least +0.20 ns, and its
ends are

   a_least = a_now + 0.10 - worst out,   a_most = a_now + worst in - 0.10

where a_now is the advance at which both slacks were read. Each window is also
bounded below by the hold at the data and mask pins, which gains what the
advance gains, at both corners. The windows are judged on global-route
parasitics and on the extraction of the routed layout, never on placement
estimates, which stood 0.046 to 0.11 ns off the extraction in 1.4 and 2.0.

The routed 1.4 layout of r22, timed at 8.00 ns with its sign-off extraction
(run r28), fails only in the memory classes, 37 endpoints with a worst slack
of -0.310 ns, and neither 512x64 stack has a window:

=========== ================================ ================================= ========
Stack       Worst in (slow corner)           Worst out                         Sum
=========== ================================ ================================= ========
Instruction -0.115 ns, ``A_MEN`` from the    -0.059 ns, host read; fetch        -0.174
            bundle register                  +0.189 ns
Data        -0.102 ns, ``A_DIN`` through the -0.310 ns, DMA read; load          -0.412
            address sum and store select     -0.304 ns; host read -0.193 ns
=========== ================================ ================================= ========

Every other class keeps at least +0.040 ns (the scalar operands), the
multiply array with its 1.4 input gates +0.564 ns and the accumulate loop
+0.637 ns, so the changes below reach only the two stacks.

Changes
~~~~~~~

Each change answers a class of r28 and keeps every program cycle count but
the hold named under `What stays`_. The RTL changes form a patch series of
their own, applied after the 1.1, 1.3 and 1.4 series, and each has its design
review row and a planted fault that the testbench catches.

.. list-table::
   :header-rows: 1
   :widths: 18 20 22 20 20

   * - Change
     - Class of r28
     - Expected gain
     - Cost
     - Check
   * - Host read through a register in each channel (SG-1)
     - Host read from an instruction bank -0.059 ns, from a data bank
       -0.193 ns
     - Both host classes leave the stacks' sums. The read into the channel
       register has the load's budget over a short wire, and the register to
       ``u_agent.response_q`` has a whole cycle.
     - 64 flops, two flags and two clock gates; one core cycle on a host
       memory read; no measurable power, since host reads are rare
     - Bus runs of the testbench, assertions of the capture, planted faults,
       the class table of the 1.5 layout
   * - Instruction bank enables from registers alone (SG-2)
     - ``A_MEN`` -0.115 ns
     - The enables leave the stack's worst input; the address (+0.220 ns)
       becomes it, and the instruction sum rises to about +0.41 ns with the
       fetch (+0.189 ns)
     - No cells; 926 more reads of the workload, about 0.33 mW
     - The rewritten held-fetch assertion, planted faults, the testbench,
       the power figure
   * - Data bank store data and mask selected off the address sum (SG-8)
     - ``A_DIN`` -0.102 ns
     - The data and mask pins need only the low four bits of the sum, about
       2 ns earlier; the full sum then drives only the address and enables
       (+0.493 and +0.119 ns), with a smaller buffer tree
     - About ten cells; no power
     - Assertions of the writes, planted faults, program cycle counts
       against 1.4
   * - Load and DMA read registers in front of the bank pins (layout)
     - DMA read -0.310 ns, load -0.304 ns
     - The registers stood up to 1 mm from the pins, behind an
       ``sg13g2_inv_2`` on 185 fF; in front of them the wire and the slow
       capture setup fall by about 0.8 ns
     - A data channel of 75 um instead of 60 um, which the band gives up
     - The class table at global route and extracted, the slice check

If a read class still misses, one capture register per bank beside its pins,
with the bank mux after it, stands ready: the fetch mux at the start of D, the
load mux at the start of W, and the DMA's. The 1.5 layout did not need it.

Advance windows of 1.5
~~~~~~~~~~~~~~~~~~~~~~

The windows below are derived with the rule above on the two 1.5 layouts, at
global route (the class table on the saved global-route database with
estimated wires) and on the sign-off extraction of the routed layout, at the
slow corner. The lower end is the larger of the setup end and the hold end,
which takes the fast-corner hold at the bank inputs with 0.10 ns of margin,
one to one against the slow-corner advance. That overstates the bound, since
the fast-corner advance moves about a third as far. ``make
check-stack-windows`` derives them from a class table. Run r34 is the
released layout.

===== =========== ============ ======= ======= ======= ======= ============== ==========
Run   Stack       Parasitics   Worst   Worst   Hold,   Advance Window         Advance
                               in      out     fast                           inside by
===== =========== ============ ======= ======= ======= ======= ============== ==========
r29   Instruction global route +0.566  +0.548  +0.228  0.791   0.663 to 1.257 0.128
r29   Instruction extraction   +0.774  +0.412  +0.238  0.730   0.592 to 1.404 0.138
r29   Data        global route +0.691  +0.669  +0.233  0.751   0.618 to 1.342 0.133
r29   Data        extraction   +0.165  +0.572  +0.198  0.669   0.571 to 0.734 0.065
r30   Instruction global route +0.635  +0.450  +0.152  0.636   0.584 to 1.171 0.052
r30   Instruction extraction   +0.430  +0.448  +0.189  0.614   0.525 to 0.944 0.089
r30   Data        global route -0.233  +0.583  +0.273  0.784   none           outside
r30   Data        extraction   +0.148  +0.117  +0.223  0.638   0.621 to 0.686 0.017
r34   Instruction global route +1.439  +0.392  +0.124  0.656   0.632 to 1.995 0.024
r34   Instruction extraction   +1.626  +0.375  +0.157  0.578   0.521 to 2.104 0.057
r34   Data        global route +1.131  +0.705  +0.109  0.845   0.836 to 1.876 0.009
r34   Data        extraction   +1.318  +0.333  +0.102  0.745   0.743 to 1.963 0.002
===== =========== ============ ======= ======= ======= ======= ============== ==========

The clock-tree stage kept the window of 0.70 to 0.80 ns of 1.4 for every stack
on its own estimate. Both stacks of r29 and the instruction stack of r30 lie
inside their windows at global route and extracted. The data stack of r30
lies inside its extracted window by 0.017 ns, but had no window at global
route: one path, from the host agent's ``phase_q`` through the host's request
to the data select of ``A_DIN[10]``, read -0.233 ns there (+0.148 ns
extracted), while the flow's own timer at the end of the global-route stage
read +0.411 ns for the whole design. The global-route estimate of the data
stack's advance stood 0.146 ns above the extraction in r30 and 0.082 ns in
r29.

The stages of r29 and r30 priced each routing layer by the platform's values,
which give Metal5 half the capacitance that sign-off extracts, so they read
long nets low (the r30 and r33 records). From r34 on, every 1.5 stage after
the clock tree prices the layers by values fitted to the r30 extraction, and
the data stack's tree window is 0.80 to 0.90 ns. Both stacks of r34 lie
inside their windows at global route and extracted, each stack's sum of worst
in and worst out grew to +1.831 and +1.836 ns at global route, and the hold at
the data pins at the fast corner binds the data window's lower end.

Region densities
~~~~~~~~~~~~~~~~

The floorplan's rule that every region starts at 65% or less holds only for
regions whose cells the placer places. A region that holds flops fixed by
script (the slice column, the audio channel and, from 1.5 on, the data
channel) takes the area of its flops from the slot plan, not from the outline,
and the placer fills the rest with the logic between them. Such a region
starts at 85% or less, which leaves room for the bypass and read muxes and
the repair buffers. In 1.4 and 2.0 these regions started at 77% to 84% and
routed without a violation. ``make speed-region-density`` reads every region
of a placed 1.5 database (the global placement of r29 and of r30):

=========================== ====== ====== ====== ==========================
Region                      Bound  r29    r30    Flops fixed by script
=========================== ====== ====== ====== ==========================
Instruction channel         65%    66.6%  67.9%  none
Instruction strip, west     65%    58.9%  60.7%  none
Instruction strip, east     65%    58.9%  56.3%  none
Data channel                85%    82.3%  82.5%  192 load and DMA registers
Data strip, west            65%    60.3%  58.3%  none
Data strip, east            65%    55.5%  56.7%  none
Audio channel               85%    80.4%  79.6%  64 capture registers
Band, west                  65%    56.3%  55.9%  none
Slice column                85%    77.0%  77.2%  1,024 slice registers
Band, east                  65%    60.1%  59.9%  none
=========================== ====== ====== ====== ==========================

The instruction channel starts 1.6 and 2.9 points above its bound in 1.5,
since it now also holds the fetch's 32-bit host read register. Both layouts
routed without a violation.

Power goal
~~~~~~~~~~

1.4 draws 21.95 mW on the workload window at 115 MHz, which is 23.86 mW at
125 MHz for the same energy a cycle. The fetch enables give up 0.33 mW of the
1.4 saving, and a larger advance cost about 0.25 mW of clock network in 2.0,
which leaves about 0.5 mW of the goal of at most 25.0 mW for the repair at the
shorter period.

Taking 1.5 into a chip
~~~~~~~~~~~~~~~~~~~~~~

1.5 stands in the outline and at the pins of 1.4, and its LEF equals that of
1.4 in both. A chip that took 1.4 must time its interface again at 8.00 ns
with the 1.5 timing models of both modes, and its host software must allow
the extra core cycle of a memory read, which a bus master that waits on
``hreadyout`` does by itself.
