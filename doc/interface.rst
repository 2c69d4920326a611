Hogback-DSP core interface
==========================

This document describes what you see at the ports and registers of
``dsp_core``: the signals, the AHB-Lite map, the registers of the fabric
domain, and the outcome wherever two requests meet on one address or resource.
The instruction set, the core registers and the pipeline are defined in the
specification.
The derivative ``dsp_core_2k`` of release 2.0 differs from it only as
described under `Derivative dsp_core_2k (release 2.0)`_.

Ports
-----

====================== ===== ========= ====== ===============================================
Port                   Dir   Clock     Edge   Function
====================== ===== ========= ====== ===============================================
``core_clk``           in              west   core clock, up to 115 MHz
``core_rst_n``         in    async     west   core-domain reset, active low
``mic_data[15:0]``     in    core_clk  west   microphone sample
``mic_valid``          in    core_clk  west   microphone sample valid
``mic_ready``          out   core_clk  west   microphone buffer can take a sample
``rcv_data[15:0]``     out   core_clk  west   receiver sample
``rcv_valid``          out   core_clk  west   receiver sample valid
``rcv_ready``          in    core_clk  west   receiver takes the sample
``fabric_clk``         in              east   bus clock, 50 MHz
``fabric_rst_n``       in    fabric    east   bus reset (HRESETn), released on a fabric_clk edge
``hsel``               in    fabric    east   slave select
``haddr[15:0]``        in    fabric    east   byte address in the 64 KB window
``htrans[1:0]``        in    fabric    east   transfer type
``hwrite``             in    fabric    east   write
``hsize[2:0]``         in    fabric    east   transfer size
``hwdata[31:0]``       in    fabric    east   write data
``hready``             in    fabric    east   bus ready (previous data phase ends)
``hrdata[31:0]``       out   fabric    east   read data
``hreadyout``          out   fabric    east   this slave's data phase ends
``hresp``              out   fabric    east   ERROR response
``irq``                out   fabric    east   interrupt, active high
``scan_en``            in    both      south  scan shift enable
``test_mode``          in    both      south  test mode (reset bypass, clock gates open)
``scan_in[7:0]``       in    both      south  scan chain inputs
``scan_out[7:0]``      out   both      south  scan chain outputs
====================== ===== ========= ====== ===============================================

Every output comes straight from a flop, with buffers alone between them. The
table below gives, for each group of ports, the cell assumed to drive each
input, the load on each output, and the part of the clock period taken outside
the block. Delays are given as
minimum and maximum, against the mean arrival of the named clock at the block's
registers. What remains inside the block is derived in the specification.

=============================== ===================== ================== =========== ============== ==============
Ports                           Clock                 Input driver       Output load Input delay    Output delay
=============================== ===================== ================== =========== ============== ==============
``core_clk``, ``fabric_clk``    (clock ports)         ``sg13g2_buf_4``
``core_rst_n``                  asynchronous          ``sg13g2_buf_4``               8.70 ns max
``mic_*``, ``rcv_*``            ``core_clk``          ``sg13g2_buf_4``   15 fF       0 to 3.5 ns    0 to 3.5 ns
``fabric_rst_n``                ``fabric_clk``        ``sg13g2_buf_4``               0 to 10 ns
AHB-Lite (``h*``)               ``fabric_clk``        ``sg13g2_buf_4``   50 fF       0 to 10 ns     0 to 10 ns
``irq``                         ``fabric_clk``                           50 fF                      0 to 10 ns
``scan_in``, ``scan_out``       chain clock           ``sg13g2_buf_4``   15 fF       see below      see below
``scan_en``, ``test_mode``      none                  ``sg13g2_buf_4``               constant
=============================== ===================== ================== =========== ============== ==============

The audio neighbours (the decimator and the receiver driver) sit beside the west
edge. Their load of 15 fF is one cell input (an ``sg13g2_buf_4`` input is
3.5 fF at the slow corner) and about 65 um of wire at the signal wire
capacitance of about 0.17 fF/um that the OpenROAD flow scripts use for SG13G2.
The bus fabric lies across the die, and the 50 fF of the AHB-Lite outputs and
``irq`` is the first repeater of its route with about 270 um of wire. The test
ports take the 15 fF of a nearby test multiplexer. Chains 0 to 6 run on
``core_clk`` and chain 7 on ``fabric_clk``. In ``shift`` their ports have
10 ns outside the block, and in ``func`` the budget of their clock's
interface (3.5 ns for chains 0 to 6, 10 ns for chain 7), both with a minimum of
0 ns. ``scan_en`` and ``test_mode`` are constant within each mode.
``core_rst_n`` has no clock and is bounded by a maximum delay alone.

