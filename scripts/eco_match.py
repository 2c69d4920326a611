#!/usr/bin/env python3
"""Net matching between two gate-level netlists by random simulation."""

import argparse
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1


# Liberty
def read_liberty(path):
    """Return {cell: (inputs, {output: function}, sequential)}."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        body = group_body(text, match.end() - 1)
        sequential = re.search(r'\b(ff|latch|statetable|clock_gating_integrated_cell)\b\s*[(:]', body) is not None
        inputs, outputs = [], {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = group_body(body, pin.end() - 1)
            direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
            if direction is None:
                continue
            if direction.group(1) == "input":
                inputs.append(pin.group(1))
            elif direction.group(1) == "output":
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                outputs[pin.group(1)] = function.group(1) if function else None
        cells[name] = (inputs, outputs, sequential)
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced Liberty group")


def compile_function(function):
    """Turn a Liberty function into a Python expression over pin names."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            value = f"(~{parse_unary()} & MASK)"
        elif peek() == "(":
            take()
            value = parse_or()
            take()
        else:
            token = take()
            value = {"0": "0", "1": "MASK"}.get(token, f"v['{token}']")
        while peek() == "'":
            take()
            value = f"(~{value} & MASK)"
        return value

    return parse_or()


def smt_function(function, terms):
    """Turn a Liberty function into an SMT-LIB term over the given pin terms."""
    python = compile_function(function)
    python = re.sub(r"v\['(\w+)'\]", lambda match: f"@{match.group(1)}@", python)
    return python_to_smt(python, terms)


def python_to_smt(expression, terms):
    tokens = re.findall(r"@\w+@|MASK|[()~&|^]|0", expression)
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse():
        token = take()
        if token == "(":
            if tokens[position] == "~":
                take()
                inner = parse()
                take()
                take()
                take()
                return f"(not {inner})"
            left = parse()
            operator = take()
            right = parse()
            take()
            return f"({ {'&': 'and', '|': 'or', '^': 'xor'}[operator]} {left} {right})"
        if token == "MASK":
            return "true"
        if token == "0":
            return "false"
        return terms[token[1:-1]]

    return parse()


