#!/usr/bin/env python3
"""Test-case generator"""

import math
import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import isa  # noqa: E402
from model.asm import AsmError, assemble  # noqa: E402
from model.core import Core, ModelError, join_lanes  # noqa: E402

CASES = ROOT / "tests" / "cases"
GENERATOR = "tests/gen_cases.py"
DONT_CHECK = 0xFFFFFFFF

FLAG_DMEM = 1
FLAG_X = 2
FLAG_V = 4
FLAG_FIGURE = 8
FLAG_INJECT = 16

CORE = isa.CORE_REGISTER_BASE
REGISTER_SYMBOLS = {name: CORE + offset for name, offset in isa.CORE_REGISTERS.items()}


def simd_register_count():
    source = ROOT / "rtl" / "dsp_core.sv"
    if not source.exists():
        print("note: rtl/dsp_core.sv not found, generating for NUM_SIMD_REGS = 16")
        return 16
    match = re.search(r"parameter\s+(?:int\s+)?NUM_SIMD_REGS\s*=\s*(\d+)", source.read_text())
    if not match:
        print("note: no NUM_SIMD_REGS default in rtl/dsp_core.sv, generating for 16")
        return 16
    return int(match.group(1))


def prologue(num_simd_regs):
    """Clear x1 to x15, every SIMD register and the accumulators"""
    lines = ["# clear registers"]
    lines += [f"        li x{i}, 0" for i in range(1, 16)]
    for i in range(num_simd_regs):
        simd = "| vwacc v0" if i == 3 else ""
        lines.append(f"        vld v{i}, 0(x0) {simd}")
    return "\n".join(lines) + "\n"


def q15(value):
    return max(-32768, min(32767, int(round(value * 32768))))


def word16(*lanes):
    return join_lanes([lane & 0xFFFF for lane in lanes], 16)


def word32(low, high):
    return ((high & 0xFFFFFFFF) << 32) | (low & 0xFFFFFFFF)


class Case:
    def __init__(self, name, source, mic=(), flags=FLAG_DMEM | FLAG_X | FLAG_V,
                 counters=True, resumes=0, notes="", handwritten=False, prologue=True,
                 imem_bundles=isa.IMEM_BUNDLES, start=None):
        self.name = name
        self.source = source
        self.mic = list(mic)
        self.flags = flags
        self.counters = counters
        self.resumes = resumes
        self.notes = notes
        self.handwritten = handwritten
        self.prologue = prologue
        self.imem_bundles = imem_bundles
        self.start = start


# Case builders that read a hand-written source
def handwritten(name, **options):
    path = CASES / name / "program.s"
    return Case(name, path.read_text(), handwritten=True, **options)


# Scalar instruction set
def isa_scalar():
    lines = ["        li a5, 0x3000", "        li s1, 0"] + counters_on()
    registers = {0: "x1", 1: "x2", -1: "x3", 0x7FFFFFFF: "x4", -0x80000000: "x5",
                 0x12345678: "x6", -2: "x7", 0x0F0F0F0F: "x10", 31: "x12", 33: "x13"}
    lines += [f"        li {register}, {value}" for value, register in registers.items()]
    slot = [0]

    def record(register="a4"):
        if slot[0] >= 2044:
            lines.append(f"        addi a5, a5, {slot[0]}")
            slot[0] = 0
        lines.append(f"        sw {register}, {slot[0]}(a5)")
        slot[0] += 4

    # Register forms
    pairs = [(0, 1), (1, -1), (-1, 1), (0x7FFFFFFF, 1), (-0x80000000, 1), (-0x80000000, -1),
             (0x7FFFFFFF, -0x80000000), (0x12345678, 31), (-1, 33), (0x0F0F0F0F, 0x12345678),
             (-2, -1), (1, 0x7FFFFFFF)]
    for mnemonic in isa.REG_OPS:
        for a, b in pairs:
            lines.append(f"        {mnemonic} a4, {registers[a]}, {registers[b]}")
            record()

    # Immediate forms
    for mnemonic in isa.IMM_FUNCT3:
        for a in (1, -1, 0x7FFFFFFF, -0x80000000):
            for imm in (0, 1, -1, 2047, -2048):
                lines.append(f"        {mnemonic} a4, {registers[a]}, {imm}")
                record()
    for mnemonic in isa.SHIFT_IMM:
        for a in (-1, 0x12345678, -0x80000000):
            for shamt in (0, 1, 15, 31):
                lines.append(f"        {mnemonic} a4, {registers[a]}, {shamt}")
                record()

    # x0 as destination and source
    lines += ["        addi x0, x1, 5", "        add a4, x0, x0"]
    record()

    # Upper immediates
    lines += ["        lui t0, 0xFFFFF"]
    record()
    lines += ["        lui t0, 0x80000"]
    record()
    lines += ["        auipc t0, 0", "        sub t0, t0, s1"]
    record()
    lines += ["auipc_here:", "        auipc t0, 1", "        li t1, auipc_here", "        sub t0, t0, t1"]
    record()

    # Branches, taken and not taken
    for number, mnemonic in enumerate(sorted(isa.BRANCH_FUNCT3)):
        for k, (a, b) in enumerate([(1, 1), (-1, 1), (1, -1), (0x7FFFFFFF, -0x80000000), (31, 33)]):
            label = f"branch_{number}_{k}"
            lines += ["        li a4, 0", f"        {mnemonic} {registers[a]}, {registers[b]}, {label}",
                      "        addi a4, a4, 1", "        addi a4, a4, 2", f"{label}:",
                      "        addi a4, a4, 4"]
            record()

    # Jumps and links
    lines += ["        jal a3, jump_target", "        li a4, 99", "jump_target:",
              "        li a2, jump_target", "        sub a4, a3, a2"]
    record()
    lines += ["        la a3, jalr_target", "        jalr a2, 8(a3)", "        li a4, 77",
              "jalr_target:", "        li a4, 55", "        li a4, 66", "        sub a3, a2, a3"]
    record()
    record("a3")

    # Loads and stores
    lines += ["        li a3, 0x2008", "        li a2, 0x8081F2F3", "        sw a2, 0(a3)",
              "        li a2, 0x7F01A5E6", "        sw a2, 4(a3)"]
    for mnemonic in ("lb", "lbu", "lh", "lhu", "lw"):
        for offset in range(8):
            lines += [f"        {mnemonic} a4, {offset}(a3)"]
            record()
    lines += ["        li a1, 0x5A", "        sb a1, 1(a3)", "        sb a1, 6(a3)", "        li a1, 0xBEEF",
              "        sh a1, 3(a3)", "        li a1, -1", "        sh a1, 7(a3)",
              "        lw a4, 0(a3)"]
    record()
    lines += ["        lw a4, 4(a3)"]
    record()

    # Address bits above 15 are ignored
    lines += ["        li a0, 0x12342010", "        li a2, 0x31415926", "        sw a2, 0(a0)",
              "        li a0, 0x2010", "        lw a4, 0(a0)"]
    record()

    # Instruction memory and unmapped addresses
    lines += ["        li a0, 0x0040", "        sw a2, 0(a0)", "        lw a4, 0(a0)"]
    record()
    lines += ["        li a0, 0x4000", "        sw a2, 0(a0)", "        lw a4, 0(a0)"]
    record()
    lines += ["        li a0, 0x4480", "        lw a4, 0(a0)"]
    record()

    # Core registers
    lines += ["        li a0, 0x4100", "        li a2, 0x1234ABCD", "        sw a2, 0x18(a0)",
              "        lw a4, 0x18(a0)"]
    record()
    lines += ["        lb a4, 0x19(a0)"]
    record()
    lines += ["        lhu a4, 0x18(a0)"]
    record()
    lines += ["        li a2, 0x5555", "        sh a2, 0x18(a0)", "        lw a4, 0x18(a0)"]
    record()
    lines += ["        li a2, 3", "        sw a2, 0x20(a0)", "        lw a4, 0x20(a0)"]
    record()
    lines += ["        sw x0, 0x20(a0)", "        lw a4, 0x20(a0)"]
    record()
    lines += ["        lw a4, 0x04(a0)"]
    record()
    lines += ["        lw a4, 0x0C(a0)"]
    record()
    lines += ["        lw a4, 0x7C(a0)"]
    record()
    lines += ["        lw a4, 0x100(a0)"]
    record()

    # System and fence
    lines += ["        fence", "        fence.i", "        li a4, 1"]
    record()
    lines += ["        li tp, 0x4100"] + counters_off() + ["        ebreak"]
    return Case("isa_scalar", "\n".join(lines) + "\n")