AHB-Lite map
------------

The slave decodes ``haddr[15:0]``. Transfers of 8, 16 and 32 bits are accepted
in the memories, and 32-bit transfers alone in the register windows. Any other
size, a narrower transfer to a register window, and an unmapped address end with
ERROR. ``BUSY`` transfers are treated as ``IDLE``. Bursts are accepted as a
sequence of single transfers.

=================== ======================= ==========================================================
Address             Contents                Condition
=================== ======================= ==========================================================
0x0000 to 0x1FFF    Instruction memory      core halted with the pipeline empty, else ERROR
0x2000 to 0x3FFF    Data memory             any time
0x4000 to 0x40FF    Fabric registers        any time, also while the core domain is in reset
0x4100 to 0x41FF    Core registers          any time (see the specification)
0x4200 to 0x423F    Scalar registers        core halted with the pipeline empty, else ERROR
0x4400 to 0x449F    SIMD registers          core halted with the pipeline empty, else ERROR
other               unmapped                always ERROR
=================== ======================= ==========================================================

Every access to the core domain (all rows but the fabric registers) ends with
ERROR while ``BRIDGE`` bit 0 is 0, which it is while the core domain is in reset
and for a few cycles after (see `Resets`_).

Addresses within the windows:

- Bundle ``n`` lies at ``8n``, with its scalar slot (bits 31:0) at ``8n`` and its
  SIMD slot at ``8n + 4``.
- Data memory word ``w`` lies at ``0x2000 + 8w``, with bits 31:0 at the lower
  address.
- ``x_n`` lies at ``0x4200 + 4n``. ``x0`` reads as zero, and writes to it are
  ignored.
- ``v_n`` lies at ``0x4400 + 8n`` (bits 31:0) and ``0x4404 + 8n`` (bits 63:32).
  An address of ``v_n`` with ``n`` at or above ``NUM_SIMD_REGS`` ends with ERROR.
- In the fabric and core register windows, offsets not listed read as zero and
  ignore writes, and writes to read-only registers are ignored. These accesses
  end with OKAY.

Byte lanes follow the little-endian AHB-Lite convention. The byte at address
``A`` travels on bits ``8*(A mod 4) + 7`` to ``8*(A mod 4)`` of ``hwdata`` and
``hrdata``, and a halfword on bits ``16*A[1] + 15`` to ``16*A[1]``. Address bits
below the transfer size are ignored. A read returns the whole aligned 32-bit
word on ``hrdata``. A write changes only the bytes of its transfer, in the
memories too: a 32-bit host write to data memory changes four bytes of the
64-bit word and leaves the other four as they are.

Fabric registers
~~~~~~~~~~~~~~~~

====== ================ ====== =========== ==========================================================
Offset Name             Access Reset       Contents
====== ================ ====== =========== ==========================================================
0x4000 ``ID``           R      0x48420103  identification, constant; bits 15:0 are the
                                           release (0x0103 for 1.3 and 1.4, 0x0101 for 1.1
                                           and 1.2, 0x0100 for 1.0)
0x4004 ``IRQ_STATUS``   R/W1C  0           bit 0 halted by ``EBREAK``, bit 1 halted by an illegal
                                           instruction, bit 2 program interrupt request or an
                                           enabled stream fault
0x4008 ``IRQ_ENABLE``   RW     0           one enable bit for each status bit
0x400C ``BRIDGE``       R      see text    bit 0 core domain out of reset
====== ================ ====== =========== ==========================================================

``fabric_rst_n`` clears ``IRQ_STATUS`` and ``IRQ_ENABLE``. ``BRIDGE`` bit 0 is
not reset by ``fabric_rst_n``. It is 0 from the moment ``core_rst_n`` falls and
rises again after the core domain has left reset, as described under
`Resets`_.

A status bit is set by the rising edge of its condition in the core domain, at
most four ``fabric_clk`` cycles after the condition rises there. Every rising
edge counts, however briefly the condition is high or low. An edge less than
one ``fabric_clk`` cycle before ``core_rst_n`` falls, or one while ``BRIDGE``
bit 0 is 0, may not be recorded, and a core reset sets no status bit. Bit 2 is also
set, as a level, while an enabled stream fault is pending (see `Stream
interrupt`_). Writing 1 to a status bit clears it. When a set and a clearing
write meet on one bit in the same cycle, the bit is set. ``irq`` is a flop,
high while any status bit and its enable bit are both set. It follows a change
of either register one ``fabric_clk`` cycle later. Only a rising edge seen
after ``fabric_rst_n`` is released sets a status bit, so a condition that is
already true at the release is not recorded again. The stream part of bit 2 is
the one exception, since it is a level.

