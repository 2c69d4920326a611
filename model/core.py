"""Hogback-DSP bundle-level reference model"""

from math import isqrt

from . import isa
from .isa import sign_extend

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1


class ModelError(Exception):
    pass


class Halt(Exception):
    pass


# Lane helpers
def split_lanes(value, width):
    mask = (1 << width) - 1
    return [(value >> (i * width)) & mask for i in range(64 // width)]


def join_lanes(lanes, width):
    mask = (1 << width) - 1
    value = 0
    for i, lane in enumerate(lanes):
        value |= (lane & mask) << (i * width)
    return value


def saturate(value, bits):
    low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def count_leading_zeros(value, width):
    for bit in range(width - 1, -1, -1):
        if value >> bit & 1:
            return width - 1 - bit
    return width


def circular(old, new, mask):
    mask = mask & 0xFFFF
    return ((old & mask) | (new & ~mask)) & MASK32


# Subword ALU
def subword_alu(name, width, a, b):
    if name == "vand":
        return a & b
    if name == "vor":
        return a | b
    if name == "vxor":
        return a ^ b
    if name == "vpack":
        half = split_lanes(a, 2 * width) + split_lanes(b, 2 * width)
        return join_lanes(half, width)
    if name in ("vunpkl", "vunpkh"):
        source = (a & MASK32) if name == "vunpkl" else (a >> 32)
        narrow = width // 2
        parts = [sign_extend(p, narrow) for p in split_lanes(source, narrow)[: 64 // width]]
        return join_lanes(parts, width)

    shift_mask = width - 1
    lanes_b = [b] * (64 // width) if name in isa.SIMD_IMM_OPS else split_lanes(b, width)
    result = []
    for x, y in zip(split_lanes(a, width), lanes_b):
        sx, sy = sign_extend(x, width), sign_extend(y, width)
        if name == "vadd":
            lane = x + y
        elif name == "vsub":
            lane = x - y
        elif name == "vadds":
            lane = saturate(sx + sy, width)
        elif name == "vsubs":
            lane = saturate(sx - sy, width)
        elif name == "vmin":
            lane = min(sx, sy)
        elif name == "vmax":
            lane = max(sx, sy)
        elif name in ("vsll", "vslli"):
            lane = x << (y & shift_mask)
        elif name in ("vsrl", "vsrli"):
            lane = x >> (y & shift_mask)
        elif name in ("vsra", "vsrai"):
            lane = sx >> (y & shift_mask)
        elif name == "vsati":
            lane = sx if y + 1 >= width else max(-(1 << y), min((1 << y) - 1, sx))
        elif name == "vclz":
            lane = count_leading_zeros(x, width)
        else:
            raise ModelError(f"unknown subword operation {name}")
        result.append(lane)
    return join_lanes(result, width)


# Multiply array
def complex_multiply(data, twiddle):
    real = sign_extend(data, 24)
    imag = sign_extend(data >> 32, 24)
    twiddle_real = sign_extend(twiddle, 16)
    twiddle_imag = sign_extend(twiddle >> 16, 16)
    out_real = (real * twiddle_real - imag * twiddle_imag + (1 << 14)) >> 15
    out_imag = (real * twiddle_imag + imag * twiddle_real + (1 << 14)) >> 15
    return ((out_imag & MASK32) << 32) | (out_real & MASK32)


def pair_products(a, b):
    x = [sign_extend(p, 16) for p in split_lanes(a, 16)]
    y = [sign_extend(p, 16) for p in split_lanes(b, 16)]
    return x[0] * y[0] + x[1] * y[1], x[2] * y[2] + x[3] * y[3]


# CORDIC unit
def cordic_value(kind, numerator, operand, iterations):
    k = iterations
    if kind == "div":
        if numerator >= operand:
            partial = 0xFFFF
        else:
            partial = ((numerator << k) // operand) << (16 - k)
    else:
        partial = isqrt(operand >> (32 - 2 * k)) << (16 - k)
    return (k << 16) | partial


class Decoded:
    """One decoded slot: mnemonic, fields, reads and writes"""

    __slots__ = ("name", "rd", "rs1", "rs2", "imm", "width", "reads", "writes",
                 "illegal", "word")

    def __init__(self, word, name, rd=0, rs1=0, rs2=0, imm=0, width=0):
        self.word = word
        self.name = name
        self.rd, self.rs1, self.rs2, self.imm, self.width = rd, rs1, rs2, imm, width
        self.reads = []
        self.writes = []
        self.illegal = None


def decode_scalar(word):
    opcode = word & 0x7F
    rd = (word >> 7) & 0x1F
    funct3 = (word >> 12) & 7
    rs1 = (word >> 15) & 0x1F
    rs2 = (word >> 20) & 0x1F
    funct7 = word >> 25
    imm_i = sign_extend(word >> 20, 12)
    imm_s = sign_extend(((word >> 25) << 5) | ((word >> 7) & 0x1F), 12)
    imm_b = sign_extend((((word >> 31) & 1) << 12) | (((word >> 7) & 1) << 11)
                        | (((word >> 25) & 0x3F) << 5) | (((word >> 8) & 0xF) << 1), 13)
    imm_u = word & 0xFFFFF000
    imm_j = sign_extend((((word >> 31) & 1) << 20) | (((word >> 12) & 0xFF) << 12)
                        | (((word >> 20) & 1) << 11) | (((word >> 21) & 0x3FF) << 1), 21)

    def make(name, used_rd, used_rs1, used_rs2, imm=0, write_kind="alu"):
        d = Decoded(word, name, rd, rs1, rs2, imm)
        for field in [f for f, used in (("rd", used_rd), ("rs1", used_rs1), ("rs2", used_rs2)) if used]:
            if getattr(d, field) > 15:
                d.illegal = f"scalar {field} above 15"
        if used_rs1:
            d.reads.append(("x", rs1))
        if used_rs2:
            d.reads.append(("x", rs2))
        if used_rd and rd != 0:
            d.writes.append(("x", rd, write_kind))
        return d

    def illegal(reason):
        d = Decoded(word, "illegal")
        d.illegal = reason
        return d

    if opcode == isa.OP_LUI:
        return make("lui", True, False, False, imm_u)
    if opcode == isa.OP_AUIPC:
        return make("auipc", True, False, False, imm_u)
    if opcode == isa.OP_JAL:
        return make("jal", True, False, False, imm_j)
    if opcode == isa.OP_JALR:
        if funct3 != 0:
            return illegal("jalr funct3")
        return make("jalr", True, True, False, imm_i)
    if opcode == isa.OP_BRANCH:
        names = {v: k for k, v in isa.BRANCH_FUNCT3.items()}
        if funct3 not in names:
            return illegal("branch funct3")
        return make(names[funct3], False, True, True, imm_b)
    if opcode == isa.OP_LOAD:
        names = {v: k for k, v in isa.LOAD_FUNCT3.items()}
        if funct3 not in names:
            return illegal("load funct3")
        return make(names[funct3], True, True, False, imm_i, "load")
    if opcode == isa.OP_STORE:
        names = {v: k for k, v in isa.STORE_FUNCT3.items()}
        if funct3 not in names:
            return illegal("store funct3")
        return make(names[funct3], False, True, True, imm_s)
    if opcode == isa.OP_IMM:
        if funct3 in (1, 5):
            shamt = (word >> 20) & 0x1F
            if funct3 == 1 and funct7 == 0:
                return make("slli", True, True, False, shamt)
            if funct3 == 5 and funct7 == 0:
                return make("srli", True, True, False, shamt)
            if funct3 == 5 and funct7 == 0x20:
                return make("srai", True, True, False, shamt)
            return illegal("shift immediate funct7")
        names = {v: k for k, v in isa.IMM_FUNCT3.items()}
        return make(names[funct3], True, True, False, imm_i)
    if opcode == isa.OP_REG:
        for name, (f3, f7) in isa.REG_OPS.items():
            if f3 == funct3 and f7 == funct7:
                return make(name, True, True, True)
        return illegal("register operation funct7")
    if opcode == isa.OP_FENCE:
        if funct3 in (0, 1):
            return make("fence", False, False, False)
        return illegal("misc-mem funct3")
    if opcode == isa.OP_SYSTEM:
        if word == isa.EBREAK:
            return make("ebreak", False, False, False)
        return illegal("system instruction")
    if opcode == isa.OP_VMEM:
        if funct3 in (0, 1, 2):
            name = {0: "vld", 1: "vld.c0", 2: "vld.c1"}[funct3]
            d = make(name, False, True, False, imm_i)
            d.rd = rd
            d.writes.append(("v", rd, "load"))
        elif funct3 in (4, 5, 6):
            name = {4: "vst", 5: "vst.c0", 6: "vst.c1"}[funct3]
            d = make(name, False, True, False, imm_s)
            d.rs2 = rs2
            d.reads.append(("v", rs2))
        else:
            return illegal("vector memory funct3")
        if funct3 not in (0, 4) and rs1 != 0:
            d.writes.append(("x", rs1, "alu"))
        return d
    return illegal("scalar opcode")


def decode_simd(word):
    if word == isa.NOP:
        return Decoded(word, "nop")
    opcode = word & 0x7F
    vd = (word >> 7) & 0x1F
    funct3 = (word >> 12) & 7
    va = (word >> 15) & 0x1F
    vb = (word >> 20) & 0x1F
    funct7 = word >> 25

    def illegal(reason):
        d = Decoded(word, "illegal")
        d.illegal = reason
        return d

    if opcode == isa.OP_SIMD_ALU:
        width = isa.WIDTH_OF_CODE.get(funct7 & 3)
        code = funct7 >> 2
        if width is None:
            return illegal("lane width code 11")
        if funct3 == 0:
            name = isa.SIMD_REG_NAMES.get(code)
            if name is None:
                return illegal("subword register operation code")
            if name == "vpack" and width == 32:
                return illegal("vpack.32")
            if name in ("vunpkl", "vunpkh") and width == 8:
                return illegal("vunpk.8")
            d = Decoded(word, name, vd, va, vb, 0, width)
            d.reads.append(("v", va))
            if name not in ("vunpkl", "vunpkh"):
                d.reads.append(("v", vb))
        elif funct3 == 1:
            name = isa.SIMD_IMM_NAMES.get(code)
            if name is None:
                return illegal("subword immediate operation code")
            d = Decoded(word, name, vd, va, 0, vb, width)
            d.reads.append(("v", va))
        else:
            return illegal("subword funct3")
        d.writes.append(("v", vd, "alu"))
        return d
    if opcode == isa.OP_SIMD_MUL:
        if funct7 != 0:
            return illegal("multiply funct7")
        name = isa.SIMD_MUL_NAMES.get(funct3)
        if name is None:
            return illegal("multiply funct3")
        d = Decoded(word, name, vd, va, vb)
        if name in ("vmac", "vmacz", "vcmul.l", "vcmul.h"):
            d.reads += [("v", va), ("v", vb)]
        elif name == "vwacc":
            d.reads.append(("v", va))
        if name in ("vcmul.l", "vcmul.h", "vmva"):
            d.writes.append(("v", vd, "mul"))
        return d
    return illegal("simd opcode")


# Result latency in cycles from the producer's execute cycle
READY_AFTER = {"alu": 1, "mul": 2, "load": 3}


class Core:
    """Architectural state and a cycle model of the pipeline"""

    def __init__(self, num_simd_regs=16, imem_bundles=isa.IMEM_BUNDLES):
        if imem_bundles not in isa.IMEM_SIZES:
            raise ModelError(f"no instruction memory of {imem_bundles} bundles")
        self.num_simd_regs = num_simd_regs
        self.imem_bundles = imem_bundles
        self.pc_mask = 8 * imem_bundles - 1
        self.imem = [isa.NOP_BUNDLE] * imem_bundles
        self.dmem = [0] * isa.DMEM_WORDS
        self.pc = 0
        self.x = [0] + [None] * 15
        self.v = [None] * num_simd_regs
        self.acc = [None, None]
        self.mask = [None, None]
        self.prog_irq = 0
        self.status = 0
        self.cordic = None
        self.cordic_numerator = None
        self.cordic_start = None
        self.mic_input = []
        self.mic_taken = 0
        self.rcv_output = []
        self.dma = {"mic": [0, 0], "rcv": [0, 0]}
        self.count_enabled = False
        self.count_used = False
        self.count_since = 0
        self.cycle_count = 0
        self.simd_count = 0
        self.cycle = 0
        self.next_issue = 1
        self.ready = {}
        self.bundles = 0
        self.stall_cycles = 0
        self.taken_jumps = 0
        self.decode_cache = {}
        self.trace = None

    # Loading
    def load_program(self, bundles, origin=0):
        for i, bundle in enumerate(bundles):
            self.imem[origin + i] = bundle

    def load_dmem(self, words):
        for i, word in enumerate(words):
            self.dmem[i] = word

    # Register access with undefined tracking
    def read_x(self, index):
        value = self.x[index]
        if value is None:
            raise ModelError(f"pc {self.pc:#06x}: read of undefined x{index}")
        return value

    def read_v(self, index):
        value = self.v[index]
        if value is None:
            raise ModelError(f"pc {self.pc:#06x}: read of undefined v{index}")
        return value

    def read_acc(self):
        if None in self.acc:
            raise ModelError(f"pc {self.pc:#06x}: read of undefined accumulators")
        return self.acc

    # Data memory
    def dmem_word(self, address):
        address &= 0xFFFF
        if isa.DMEM_BASE <= address < isa.DMEM_BASE + 8 * isa.DMEM_WORDS:
            return (address - isa.DMEM_BASE) >> 3
        return None

    def load_scalar(self, address, size, signed, execute_cycle):
        address &= 0xFFFF & ~(size - 1)
        word = self.dmem_word(address)
        if word is not None:
            raw = self.dmem[word] >> (8 * (address & 7))
        elif address & 0xFF00 == isa.CORE_REGISTER_BASE:
            raw = self.read_core_register(address & 0xFC, execute_cycle)
            if raw is None:
                return None
            raw >>= 8 * (address & 3)
        else:
            raw = 0
        raw &= (1 << (8 * size)) - 1
        return sign_extend(raw, 8 * size) & MASK32 if signed else raw

    def store_scalar(self, address, size, value, execute_cycle):
        address &= 0xFFFF & ~(size - 1)
        word = self.dmem_word(address)
        if word is not None:
            shift = 8 * (address & 7)
            field = ((1 << (8 * size)) - 1) << shift
            self.dmem[word] = (self.dmem[word] & ~field) | ((value << shift) & field)
        elif address & 0xFF00 == isa.CORE_REGISTER_BASE and size == 4:
            self.write_core_register(address & 0xFC, value & MASK32, execute_cycle)

    # Core registers
    def read_core_register(self, offset, execute_cycle):
        r = isa.CORE_REGISTERS
        if offset == r["CORE_STATUS"]:
            return isa.STATUS_RUNNING
        if offset == r["COUNT_CTRL"]:
            return int(self.count_enabled)
        if offset == r["CYCLE_COUNT"]:
            running = execute_cycle - self.count_since - 1 if self.count_enabled else 0
            return (self.cycle_count + running) & MASK32
        if offset == r["SIMD_COUNT"]:
            return self.simd_count & MASK32
        if offset == r["MASK0"]:
            return self.mask[0]
        if offset == r["MASK1"]:
            return self.mask[1]
        if offset == r["PROG_IRQ"]:
            return self.prog_irq
        if offset == r["CORDIC_RESULT"]:
            if self.cordic is None:
                raise ModelError(f"pc {self.pc:#06x}: CORDIC_RESULT read before any start")
            kind, numerator, operand, iterations = self.cordic
            return cordic_value(kind, numerator, operand, iterations)
        if offset in (r["MIC_DMA_COUNT"], r["RCV_DMA_COUNT"]):
            return 0
        if offset in (r["MIC_DMA_ADDR"], r["RCV_DMA_ADDR"]):
            channel = "mic" if offset == r["MIC_DMA_ADDR"] else "rcv"
            return isa.DMEM_BASE + 8 * self.dma[channel][0]
        if offset in (r["CORE_PC"], r["MIC_LEVEL"], r["RCV_LEVEL"]):
            return None
        if offset in (r["CORDIC_NUM"], r["CORDIC_DEN"], r["CORDIC_SQRT"]):
            raise ModelError(f"pc {self.pc:#06x}: load from write-only register {offset:#x}")
        return 0

    def write_core_register(self, offset, value, execute_cycle):
        r = isa.CORE_REGISTERS
        if offset == r["COUNT_CTRL"]:
            self.write_count_ctrl(value, execute_cycle)
        elif offset == r["MASK0"]:
            self.mask[0] = value & 0xFFFF
        elif offset == r["MASK1"]:
            self.mask[1] = value & 0xFFFF
        elif offset == r["PROG_IRQ"]:
            self.prog_irq = value & 1
        elif offset == r["CORDIC_NUM"]:
            self.cordic_numerator = value
        elif offset == r["CORDIC_DEN"]:
            numerator = self.cordic_numerator
            if numerator is None:
                raise ModelError(f"pc {self.pc:#06x}: division started before CORDIC_NUM")
            self.cordic_start = ("div", numerator, value)
        elif offset == r["CORDIC_SQRT"]:
            self.cordic_start = ("sqrt", 0, value)
        elif offset in (r["MIC_DMA_ADDR"], r["RCV_DMA_ADDR"]):
            channel = "mic" if offset == r["MIC_DMA_ADDR"] else "rcv"
            self.dma[channel][0] = (value >> 3) & 0x3FF
        elif offset in (r["MIC_DMA_COUNT"], r["RCV_DMA_COUNT"]):
            self.run_dma("mic" if offset == r["MIC_DMA_COUNT"] else "rcv", value)
        elif offset == r["CORE_PC"]:
            pass

    def write_count_ctrl(self, value, execute_cycle):
        self.count_used = True
        if self.count_enabled:
            self.cycle_count += execute_cycle - self.count_since
        if value & 2:
            self.cycle_count = 0
            self.simd_count = 0
        self.count_enabled = bool(value & 1)
        self.count_since = execute_cycle

    # Audio DMA, performed at once when the channel starts
    def run_dma(self, channel, count):
        word = self.dma[channel][0]
        for _ in range(count):
            if channel == "mic":
                if self.mic_taken + 4 > len(self.mic_input):
                    raise ModelError(f"pc {self.pc:#06x}: microphone input exhausted")
                samples = self.mic_input[self.mic_taken:self.mic_taken + 4]
                self.mic_taken += 4
                self.dmem[word] = join_lanes(samples, 16)
            else:
                self.rcv_output += split_lanes(self.dmem[word], 16)
            word = (word + 1) & 0x3FF
        self.dma[channel] = [word, 0]

    # Decoding
    def decode(self, bundle):
        cached = self.decode_cache.get(bundle)
        if cached:
            return cached
        scalar = decode_scalar(bundle & MASK32)
        simd = decode_simd(bundle >> 32)
        reason = scalar.illegal or simd.illegal
        if not reason:
            for kind, index, *_ in scalar.reads + scalar.writes + simd.reads + simd.writes:
                if kind == "v" and index >= self.num_simd_regs:
                    reason = f"SIMD specifier v{index} at or above NUM_SIMD_REGS"
        if not reason:
            vld = [w[1] for w in scalar.writes if w[0] == "v"]
            simd_dest = [w[1] for w in simd.writes if w[0] == "v"]
            if vld and vld == simd_dest:
                raise ModelError(f"bundle {bundle:#018x}: VLD and SIMD result write "
                                 f"v{vld[0]} in one bundle (order unspecified)")
        self.decode_cache[bundle] = (scalar, simd, reason)
        return scalar, simd, reason

    # Execution
    def run(self, max_bundles=200000, resumes=0):
        self.status = isa.STATUS_RUNNING
        halts = []
        while True:
            try:
                for _ in range(max_bundles):
                    self.step()
                raise ModelError(f"no halt within {max_bundles} bundles")
            except Halt:
                halts.append((self.status, self.pc))
                if len(halts) > resumes or self.status != isa.STATUS_EBREAK:
                    return halts
                self.status = isa.STATUS_RUNNING
                self.next_issue = self.cycle + 4

    def step(self):
        pc = self.pc
        bundle = self.imem[(pc >> 3) & (self.imem_bundles - 1)]
        scalar, simd, reason = self.decode(bundle)
        if reason:
            self.halt(isa.STATUS_ILLEGAL, pc)

        # Issue cycle from the hazard table
        issue = self.next_issue
        for kind, index in scalar.reads + simd.reads:
            if kind == "x" and index == 0:
                continue
            producer = self.ready.get((kind, index))
            if producer is not None:
                issue = max(issue, producer)
        self.stall_cycles += issue - self.next_issue

        # Operand read
        xs1 = self.read_x(scalar.rs1) if ("x", scalar.rs1) in scalar.reads else 0
        xs2 = self.read_x(scalar.rs2) if ("x", scalar.rs2) in scalar.reads else 0
        name = scalar.name
        next_pc = (pc + 8) & self.pc_mask
        x_writes = []
        v_writes = []
        self.cordic_start = None
        ebreak = False
        taken = False

        # Scalar slot
        if name in ("lui",):
            x_writes.append((scalar.rd, scalar.imm & MASK32))
        elif name == "auipc":
            x_writes.append((scalar.rd, (pc + scalar.imm) & MASK32))
        elif name in ("jal", "jalr"):
            if name == "jal":
                target = (pc + scalar.imm) & MASK32
            else:
                target = (xs1 + scalar.imm) & MASK32 & ~1
            if target & 7:
                self.halt(isa.STATUS_ILLEGAL, pc)
            x_writes.append((scalar.rd, (pc + 8) & MASK32))
            next_pc, taken = target & self.pc_mask, True
        elif name in isa.BRANCH_FUNCT3:
            s1, s2 = sign_extend(xs1, 32), sign_extend(xs2, 32)
            condition = {
                "beq": xs1 == xs2, "bne": xs1 != xs2, "blt": s1 < s2, "bge": s1 >= s2,
                "bltu": xs1 < xs2, "bgeu": xs1 >= xs2,
            }[name]
            if condition:
                target = (pc + scalar.imm) & MASK32
                if target & 7:
                    self.halt(isa.STATUS_ILLEGAL, pc)
                next_pc, taken = target & self.pc_mask, True
        elif name in isa.LOAD_FUNCT3:
            size = {"lb": 1, "lbu": 1, "lh": 2, "lhu": 2, "lw": 4}[name]
            value = self.load_scalar(xs1 + scalar.imm, size, name in ("lb", "lh"), issue)
            x_writes.append((scalar.rd, value))
        elif name in isa.STORE_FUNCT3:
            size = {"sb": 1, "sh": 2, "sw": 4}[name]
            store = (xs1 + scalar.imm, size, xs2)
        elif name in isa.IMM_FUNCT3 or name in isa.SHIFT_IMM or name in isa.REG_OPS:
            operand = xs2 if name in isa.REG_OPS else scalar.imm & MASK32
            x_writes.append((scalar.rd, self.scalar_alu(name, xs1, operand)))
        elif name == "ebreak":
            ebreak = True

        # Vector load and store
        vector_store = None
        if name.startswith("vld") or name.startswith("vst"):
            post = name.endswith(".c0") or name.endswith(".c1")
            address = xs1 if post else xs1 + scalar.imm
            word = self.dmem_word(address)
            if name.startswith("vld"):
                v_load = (scalar.rd, self.dmem[word] if word is not None else 0)
            else:
                vector_store = (word, self.read_v(scalar.rs2))
            if post and scalar.rs1 != 0:
                mask = self.mask[int(name[-1])]
                if mask is None:
                    raise ModelError(f"pc {pc:#06x}: circular access with undefined mask")
                x_writes.append((scalar.rs1, circular(xs1, xs1 + scalar.imm, mask)))

        # SIMD slot
        op = simd.name
        new_acc = None
        if op in ("vmac", "vmacz"):
            sum0, sum1 = pair_products(self.read_v(simd.rs1), self.read_v(simd.rs2))
            if op == "vmac":
                acc0, acc1 = self.read_acc()
                sum0 += sign_extend(acc0, 32)
                sum1 += sign_extend(acc1, 32)
            new_acc = [saturate(sum0, 32) & MASK32, saturate(sum1, 32) & MASK32]
        elif op in ("vcmul.l", "vcmul.h"):
            twiddle = self.read_v(simd.rs2)
            twiddle = twiddle & MASK32 if op == "vcmul.l" else twiddle >> 32
            v_writes.append((simd.rd, complex_multiply(self.read_v(simd.rs1), twiddle)))
        elif op == "vmva":
            acc0, acc1 = self.read_acc()
            v_writes.append((simd.rd, (acc1 << 32) | acc0))
        elif op == "vwacc":
            value = self.read_v(simd.rs1)
            new_acc = [value & MASK32, value >> 32]
        elif op in isa.SIMD_REG_OPS:
            b = self.read_v(simd.rs2) if ("v", simd.rs2) in simd.reads else 0
            v_writes.append((simd.rd, subword_alu(op, simd.width, self.read_v(simd.rs1), b)))
        elif op in isa.SIMD_IMM_OPS:
            v_writes.append((simd.rd, subword_alu(op, simd.width, self.read_v(simd.rs1), simd.imm)))

        # Count with the enable state ahead of this bundle's own store
        if self.count_enabled and op != "nop":
            self.simd_count += 1

        # Commit in execute order: memory, then registers
        if name in isa.STORE_FUNCT3:
            self.store_scalar(store[0], store[1], store[2], issue)
        if vector_store and vector_store[0] is not None:
            self.dmem[vector_store[0]] = vector_store[1]
        for index, value in x_writes:
            if index != 0:
                self.x[index] = value
        if name.startswith("vld"):
            self.v[v_load[0]] = v_load[1]
        for index, value in v_writes:
            self.v[index] = value
        if new_acc is not None:
            self.acc = new_acc

        # Producer timing
        for kind, index, latency in scalar.writes + simd.writes:
            self.ready[(kind, index)] = issue + READY_AFTER[latency]

        # CORDIC and the next issue slot
        self.advance_cordic()
        self.cycle = issue
        self.next_issue = issue + 1 + (2 if taken else 0)
        self.bundles += 1
        self.taken_jumps += int(taken)
        if self.trace is not None:
            self.trace.append((pc, issue))
        self.pc = next_pc
        if ebreak:
            self.halt(isa.STATUS_EBREAK, next_pc)

    def advance_cordic(self):
        if self.cordic_start is not None:
            kind, numerator, operand = self.cordic_start
            self.cordic = [kind, numerator, operand, 0]
        elif self.cordic is not None and self.cordic[3] < 16:
            self.cordic[3] += 1

    def halt(self, status, pc):
        self.status = status
        self.pc = pc
        raise Halt()

    @staticmethod
    def scalar_alu(name, a, b):
        sa, sb = sign_extend(a, 32), sign_extend(b, 32)
        if name in ("add", "addi"):
            r = a + b
        elif name == "sub":
            r = a - b
        elif name in ("sll", "slli"):
            r = a << (b & 31)
        elif name in ("slt", "slti"):
            r = int(sa < sb)
        elif name in ("sltu", "sltiu"):
            r = int(a < (b & MASK32))
        elif name in ("xor", "xori"):
            r = a ^ b
        elif name in ("srl", "srli"):
            r = a >> (b & 31)
        elif name in ("sra", "srai"):
            r = sa >> (b & 31)
        elif name in ("or", "ori"):
            r = a | b
        elif name in ("and", "andi"):
            r = a & b
        else:
            raise ModelError(f"unknown scalar operation {name}")
        return r & MASK32

    # Results
    def counters(self):
        if self.count_enabled or not self.count_used:
            return None
        return self.cycle_count & MASK32, self.simd_count & MASK32

    def pc_register(self):
        return self.pc & (self.pc_mask & ~7)

    # Host view of the programmer's model
    def write_pc_register(self, value):
        self.pc = value & self.pc_mask & ~7

    def host_imem_bundle(self, address):
        """Bundle that a host address in an instruction window reaches, or None for ERROR"""
        address &= 0xFFFF
        if address < 0x2000:
            return address >> 3
        if self.imem_bundles > 1024 and address & 0xE000 == isa.IMEM_UPPER_BASE:
            return 1024 + ((address - isa.IMEM_UPPER_BASE) >> 3)
        return None

    def id_value(self):
        return isa.ID_VALUES[self.imem_bundles]
