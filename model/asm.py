"""Hogback-DSP assembler

Each source line holds one bundle: the scalar instruction, a ``|`` and the
SIMD operation, either of which may be left out and is then filled with the
NOP. A line that starts with ``|`` has a NOP in the scalar slot::

    loop:   vld.c0 v4, 8(a0)    | vmac v1, v2
            addi a1, a1, -1     | vadd.16 v3, v3, v5
            bnez a1, loop

Scalar registers are written x0 to x15 or by their ABI names, SIMD registers
v0 to v31. Subword ALU operations carry a width suffix (.8, .16 or .32).
Immediates are expressions over numbers, labels and ``.equ`` symbols, with
``%hi()`` and ``%lo()`` for LUI and ADDI pairs. Branch and jump operands are
labels or expressions giving the target byte address.

Directives: ``.org ADDRESS`` (byte address of the next bundle, a multiple of
8), ``.word64 VALUE`` (a raw bundle), ``.equ NAME, VALUE``. ``.data ADDRESS``
switches to the data-memory image at a byte address from 0x2000, where
``.dword VALUE, ...`` places 64-bit words and labels take data addresses, and
``.text`` switches back. Pseudo
instructions: nop, li, la, mv, not, neg, j, jr, ret, call, beqz, bnez, bltz,
bgez, blez, bgtz, bgt, ble, bgtu, bleu. ``li`` takes two bundles when the
value does not fit a 12-bit immediate, and ``la`` always takes two.

Unused bundles up to the last one written are NOP bundles. Run as a script,
the assembler writes program.hex with one bundle per line::

    python3 -m model.asm program.s program.hex
"""

import ast
import re
import sys

from . import isa


class AsmError(Exception):
    pass


SCALAR_REG = {f"x{i}": i for i in range(32)}
SCALAR_REG.update(isa.ABI_NAMES)
SIMD_REG = {f"v{i}": i for i in range(32)}


def hi20(value):
    return ((value + 0x800) >> 12) & 0xFFFFF


def lo12(value):
    return isa.sign_extend(value, 12)


class Expression:
    operators = {
        ast.Add: lambda a, b: a + b, ast.Sub: lambda a, b: a - b,
        ast.Mult: lambda a, b: a * b, ast.FloorDiv: lambda a, b: a // b,
        ast.Mod: lambda a, b: a % b, ast.LShift: lambda a, b: a << b,
        ast.RShift: lambda a, b: a >> b, ast.BitAnd: lambda a, b: a & b,
        ast.BitOr: lambda a, b: a | b, ast.BitXor: lambda a, b: a ^ b,
    }

    def __init__(self, symbols):
        self.symbols = symbols

    def evaluate(self, text):
        text = text.strip()
        text = re.sub(r"%hi\(", "_hi(", text)
        text = re.sub(r"%lo\(", "_lo(", text)
        text = text.replace(".", "_dot_")
        try:
            tree = ast.parse(text, mode="eval")
        except SyntaxError as error:
            raise AsmError(f"bad expression '{text}'") from error
        return self.walk(tree.body)

    def walk(self, node):
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name):
            name = node.id.replace("_dot_", ".")
            if name not in self.symbols:
                raise KeyError(name)
            return self.symbols[name]
        if isinstance(node, ast.BinOp) and type(node.op) in self.operators:
            return self.operators[type(node.op)](self.walk(node.left), self.walk(node.right))
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -self.walk(node.operand)
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return ~self.walk(node.operand)
        if isinstance(node, ast.Call) and isinstance(node.func, ast.Name) and len(node.args) == 1:
            value = self.walk(node.args[0])
            if node.func.id == "_hi":
                return hi20(value)
            if node.func.id == "_lo":
                return lo12(value)
        raise AsmError("unsupported expression")


def split_operands(text):
    return [part.strip() for part in text.split(",")] if text.strip() else []