Transfers
---------

An address phase is taken when ``hsel``, ``htrans[1]`` and ``hready`` are all
high at a rising edge of ``fabric_clk``. Every such transfer has at least one
wait state: ``hreadyout`` is low in the first cycle of its data phase. Idle
transfers and cycles in which the slave is not selected see ``hreadyout`` high
and an OKAY response with no wait. ``hrdata`` is valid in the last cycle of an OKAY read and carries no
meaning otherwise.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Transfer
     - Data phase
   * - Fabric register
     - OKAY in the second cycle
   * - Refused by decode (size, address, register index, or ``BRIDGE`` bit 0
       at 0)
     - ERROR in the second and third cycles
   * - Core domain
     - ``hreadyout`` low until the core side responds, then OKAY in one cycle
       or ERROR in two

An ERROR response takes two cycles, both with ``hresp`` high, the first with
``hreadyout`` low. A core-domain access is passed to the core side by a
four-phase request and acknowledge, and ends once the acknowledge returns. An
isolated access that ends with OKAY, with no data bank busy, has a data phase
of 6 fabric cycles plus the whole fabric cycles in 4 to 5 core cycles (7 or 8
at 8.70 ns). A transfer right behind another first waits for the handshake of
that one to end. An access takes longer while a data bank is busy, by up to
the bound of the arbiter below. ``core_clk`` must run for a core-domain access
to end, unless ``core_rst_n`` is asserted, which ends it with ERROR.

In release 1.5 (the 125 MHz grade) a read of instruction or data memory takes
one more core cycle, since the read data is captured beside the memory and
taken into the response a cycle later. On the bus this shows as zero to two
more ``fabric_clk`` cycles of wait, depending on the phase of the two clocks.
Every other access and every program cycle count are those of 1.4, except for
the hold of a write that reaches the 256-cycle bound while the program stores
outside data memory.

The core side checks the condition of the region when it performs the access.
If the condition does not hold, the access is not performed and ends with ERROR.
An access that arrives while the pipeline still drains after a halt is refused
in the same way. Once a read of ``CORE_STATUS`` has returned the running bit
clear, every later access to the instruction memory and the register windows
meets its condition until ``START`` is written. A read of ``CORE_PC`` while
the core runs returns no defined value.

Where requests meet
-------------------

Data banks
~~~~~~~~~~

Three requesters share each data bank: the program (a load, store, ``VLD`` or
``VST`` in its execute cycle), the host (one access at a time through the
crossing) and the DMA (the microphone channel writes, the receiver channel
reads). Each bank is arbitrated on its own in every cycle, so two requesters at
different banks are served in the same cycle.

- The program has priority. A waiting host or DMA request is granted in a cycle
  in which the program does not use that bank. In release 1.5 a host or DMA
  write also waits while the program stores to an address outside data memory
  whose bit 3 names that bank, since the bank's write data then follows the
  program's store.
- When the host and the DMA wait for the same bank, the host goes first, unless
  the DMA alone has reached the bound below.
- The host and the DMA each count the cycles they have waited. A request that
  has waited 256 cycles takes the bank in the next cycle, even against the
  program, and the whole pipeline holds for that one cycle. In that cycle no
  stage moves, no program access or register write takes place, the CORDIC unit
  does not advance and ``SIMD_COUNT`` does not count. ``CYCLE_COUNT`` counts it
  if enabled.
- A host request is therefore granted at the latest in its 257th cycle, and a
  DMA request in its 258th (when the host takes the same bank in the cycle
  before).

Every access is one SRAM cycle on one 64-bit word. The host and the program
write only the bytes of their access, and the DMA writes the whole word. When
two requesters touch the same word, each access sees the word entirely before or
entirely after the other, and the order between them is free. A program that
shares a buffer with the host must synchronize through its own flag words. The
microphone channel's count steps in the cycle in which its word is written to
data memory, and the receiver channel's count once its word has been read from
data memory and written to the buffer. After the program has read a count that
has stepped past a word, a load of that word sees the data of the microphone
channel, and a store to it no longer affects what the receiver channel took.

