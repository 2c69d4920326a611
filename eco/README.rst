Release 1.1 patches
===================

These patches turn the 1.0 sources into those of release 1.1. The 1.0 files
stay as they are, and ``make eco-source`` copies ``design.json``, ``rtl/``,
``tb/``, ``model/`` and ``tests/`` into ``build/eco/src`` and applies every
``*.patch`` here in name order, with ``patch -p1``.

======================== ==============================================================
Patch                    Contents
======================== ==============================================================
``01-rtl.patch``         ``STREAM_STATUS`` in ``control_regs`` and its stream inputs,
                         ``ID`` 0x48420101 in the bridge
``02-tests.patch``       the testbench checks of ``STREAM_STATUS`` and ``ID``, and the
                         register in the reference model
``03-crossing.patch``    ``ID`` 0x48420101 in the crossing testbench
======================== ==============================================================

The planted faults of the 1.1 configuration (``tests/faults/eco_*.patch``) each
add a patch here, ``90-fault.patch``, in the sign-off command's copy of the
project, so that it is applied last.
