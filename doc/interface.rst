Hogback-DSP core interface
==========================

This document describes what you see at the ports and registers of
``dsp_core``: the signals, the AHB-Lite map, the registers of the fabric
domain, and the outcome wherever two requests meet on one address or resource.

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

AHB-Lite map
------------

The slave decodes ``haddr[15:0]``. Transfers of 8, 16 and 32 bits are accepted
in the memories, and 32-bit transfers alone in the registers. Any other size, a
narrower transfer to a register, and an unmapped address end with ERROR.
``BUSY`` transfers are treated as ``IDLE``. Bursts are accepted as a sequence of
single transfers.

=================== ======================= ===================================================
Address             Contents                Condition
=================== ======================= ===================================================
0x0000 to 0x1FFF    Instruction memory      core halted, else ERROR
0x2000 to 0x3FFF    Data memory             any time
0x4000 to 0x40FF    Fabric registers        any time
0x4100 to 0x41FF    Core registers          any time (see the specification)
0x4200 to 0x423F    Scalar registers        core halted, else ERROR; ``x0`` reads zero
0x4400 to 0x449F    SIMD registers          core halted, else ERROR; low word at ``0x4400 + 8n``
=================== ======================= ===================================================

A SIMD register address at or above ``NUM_SIMD_REGS`` ends with ERROR. Every
access to the core domain (all rows but the fabric registers) ends with ERROR
while the core domain is in reset.

Fabric registers
~~~~~~~~~~~~~~~~

====== ================ ====== ==================================================================
Offset Name             Access Contents
====== ================ ====== ==================================================================
0x4000 ``ID``           R      0x48420100
0x4004 ``IRQ_STATUS``   R/W1C  bit 0 halted by ``EBREAK``, bit 1 halted by an illegal instruction,
                               bit 2 program interrupt request
0x4008 ``IRQ_ENABLE``   RW     one enable bit for each status bit
0x400C ``BRIDGE``       R      bit 0 core domain out of reset
====== ================ ====== ==================================================================

``fabric_rst_n`` clears ``IRQ_STATUS`` and ``IRQ_ENABLE``.

Transfers
---------

Every selected non-idle transfer has at least one wait state: ``hreadyout`` is
low in the first cycle of its data phase. Idle transfers and cycles in which the
slave is not selected see ``hreadyout`` high and an OKAY response with no wait.
A fabric register access ends in the second cycle of its data phase. A
core-domain access is passed across the clock-domain crossing by a four-phase
request and acknowledge, and ends once the acknowledge returns, usually in 6 to
8 fabric cycles plus 2 to 3 core cycles, more while a data bank is busy.

An ERROR response takes two cycles, both with ``hresp`` high, the first with
``hreadyout`` low.