Audio buffers
~~~~~~~~~~~~~

At each audio buffer the stream port has priority, and the DMA takes the buffer
in a cycle in which the port does not use it. The stream never waits for the
DMA. The DMA can wait while the port uses the buffer in consecutive cycles.
Back-pressure ends such a run, because the microphone port stops once the buffer
is full and the receiver port once it is empty. At audio rates the port uses its buffer
in far fewer than one cycle in a thousand.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Meeting
     - Outcome
   * - ``VLD`` data and a SIMD result write one SIMD register in the same cycle
     - The SIMD result of the younger bundle wins, and every bypass follows the
       same order.
   * - A host access and a program store to the core registers in the same
       ``core_clk`` cycle
     - The program's store takes effect first, and the host's access follows
       in the next cycle without a program store.
   * - A store to ``*_DMA_ADDR`` or ``*_DMA_COUNT`` while the channel moves
       a word, from the edge at which the word starts to the cycle in which
       it completes
     - The store wins. The word being moved completes at its old address and
       does not step the stored value, so the next word goes to the stored
       address, and a stored count is the number of words that follow.
   * - Host ``HALT`` and an ``EBREAK`` or illegal instruction in the same cycle
     - The core halts once, as for the ``EBREAK`` or the illegal instruction,
       and only that cause bit is set.
   * - A status bit is set and cleared in the same cycle
     - The bit is set.

A store of 0 to ``*_DMA_COUNT`` stops a channel after the word it is moving, if
any. Write ``*_DMA_ADDR`` before ``*_DMA_COUNT`` when you start a channel.

Streams
-------

The microphone port accepts a sample at a rising edge of ``core_clk`` at which
``mic_valid`` and ``mic_ready`` are both high. ``mic_ready`` falls once the
buffer holds 512 samples, counting one accepted at the last edge, and rises one
cycle after ``MIC_LEVEL`` has fallen below 512. No sample is ever dropped or
overwritten. The
microphone channel moves a word once four samples are waiting and never moves a
partial word. With the channel idle, samples collect until the buffer is full,
and ``mic_ready`` then stays low until the program starts the channel.

The receiver port holds ``rcv_data`` and ``rcv_valid`` until ``rcv_ready`` is
high at a rising edge, and presents the next waiting sample in the following
cycle. ``rcv_valid`` is low while no sample is waiting. The receiver channel
moves a word once four places are free. The time from the channel's word write
to the first sample on the port is not fixed.

``MIC_LEVEL`` counts the samples accepted at the port until their word has
been written to data memory. A sample accepted at one rising edge is counted
from the next rising edge on, so a load executed in the cycle that follows
the acceptance edge does not see it yet.
``RCV_LEVEL`` counts the samples that the channel has written to the buffer and
the port has not yet fetched. The receiver port fetches ahead and holds up to
nine samples (a queue of four words and its output register) that no level
counts.

Stream status
~~~~~~~~~~~~~

Release 1.1 adds ``STREAM_STATUS`` at 0x4178 among the core registers, so that
the program and the host can see samples that the audio neighbours lose. The
decimator drops a sample that meets ``mic_ready`` low, and the receiver driver
repeats its last sample when it meets ``rcv_valid`` low.

==== ================ ====== ========================================================
Bit  Name             Access Set at a rising edge of ``core_clk`` at which
==== ================ ====== ========================================================
0    ``MIC_OVERRUN``  R/W1C  ``mic_valid`` is high and ``mic_ready`` is low
1    ``RCV_UNDERRUN`` R/W1C  ``rcv_ready`` is high and ``rcv_valid`` is low, once the
                             receiver port has presented its first sample since the
                             core reset ended
==== ================ ====== ========================================================

Bits 31:2 read as zero. Writing 1 to a bit clears it, from the program with a
32-bit store or from the host with a 32-bit write, and writing 0 leaves it.
When an event and a clearing write meet on one bit in the same cycle, the bit
is set, as in ``IRQ_STATUS``. A store or write that takes effect at an edge
changes what a load or read sees from the next cycle on. A load in the cycle
of the event's edge still returns the old value.

The receiver port has presented its first sample once ``rcv_valid`` has been
high at a rising edge. Until then ``RCV_UNDERRUN`` is not set, so an idle
receiver before its first sample sets nothing. The flag that records the first
sample is cleared only by the core reset.

