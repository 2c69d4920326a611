"""Reference model checks against hand-computed results"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.asm import AsmError, assemble  # noqa: E402
from model.core import Core, circular, complex_multiply, cordic_value, subword_alu  # noqa: E402


def run(source, data=None, num_simd_regs=16, imem_bundles=1024, start=0):
    bundles, words, _, _ = assemble(source, imem_bundles=imem_bundles)
    core = Core(num_simd_regs, imem_bundles)
    core.load_program(bundles)
    image = [0] * 1024
    for word, value in {**(data or {}), **words}.items():
        image[word] = value
    core.load_dmem(image)
    core.x = [0] * 16
    core.v = [0] * num_simd_regs
    core.acc = [0, 0]
    core.write_pc_register(start)
    core.run()
    return core


# Instruction memory of 1,024 and 2,048 bundles
CROSSING = """
        li x5, 0
        j before
        .org 0x1FF0
before: addi x5, x5, 1
        addi x5, x5, 2
        addi x5, x5, 4
        ebreak
"""


def test_sequential_fetch_across_bundle_1023():
    core = run(CROSSING, imem_bundles=2048)
    assert core.x[5] == 7 and core.pc_register() == 0x2010
    # 1,024 bundles wrap to bundle 0, which now falls through to the EBREAK
    core = run("""
        beq x5, x0, first
        ebreak