class Assembler:
    def __init__(self, symbols=None, imem_bundles=isa.IMEM_BUNDLES):
        if imem_bundles not in isa.IMEM_SIZES:
            raise AsmError(f"no instruction memory of {imem_bundles} bundles")
        self.imem_bundles = imem_bundles
        self.symbols = dict(symbols or {})
        self.bundles = {}
        self.data = {}
        self.listing = []

    # Operand parsing
    def scalar_register(self, text):
        name = text.strip().lower()
        if name not in SCALAR_REG:
            raise AsmError(f"unknown scalar register '{text}'")
        return SCALAR_REG[name]

    def simd_register(self, text):
        name = text.strip().lower()
        if name not in SIMD_REG:
            raise AsmError(f"unknown SIMD register '{text}'")
        return SIMD_REG[name]

    def value(self, text):
        try:
            return Expression(self.symbols).evaluate(text)
        except KeyError as error:
            raise AsmError(f"undefined symbol {error}") from None

    def memory_operand(self, text):
        match = re.fullmatch(r"(.*)\((\w+)\)", text.strip())
        if not match:
            raise AsmError(f"bad memory operand '{text}'")
        offset = match.group(1).strip() or "0"
        return self.value(offset), self.scalar_register(match.group(2))

    @staticmethod
    def check_range(value, bits, what):
        if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
            raise AsmError(f"{what} {value} out of range")
        return value

    # Scalar slot
    def expand_scalar(self, mnemonic, operands, size_hint=None):
        """Return the list of (mnemonic, operands) for one source instruction"""
        m, ops = mnemonic, operands
        if m == "nop":
            return [("addi", ["x0", "x0", "0"])]
        if m == "li":
            if size_hint is None:
                try:
                    value = self.value(ops[1])
                    size_hint = 1 if -2048 <= isa.sign_extend(value, 32) < 2048 else 2
                except AsmError:
                    size_hint = 2
            if size_hint == 1:
                return [("addi", [ops[0], "x0", f"%lo({ops[1]})"])]
            return [("lui", [ops[0], f"%hi({ops[1]})"]),
                    ("addi", [ops[0], ops[0], f"%lo({ops[1]})"])]
        if m == "la":
            return [("lui", [ops[0], f"%hi({ops[1]})"]),
                    ("addi", [ops[0], ops[0], f"%lo({ops[1]})"])]
        simple = {
            "mv": lambda o: ("addi", [o[0], o[1], "0"]),
            "not": lambda o: ("xori", [o[0], o[1], "-1"]),
            "neg": lambda o: ("sub", [o[0], "x0", o[1]]),
            "j": lambda o: ("jal", ["x0", o[0]]),
            "jr": lambda o: ("jalr", ["x0", f"0({o[0]})"]),
            "ret": lambda o: ("jalr", ["x0", "0(ra)"]),
            "call": lambda o: ("jal", ["ra", o[0]]),
            "beqz": lambda o: ("beq", [o[0], "x0", o[1]]),
            "bnez": lambda o: ("bne", [o[0], "x0", o[1]]),
            "bltz": lambda o: ("blt", [o[0], "x0", o[1]]),
            "bgez": lambda o: ("bge", [o[0], "x0", o[1]]),
            "blez": lambda o: ("bge", ["x0", o[0], o[1]]),
            "bgtz": lambda o: ("blt", ["x0", o[0], o[1]]),
            "bgt": lambda o: ("blt", [o[1], o[0], o[2]]),
            "ble": lambda o: ("bge", [o[1], o[0], o[2]]),
            "bgtu": lambda o: ("bltu", [o[1], o[0], o[2]]),
            "bleu": lambda o: ("bgeu", [o[1], o[0], o[2]]),
        }
        if m in simple:
            return [simple[m](ops)]
        if m == "jal" and len(ops) == 1:
            return [("jal", ["ra", ops[0]])]
        if m == "jalr" and len(ops) == 1:
            return [("jalr", ["ra", f"0({ops[0]})"])]
        return [(m, ops)]

    def encode_scalar(self, mnemonic, ops, pc):
        m = mnemonic
        reg = self.scalar_register
        if m == "lui" or m == "auipc":
            opcode = isa.OP_LUI if m == "lui" else isa.OP_AUIPC
            return isa.u_type(opcode, reg(ops[0]), self.value(ops[1]))
        if m == "jal":
            offset = self.value(ops[1]) - pc
            self.check_range(offset, 21, "jump offset")
            return isa.j_type(isa.OP_JAL, reg(ops[0]), offset)
        if m == "jalr":
            if len(ops) == 3:
                offset, base = self.value(ops[2]), reg(ops[1])
            else:
                offset, base = self.memory_operand(ops[1])
            return isa.i_type(isa.OP_JALR, reg(ops[0]), 0, base, self.check_range(offset, 12, "offset"))
        if m in isa.BRANCH_FUNCT3:
            offset = self.value(ops[2]) - pc
            if not -4096 <= offset <= 4094:
                raise AsmError(f"branch offset {offset} beyond 512 bundles back or 511 forward, "
                               "a jump reaches it")
            return isa.b_type(isa.OP_BRANCH, isa.BRANCH_FUNCT3[m], reg(ops[0]), reg(ops[1]), offset)
        if m in isa.LOAD_FUNCT3:
            offset, base = self.memory_operand(ops[1])
            return isa.i_type(isa.OP_LOAD, reg(ops[0]), isa.LOAD_FUNCT3[m], base,
                              self.check_range(offset, 12, "offset"))
        if m in isa.STORE_FUNCT3:
            offset, base = self.memory_operand(ops[1])
            return isa.s_type(isa.OP_STORE, isa.STORE_FUNCT3[m], base, reg(ops[0]),
                              self.check_range(offset, 12, "offset"))
        if m in isa.IMM_FUNCT3:
            imm = self.check_range(self.value(ops[2]), 12, "immediate")
            return isa.i_type(isa.OP_IMM, reg(ops[0]), isa.IMM_FUNCT3[m], reg(ops[1]), imm)
        if m in isa.SHIFT_IMM:
            funct3, funct7 = isa.SHIFT_IMM[m]
            shamt = self.value(ops[2])
            if not 0 <= shamt < 32:
                raise AsmError(f"shift amount {shamt} out of range")
            return isa.i_type(isa.OP_IMM, reg(ops[0]), funct3, reg(ops[1]), (funct7 << 5) | shamt)
        if m in isa.REG_OPS:
            funct3, funct7 = isa.REG_OPS[m]
            return isa.r_type(isa.OP_REG, reg(ops[0]), funct3, reg(ops[1]), reg(ops[2]), funct7)
        if m == "fence":
            return 0x0000000F
        if m == "fence.i":
            return 0x0000100F
        if m == "ebreak":
            return isa.EBREAK
        if m == "ecall":
            return isa.ECALL
        if m in isa.VLD_FUNCT3:
            offset, base = self.memory_operand(ops[1])
            return isa.i_type(isa.OP_VMEM, self.simd_register(ops[0]), isa.VLD_FUNCT3[m], base,
                              self.check_range(offset, 12, "offset"))
        if m in isa.VST_FUNCT3:
            offset, base = self.memory_operand(ops[1])
            return isa.s_type(isa.OP_VMEM, isa.VST_FUNCT3[m], base, self.simd_register(ops[0]),
                              self.check_range(offset, 12, "offset"))
        raise AsmError(f"unknown scalar mnemonic '{m}'")

    # SIMD slot
    def encode_simd(self, mnemonic, ops):
        m = mnemonic
        vreg = self.simd_register
        if m == "nop":
            return isa.NOP
        if m in isa.SIMD_MUL_OPS:
            if m in ("vmac", "vmacz"):
                return isa.simd_mul(m, 0, vreg(ops[0]), vreg(ops[1]))
            if m == "vmva":
                return isa.simd_mul(m, vreg(ops[0]), 0, 0)
            if m == "vwacc":
                return isa.simd_mul(m, 0, vreg(ops[0]), 0)
            return isa.simd_mul(m, vreg(ops[0]), vreg(ops[1]), vreg(ops[2]))
        match = re.fullmatch(r"(v[a-z]+)\.(8|16|32)", m)
        if not match:
            raise AsmError(f"unknown SIMD mnemonic '{m}'")
        name, width = match.group(1), int(match.group(2))
        if name in ("vunpkl", "vunpkh"):
            return isa.simd_alu(name, width, vreg(ops[0]), vreg(ops[1]), 0)
        if name in isa.SIMD_REG_OPS:
            return isa.simd_alu(name, width, vreg(ops[0]), vreg(ops[1]), vreg(ops[2]))
        if name == "vclz":
            return isa.simd_alu(name, width, vreg(ops[0]), vreg(ops[1]), 0)
        if name in isa.SIMD_IMM_OPS:
            imm = self.value(ops[2])
            if not 0 <= imm < 32:
                raise AsmError(f"immediate {imm} out of range")
            return isa.simd_alu(name, width, vreg(ops[0]), vreg(ops[1]), imm)
        raise AsmError(f"unknown SIMD mnemonic '{m}'")

    # Source parsing
    @staticmethod
    def parse_instruction(text):
        text = text.strip()
        if not text:
            return None, []
        parts = text.split(None, 1)
        return parts[0].lower(), split_operands(parts[1] if len(parts) > 1 else "")

    def passes(self, source):
        lines = source.splitlines()
        items = []

        # First pass: addresses and labels
        pc = 0
        data_address = None
        for number, raw in enumerate(lines, 1):
            line = raw.split("#", 1)[0].rstrip()
            try:
                while True:
                    match = re.match(r"\s*([A-Za-z_.][\w.]*):", line)
                    if not match:
                        break
                    label = match.group(1)
                    if label in self.symbols:
                        raise AsmError(f"label '{label}' defined twice")
                    self.symbols[label] = pc if data_address is None else data_address
                    line = line[match.end():]
                stripped = line.strip()
                if not stripped:
                    continue
                if stripped.startswith(".data"):
                    data_address = self.value(stripped[5:])
                    continue
                if stripped == ".text":
                    data_address = None
                    continue
                if data_address is not None:
                    if not stripped.startswith(".dword"):
                        raise AsmError("only .dword is allowed in the data image")
                    count = len(split_operands(stripped[6:]))
                    items.append((number, raw, data_address, "data", stripped[6:], count))
                    data_address += 8 * count
                    continue
                if stripped.startswith(".org"):
                    target = self.value(stripped[4:])
                    if target % 8 or target < pc:
                        raise AsmError(f".org {target:#x} is not a forward bundle address")
                    pc = target
                    continue
                if stripped.startswith(".equ"):
                    name, expression = split_operands(stripped[4:])
                    self.symbols[name] = self.value(expression)
                    continue
                if stripped.startswith(".word64"):
                    items.append((number, raw, pc, "raw", stripped[7:], 1))
                    pc += 8
                    continue
                scalar_text, _, simd_text = line.partition("|")
                mnemonic, operands = self.parse_instruction(scalar_text)
                expansion = self.expand_scalar(mnemonic, operands) if mnemonic else [None]
                if len(expansion) > 1 and simd_text.strip():
                    raise AsmError("a two-bundle pseudo instruction cannot carry a SIMD operation")
                items.append((number, raw, pc, "bundle", (scalar_text, simd_text), len(expansion)))
                pc += 8 * len(expansion)
            except AsmError as error:
                raise AsmError(f"line {number}: {error}: {raw.strip()}") from None

        # Second pass: encoding
        for number, raw, pc, kind, body, size in items:
            try:
                if kind == "raw":
                    self.place(pc, self.value(body) & ((1 << 64) - 1), raw)
                    continue
                if kind == "data":
                    for i, text in enumerate(split_operands(body)):
                        word = (pc - isa.DMEM_BASE) // 8 + i
                        if not 0 <= word < isa.DMEM_WORDS or word in self.data:
                            raise AsmError(f"data word {word} outside data memory or written twice")
                        self.data[word] = self.value(text) & ((1 << 64) - 1)
                    continue
                scalar_text, simd_text = body
                mnemonic, operands = self.parse_instruction(scalar_text)
                words = [isa.NOP]
                if mnemonic:
                    expansion = self.expand_scalar(mnemonic, operands, size_hint=size if mnemonic == "li" else None)
                    words = [self.encode_scalar(m, o, pc + 8 * i) for i, (m, o) in enumerate(expansion)]
                simd_mnemonic, simd_operands = self.parse_instruction(simd_text)
                simd_word = self.encode_simd(simd_mnemonic, simd_operands) if simd_mnemonic else isa.NOP
                for i, word in enumerate(words):
                    self.place(pc + 8 * i, ((simd_word if i == 0 else isa.NOP) << 32) | word, raw)
            except AsmError as error:
                raise AsmError(f"line {number}: {error}: {raw.strip()}") from None

    def place(self, pc, bundle, text):
        index = pc >> 3
        if index >= self.imem_bundles:
            raise AsmError(f"bundle {index} beyond instruction memory")
        if index in self.bundles:
            raise AsmError(f"bundle {index} written twice")
        self.bundles[index] = bundle
        self.listing.append((pc, bundle, text.strip()))

    def image(self):
        if not self.bundles:
            return []
        last = max(self.bundles)
        return [self.bundles.get(i, isa.NOP_BUNDLE) for i in range(last + 1)]


def assemble(source, symbols=None, imem_bundles=isa.IMEM_BUNDLES):
    """Return (bundles, data words, symbols, listing) for an assembly source text"""
    assembler = Assembler(symbols, imem_bundles)
    assembler.passes(source)
    return assembler.image(), assembler.data, assembler.symbols, assembler.listing


def main(argv):
    imem_bundles = isa.IMEM_BUNDLES
    if len(argv) == 4 and argv[1].startswith("--imem-bundles="):
        imem_bundles = int(argv[1].split("=", 1)[1])
        argv = argv[:1] + argv[2:]
    if len(argv) != 3:
        print("usage: python3 -m model.asm [--imem-bundles=2048] SOURCE PROGRAM_HEX")
        return 1
    with open(argv[1]) as handle:
        bundles, _, _, _ = assemble(handle.read(), imem_bundles=imem_bundles)
    with open(argv[2], "w") as handle:
        for bundle in bundles:
            handle.write(f"{bundle:016x}\n")
    print(f"{argv[1]}: {len(bundles)} bundles written to {argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