Both bits and the first-sample flag are cleared by the core reset alone.
``fabric_rst_n`` leaves them. A halt and a new ``START`` without a core reset
leave them too, and the first-sample flag stays set, so ``RCV_UNDERRUN`` is
also set while the receiver queue runs dry between two programs. A new program
should therefore clear ``RCV_UNDERRUN`` once its own first sample has been
presented, and ``MIC_OVERRUN`` once it has started the microphone channel.

Around a core reset, with ``core_clk`` running, the bits behave as follows:

- At the first and second rising edges after ``core_rst_n`` falls the
  internal core reset is not yet asserted, so events at these edges are still
  recorded. The internal reset asserts just after the second edge and clears
  both bits and the first-sample flag.
- While it is asserted nothing is recorded, although ``mic_ready`` and
  ``rcv_valid`` are low. The host cannot read the register then, because
  ``BRIDGE`` bit 0 is 0.
- The internal reset releases just after the second rising edge after
  ``core_rst_n`` rises. Nothing is recorded at that edge.
- At the first rising edge after the release ``mic_ready`` is still low and
  rises. A sample offered with ``mic_valid`` high at that edge is lost, and
  ``MIC_OVERRUN`` is set. ``RCV_UNDERRUN`` cannot be set before ``rcv_valid``
  has been high at an edge.

A decimator that keeps ``mic_valid`` high through a core reset therefore finds
``MIC_OVERRUN`` set when the program starts. The program reads the register
from its first bundle on, and the host once ``BRIDGE`` bit 0 has risen.

Stream interrupt
~~~~~~~~~~~~~~~~

Release 1.3 lets a lost sample raise ``irq``, so the host no longer has to poll
``STREAM_STATUS``. ``STREAM_IRQ_ENABLE`` at 0x417C among the core registers
selects the bits of ``STREAM_STATUS`` that count as a stream fault, and an
enabled bit that is set sets ``IRQ_STATUS`` bit 2.

====== ===================== ====== ===== ==================================================
Offset Name                  Access Reset Contents
====== ===================== ====== ===== ==================================================
0x417C ``STREAM_IRQ_ENABLE`` RW     0     bit 0 enables ``MIC_OVERRUN``, bit 1 enables
                                          ``RCV_UNDERRUN``, bits 31:2 read as zero
====== ===================== ====== ===== ==================================================

The program writes the register with a 32-bit store and the host with a 32-bit
write. As for every core register, a narrower store from the program writes
nothing and a narrower load returns the selected bytes. A narrower host
transfer ends with ERROR, as in every register window. The register is cleared
by the core reset alone, and ``fabric_rst_n`` leaves it. The enables are kept
apart from ``STREAM_STATUS`` because that register is written 1 to clear. With
RW enables in the same word, every write that clears a status bit would also
rewrite the enables.

From release 1.3, ``IRQ_STATUS`` bit 2 means "program interrupt request or an
enabled stream fault", and it has two parts:

- The ``PROG_IRQ`` part is set by the rising edge of ``PROG_IRQ`` bit 0, as
  before.
- The stream part is set at every ``fabric_clk`` edge at which the
  synchronized stream request is high. The request is high while
  ``MIC_OVERRUN`` and enable bit 0 are both set, or ``RCV_UNDERRUN`` and enable
  bit 1.

The stream part is ORed into the next state of the bit after the edge detector,
so a set still wins over a clearing write at the same edge. A clear of bit 2
therefore holds only once the request has fallen and its fall has crossed.

The stream part is level-set because an edge-set part would lose events.
Suppose that a host clear of ``MIC_OVERRUN`` takes effect at ``core_clk`` edge
N and the decimator loses another sample at edge N+1. The request then drops
for one ``core_clk`` cycle of 8.70 ns, which the synchronizer, sampling every
20 ns, misses in more than half of the phases. No rising edge would reach bit
2, and no order of clearing writes would bring it back. As a level, the stream
part sets bit 2 again once the request is high on the fabric side.

To tell the two sources apart, read ``PROG_IRQ`` (0x4120) and
``STREAM_STATUS`` (0x4178), together with ``STREAM_IRQ_ENABLE`` if the program
changes it.

A stream event passes four registers before it reaches bit 2. The bound
allows one ``fabric_clk`` period for the first synchronizer stage to resolve.
With ``Tcore`` the ``core_clk`` period and ``Tfabric`` = 20 ns:

