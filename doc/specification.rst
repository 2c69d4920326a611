Hogback-DSP core specification
==============================

The Hogback-DSP core is the audio processor of a hearing-aid system chip. Each
64-bit bundle that it executes carries one RV32E instruction in the scalar slot
and one subword-SIMD operation in the SIMD slot. The core runs the weighted
overlap-add filter bank (128-tap analysis window, 64-tap synthesis window,
32-point complex FFT, 8-sample hop at 16 kHz) and adaptive-gain noise reduction
over 17 bands. It is delivered as one flat hard macro, ``dsp_core``, on IHP
SG13G2 and is timed for 115 MHz (8.70 ns) at the slow corner.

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
``v0`` to ``v15``            SIMD registers, 64 bits (``NUM_SIMD_REGS`` entries, 12 to 20)
``acc0``, ``acc1``           Multiply accumulators, 32 bits, signed
``mask0``, ``mask1``         Circular-addressing masks, 16 bits
Instruction memory           1,024 bundles of 64 bits
Data memory                  1,024 words of 64 bits (8 KB)
Microphone buffer            512 samples of 16 bits
Receiver buffer              512 samples of 16 bits
CORDIC unit                  Operands, partial result and iteration count
Performance counters         Cycle counter and SIMD operation counter, 32 bits each
============================ ========================================================

``NUM_SIMD_REGS`` is a parameter of ``dsp_core`` (default 16). A SIMD register
specifier at or above ``NUM_SIMD_REGS`` is an illegal instruction.

Bundle format
-------------

A bundle is 64 bits and is fetched from the byte address in ``pc``. Bits 31:0
hold the scalar slot and bits 63:32 hold the SIMD slot. In memory the scalar
slot is at the lower word address. The canonical RISC-V NOP (``0x00000013``,
``addi x0, x0, 0``) is the NOP of either slot, so an empty bundle is
``0x00000013_00000013``.

Sequential fetch steps ``pc`` by 8. ``JAL`` and ``JALR`` link ``pc + 8`` and
``AUIPC`` adds to the bundle address. Branch and jump offsets are byte offsets
as in RV32E, so a target with bits 2:0 not zero is possible to encode. Such a
branch or jump, when taken, is an illegal instruction.

Both slots of a bundle read their operands before either writes, and the two
slots never write the same register file. A bundle is executed as a whole or not
at all.

Scalar slot
-----------

The scalar slot executes RV32E (RISC-V base integer instruction set with 16
registers, version 2.1) with these exceptions and additions:

- A register specifier above 15 is an illegal instruction.
- ``FENCE`` and ``FENCE.I`` are NOPs.
- ``EBREAK`` halts the core after the bundle that holds it. ``ECALL`` is an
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
not use are ignored.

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

====== ================= ====== ========================================================
Offset Name              Access Contents
====== ================= ====== ========================================================
0x4100 ``CORE_CTRL``     W      bit 0 ``START``, bit 1 ``HALT`` (host only, write 1)
0x4104 ``CORE_STATUS``   R      bit 0 running, bit 1 halted by ``EBREAK``, bit 2 halted
                                by an illegal instruction, bit 3 halted by the host
0x4108 ``CORE_PC``       RW     ``pc`` (bits 12:3). The host writes it while halted.
0x410C ``COUNT_CTRL``    RW     bit 0 counters enabled, bit 1 clear (write 1, reads 0)
0x4110 ``CYCLE_COUNT``   R      cycles counted while enabled
0x4114 ``SIMD_COUNT``    R      SIMD operations counted while enabled
0x4118 ``MASK0``         RW     bits 15:0 ``mask0``
0x411C ``MASK1``         RW     bits 15:0 ``mask1``
0x4120 ``PROG_IRQ``      RW     bit 0 program interrupt request (level)
0x4140 ``CORDIC_NUM``    W      dividend, unsigned 32 bits
0x4144 ``CORDIC_DEN``    W      divisor, unsigned 32 bits; the store starts a division
0x4148 ``CORDIC_SQRT``   W      radicand, unsigned 32 bits; the store starts a square root
0x414C ``CORDIC_RESULT`` R      bits 15:0 the partial result, bits 20:16 iterations done
0x4160 ``MIC_DMA_ADDR``  RW     data-memory byte address of the next microphone word
0x4164 ``MIC_DMA_COUNT`` RW     64-bit words still to move; a store starts the channel
0x4168 ``RCV_DMA_ADDR``  RW     data-memory byte address of the next receiver word
0x416C ``RCV_DMA_COUNT`` RW     64-bit words still to move; a store starts the channel
0x4170 ``MIC_LEVEL``     R      samples waiting in the microphone buffer, 0 to 512
0x4174 ``RCV_LEVEL``     R      samples waiting in the receiver buffer, 0 to 512
====== ================= ====== ========================================================

Reserved bits read as zero. Offsets not listed read as zero and ignore writes.
``CORE_CTRL`` writes from the program are ignored.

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
while halted are ignored. ``CORE_PC`` writes while running are ignored.

CORDIC unit
-----------

The CORDIC unit is a radix-2 shift-and-add unit in the linear form for division
and the digit-recurrence form for the square root. It produces one result bit
per iteration, most significant first, and runs 16 iterations.

A division starts with the store to ``CORDIC_DEN`` and uses the last value
stored to ``CORDIC_NUM``. The result is the unsigned Q0.16 quotient
``floor(N * 2^16 / D)``. When ``N >= D``, including ``D = 0``, the result is
``0xFFFF`` from the start, and the iteration count still advances.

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
from 0x3FF8 to 0x2000, and the count steps down. The channel is idle when the
count reads zero, and the program polls the count to wait for it. The address
bits 2:0 and those outside data memory are ignored.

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
follows, where the distance is counted in issued bundles:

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
stalls. A stalled bundle waits in D, and a bubble goes to E. A ``VST`` reads its
stored register like any other operand. A taken branch or jump is resolved in E
and costs two bundles, which are discarded. ``VLD`` data and a SIMD result of
the younger bundle can write one register in the same cycle: the SIMD result
wins, and every bypass follows the same order.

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
``SIMD_COUNT`` equals ``CYCLE_COUNT``.

Interrupts
----------

``irq`` is high while any bit of ``IRQ_STATUS`` is set whose bit in
``IRQ_ENABLE`` is set (see the interface description). The status bits record
the rising edges of three core-domain conditions: halted by ``EBREAK``, halted
by an illegal instruction, and ``PROG_IRQ`` bit 0.