# SIMD instruction set
def isa_simd(num_simd_regs):
    rng = random.Random(7)
    edge = {
        8: [0, 1, -1, 127, -128, 0x55, -0x56, 64],
        16: [0, 1, -1, 32767, -32768, 0x1234, -0x4321, 256],
        32: [0, 1, -1, 0x7FFFFFFF, -0x80000000, 0x12345678, -0x789ABCDE, 65536],
    }

    def lanes(width, values):
        values = (list(values) * 8)[: 64 // width]
        return join_lanes([value & ((1 << width) - 1) for value in values], width)

    # Leading-zero operands: bytes with four to seven leading zeros, in the high and the low byte of each half
    clz_lanes = {
        8: [0x0F, 0x08, 0x04, 0x01, 0x0A, 0x06, 0x02, 0x03],
        16: [0x000F, 0x0F00, 0x0008, 0x0800],
        32: [0x00000F00, 0x0008000F],
    }

    # Operand words for each width
    operands = {}
    for width in (8, 16, 32):
        e = edge[width]
        top, bottom = e[3], e[4]
        operands[width] = [
            lanes(width, [top, bottom, -1, 0, top, bottom, 1, -1]),
            lanes(width, [1, -1, top, bottom, bottom, top, top, 0]),
            lanes(width, [bottom, -1, top, e[5], e[6], 1, 0, e[7]]),
            lanes(width, [0, width - 1, width, width + 1, 1, 2 * width - 1, 3, width // 2]),
            lanes(width, [rng.choice(e) for _ in range(8)]),
            lanes(width, [rng.choice(e) for _ in range(8)]),
            lanes(width, [0, 0, 1, -1, 2, bottom, top, 0]),
            lanes(width, clz_lanes[width]),
        ]

    tests = []
    for width in (8, 16, 32):
        tests.append(("load", width))
        for name in isa.SIMD_REG_OPS:
            if name == "vpack" and width == 32 or name in ("vunpkl", "vunpkh") and width == 8:
                continue
            if name in ("vsll", "vsrl", "vsra"):
                pairs = [(1, 4), (3, 4), (5, 8), (2, 8), (6, 6)]
            else:
                pairs = [(1, 2), (2, 1), (3, 5), (5, 6), (7, 1)]
            for a, b in pairs:
                tests.append((f"{name}.{width} v{{result}}, v{a}, v{b}", None))
        for name in isa.SIMD_IMM_OPS:
            if name == "vclz":
                for a in (1, 3, 7, 5, 6, 8):
                    tests.append((f"vclz.{width} v{{result}}, v{a}", None))
                continue
            immediates = sorted({0, 1, 3, width // 2, width - 2, width - 1, width % 32, 31})
            for imm in immediates:
                for a in (1, 3):
                    tests.append((f"{name}.{width} v{{result}}, v{a}, {imm}", None))

    # One test a bundle, each result stored by the next bundle
    lines = ["        li s0, 0x2000", "        li s1, 0x3000"] + counters_on()
    data = []
    offset = 0
    previous = None

    def store():
        nonlocal offset
        if previous is None:
            return ""
        if offset >= 2040:
            lines.append(f"        addi s1, s1, {offset}")
            offset = 0
        offset += 8
        return f"vst v{previous}, {offset - 8}(s1)"

    for count, (text, width) in enumerate(tests):
        if text == "load":
            if previous is not None:
                lines.append(f"        {store()}")
                previous = None
            for i, value in enumerate(operands[width]):
                lines.append(f"        vld v{i + 1}, {8 * len(data)}(s0)")
                data.append(value)
            lines += ["        nop", "        nop"]
            continue
        result = 9 + count % 2
        lines.append(f"        {store()} | {text.format(result=result)}")
        previous = result
    lines.append(f"        {store()}")

    # Highest register specifiers
    top = num_simd_regs - 1
    lines += [f"        vld v{top}, 0(s0)", "        nop", "        nop",
              f"        | vadd.8 v{top - 1}, v{top}, v{top}",
              f"        | vsub.16 v{top}, v{top}, v{top - 1}",
              f"        vst v{top}, {offset}(s1)"] + counters_off() + ["        ebreak"]
    words = data + [0] * (1024 - len(data))
    return Case("isa_simd", "\n".join(lines) + "\n"), words


def counters_on(base="tp", value="gp"):
    return [f"        li {base}, 0x4100", f"        li {value}, 2",
            f"        sw {value}, 0x0C({base})", f"        li {value}, 1",
            f"        sw {value}, 0x0C({base})"]


def counters_off(base="tp"):
    return [f"        sw x0, 0x0C({base})"]


# CORDIC unit
def cordic():
    lines = ["        li s0, 0x3000", "        li s1, 0x4100"]
    lines += counters_on()
    slot = [0]

    def record():
        lines.append(f"        sw a4, {slot[0]}(s0)")
        slot[0] += 4

    def start(kind, numerator, operand):
        lines.append(f"        li a2, {operand}")
        if kind == "div":
            lines.append(f"        li a1, {numerator}")
            lines.append("        sw a1, 0x40(s1)")
        return "        sw a2, 0x44(s1)" if kind == "div" else "        sw a2, 0x48(s1)"

    # Fill bundles: plain, with stalls, or with a taken jump
    def filler(count, style, label):
        body = []
        for i in range(count):
            if style == "stall" and i % 2 == 0:
                body.append("        lw t1, 0(s0)")
            elif style == "stall":
                body.append("        addi t2, t1, 1")
            elif style == "jump" and i == count // 2:
                body.append(f"        j {label}_{i}")
                body.append(f"{label}_{i}:")
            else:
                body.append(f"        | vadd.16 v1, v1, v1")
        return body

    sweeps = [("sqrt", 0, 0xFFFFFFFF, range(1, 19), "plain"),
              ("sqrt", 0, 0x00C0FFEE, range(1, 19), "stall"),
              ("div", 0x12345678, 0x9ABCDEF0, range(1, 19), "jump"),
              ("div", 1, 3, (1, 2, 9, 17, 18), "plain"),
              ("div", 0xFFFFFFFE, 0xFFFFFFFF, (1, 17), "plain"),
              ("div", 5, 5, (1, 2, 17, 18), "plain"),
              ("div", 7, 0, (1, 2, 17, 18), "stall"),
              ("div", 0, 0, (1, 17), "plain"),
              ("sqrt", 0, 0, (1, 17), "plain"),
              ("sqrt", 0, 1, (1, 2, 17), "plain"),
              ("sqrt", 0, 0x40000000, (2, 17), "plain")]
    for number, (kind, numerator, operand, distances, style) in enumerate(sweeps):
        store = start(kind, numerator, operand)
        for distance in distances:
            lines.append(store)
            lines += filler(distance - 1, style, f"fill_{number}_{distance}")
            lines.append("        lw a4, 0x4C(s1)")
            record()

    # A new start abandons the running operation
    lines.append(start("sqrt", 0, 0x12345678))
    lines += ["        | vadd.16 v1, v1, v1"] * 4
    lines.append(start("div", 3, 1000))
    lines += ["        | vadd.16 v1, v1, v1"] * 11
    lines.append("        lw a4, 0x4C(s1)")
    record()
    lines += counters_off() + ["        ebreak"]
    return Case("cordic", "\n".join(lines) + "\n")


# Load-use distances and double writes
def hazards():
    lines = ["        li s0, 0x2000", "        li s1, 0x3000", "        li t0, 5"]
    lines += counters_on()
    slot = [0]

    def store_x(register):
        lines.append(f"        sw {register}, {slot[0]}(s1)")
        slot[0] += 8

    def store_v(register):
        lines.append(f"        vst {register}, {slot[0]}(s1)")
        slot[0] += 8

    # Scalar load and use at distances 1 to 4
    for distance in range(1, 5):
        lines.append(f"        lw a1, {8 * distance}(s0)")
        for i in range(distance - 1):
            lines.append(f"        lw a{2 + i}, {8 * (10 + i)}(s0)")
        lines.append("        addi a5, a1, 1")
        store_x("a5")
        lines.append(f"        lw a1, {8 * distance + 4}(s0)")
        for i in range(distance - 1):
            lines.append(f"        lw a{2 + i}, {8 * (12 + i)}(s0)")
        lines.append("        sw a1, 4(s1)" if distance == 1 else "        add a5, a1, t0")
        if distance != 1:
            store_x("a5")

    # SIMD load and use at distances 1 to 4, as operand and as stored data
    for distance in range(1, 5):
        lines.append(f"        vld v1, {8 * distance}(s0)")
        for i in range(distance - 1):
            lines.append(f"        vld v{2 + i}, {8 * (20 + i)}(s0)")
        lines.append("        | vadd.16 v5, v1, v1")
        store_v("v5")
        lines.append(f"        vld v1, {8 * (distance + 4)}(s0)")
        for i in range(distance - 1):
            lines.append(f"        vld v{2 + i}, {8 * (24 + i)}(s0)")
        store_v("v1")
        lines.append(f"        vld v6, {8 * (distance + 8)}(s0)")
        for i in range(distance - 1):
            lines.append(f"        vld v{2 + i}, {8 * (28 + i)}(s0) | vmac v6, v6")
        lines.append("        | vcmul.l v7, v6, v6")
        lines.append("        | vmva v8")
        store_v("v7")
        store_v("v8")

    # VLD followed by a SIMD result to the same register, then reads
    for distance in (1, 2):
        for reader in range(1, 5):
            lines.append(f"        vld v9, {8 * (32 + reader)}(s0)")
            if distance == 2:
                lines.append("        | vadd.32 v10, v10, v9")
            lines.append("        | vxor.8 v9, v1, v5")
            for i in range(reader - 1):
                lines.append(f"        vld v{2 + i}, {8 * (40 + i)}(s0)")
            lines.append("        | vsub.16 v11, v9, v1")
            store_v("v11")
            store_v("v9")
        lines.append(f"        vld v9, {8 * 50}(s0)")
        if distance == 2:
            lines.append("        | vadds.8 v10, v10, v10")
        lines.append("        | vcmul.h v9, v1, v5")
        lines.append("        | vor.16 v11, v9, v9")
        store_v("v11")
        store_v("v9")

    # Scalar load followed by an ALU result to the same register
    for distance in (1, 2):
        lines.append("        lw a1, 16(s0)")
        if distance == 2:
            lines.append("        addi a2, t0, 3")
        lines.append("        addi a1, t0, 7")
        lines.append("        add a5, a1, a1")
        store_x("a5")

    # Only the youngest writer decides, so the older load costs nothing here
    lines += ["        vld v3, 0(s0)", "        | vadd.16 v3, v5, v5", "        | vsub.16 v4, v3, v5"]
    store_v("v4")
    lines += ["        lw a3, 0(s0)", "        addi a3, t0, 1", "        add a4, a3, a3"]
    store_x("a4")
    lines += counters_off() + ["        ebreak"]
    rng = random.Random(3)
    words = [rng.getrandbits(64) for _ in range(64)] + [0] * 960
    return Case("hazards", "\n".join(lines) + "\n"), words


# SIMD specifier at NUM_SIMD_REGS
def illegal_spec(num_simd_regs):
    top = num_simd_regs - 1
    lines = ["        li s0, 0x3000", "        li a0, 11", f"        vld v{top}, 0(s0)",
             "        addi a0, a0, 1", "        addi a0, a0, 2",
             f"        addi a0, a0, 3 | vadd.16 v{top}, v{top}, v{top}",
             f"        vst v{top}, 8(s0)",
             "        addi a0, a0, 4",
             f"        addi a0, a0, 100 | vadd.16 v{num_simd_regs}, v1, v2",
             "        addi a0, a0, 200", "        ebreak"]
    return Case("illegal_spec", "\n".join(lines) + "\n")


# Random legal bundles
def random_program(seed, num_simd_regs, length=620):
    rng = random.Random(seed)
    data_registers = ["x1", "x2", "x3", "x5", "x6", "x7", "x10", "x11", "x12", "x13", "x14", "x15"]
    lines = ["        li x4, 0x4100", "        li x9, 0xFF00", "        sw x9, 0x18(x4)",
             "        li x9, 0xFFC0", "        sw x9, 0x1C(x4)",
             "        li x8, 0x2100", "        li x9, 0x2240"]
    lines += [f"        li {r}, {rng.getrandbits(32) - (1 << 31)}" for r in data_registers]
    for i in range(num_simd_regs):
        lines.append(f"        vld v{i}, {8 * i}(x8)")
    lines += ["        nop", "        nop", "        | vwacc v1"]
    lines += counters_on("x4", "x3")
    widths = (8, 16, 32)
    pending = []

    def vreg():
        return f"v{rng.randrange(num_simd_regs)}"

    def simd_op():
        choice = rng.random()
        if choice < 0.08:
            return ""
        if choice < 0.35:
            name = rng.choice(list(isa.SIMD_MUL_OPS))
            if name in ("vmac", "vmacz"):
                return f"{name} {vreg()}, {vreg()}"
            if name == "vmva":
                return f"vmva {vreg()}"
            if name == "vwacc":
                return f"vwacc {vreg()}"
            return f"{name} {vreg()}, {vreg()}, {vreg()}"
        if choice < 0.75:
            name = rng.choice(list(isa.SIMD_REG_OPS))
            width = rng.choice((8, 16) if name == "vpack" else (16, 32) if name.startswith("vunpk") else widths)
            if name.startswith("vunpk"):
                return f"{name}.{width} {vreg()}, {vreg()}"
            return f"{name}.{width} {vreg()}, {vreg()}, {vreg()}"
        name = rng.choice(list(isa.SIMD_IMM_OPS))
        width = rng.choice(widths)
        if name == "vclz":
            return f"vclz.{width} {vreg()}, {vreg()}"
        return f"{name}.{width} {vreg()}, {vreg()}, {rng.randrange(32)}"

    def scalar_op(index):
        choice = rng.random()
        rd, r1, r2 = rng.choice(data_registers), rng.choice(data_registers + ["x0", "x8"]), rng.choice(data_registers)
        if choice < 0.22:
            return f"{rng.choice(list(isa.REG_OPS))} {rd}, {r1}, {r2}"
        if choice < 0.36:
            name = rng.choice(list(isa.IMM_FUNCT3) + list(isa.SHIFT_IMM))
            imm = rng.randrange(32) if name in isa.SHIFT_IMM else rng.randrange(-2048, 2048)
            return f"{name} {rd}, {r1}, {imm}"
        if choice < 0.39:
            return f"{rng.choice(['lui', 'auipc'])} {rd}, {rng.randrange(1 << 20)}"
        if choice < 0.52:
            base = rng.choice(["x8", "x9", "x0"])
            offset = rng.randrange(-256, 256) if base != "x0" else rng.randrange(0, 2048)
            return f"{rng.choice(list(isa.LOAD_FUNCT3))} {rd}, {offset}(x{base[1:]})"
        if choice < 0.62:
            base = rng.choice(["x8", "x9"])
            return f"{rng.choice(list(isa.STORE_FUNCT3))} {r2}, {rng.randrange(-256, 256)}({base})"
        if choice < 0.80:
            form = rng.choice(["vld", "vst", "vld.c0", "vst.c0", "vld.c1", "vst.c1"])
            base = "x9" if form.endswith("c1") else "x8" if form.endswith("c0") else rng.choice(["x8", "x9"])
            offset = 8 * rng.randrange(-16, 17) + rng.choice([0, 0, 0, 3])
            register = vreg()
            return f"{form} {register}, {offset}({base})"
        if choice < 0.93 and index < length - 8:
            skip = rng.randrange(1, 5)
            label = f"skip_{seed}_{index}"
            pending.append((index + skip, label))
            if rng.random() < 0.15:
                return f"jal {rd}, {label}"
            return f"{rng.choice(list(isa.BRANCH_FUNCT3))} {r1}, {r2}, {label}"
        return ""

    for index in range(length):
        for target, label in [p for p in pending if p[0] == index]:
            lines.append(f"{label}:")
            pending.remove((target, label))
        scalar = scalar_op(index)
        simd = simd_op()
        if scalar.startswith("vld") and simd:
            destination = scalar.split()[1].rstrip(",")
            written = simd.split()[1].rstrip(",") if not simd.startswith(("vmac", "vwacc")) else None
            if destination == written:
                simd = ""
        lines.append(f"        {scalar} | {simd}" if simd else f"        {scalar}")
    for target, label in pending:
        lines.append(f"{label}:")
    lines += counters_off("x4") + ["        ebreak"]
    words = [rng.getrandbits(64) for _ in range(128)] + [0] * 896
    return Case(f"random_{seed}", "\n".join(lines) + "\n"), words


# Bank 0 traffic for arbitration
def arbitration():
    rng = random.Random(11)
    lines = ["        li s0, 0x2000", "        li s1, 0x4100", "        li a0, 0x3400",
             "        sw a0, 0x60(s1)", "        li a0, 2", "        sw a0, 0x64(s1)",
             "        li a5, 0x2800"]
    for i in range(8):
        lines.append(f"        vld v{i}, {16 * i}(s0)")
    lines += ["        nop", "        nop"]

    # Bank 0 every bundle for 400 bundles
    for i in range(400):
        word = 2 * ((i * 7) % 128)
        kind = i % 4
        simd = f"vadd.16 v{8 + i % 4}, v{i % 8}, v{(i + 3) % 8}"
        if kind == 0:
            lines.append(f"        vld v{i % 8}, {8 * word}(s0) | {simd}")
        elif kind == 1:
            lines.append(f"        vst v{8 + (i - 1) % 4}, {8 * word}(a5) | {simd}")
        elif kind == 2:
            lines.append(f"        lw a{1 + i % 4}, {8 * word + 4 * (i % 2)}(s0) | {simd}")
        else:
            lines.append(f"        sw a{1 + (i + 1) % 4}, {8 * word + 4}(a5) | {simd}")

    # FFT-like pass over 16 consecutive words of bank 0, counted
    lines += ["        li s0, 0x2000", "        li a5, 0x1000", "        add a5, a5, s0"]
    lines += ["        li tp, 0x4100", "        li gp, 2", "        sw gp, 0x0C(tp)", "        li gp, 1"]
    lines.append("        sw gp, 0x0C(tp) | vadd.32 v8, v0, v1")
    for i in range(16):
        if i % 2 == 0:
            lines.append(f"        vld v{i % 8}, {16 * i}(a5) | vsub.32 v{8 + i % 4}, v{(i + 1) % 8}, v{(i + 5) % 8}")
        else:
            lines.append(f"        vst v{8 + (i - 1) % 4}, {16 * i}(a5) | vadd.32 v{8 + i % 4}, v{(i + 2) % 8}, v{(i + 4) % 8}")
    lines.append("        sw x0, 0x0C(tp) | vadd.32 v8, v8, v9")

    # Wait for the microphone channel
    lines += ["poll:", "        lw a0, 0x64(s1)", "        bnez a0, poll", "        ebreak"]
    words = [rng.getrandbits(64) for _ in range(1024)]
    words[1022] = words[1023] = 0
    notes = ("The program reads or writes bank 0 in every bundle for 400 bundles, then runs a counted\n"
             "window of 17 bundles over 16 consecutive words of bank 0 (words 0x200 to 0x21E).\n"
             "The microphone channel moves two words to words 0x280 and 0x281 during the first part.\n"
             "Words 1022 and 1023 stay zero for host traffic. The expected counters assume that no\n"
             "requester takes a bank inside the counted window.")
    return Case("arbitration", "\n".join(lines) + "\n", mic=[(i * 2049) & 0xFFFF for i in range(8)],
                notes=notes), words


# Steady window with every access in bank 0
def workload_stall(num_simd_regs):
    rng = random.Random(13)
    length = 480
    lines = ["        li s0, 0x2000", "        li a0, 0x2800", "        li tp, 0x4100"]
    for i in range(4):
        lines.append(f"        vld v{4 + i}, {8 * (2 * i + 1)}(a0)")
    lines += ["        vld v0, 0(s0)", "        vld v1, 16(s0)", "        vld v2, 32(s0)",
              "        li gp, 2 | vmacz v0, v4", "        sw gp, 0x0C(tp)", "        li gp, 1"]
    lines.append("        sw gp, 0x0C(tp) | vmac v1, v5")

    # Data loaded three bundles ahead of its MAC, coefficients held in v4 to v7
    for i in range(3, length + 1):
        offset = 16 * (i % 256)
        base = "s0" if offset < 2048 else "a0"
        lines.append(f"        vld v{i % 4}, {offset % 2048}({base}) | vmac v{(i - 3) % 4}, v{4 + (i - 3) % 4}")
    lines.append("        sw x0, 0x0C(tp) | vmac v{0}, v{1}".format((length - 2) % 4, 4 + (length - 2) % 4))
    lines += ["        | vmva v8", "        nop", "        vst v8, 8(s0)", "        ebreak"]
    words = [rng.getrandbits(64) & 0x0FFF0FFF0FFF0FFF for _ in range(1024)]
    notes = ("The counted window holds one SIMD operation in every bundle and a 64-bit load from bank 0\n"
             f"in all but its last, {length - 1} bundles in all. The expected counters are for a run\n"
             "without injected traffic (meta flag bit 4). A host access to bank 0 that arrives inside the\n"
             "window waits 256 cycles, takes one cycle, and adds exactly one to CYCLE_COUNT.")
    return Case("workload_stall", "\n".join(lines) + "\n", flags=FLAG_DMEM | FLAG_X | FLAG_V | FLAG_FIGURE | FLAG_INJECT,
                notes=notes), words


# Filter bank and noise reduction workload
HOPS = 8
COUNTED_HOP = 5
ANALYSIS_SHIFT = 8
POWER_SHIFT = 7
OUTPUT_SHIFT = 2
FFT_TEMPORARIES = 4

IN_BUFFER = 0x2000
ANALYSIS = 0x2100
FFT_BUFFER = 0x2300
IFFT_BUFFER = 0x2400
TWIDDLE_FORWARD = 0x2500
TWIDDLE_INVERSE = 0x2540
GAINS = 0x2580
POWERS = 0x2690
STATE = 0x2720
BIT_REVERSE = 0x27C0
SYNTHESIS = 0x2840
OVERLAP = 0x3000
OUT_STAGE = 0x3100
CONSTANTS = 0x3110


def bit_reverse(value, bits=5):
    return int(f"{value:0{bits}b}"[::-1], 2)


def analysis_window():
    return [q15(0.5 * (1 - math.cos(2 * math.pi * (n + 0.5) / 128)) * 0.999) for n in range(128)]


def synthesis_window():
    return [q15(0.5 * (1 - math.cos(2 * math.pi * (n + 0.5) / 64)) * 0.999) for n in range(64)]


def twiddle_word(exponents, sign):
    halves = []
    for e in exponents:
        angle = sign * 2 * math.pi * e / 32
        halves.append(((q15(0.5 * math.sin(angle)) & 0xFFFF) << 16) | (q15(0.5 * math.cos(angle)) & 0xFFFF))
    return word32(halves[0], halves[1])


def workload_data():
    words = [0] * 1024

    def put(address, values):
        for i, value in enumerate(values):
            words[(address - 0x2000) // 8 + i] = value & ((1 << 64) - 1)

    # Analysis coefficients: even lanes, then odd lanes, for each data word
    h = analysis_window()
    coefficients = []
    for i in range(32):
        coefficients.append(word16(h[4 * i], 0, h[4 * i + 2], 0))
        coefficients.append(word16(0, h[4 * i + 1], 0, h[4 * i + 3]))
    put(ANALYSIS, coefficients)

    # Twiddles at half scale, two a word
    put(TWIDDLE_FORWARD, [twiddle_word((2 * j, 2 * j + 1), -1) for j in range(8)])
    put(TWIDDLE_INVERSE, [twiddle_word((2 * j, 2 * j + 1), 1) for j in range(8)])

    # Byte offsets of the bit-reversed bins, two a word
    offsets = [8 * bit_reverse(b) for b in range(32)]
    put(BIT_REVERSE, [word32(offsets[2 * i], offsets[2 * i + 1]) for i in range(16)])

    # Synthesis twiddles for each of the eight overlap phases
    f = synthesis_window()
    tables = []
    for phase in range(8):
        pairs = []
        for m in range(32):
            position = (8 * phase + m) % 64
            low, high = (f[m], f[m + 32]) if position < 32 else (f[m + 32], f[m])
            pairs.append(((high & 0xFFFF) << 16) | (low & 0xFFFF))
        tables += [word32(pairs[2 * i], pairs[2 * i + 1]) for i in range(16)]
    put(SYNTHESIS, tables)

    # Band state: fast average 0, slow average 16
    put(STATE, [word32(0, 16) for _ in range(17)])
    put(CONSTANTS, [word32(0xFFFFFFFF, 0), word32(0x80000000, 0)])
    return words


def fft_routine():
    """In-place radix-2 FFT, bit-reversed input, four bundles a butterfly"""
    lines = ["fft:"]
    lines += [f"        vld v{FFT_TEMPORARIES + j}, {8 * j}(a1)" for j in range(8)]
    butterflies = []
    for stage in range(5):
        half = 1 << stage
        for b in range(16):
            group, k = divmod(b, half)
            top = group * 2 * half + k
            exponent = k * (16 // half)
            butterflies.append((top, top + half, exponent))

    # Bottom A, top B, product P, halved top T, sum S and difference D
    # The difference is taken as B - S rather than T - P, so that T and P die one bundle
    # earlier and four temporaries carry the steady schedule.
    steps = [(0, 0, "vld {A}, {bottom}(a0)", "A", ()),
             (1, 0, "vld {B}, {top}(a0)", "B", ()),
             (3, 1, "vcmul.{half} {P}, {A}, {twiddle}", "P", ("A",)),
             (4, 1, "vsrai.32 {T}, {B}, 1", "T", ("B",)),
             (5, 1, "vadd.32 {S}, {T}, {P}", "S", ("T", "P")),
             (6, 1, "vsub.32 {D}, {B}, {S}", "D", ("B", "S")),
             (6, 0, "vst {S}, {top}(a0)", None, ("S",)),
             (7, 0, "vst {D}, {bottom}(a0)", None, ("D",))]

    # Live span of every value, from the bundle that writes it to its last reader
    spans = {}
    for j in range(len(butterflies)):
        for offset, slot, text, written, read in steps:
            if written:
                spans[j, written] = [4 * j + offset, 4 * j + offset]
            for name in read:
                spans[j, name][1] = 4 * j + offset

    # Give each value the lowest temporary that is free by its first bundle
    # A register may be written in the bundle that last reads it, since both slots read first.
    registers = {}
    busy_until = [-1] * FFT_TEMPORARIES
    for key, (first, last) in sorted(spans.items(), key=lambda item: item[1][0]):
        free = [r for r in range(FFT_TEMPORARIES) if busy_until[r] <= first]
        if not free:
            raise SystemExit(f"fft: no free temporary for value {key[1]} of butterfly {key[0]}")
        registers[key] = free[0]
        busy_until[free[0]] = last

    bundles = [["", ""] for _ in range(4 * len(butterflies) + 4)]
    for j, (top, bottom, exponent) in enumerate(butterflies):
        fields = {name: f"v{registers[j, name]}" for name in "ABPTSD"}
        fields.update(top=8 * top, bottom=8 * bottom, half="l" if exponent % 2 == 0 else "h",
                      twiddle=f"v{FFT_TEMPORARIES + exponent // 2}")
        for offset, slot, text, written, read in steps:
            assert not bundles[4 * j + offset][slot]
            bundles[4 * j + offset][slot] = text.format(**fields)

    # Counter stores sit in the free scalar slots at both ends of the window
    assert not bundles[3][0] and not bundles[4 * len(butterflies) + 1][0]
    bundles[3][0] = "sw a2, 0x0C(s0)"
    bundles[4 * len(butterflies) + 1][0] = "sw x0, 0x0C(s0)"
    while bundles and bundles[-1] == ["", ""]:
        bundles.pop()
    for scalar, simd in bundles:
        lines.append(f"        {scalar} | {simd}" if simd else f"        {scalar}")
    lines.append("        ret")
    return lines


def analysis_code():
    lines = ["# analysis window and time folding",
             "        add a0, gp, x0", "        addi a0, a0, 16", "        andi a0, a0, 0xFF",
             f"        li a1, {IN_BUFFER}", "        add a0, a0, a1",
             f"        li a1, {ANALYSIS}", f"        li a2, {FFT_BUFFER}",
             f"        li a3, {CONSTANTS}", "        vld v0, 0(a3)", "        vld v9, 8(a3)"]
    for q in range(8):
        lines += [f"        vld.c0 v{1 + k}, {72 if k == 3 else 64}(a0)" for k in range(4)]
        for parity in range(2):
            words = [q + 8 * k for k in range(4)]
            lines += [f"        vld v{5 + k}, {16 * words[k] + 8 * parity}(a1)" for k in range(4)]
            lines += ["        nop", "        nop",
                      "        | vmacz v1, v5", "        | vmac v2, v6", "        | vmac v3, v7",
                      "        | vmac v4, v8", "        | vmva v10", "        nop",
                      f"        | vsrai.32 v10, v10, {ANALYSIS_SHIFT}",
                      "        | vand.32 v11, v10, v0", "        | vcmul.l v10, v10, v9", "        nop",
                      "        | vand.32 v10, v10, v0"]
            first, second = 4 * q + parity, 4 * q + parity + 2
            lines += [f"        vst v11, {8 * bit_reverse(first)}(a2)",
                      f"        vst v10, {8 * bit_reverse(second)}(a2)"]
    return lines


def workload_source():
    lines = [f"        li s0, {CORE}", f"        li s1, {HOPS}", "        li gp, 0", "        li tp, 0",
             "        li t0, 0xFF00", "        sw t0, 0x18(s0)", "        sw t0, 0x1C(s0)",
             "        li t0, 2", "        sw t0, 0x0C(s0)"]
    lines += ["hop:",
              "# fetch the next eight microphone samples",
              f"        li t0, {IN_BUFFER}", "        add t0, t0, gp", "        sw t0, 0x60(s0)",
              "        li t0, 2", "        sw t0, 0x64(s0)",
              "mic_wait:", "        lw t0, 0x64(s0)", "        bnez t0, mic_wait"]
    lines += analysis_code()
    lines += ["# forward transform, counted in one hop",
              f"        li a0, {FFT_BUFFER}", f"        li a1, {TWIDDLE_FORWARD}",
              f"        addi a2, s1, {-(HOPS - COUNTED_HOP)}", "        sltiu a2, a2, 1",
              "        call fft"]
    lines += ["# band powers",
              f"        li a0, {FFT_BUFFER}", f"        li a1, {POWERS}", "        li a3, 17",
              "power:", "        vld v1, 0(a0)", "        addi a0, a0, 8", "        addi a3, a3, -1",
              f"        | vsrai.32 v1, v1, {POWER_SHIFT}", "        | vsati.32 v1, v1, 15",
              "        | vpack.16 v1, v1, v1", "        | vmacz v1, v1", "        | vmva v2",
              "        vst v2, 0(a1)", "        addi a1, a1, 8", "        bnez a3, power"]
    lines += ["# adaptive gain for each band",
              f"        li a0, {POWERS}", f"        li a1, {STATE}", f"        li a2, {GAINS}",
              f"        li a4, {GAINS + 256}", "        li a3, 17",
              "band:", "        lw t0, 0(a0)", "        lw t1, 0(a1)", "        lw t2, 4(a1)",
              "        sw t0, 0x48(s0)"]
    lines += ["        nop"] * 15
    lines += ["        lw t0, 0x4C(s0)",
              "        slli t0, t0, 16", "        srli t0, t0, 16",
              "        sub a5, t0, t1", "        srai a5, a5, 2", "        add t1, t1, a5",
              "        sub a5, t1, t2", "        srai a5, a5, 6", "        add t2, t2, a5",
              "        slli a5, t2, 2", "        sw t1, 0x40(s0)", "        sw a5, 0x44(s0)",
              "        sw t1, 0(a1)", "        sw t2, 4(a1)"]
    lines += ["        nop"] * 9
    lines += ["# twelve iterations give the gain to 12 bits",
              "        lw t0, 0x4C(s0)",
              "        slli t0, t0, 16", "        srli t0, t0, 17", "        sw t0, 0(a2)", "        sw t0, 0(a4)",
              "        addi a0, a0, 8", "        addi a1, a1, 8", "        addi a2, a2, 8",
              "        addi a4, a4, -8", "        addi a3, a3, -1", "        bnez a3, band"]
    lines += ["# gains, written in bit-reversed order for the inverse transform",
              f"        li a0, {FFT_BUFFER}", f"        li a1, {GAINS}", f"        li a2, {BIT_REVERSE}",
              f"        li a4, {IFFT_BUFFER}", "        li a3, 32",
              "gain:", "        vld v1, 0(a0)", "        vld v2, 0(a1)", "        lw t0, 0(a2)",
              "        addi a0, a0, 8", "        addi a1, a1, 8 | vcmul.l v3, v1, v2",
              "        add t0, t0, a4", "        vst v3, 0(t0)", "        addi a2, a2, 4",
              "        addi a3, a3, -1", "        bnez a3, gain"]
    lines += ["# inverse transform",
              f"        li a0, {IFFT_BUFFER}", f"        li a1, {TWIDDLE_INVERSE}", "        li a2, 0",
              "        call fft"]
    lines += ["# synthesis window and overlap-add",
              "        andi t0, tp, 3", "        slli t0, t0, 6", f"        li a2, {OVERLAP}", "        add a2, a2, t0",
              "        add a5, a2, x0", "        slli t1, tp, 7", f"        li a1, {SYNTHESIS}", "        add a1, a1, t1",
              f"        li a0, {IFFT_BUFFER}", f"        li a3, {CONSTANTS}", "        vld v0, 0(a3)", "        li a3, 16",
              "synthesis:", "        vld v1, 0(a0)", "        vld v2, 8(a0)", "        vld v3, 0(a1)",
              "        vld.c1 v4, 8(a2) | vand.32 v1, v1, v0", "        vld.c1 v5, 8(a2) | vand.32 v2, v2, v0",
              "        | vcmul.l v1, v1, v3", "        | vcmul.h v2, v2, v3",
              "        | vadd.32 v4, v4, v1", "        vst.c1 v4, 8(a5) | vadd.32 v5, v5, v2",
              "        vst.c1 v5, 8(a5)", "        addi a0, a0, 16", "        addi a1, a1, 8",
              "        addi a3, a3, -1", "        bnez a3, synthesis"]
    lines += ["# send the eight finished samples and clear their places",
              "rcv_wait:", "        lw t0, 0x6C(s0)", "        bnez t0, rcv_wait",
              "        srli t1, tp, 2", "        slli t1, t1, 2", "        add a2, a2, t1",
              f"        li a0, {OUT_STAGE}"]
    for i in range(8):
        lines += [f"        lw t0, {8 * i}(a2)", f"        srai t0, t0, {OUTPUT_SHIFT}",
                  f"        sh t0, {2 * i}(a0)", f"        sw x0, {8 * i}(a2)"]
    lines += ["        sw a0, 0x68(s0)", "        li t0, 2", "        sw t0, 0x6C(s0)",
              "# next hop", "        addi gp, gp, 16", "        andi gp, gp, 0xFF",
              "        addi tp, tp, 1", "        andi tp, tp, 7",
              "        addi s1, s1, -1", "        beqz s1, finish", "        j hop",
              "finish:", "        lw t0, 0x6C(s0)", "        bnez t0, finish", "        ebreak"]
    lines += fft_routine()
    return "\n".join(lines) + "\n"


def workload_input():
    rng = random.Random(2024)
    samples = []
    for n in range(8 * HOPS):
        tone = 6000 * math.sin(2 * math.pi * 1000 * n / 16000)
        samples.append(int(round(tone + rng.uniform(-1500, 1500))) & 0xFFFF)
    return samples


def workload_reference(samples):
    """Floating-point run of the same filter bank, for a sanity check of the program"""
    h = [c / 32768 for c in analysis_window()]
    f = [c / 32768 for c in synthesis_window()]
    history = [0.0] * 128
    overlap = [0.0] * 64
    fast = [0.0] * 17
    slow = [16.0] * 17
    output = []
    for hop in range(HOPS):
        history = history[8:] + [isa.sign_extend(s, 16) for s in samples[8 * hop:8 * hop + 8]]
        u = [sum(h[m + 32 * k] * history[m + 32 * k] for k in range(4)) * 32768 / 2 ** ANALYSIS_SHIFT
             for m in range(32)]
        spectrum = [sum(u[n] * complex(math.cos(2 * math.pi * n * b / 32), -math.sin(2 * math.pi * n * b / 32))
                        for n in range(32)) / 32 for b in range(32)]
        gains = [0.0] * 32
        for k in range(17):
            magnitude = abs(spectrum[k]) / 2 ** POWER_SHIFT
            fast[k] += (magnitude - fast[k]) / 4
            slow[k] += (fast[k] - slow[k]) / 64
            gains[k] = gains[(32 - k) % 32] = min(1.0, fast[k] / (4 * slow[k])) if slow[k] > 0 else 1.0
        shaped = [spectrum[b] * gains[b] for b in range(32)]
        frame = [sum(shaped[b] * complex(math.cos(2 * math.pi * n * b / 32), math.sin(2 * math.pi * n * b / 32))
                     for b in range(32)).real / 32 for n in range(32)]
        for n in range(64):
            overlap[n] += f[n] * frame[n % 32]
        output += [value / 2 ** OUTPUT_SHIFT for value in overlap[:8]]
        overlap = overlap[8:] + [0.0] * 8
    return output


def workload(num_simd_regs):
    if num_simd_regs < 12:
        raise SystemExit("workload needs at least 12 SIMD registers")
    notes = ("The counted window is the forward transform of hop 5: 318 bundles, each with a SIMD operation\n"
             "and all but the last two with a 64-bit load or store.")
    return Case("workload", workload_source(), mic=workload_input(),
                flags=FLAG_DMEM | FLAG_X | FLAG_V | FLAG_FIGURE, notes=notes), workload_data()


def check_workload(core, case):
    reference = workload_reference(case.mic)
    produced = [isa.sign_extend(s, 16) for s in core.rcv_output]
    signal = sum(r * r for r in reference)
    error = sum((p - r) ** 2 for p, r in zip(produced, reference))
    ratio = 10 * math.log10(signal / error) if error else float("inf")
    print(f"  workload output against the floating-point filter bank: {ratio:.1f} dB, "
          f"peak {max(abs(p) for p in produced)}")
    if ratio < 20:
        raise ModelError(f"workload output differs from the floating-point filter bank ({ratio:.1f} dB)")


# Release 2.0 cases with 2,048 instruction bundles
IMEM_2K = 2048


def imem2k_random(num_simd_regs):
    case, words = random_program(5, num_simd_regs, length=1100)
    case.name = "imem2k_random_5"
    case.imem_bundles = IMEM_2K
    case.notes = ("A random program of about 1,200 bundles that runs on from bundle 1023 to 1024 and\n"
                  "branches forward across that line.")
    return case, words


def imem2k_jumps():
    lines = ["        li s0, 0x3000", "        li a0, 0", "        li a1, 0", "        li t0, 5",
             "        li t1, 5"]

    # Call into the upper half and return
    lines += ["        jal ra, upper_call", "        sw ra, 0(s0)", "        sw a1, 4(s0)"]

    # JALR into the upper half, with address bits above 13 dropped
    lines += ["        la t2, upper_jalr", "        jalr ra, 0(t2)", "        sw ra, 8(s0)",
              "        li t2, 0x12340000 + upper_jalr", "        jalr ra, 8(t2)", "        sw ra, 12(s0)",
              "        sw a1, 16(s0)"]

    # JALR and JAL targets beyond the memory
    lines += ["        li t2, 0x4000 + wrapped_jalr", "        jalr ra, 0(t2)", "        li a0, 999",
              "wrapped_jalr:", "        sw ra, 20(s0)", "        jal ra, 0x4000 + wrapped_jal",
              "        li a0, 998", "wrapped_jal:", "        sw ra, 24(s0)"]

    # Cross the line by branches both ways and sequentially
    lines += ["        j line_low", "line_return:", "        sw a0, 28(s0)", "        j top_bundle"]
    lines += [f".org {8 * 1008}", "line_low:", "        addi a0, a0, 1",
              "        beq t0, t1, line_high", "        addi a0, a0, 100", "line_back:",
              "        addi a0, a0, 4"]
    lines += [f"        addi a0, a0, {16 * k}" for k in range(1, 20)]
    lines += ["        j line_return"]
    lines += [f".org {8 * 1040}", "line_high:", "        addi a0, a0, 2", "        bne t0, x0, line_back",
              "        addi a0, a0, 200"]

    # Upper half
    lines += [f".org {8 * 1500}", "upper_call:", "        auipc a4, 0", "        sw a4, 36(s0)",
              "        addi a1, a1, 3", "        ret"]
    lines += [f".org {8 * 1600}", "upper_jalr:", "        addi a1, a1, 5", "        addi a1, a1, 7",
              "        ret"]
    lines += [f".org {8 * 1800}", "finish:", "        lw a2, 0(s0)", "        add a3, a2, a0",
              "        ebreak"]
    lines += [f".org {8 * 2040}", "top_return:", "        sw a5, 32(s0)", "        j finish"]
    lines += [f".org {8 * 2047}", "top_bundle:", "        jal a5, top_return"]
    notes = ("Calls, JALR and branches across bundles 1023 and 1024 in both directions, JAL and JALR\n"
             "targets with pc bit 13 set, targets beyond the memory, the link of a JAL at bundle 2047\n"
             "(0x4000) and a halt in the upper half.")
    return Case("imem2k_jumps", "\n".join(lines) + "\n", imem_bundles=IMEM_2K, notes=notes)


def imem2k_wrap(num_simd_regs):
    first = 1900
    lines = [f".org {8 * first}", prologue(num_simd_regs).rstrip("\n"), "        li s0, 0x3000",
             "        li a0, 0", "        auipc a1, 0"]
    body = 2047 - first - 40
    lines += [f"        addi a0, a0, {k + 1}" if k % 8 else f"        sw a0, {k // 2}(s0)"
              for k in range(body)]
    lines += [f".org {8 * 2047}", "        sw a0, 1024(s0)"]
    lines = [".org 0", "        addi a0, a0, 1000", "        auipc a2, 0", "        sw a0, 1028(s0)",
             "        ebreak"] + lines
    notes = ("The testbench writes CORE_PC from start.hex (bundle 1900) before START. The program runs\n"
             "on past bundle 2047 into bundle 0, where it halts.")
    return Case("imem2k_wrap", "\n".join(lines) + "\n", imem_bundles=IMEM_2K, start=8 * first,
                prologue=False, notes=notes)


# Building and writing
def run_model(case, num_simd_regs, dmem_words):
    source = (prologue(num_simd_regs) if case.prologue else "") + case.source
    bundles, data, symbols, listing = assemble(source, REGISTER_SYMBOLS, case.imem_bundles)
    if len(bundles) > case.imem_bundles:
        raise SystemExit(f"{case.name}: {len(bundles)} bundles do not fit instruction memory")
    image = list(dmem_words) if dmem_words else [0] * isa.DMEM_WORDS
    for word, value in data.items():
        image[word] = value
    core = Core(num_simd_regs, case.imem_bundles)
    core.load_program(bundles)
    if case.start is not None:
        core.write_pc_register(case.start)
    core.load_dmem(image)
    core.mic_input = list(case.mic)
    halts = core.run(max_bundles=200000, resumes=case.resumes)
    return bundles, image, listing, core, halts


def check_defined(case, core):
    if case.flags & FLAG_X and None in core.x:
        raise ModelError(f"{case.name}: undefined scalar registers at the end: "
                         f"{[i for i, v in enumerate(core.x) if v is None]}")
    if case.flags & FLAG_V and None in core.v:
        raise ModelError(f"{case.name}: undefined SIMD registers at the end: "
                         f"{[i for i, v in enumerate(core.v) if v is None]}")


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def write_case(case, num_simd_regs, dmem_words=None):
    folder = CASES / case.name
    folder.mkdir(parents=True, exist_ok=True)
    bundles, image, listing, core, halts = run_model(case, num_simd_regs, dmem_words)
    check_defined(case, core)
    if core.mic_taken != len(case.mic):
        raise ModelError(f"{case.name}: program took {core.mic_taken} of {len(case.mic)} microphone samples")

    # Counters and budget
    counters = core.counters() if case.counters else None
    cycle_count, simd_count = counters if counters else (DONT_CHECK, DONT_CHECK)
    cycles = core.cycle + 1
    budget = 2 * cycles + 16 * (len(case.mic) + len(core.rcv_output)) + 4000

    meta = [len(case.mic), len(core.rcv_output), budget, core.status, core.pc_register(),
            cycle_count, simd_count, case.flags]
    write_lines(folder / "program.hex", bundles, 16)
    write_lines(folder / "dmem.hex", image, 16)
    write_lines(folder / "mic.hex", case.mic, 4)
    write_lines(folder / "expect_dmem.hex", core.dmem, 16)
    write_lines(folder / "expect_x.hex", [v or 0 for v in core.x], 8)
    write_lines(folder / "expect_v.hex", [v or 0 for v in core.v], 16)
    write_lines(folder / "expect_rcv.hex", core.rcv_output, 4)
    write_lines(folder / "meta.hex", meta, 8)
    generated = ["program.hex", "dmem.hex", "mic.hex", "expect_dmem.hex", "expect_x.hex",
                 "expect_v.hex", "expect_rcv.hex", "meta.hex", "program.lst"]
    if case.resumes:
        write_lines(folder / "resume.hex", [pc & core.pc_mask & ~7 for status, pc in halts[:-1]], 8)
        generated.append("resume.hex")
    if case.start is not None:
        write_lines(folder / "start.hex", [case.start], 8)
        generated.append("start.hex")
    if not case.handwritten:
        (folder / "program.s").write_text(case.source)
        generated.append("program.s")
    with open(folder / "program.lst", "w") as handle:
        for pc, bundle, text in listing:
            handle.write(f"{pc:04x}  {bundle:016x}  {text}\n")

    # README of the folder
    source_line = ("program.s is the hand-written source." if case.handwritten else
                   "program.s is generated as well.")
    memory = "" if case.imem_bundles == isa.IMEM_BUNDLES else f" and {case.imem_bundles:,} instruction bundles"
    readme = [f"{case.name}", "",
              f"Generated by {GENERATOR} for NUM_SIMD_REGS = {num_simd_regs}{memory}: "
              + ", ".join(sorted(generated)) + ".", source_line]
    if case.notes:
        readme += ["", case.notes]
    (folder / "README").write_text("\n".join(readme) + "\n")

    print(f"  {case.name:16s} {len(bundles):5d} bundles {core.bundles:7d} executed "
          f"{cycles:7d} cycles  stalls {core.stall_cycles:5d}  status {core.status:#x} "
          f"pc {core.pc:#06x}  counters "
          + (f"{cycle_count}/{simd_count}" if counters else "unchecked")
          + f"  mic {len(case.mic)} rcv {len(core.rcv_output)}")
    return core


def build_cases(num_simd_regs):
    cases = []
    cases.append((isa_scalar(), None))
    simd_case, simd_words = isa_simd(num_simd_regs)
    cases.append((simd_case, simd_words))
    cases.append((handwritten("mac_cmul"), None))
    cases.append((cordic(), None))
    cases.append(hazards())
    cases.append((handwritten("calls"), None))
    cases.append((handwritten("illegal_target"), None))
    cases.append((illegal_spec(num_simd_regs), None))
    cases.append((handwritten("ebreak_resume", resumes=2,
                              notes="The program halts on EBREAK three times. resume.hex holds CORE_PC at each\n"
                                    "of the first two halts, after which the testbench writes START."), None))
    for seed in range(1, 5):
        cases.append(random_program(seed, num_simd_regs))
    rng = random.Random(21)
    samples = [rng.choice([0x8000, 0x7FFF, 0, 1, 0xFFFF]) if i % 37 == 0 else rng.getrandbits(16)
               for i in range(1024)]
    cases.append((handwritten("streams", mic=samples, notes=(
        "The program moves 1,024 microphone samples in 16 chunks and sends 1,024 negated samples.\n"
        "Both channels poll, so the counters are not used.")), None))
    cases.append(arbitration())
    cases.append(workload(num_simd_regs))
    cases.append(workload_stall(num_simd_regs))
    cases.append(imem2k_random(num_simd_regs))
    cases.append((imem2k_jumps(), None))
    cases.append((imem2k_wrap(num_simd_regs), None))
    return cases


def main():
    num_simd_regs = simd_register_count()
    print(f"generating test cases for NUM_SIMD_REGS = {num_simd_regs}")
    failures = 0
    for case, words in build_cases(num_simd_regs):
        try:
            core = write_case(case, num_simd_regs, words)
            if case.name == "workload":
                check_workload(core, case)
        except (ModelError, AsmError) as error:
            print(f"  {case.name}: FAILED: {error}")
            failures += 1
    if failures:
        print(f"{failures} case(s) failed")
        return 1
    print("all cases generated")
    return 0


if __name__ == "__main__":
    sys.exit(main())