=========================================== ================================================
Register                                    Set at the latest, after the event's edge
=========================================== ================================================
``STREAM_STATUS`` bit                       at the event's ``core_clk`` edge
Stream request                              ``Tcore``
First synchronizer stage                    ``Tcore + 2 Tfabric``
Second synchronizer stage                   ``Tcore + 3 Tfabric``
``IRQ_STATUS`` bit 2                        ``Tcore + 4 Tfabric``
``irq``, with ``IRQ_ENABLE`` bit 2 set      ``Tcore + 5 Tfabric``
=========================================== ================================================

Bit 2 is therefore set at most ``Tcore + 4 Tfabric`` after the event's
``core_clk`` edge, at any ``core_clk`` period:

=============== ===================== ==================
``core_clk``    ``IRQ_STATUS`` bit 2  ``irq``
=============== ===================== ==================
8.70 ns         88.7 ns               108.7 ns
139.2 ns        219.2 ns              239.2 ns
=============== ===================== ==================

Serve bit 2 in this order:

1. Read ``PROG_IRQ`` and ``STREAM_STATUS`` to find the sources.
2. Serve each source, and clear each served stream bit in ``STREAM_STATUS``,
   or its enable in ``STREAM_IRQ_ENABLE``.
3. Write 1 to ``IRQ_STATUS`` bit 2.
4. Read ``PROG_IRQ`` and ``STREAM_STATUS`` again, and serve from step 2 any
   source that has been raised since step 1.

This order leaves one benign race. After the core side performs a write that
drops the request (a clear of ``STREAM_STATUS`` or of an enable), the request
falls at the next ``core_clk`` edge, and its fall then passes the
synchronizer. Bit 2 can be set until ``Tcore + 3 Tfabric`` after the
``core_clk`` edge at which the core side performed the write (68.7 ns at
8.70 ns, 199.2 ns at 139.2 ns). At a slow core clock this window is longer than
a bus transfer. A clear of bit 2 that comes within the window finds bit 2 set
once more, and ``irq`` raised again if enabled, with no source. The handler then
finds no source and clears bit 2 again, and that clear holds. For the host's own
clearing write, the acknowledge leaves the core side at the edge at which the
request falls and crosses through two flops as well, so a clear of bit 2
written after that write's response meets the window only when the two
synchronizers resolve on different edges. A clear of ``STREAM_STATUS`` or of an
enable by the program can meet it for the whole window.

Where the stream part meets other events:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Meeting
     - Outcome
   * - An enabled stream event while ``PROG_IRQ`` is already high
     - Bit 2 is set by the stream part, also when the host has cleared it after
       the ``PROG_IRQ`` edge. Both sources read as set.
   * - ``PROG_IRQ`` falls while the stream request stays high
     - Nothing changes. Bit 2 stays set by the stream part.
   * - An enable bit is set while its ``STREAM_STATUS`` bit is already set
     - The request rises at the next ``core_clk`` edge and bit 2 is set within
       the bound, counted from the write's edge. Clear ``STREAM_STATUS`` first
       if an earlier fault should not be reported.
   * - An event and a clearing write meet on one ``STREAM_STATUS`` bit in the
       same cycle
     - The status bit is set, so the request stays high and bit 2 stays set.
   * - The host clears bit 2 while the synchronized request is high
     - The set wins, and bit 2 stays set.
   * - A clear of ``MIC_OVERRUN`` at edge N and a new overrun at edge N+1
     - Bit 2 is set within the bound of the new event, whether or not the
       synchronizer saw the request drop.

Each reset acts on the stream interrupt as follows:

- ``core_rst_n`` alone clears ``STREAM_IRQ_ENABLE``, ``STREAM_STATUS`` and the
  request when the internal reset asserts, at the second ``core_clk`` edge
  after ``core_rst_n`` falls. ``IRQ_STATUS`` bit 2 keeps its value, and a clear
  of it holds once the request's fall has crossed. A request that rose less
  than one ``fabric_clk`` period before the internal reset cleared it may or
  may not set bit 2.
- ``fabric_rst_n`` alone clears ``IRQ_STATUS`` and ``IRQ_ENABLE`` and leaves
  ``STREAM_IRQ_ENABLE``, ``STREAM_STATUS``, the request and its synchronizer.
  With the request high, bit 2 is set again at the first ``fabric_clk`` edge
  after the release, because the stream part is a level. ``irq`` stays low
  until ``IRQ_ENABLE`` bit 2 is written.