first:  addi x5, x5, 1
        j 0x1FF8
        .org 0x1FF8
        nop
    """)
    assert core.x[5] == 1 and core.pc_register() == 0x10


def test_fetch_wraps_past_last_bundle():
    core = run("""
        addi x6, x6, 1
        ebreak
        .org 0x3FF8
        addi x6, x6, 10
    """, imem_bundles=2048, start=0x3FF8)
    assert core.x[6] == 11 and core.pc_register() == 0x10


def test_jump_target_with_pc_bit_13():
    source = """
        jal x1, 0x2008
        ebreak
        .org 0x2008
        addi x6, x0, 3
        ebreak
    """
    with_2k = run(source, imem_bundles=2048)
    assert with_2k.x[6] == 3 and with_2k.x[1] == 8 and with_2k.pc_register() == 0x2018
    # 1,024 bundles: the same target reaches bundle 1 and halts there
    bundles, _, _, _ = assemble("        jal x1, 0x2008\n        ebreak\n")
    core = Core(16, 1024)
    core.load_program(bundles)
    core.x = [0] * 16
    core.run()
    assert core.x[1] == 8 and core.pc_register() == 0x10


def test_jalr_keeps_pc_bits_13_to_0():
    core = run("""
        li x7, 0x7FFF6010
        jalr x1, -7(x7)
        ebreak
        .org 0x2008
        ebreak
    """, imem_bundles=2048)
    # 0x7FFF6009 with bit 0 cleared keeps 0x2008
    assert core.x[1] == 0x18 and core.pc_register() == 0x2010


def test_link_is_not_wrapped():
    for imem_bundles in (1024, 2048):
        top = 8 * imem_bundles - 8
        core = run(f"""
        j {top}
        .org 0x40
        ebreak
        .org {top}
        jal x2, 0x40
        """, imem_bundles=imem_bundles)
        assert core.x[2] == 8 * imem_bundles


def test_core_pc_width():
    core = Core(16, 2048)
    core.write_pc_register(0xFFFF_FFFF)
    assert core.pc_register() == 0x3FF8
    core = Core(16, 1024)
    core.write_pc_register(0xFFFF_FFFF)
    assert core.pc_register() == 0x1FF8


def test_host_instruction_windows_and_id():
    small, large = Core(16, 1024), Core(16, 2048)
    assert small.host_imem_bundle(0x1FFC) == 1023 and large.host_imem_bundle(0x1FFC) == 1023
    assert small.host_imem_bundle(0x6000) is None
    assert large.host_imem_bundle(0x6000) == 1024 and large.host_imem_bundle(0x7FFF) == 2047
    assert large.host_imem_bundle(0x8000) is None and large.host_imem_bundle(0x2000) is None
    assert small.id_value() == 0x48420103 and large.id_value() == 0x48420200


def test_branch_reach():
    # 512 bundles back and 511 forward, at either memory size
    for imem_bundles in (1024, 2048):
        assemble(".org 0x1000\n        beq x0, x0, 0\n", imem_bundles=imem_bundles)
        assemble("        beq x0, x0, 0xFF8\n", imem_bundles=imem_bundles)
        for source in (".org 0x1008\n        beq x0, x0, 0\n", "        beq x0, x0, 0x1000\n"):
            try:
                assemble(source, imem_bundles=imem_bundles)
            except AsmError:
                continue
            raise AssertionError(f"branch accepted: {source.strip()}")


def test_program_size_limit():
    assemble(".org 0x3FF8\n        nop\n", imem_bundles=2048)
    try:
        assemble(".org 0x2000\n        nop\n")
    except AsmError:
        return
    raise AssertionError("bundle 1024 accepted with 1,024 bundles")


def test_complex_multiply_rounding():
    # (1 * 0x4000 + 0x4000) >> 15 = 1: a tie rounds up
    assert complex_multiply(0x00000000_00000001, 0x0000_4000) == 0x00000000_00000001
    # -0.5 rounds up to 0, -1.5 rounds up to -1
    assert complex_multiply(0x00000000_00FFFFFF, 0x0000_4000) == 0x00000000_00000000
    assert complex_multiply(0x00000000_00FFFFFD, 0x0000_4000) == 0x00000000_FFFFFFFF
    # imaginary part of (1 + 0j)(0.5 + 0.5j) also ties upward
    assert complex_multiply(0x00000000_00000001, 0x4000_4000) == 0x00000001_00000001


def test_complex_multiply_limits():
    # (-2^23) * (-1) = 2^23 needs 25 bits and is sign-extended, not saturated
    assert complex_multiply(0x00000000_00800000, 0x0000_8000) == 0x00000000_00800000
    # (-2^23 - 2^23 j)(-1 - 1j) = 2^24 j, bits 31:24 of each data lane ignored
    assert complex_multiply(0xA5800000_5A800000, 0x8000_8000) == 0x01000000_00000000


def test_mac_saturation():
    minimum = 0x8000800080008000
    core = run("""
        li x8, 0x2000
        vld v1, 0(x8)
        vld v3, 8(x8)
        vld v4, 16(x8)
        vld v5, 24(x8)
        | vmacz v1, v1
        | vmva v2
        | vwacc v3
        | vmac v4, v5
        | vmva v6
        ebreak
    """, data={0: minimum, 1: 0x80000000_7FFFFFFF, 2: 0x0000_0000_8000_7FFF, 3: 0x0000_0000_8000_7FFF})
    # Two products of 2^30 each give 2^31, which saturates
    assert core.v[2] == 0x7FFFFFFF_7FFFFFFF
    # acc0 = 0x7FFFFFFF + 32767^2 + 32768^2 saturates once; acc1 = -2^31 + 0 stays
    assert core.v[6] == 0x80000000_7FFFFFFF


def test_subword_edges():
    assert subword_alu("vadds", 16, 0x7FFF_8000, 0x0001_FFFF) == 0x7FFF_8000
    assert subword_alu("vsubs", 8, 0x80, 0x01) == 0x80
    assert subword_alu("vclz", 32, 0, 0) == 0x00000020_00000020
    assert subword_alu("vsati", 16, 0x0000_0000_7FFF_8000, 3) == 0x0000_0000_0007_FFF8
    assert subword_alu("vsra", 8, 0x80, 0x0F) == 0xFF
    assert subword_alu("vpack", 16, 0x00000002_00000001, 0x00000004_00000003) == 0x0004_0003_0002_0001
    assert subword_alu("vunpkh", 16, 0x80_7F_00_00_00000000, 0) == 0xFF80_007F_0000_0000


def test_circular_addressing():
    # A 256-byte buffer at 0x2100 wraps in both directions
    assert circular(0x21F8, 0x2200, 0xFF00) == 0x2100
    assert circular(0x2100, 0x20F8, 0xFF00) == 0x21F8
    # Bits 31:16 always come from the incremented address
    assert circular(0x0000FFF8, 0x00010000, 0xFFF0) == 0x0001FFF0
    core = run("""
        li x5, 0x4100
        li x6, 0xFFC0
        sw x6, 0x1C(x5)
        li x8, 0x2038
        vld.c1 v1, 16(x8)
        vld.c1 v2, 16(x8)
        ebreak
    """, data={7: 0x77, 1: 0x11})
    # 0x2038 + 16 wraps to 0x2008, then 0x2008 + 16 gives 0x2018
    assert core.x[8] == 0x2018
    assert core.v[1] == 0x77 and core.v[2] == 0x11


def test_cordic_partial_results():
    # sqrt(0xFFFFFFFF) after 1, 4 and 16 iterations
    assert cordic_value("sqrt", 0, 0xFFFFFFFF, 1) == (1 << 16) | 0x8000
    assert cordic_value("sqrt", 0, 0xFFFFFFFF, 4) == (4 << 16) | 0xF000
    assert cordic_value("sqrt", 0, 0xFFFFFFFF, 16) == (16 << 16) | 0xFFFF
    # 1/3 after 2 and 16 iterations, and N >= D from the start
    assert cordic_value("div", 1, 3, 2) == (2 << 16) | 0x4000
    assert cordic_value("div", 1, 3, 16) == (16 << 16) | 0x5555
    assert cordic_value("div", 5, 0, 0) == 0xFFFF


def test_cordic_counts_bundles_not_cycles():
    # Five bundles after the start see four iterations, whatever the stalls
    core = run("""
        li x5, 0x4100
        li x6, 0xFFFFFFFF
        li x8, 0x2000
        sw x6, 0x48(x5)
        lw x7, 0(x8)
        addi x7, x7, 1
        lw x7, 0(x8)
        addi x7, x7, 1
        lw x9, 0x4C(x5)
        ebreak
    """)
    assert core.x[9] == (4 << 16) | 0xF000
    assert core.stall_cycles == 4


def test_cycle_model():
    # Load-use stalls of 2 and 1, a VCMUL stall of 1 and a taken branch of 2
    core = run("""
        li x5, 0x4100
        li x6, 1
        li x8, 0x2000
        sw x6, 0x0C(x5)
        lw x7, 0(x8)
        addi x9, x7, 1
        lw x7, 0(x8)
        nop
        addi x9, x7, 1
        | vcmul.l v1, v2, v3
        | vadd.16 v4, v1, v1
        beq x0, x0, target
        nop
        nop
target: sw x0, 0x0C(x5) | vadd.16 v4, v4, v4
        ebreak
    """)
    assert core.counters() == (9 + 2 + 1 + 1 + 2, 3)