# Verilog netlist
def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    """Return (ports, buses, instances, assigns)."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    buses = {}
    ports = {}
    for match in re.finditer(r"\b(input|output|wire)\s+(\[(\d+):(\d+)\]\s*)?((?:\\\S+|\w+)\s*(?:,\s*(?:\\\S+|\w+)\s*)*);", text):
        kind = match.group(1)
        for name in match.group(5).split(","):
            name = clean(name)
            if match.group(2):
                buses[name] = (int(match.group(3)), int(match.group(4)))
            if kind in ("input", "output"):
                ports[name] = kind
    assigns = []
    for match in re.finditer(r"\bassign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;", text):
        assigns.append((clean(match.group(1)), clean(match.group(2))))
    instances = []
    body = text[text.index(";") + 1:]
    for statement in body.split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*)\)\s*$", statement, flags=re.S)
        if match is None:
            continue
        cell, instance, connections = match.group(1), clean(match.group(2)), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^()\s]*)\s*\)", connections, flags=re.S):
            value = pin.group(2).strip()
            if value.startswith("{"):
                pins[pin.group(1)] = [clean(part) for part in value[1:-1].split(",")]
            elif value:
                pins[pin.group(1)] = [clean(value)]
        instances.append((cell, instance, pins))
    return ports, buses, instances, assigns


def expand(nets, buses):
    """Expand whole buses in a connection into bits, most significant first."""
    bits = []
    for net in nets:
        if net in buses:
            high, low = buses[net]
            step = -1 if high >= low else 1
            bits += [f"{net}[{index}]" for index in range(high, low + step, step)]
        else:
            bits.append(net)
    return bits


def register_name(instance):
    return instance.split("$")[0]


def seeded(name):
    return random.Random(f"eco-match:{name}").getrandbits(WIDTH)


class Netlist:
    def __init__(self, path, cells):
        ports, buses, instances, assigns = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.instances = {}
        self.constant = {"1'b0": 0, "1'b1": MASK}
        for name, kind in ports.items():
            for bit in expand([name], buses):
                if kind == "input":
                    self.driver[bit] = ("port", bit, None)
        for cell, instance, pins in instances:
            if cell not in cells:
                inputs, outputs, sequential = [], {}, True
            else:
                inputs, outputs, sequential = cells[cell]
            self.instances[instance] = (cell, pins)
            for pin, nets in pins.items():
                nets = expand(nets, buses)
                pins[pin] = nets
                if pin in outputs or cell not in cells and pin.endswith(("DOUT", "Q", "QN")):
                    for position, net in enumerate(nets):
                        self.driver[net] = ("cell", instance, (pin, len(nets) - 1 - position))
                else:
                    for net in nets:
                        self.loads[net].append((instance, pin))
        for left, right in assigns:
            self.driver[left] = ("assign", right, None)
            self.loads[right].append(("assign", left))
        self.values = {}

    def source_key(self, net):
        """Name and polarity of the free input behind a net, or None for logic and ties."""
        if net in self.constant:
            return None
        source = self.driver.get(net)
        if source is None:
            return (f"undriven:{net}", False)
        kind, name, extra = source
        if kind == "port":
            return (f"port:{name}", False)
        if kind == "assign":
            return None
        pin, bit = extra
        cell, pins = self.instances[name]
        inputs, outputs, sequential = self.cells.get(cell, ([], {}, True))
        if cell.startswith(("sg13g2_tiehi", "sg13g2_tielo")) or not sequential:
            return None
        if cell not in self.cells:
            return (f"{name}/{pin}[{bit}]", False)
        function = (outputs.get(pin) or "").replace(" ", "")
        return (register_name(name), function.startswith(("!IQ", "IQ'", "!(IQ")))

    def smt(self, net, prefix, definitions, inputs):
        """Define the function of a net in SMT-LIB over the free inputs, and return its term."""
        stack = [net]
        while stack:
            current = stack[-1]
            term = f"|{prefix}:{current}|"
            if term in definitions:
                stack.pop()
                continue
            if current in self.constant:
                definitions[term] = "false" if current == "1'b0" else "true"
                stack.pop()
                continue
            key = self.source_key(current)
            source = self.driver.get(current)
            if key is not None:
                name, inverted = key
                inputs.add(name)
                definitions[term] = f"(not |in:{name}|)" if inverted else f"|in:{name}|"
                stack.pop()
                continue
            kind, name, extra = source
            if kind == "assign":
                inner = f"|{prefix}:{name}|"
                if inner in definitions:
                    definitions[term] = inner
                    stack.pop()
                else:
                    stack.append(name)
                continue
            cell, pins = self.instances[name]
            if cell.startswith("sg13g2_tiehi"):
                definitions[term] = "true"
                stack.pop()
                continue
            if cell.startswith("sg13g2_tielo"):
                definitions[term] = "false"
                stack.pop()
                continue
            cell_inputs, outputs, sequential = self.cells[cell]
            missing = [pins[p][0] for p in cell_inputs if p in pins and f"|{prefix}:{pins[p][0]}|" not in definitions]
            if missing:
                stack.extend(missing)
                continue
            terms = {p: f"|{prefix}:{pins[p][0]}|" for p in cell_inputs if p in pins}
            definitions[term] = smt_function(outputs[extra[0]], terms)
            stack.pop()
        return f"|{prefix}:{net}|"

    def support(self, net, index):
        """Bit set of the free inputs in the cone of a net, numbered by a shared index."""
        if not hasattr(self, "supports"):
            self.supports = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            if current in self.constant:
                self.supports[current] = 0
                stack.pop()
                continue
            key = self.source_key(current)
            if key is not None:
                self.supports[current] = 1 << index.setdefault(key[0], len(index))
                stack.pop()
                continue
            kind, name, extra = self.driver[current]
            if kind == "assign":
                fanin = [name]
            else:
                cell, pins = self.instances[name]
                if cell.startswith(("sg13g2_tiehi", "sg13g2_tielo")):
                    fanin = []
                else:
                    fanin = [pins[p][0] for p in self.cells[cell][0] if p in pins]
            missing = [net for net in fanin if net not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            bits = 0
            for net in fanin:
                bits |= self.supports[net]
            self.supports[current] = bits
            stack.pop()
        return self.supports[net]

    def source_value(self, instance, pin, bit):
        cell, pins = self.instances[instance]
        inputs, outputs, sequential = self.cells.get(cell, ([], {}, True))
        if cell.startswith("sg13g2_tiehi"):
            return MASK
        if cell.startswith("sg13g2_tielo"):
            return 0
        if sequential:
            # A register's outputs take its name's value, so both netlists agree
            value = seeded(f"{register_name(instance)}")
            if cell not in self.cells:
                value = seeded(f"{instance}/{pin}[{bit}]")
            function = outputs.get(pin)
            if function and function.replace(" ", "").startswith(("!IQ", "IQ'", "!(IQ")):
                value = ~value & MASK
            return value
        return None

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net in self.constant:
            return self.constant[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.constant:
                self.values[current] = self.constant[current]
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.values[current] = seeded(f"undriven:{current}")
                stack.pop()
                continue
            kind, name, extra = source
            if kind == "port":
                self.values[current] = seeded(f"port:{name}")
                stack.pop()
                continue
            if kind == "assign":
                if name in self.values or name in self.constant:
                    self.values[current] = self.values.get(name, self.constant.get(name))
                    stack.pop()
                else:
                    stack.append(name)
                continue
            pin, bit = extra
            fixed = self.source_value(name, pin, bit)
            if fixed is not None:
                self.values[current] = fixed
                stack.pop()
                continue
            cell, pins = self.instances[name]
            inputs, outputs, sequential = self.cells[cell]
            missing = [pins[p][0] for p in inputs if p in pins and pins[p][0] not in self.values
                       and pins[p][0] not in self.constant]
            if missing:
                stack.extend(missing)
                continue
            pin_values = {p: self.values.get(pins[p][0], self.constant.get(pins[p][0])) for p in inputs if p in pins}
            self.values[current] = eval(compile_function(outputs[pin]), {"MASK": MASK}, {"v": pin_values}) & MASK
            stack.pop()
        return self.values[net]


def overlap(first, second):
    union = (first | second).bit_count()
    return (first & second).bit_count() / union if union else 1.0


def prove_equal(reference, name, layout, net, inverted, seconds):
    """Prove with an SMT solver that a layout net equals a reference net, or its complement."""
    definitions = {}
    inputs = set()
    left = reference.smt(name, "r", definitions, inputs)
    right = layout.smt(net, "l", definitions, inputs)
    if inverted:
        right = f"(not {right})"
    return run_solver(definitions, inputs, [f"(not (= {left} {right}))"], seconds)


def sram_reachable(netlist):
    """Nets that an SRAM output reaches through logic."""
    reached = set()
    queue = []
    for instance, (cell, pins) in netlist.instances.items():
        if cell.startswith("RM_"):
            for pin, nets in pins.items():
                if pin.endswith("DOUT"):
                    queue += nets
    reached.update(queue)
    while queue:
        net = queue.pop()
        for instance, pin in netlist.loads.get(net, []):
            if instance == "assign":
                continue
            cell, pins = netlist.instances[instance]
            if cell not in netlist.cells or netlist.cells[cell][2]:
                continue
            for output in netlist.cells[cell][1]:
                for driven in pins.get(output, []):
                    if driven not in reached:
                        reached.add(driven)
                        queue.append(driven)
    return reached


def register_d_net(netlist, register):
    for instance, (cell, pins) in netlist.instances.items():
        if register_name(instance) == register and "D" in pins:
            return instance, pins["D"][0]
    raise SystemExit(f"eco match: FAIL, no register {register} in the layout")


def find_insertion(layout, register, condition, reached, seconds):
    """Find the gate input nearest to a register's D, off every SRAM path, whose forced value makes D one
    wherever the condition holds."""
    instance, d_net = register_d_net(layout, register)
    inputs = set()
    definitions = {}
    plain = layout.smt(d_net, "plain", definitions, inputs)
    assumptions = [f"(= |in:{key}| {'true' if value else 'false'})" for key, value in condition]
    keys = {key for key, value in condition}

    # Check that the condition reads zero now, as an unused table entry does
    if run_solver(definitions, inputs | keys, assumptions + [plain], seconds) != "unsat":
        raise SystemExit(f"eco match: FAIL, {register} is not zero wherever the condition holds")

    # Walk the cone from D, nearest gates first
    queue = [d_net]
    seen = {d_net}
    attempt = 0
    while queue:
        net = queue.pop(0)
        source = layout.driver.get(net)
        if source is None or source[0] != "cell":
            continue
        gate = source[1]
        cell, pins = layout.instances[gate]
        if cell not in layout.cells or layout.cells[cell][2]:
            continue
        for pin in layout.cells[cell][0]:
            if pin not in pins:
                continue
            driver_net = pins[pin][0]
            if driver_net not in reached and driver_net not in layout.constant:
                for value in (1, 0):
                    attempt += 1
                    saved = pins[pin]
                    pins[pin] = ["1'b1" if value else "1'b0"]
                    forced_definitions = {}
                    forced_inputs = set()
                    forced = layout.smt(d_net, f"forced{attempt}", forced_definitions, forced_inputs)
                    pins[pin] = saved
                    answer = run_solver(forced_definitions, forced_inputs | keys, assumptions + [f"(not {forced})"], seconds)
                    if answer == "unsat":
                        return gate, pin, driver_net, value, d_net
            if driver_net not in seen and driver_net in reached:
                seen.add(driver_net)
                queue.append(driver_net)
    raise SystemExit(f"eco match: FAIL, no insertion point off the SRAM paths for {register}")


def run_solver(definitions, inputs, assertions, seconds):
    lines = [f"(declare-const |in:{key}| Bool)" for key in sorted(inputs)]
    lines += [f"(define-fun {term} () Bool {body})" for term, body in definitions.items()]
    lines += [f"(assert {assertion})" for assertion in assertions] + ["(check-sat)"]
    with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
        handle.write("\n".join(lines) + "\n")
        path = handle.name
    try:
        result = subprocess.run(["z3", f"-T:{seconds}", "-smt2", path], capture_output=True, text=True)
    finally:
        subprocess.run(["rm", "-f", path])
    return result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--reference", required=True, help="netlist that keeps the named nets")
    parser.add_argument("--layout", required=True, help="netlist written from the layout")
    parser.add_argument("--spec", required=True, help="nets to find and insertion points to search")
    parser.add_argument("--output", required=True, help="Tcl file of the nets and points found")
    parser.add_argument("--tries", type=int, default=40, help="candidates proved at most for each polarity")
    parser.add_argument("--seconds", type=int, default=120, help="time for each proof")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    reference = Netlist(arguments.reference, cells)
    layout = Netlist(arguments.layout, cells)
    print(f"eco match: {len(reference.instances)} reference and {len(layout.instances)} layout instances")

    # Simulate every driven net of the layout
    signatures = defaultdict(list)
    for net in layout.driver:
        signatures[layout.value(net)].append(net)
    reached = sram_reachable(layout)
    print(f"eco match: {len(reached)} nets lie on paths from SRAM outputs")

    index = {}
    failed = 0
    lines = []
    for line in open(arguments.spec):
        words = line.split("#")[0].split()
        if not words:
            continue

        # Find the layout nets equal to a named net of the reference
        if words[0] == "net":
            label, name = words[1], words[2]
            if name not in reference.driver:
                print(f"eco match: FAIL, {name} is not a net of the reference")
                failed += 1
                continue
            signature = reference.value(name)
            support = reference.support(name, index)
            found = []
            tried = 0
            for polarity, key in (("same", signature), ("inverted", ~signature & MASK)):
                candidates = signatures.get(key, [])
                if signature in (0, MASK):
                    # A net that is rarely true matches many by signature: keep those with nearly its inputs
                    candidates = [net for net in candidates if overlap(layout.support(net, index), support) >= 0.8]
                for net in sorted(candidates, key=lambda net: (len(layout.loads.get(net, [])), net))[:arguments.tries]:
                    tried += 1
                    answer = prove_equal(reference, name, layout, net, polarity == "inverted", arguments.seconds)
                    if answer == "unsat":
                        found.append(f"{{{net} {polarity}}}")
                    elif answer != "sat":
                        print(f"eco match: {name} against {net}: no answer from the solver ({answer})")
            print(f"eco match: {label} ({name}): {len(found)} of {tried} candidates proved equal")
            if not found:
                failed += 1
            lines.append(f"set eco_net({label}) {{{' '.join(found)}}}")

        # Find where a new table entry joins a register's read path
        elif words[0] == "insert":
            label, register = words[1], words[2]
            condition = []
            for term in words[3:]:
                key, value = term.split("=")
                condition.append((key, int(value)))
            gate, pin, net, value, d_net = find_insertion(layout, register, condition, reached, arguments.seconds)
            print(f"eco match: {label}: {gate}/{pin} on {net}, forced to {value}, reaches {register}")
            lines.append(f"set eco_insert({label}) {{{gate} {pin} {net} {value}}}")
        else:
            print(f"eco match: FAIL, unknown line: {line.strip()}")
            failed += 1

    with open(arguments.output, "w") as handle:
        handle.write("# Nets and insertion points of the ECO, written by scripts/eco_match.py\n")
        handle.write("\n".join(lines) + "\n")
    if failed:
        print(f"eco match: FAIL, {failed} lines unresolved")
        sys.exit(1)
    print(f"eco match: {len(lines)} lines written to {arguments.output}")


if __name__ == "__main__":
    main()