- An access to 0x417C whose address phase comes in the first cycle after
  ``fabric_rst_n`` is released is performed, and a read returns the enables of
  before the reset. After ``core_rst_n`` such an access ends with ERROR and is
  not performed while ``BRIDGE`` bit 0 is 0, as for every core-domain access.
  Once ``BRIDGE`` bit 0 has risen, the register reads as zero.
- A read of ``IRQ_STATUS`` in the first cycle after ``fabric_rst_n`` is
  released returns bit 2 set if the request is high, and a write of 1 to bit 2
  with its address phase in that cycle leaves it set. After ``core_rst_n`` alone, ``IRQ_STATUS`` reads
  and writes as at any other time.

Resets
------

Each reset acts on its own domain alone. The table gives what you see.

================= ================================================= ================================================
Part              ``core_rst_n`` alone                              ``fabric_rst_n`` alone
================= ================================================= ================================================
AHB-Lite port     fabric registers work, core-domain accesses end   idle during reset (``hreadyout`` high, ``hresp``
                  with ERROR until ``BRIDGE`` bit 0 rises           low), an address phase in the first cycle after
                                                                    release is accepted
Interrupts        conditions fall, status bits stay                 status and enable bits cleared, ``irq`` low
Program           halted, ``pc`` at 0, core registers at reset,     continues
                  memories kept, register files unchanged
Streams           both buffers emptied, ``mic_ready`` and           continue
                  ``rcv_valid`` low while the reset is asserted
Stream status     both bits and the first-sample flag cleared       kept
Stream interrupt  enables and request cleared, ``IRQ_STATUS`` bit   enables, request and synchronizer kept, bit 2
                  2 kept                                            set again at once while the request is high
DMA               both channels idle, a word is moved whole or      continues
                  not at all
Bridge            core side idle, a request already high when the   fabric side idle, holding registers and
                  reset ends is ignored until it falls              acknowledge synchronizer kept
================= ================================================= ================================================

The internal core reset follows ``core_rst_n`` by two ``core_clk`` edges in each
direction, as the specification describes, and ``mic_ready`` can rise at the
edge after its release. Stores in flight when it asserts are either performed
whole or not at all, in program order. Data memory then holds the result of a
prefix of the program's stores, and no other word changes apart from those that
the DMA or the host wrote.

``BRIDGE`` bit 0 falls at the second ``fabric_clk`` edge after ``core_rst_n``
falls. It rises three ``core_clk`` edges plus four to five ``fabric_clk`` edges
after ``core_rst_n`` rises. An access whose address phase comes while it is 0,
including one in the first cycles after ``core_rst_n`` rises, ends with ERROR
and is never passed to the core domain, so it is not performed. Poll
``BRIDGE`` before the first core-domain access after a core reset.

A core-domain access that is still pending when ``BRIDGE`` bit 0 falls ends
with ERROR, and it may or may not have been performed. The core domain may have
performed it before its reset asserted, and a write performed in this way is
kept, because the reset leaves the memories as they are. Such an access is
performed at most once, and never after the core reset. Every other access to
the core domain ends with OKAY and is performed exactly once, or ends with
ERROR under the conditions of the address map and is not performed. After an
ERROR around a core reset, read back or repeat a write whose effect matters.

A ``core_rst_n`` pulse shorter than one ``core_clk`` period plus 1 ns may leave
the core domain running, but it still lowers ``BRIDGE`` bit 0 for a cycle or
two. A core-domain access pending at that moment ends with ERROR and may or
may not be performed, as above, and the next one waits until the core domain
has finished with it.

When ``fabric_rst_n`` is asserted while a core-domain access is pending, the
access is performed at most once and gets no response, since the master is reset
too. An access that was due to be passed to the core domain in the cycle in
which ``fabric_rst_n`` asserts is passed at the next ``fabric_clk`` edge, with
the write data on ``hwdata`` at that edge. The first core-domain access after the release waits until the acknowledge
of the earlier one has fallen, and then proceeds normally.

Derivative ``dsp_core_2k`` (release 2.0)
----------------------------------------

``dsp_core_2k`` is a second macro with the function of release 1.4 and 2,048
bundles of instruction memory in place of 1,024. Its ports, port budgets,
fabric registers, core registers, access outcomes, cycle counts and latencies
are those of 1.4 as this description gives them, apart from the items below.

