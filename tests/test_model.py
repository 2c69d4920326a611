"""Reference model checks against hand-computed results"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.asm import assemble  # noqa: E402
from model.core import Core, circular, complex_multiply, cordic_value, subword_alu  # noqa: E402


def run(source, data=None, num_simd_regs=16):
    bundles, words, _, _ = assemble(source)
    core = Core(num_simd_regs)
    core.load_program(bundles)
    image = [0] * 1024
    for word, value in {**(data or {}), **words}.items():
        image[word] = value
    core.load_dmem(image)
    core.x = [0] * 16
    core.v = [0] * num_simd_regs
    core.acc = [0, 0]
    core.run()
    return core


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
