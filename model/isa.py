"""Hogback-DSP instruction encodings"""

NOP = 0x00000013
NOP_BUNDLE = (NOP << 32) | NOP

# Major opcodes
OP_LUI = 0b0110111
OP_AUIPC = 0b0010111
OP_JAL = 0b1101111
OP_JALR = 0b1100111
OP_BRANCH = 0b1100011
OP_LOAD = 0b0000011
OP_STORE = 0b0100011
OP_IMM = 0b0010011
OP_REG = 0b0110011
OP_FENCE = 0b0001111
OP_SYSTEM = 0b1110011
OP_VMEM = 0b0001011
OP_SIMD_ALU = 0b0101011
OP_SIMD_MUL = 0b1011011

EBREAK = 0x00100073
ECALL = 0x00000073

ABI_NAMES = {
    "zero": 0, "ra": 1, "sp": 2, "gp": 3, "tp": 4, "t0": 5, "t1": 6, "t2": 7,
    "s0": 8, "fp": 8, "s1": 9, "a0": 10, "a1": 11, "a2": 12, "a3": 13,
    "a4": 14, "a5": 15,
}

BRANCH_FUNCT3 = {"beq": 0, "bne": 1, "blt": 4, "bge": 5, "bltu": 6, "bgeu": 7}
LOAD_FUNCT3 = {"lb": 0, "lh": 1, "lw": 2, "lbu": 4, "lhu": 5}
STORE_FUNCT3 = {"sb": 0, "sh": 1, "sw": 2}
IMM_FUNCT3 = {"addi": 0, "slti": 2, "sltiu": 3, "xori": 4, "ori": 6, "andi": 7}
SHIFT_IMM = {"slli": (1, 0x00), "srli": (5, 0x00), "srai": (5, 0x20)}
REG_OPS = {
    "add": (0, 0x00), "sub": (0, 0x20), "sll": (1, 0x00), "slt": (2, 0x00),
    "sltu": (3, 0x00), "xor": (4, 0x00), "srl": (5, 0x00), "sra": (5, 0x20),
    "or": (6, 0x00), "and": (7, 0x00),
}
VLD_FUNCT3 = {"vld": 0, "vld.c0": 1, "vld.c1": 2}
VST_FUNCT3 = {"vst": 4, "vst.c0": 5, "vst.c1": 6}

# Subword ALU operation codes, funct7[6:2]
SIMD_REG_OPS = {
    "vadd": 0, "vsub": 1, "vadds": 2, "vsubs": 3, "vmin": 4, "vmax": 5,
    "vsll": 6, "vsrl": 7, "vsra": 8, "vand": 9, "vor": 10, "vxor": 11,
    "vpack": 12, "vunpkl": 13, "vunpkh": 14,
}
SIMD_IMM_OPS = {"vslli": 0, "vsrli": 1, "vsrai": 2, "vsati": 3, "vclz": 4}
SIMD_REG_NAMES = {code: name for name, code in SIMD_REG_OPS.items()}
SIMD_IMM_NAMES = {code: name for name, code in SIMD_IMM_OPS.items()}

# Multiply array operations, funct3
SIMD_MUL_OPS = {
    "vmac": 0, "vmacz": 1, "vcmul.l": 2, "vcmul.h": 3, "vmva": 4, "vwacc": 5,
}
SIMD_MUL_NAMES = {code: name for name, code in SIMD_MUL_OPS.items()}

WIDTH_CODES = {8: 0, 16: 1, 32: 2}
WIDTH_OF_CODE = {0: 8, 1: 16, 2: 32}

# Core register offsets from 0x4100
CORE_REGISTERS = {
    "CORE_CTRL": 0x00, "CORE_STATUS": 0x04, "CORE_PC": 0x08,
    "COUNT_CTRL": 0x0C, "CYCLE_COUNT": 0x10, "SIMD_COUNT": 0x14,
    "MASK0": 0x18, "MASK1": 0x1C, "PROG_IRQ": 0x20,
    "CORDIC_NUM": 0x40, "CORDIC_DEN": 0x44, "CORDIC_SQRT": 0x48,
    "CORDIC_RESULT": 0x4C, "MIC_DMA_ADDR": 0x60, "MIC_DMA_COUNT": 0x64,
    "RCV_DMA_ADDR": 0x68, "RCV_DMA_COUNT": 0x6C, "MIC_LEVEL": 0x70,
    "RCV_LEVEL": 0x74,
}
CORE_REGISTER_BASE = 0x4100
DMEM_BASE = 0x2000
DMEM_WORDS = 1024
IMEM_BUNDLES = 1024
IMEM_SIZES = (1024, 2048)
IMEM_UPPER_BASE = 0x6000
ID_VALUES = {1024: 0x48420103, 2048: 0x48420200}

STATUS_RUNNING = 0x1
STATUS_EBREAK = 0x2
STATUS_ILLEGAL = 0x4
STATUS_HOST = 0x8


def r_type(opcode, rd, funct3, rs1, rs2, funct7):
    return ((funct7 & 0x7F) << 25) | ((rs2 & 0x1F) << 20) | ((rs1 & 0x1F) << 15) \
        | ((funct3 & 7) << 12) | ((rd & 0x1F) << 7) | opcode


def i_type(opcode, rd, funct3, rs1, imm):
    return ((imm & 0xFFF) << 20) | ((rs1 & 0x1F) << 15) | ((funct3 & 7) << 12) \
        | ((rd & 0x1F) << 7) | opcode


def s_type(opcode, funct3, rs1, rs2, imm):
    return (((imm >> 5) & 0x7F) << 25) | ((rs2 & 0x1F) << 20) | ((rs1 & 0x1F) << 15) \
        | ((funct3 & 7) << 12) | ((imm & 0x1F) << 7) | opcode


def b_type(opcode, funct3, rs1, rs2, offset):
    return (((offset >> 12) & 1) << 31) | (((offset >> 5) & 0x3F) << 25) \
        | ((rs2 & 0x1F) << 20) | ((rs1 & 0x1F) << 15) | ((funct3 & 7) << 12) \
        | (((offset >> 1) & 0xF) << 8) | (((offset >> 11) & 1) << 7) | opcode


def u_type(opcode, rd, imm20):
    return ((imm20 & 0xFFFFF) << 12) | ((rd & 0x1F) << 7) | opcode


def j_type(opcode, rd, offset):
    return (((offset >> 20) & 1) << 31) | (((offset >> 1) & 0x3FF) << 21) \
        | (((offset >> 11) & 1) << 20) | (((offset >> 12) & 0xFF) << 12) \
        | ((rd & 0x1F) << 7) | opcode


def simd_alu(name, width, vd, va, vb_or_imm):
    if name in SIMD_REG_OPS:
        funct3, code = 0, SIMD_REG_OPS[name]
    else:
        funct3, code = 1, SIMD_IMM_OPS[name]
    funct7 = (code << 2) | WIDTH_CODES[width]
    return r_type(OP_SIMD_ALU, vd, funct3, va, vb_or_imm, funct7)


def simd_mul(name, vd, va, vb):
    return r_type(OP_SIMD_MUL, vd, SIMD_MUL_OPS[name], va, vb, 0)


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value