=========================== ================================= ==============================================
Item                        ``dsp_core`` 1.4                  ``dsp_core_2k``
=========================== ================================= ==============================================
Macro and top module        ``dsp_core``                      ``dsp_core_2k``
``ID``                      0x48420103                        0x48420200 (bits 15:0 read 0x0200)
Instruction memory          bundles 0 to 1023 at 0x0000 to    bundles 0 to 1023 at 0x0000 to 0x1FFF, and
                            0x1FFF                            bundles 1024 to 2047 at 0x6000 to 0x7FFF
``pc``                      13 bits                           14 bits
``CORE_PC``                 ``pc`` in bits 12:3               ``pc`` in bits 13:3
=========================== ================================= ==============================================

The AHB-Lite map of ``dsp_core_2k`` adds one window:

=================== ============================ ==========================================================
Address             Contents                     Condition
=================== ============================ ==========================================================
0x0000 to 0x1FFF    Instruction memory,          core halted with the pipeline empty, else ERROR
                    bundles 0 to 1023
0x2000 to 0x3FFF    Data memory                  any time
0x4000 to 0x40FF    Fabric registers             any time, also while the core domain is in reset
0x4100 to 0x41FF    Core registers               any time (see the specification)
0x4200 to 0x423F    Scalar registers             core halted with the pipeline empty, else ERROR
0x4400 to 0x449F    SIMD registers               core halted with the pipeline empty, else ERROR
0x6000 to 0x7FFF    Instruction memory,          core halted with the pipeline empty, else ERROR
                    bundles 1024 to 2047
other               unmapped                     always ERROR
=================== ============================ ==========================================================

``haddr[15:13]`` selects the lower half of instruction memory (000), data
memory (001), the register windows (010) and the upper half (011). Bundle ``n``
of the upper half lies at ``0x6000 + 8 (n - 1024)``, with its scalar slot at
that address and its SIMD slot 4 bytes above. Transfers of 8, 16 and 32 bits
are accepted there, as in the lower half. Every other address keeps its 1.4
outcome, so 0x4000 to 0x5FFF outside the register windows and 0x8000 to 0xFFFF
still end with ERROR.

Three outcomes differ from those of 1.4:

=============================================== ================================ ================================
Case                                            ``dsp_core`` 1.4                 ``dsp_core_2k``
=============================================== ================================ ================================
Host access to 0x6000 to 0x7FFF                 ERROR                            reaches bundles 1024 to 2047,
                                                                                 under the condition above
Sequential fetch past bundle 1023               wraps to bundle 0                continues at bundle 1024
Branch or jump target with ``pc`` bit 13 set    wraps into bundles 0 to 1023     reaches the upper half
=============================================== ================================ ================================

Fetch past bundle 2047 wraps to bundle 0, and a ``JALR`` target keeps bits
13:0, as the specification describes. ``CORE_PC`` is one bit wider, so a host
write with bit 13 set starts the core in the upper half, where 1.4 ignores
that bit. A 1.4 program that relies on none of these wraps runs unchanged, with
the same cycle counts.

A host read of instruction memory takes as many core cycles as in 1.4. The program never waits for it, because the host reads
instruction memory only while the core is halted.

Earlier releases
----------------

This description is of releases 1.3 and 1.4. Release 1.4 has the function of
1.3 exactly, with the same registers, access outcomes, cycle counts and
``ID`` (0x48420103), and differs from it in the layout and the power alone, so
software cannot tell the two apart. A chip tells the 1.3 and 1.4 masks apart by
the views it was built from and by its own revision register. Releases 1.2, 1.1
and 1.0 remain released views of the block and differ from 1.3 only as follows.
Release 1.2 has the function of 1.1 and differs from it in the layout alone.

======================= ============================ ============================ ============================
Item                    Release 1.3                  Releases 1.1 and 1.2         Release 1.0
======================= ============================ ============================ ============================
``ID``                  0x48420103                   0x48420101                   0x48420100
``STREAM_STATUS``       core register at 0x4178, as  as in 1.3                    not present: 0x4178 reads as
                        described under `Stream                                   zero and ignores writes, as
                        status`_                                                  an unlisted offset
``STREAM_IRQ_ENABLE``   core register at 0x417C, as  not present: 0x417C reads as not present
                        described under `Stream      zero and ignores writes
                        interrupt`_
``IRQ_STATUS`` bit 2    program interrupt request    program interrupt request    program interrupt request
                        or an enabled stream fault   alone                        alone
Scan chains             chain 5 and two other core   chains 0, 1 and 3 hold one   see the integration notes
                        chains hold one flop more    flop more than in 1.0
                        than in 1.2, chain 7 two
                        more
======================= ============================ ============================ ============================
