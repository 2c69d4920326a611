#!/usr/bin/env python3
"""Power breakdown of a routed layout."""

import argparse
import collections
import math
import os
import re
import sys

UNITS = ["u_core.u_simd", "u_core.u_fetch", "u_core.u_data", "u_core.u_regfile", "u_core", "u_mic", "u_rcv",
         "u_dma", "u_cordic", "u_bridge", "u_agent", "u_regs", "u_core_reset"]
SPARE_UNIT = "spare cells"
TOP_UNIT = "top"
SUB_UNITS = ["u_core.u_simd.u_multiply", "u_core.u_simd.u_regfile"]
SRAM_SHORT = {"u_core.u_fetch.u_imem_bank0": "imem bank 0", "u_core.u_fetch.u_imem_bank1": "imem bank 1",
              "u_core.u_data.u_dmem_bank0": "dmem bank 0", "u_core.u_data.u_dmem_bank1": "dmem bank 1",
              "u_mic.u_mic_buffer": "mic buffer", "u_rcv.u_rcv_buffer": "rcv buffer"}
CLOCK_PORTS = ["core_clk", "fabric_clk"]
REPAIR_PREFIXES = ("rebuffer", "fanout", "load_slew", "input", "output", "hold", "split", "wire")


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def unit_of(name, units=UNITS):
    if name.startswith("spare_"):
        return SPARE_UNIT
    for unit in units:
        if name.startswith(unit + "."):
            return unit
    return TOP_UNIT


def sub_unit_of(name):
    for unit in SUB_UNITS:
        if name.startswith(unit + "."):
            return unit
    return unit_of(name)


# Liberty reading

def liberty_groups(path):
    """Parse a Liberty file into nested (kind, arguments, attributes, children) tuples."""
    if not os.path.isfile(path):
        fail(f"missing Liberty {path}")
    text = open(path).read().replace("\\\n", " ")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    token = re.compile(r'\s*(?:([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*([{;])|([A-Za-z_][\w.]*)[ \t]*:[ \t]*("[^"]*"|[^;\n]*?)[ \t]*(?:;|\n)|(\}))', re.S)
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while True:
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                fail(f"{path}: unparsed Liberty text at offset {position}: {text[position:position + 60]!r}")
            break
        position = match.end()
        if match.group(6):
            stack.pop()
            if not stack:
                fail(f"{path}: unbalanced braces")
        elif match.group(4):
            stack[-1][2][match.group(4)] = match.group(5).strip('"')
        elif match.group(3) == "{":
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        else:
            stack[-1][2].setdefault(match.group(1) + "()", []).append(match.group(2))
    return root


def children(group, kind):
    return [child for child in group[3] if child[0] == kind]


def table_values(group):
    values = group[2].get("values()")
    if not values:
        return [0.0]
    return [float(number) for number in re.findall(r"[-+0-9.eE]+", values[0])]


def table_at(group, slew):
    """Value of a one-dimensional power table at a slew, by linear interpolation."""
    values = table_values(group)
    index = group[2].get("index_1()")
    if len(values) == 1 or not index:
        return values[0]
    points = [float(number) for number in re.findall(r"[-+0-9.eE]+", index[0])]
    if len(points) != len(values):
        return sum(values) / len(values)
    for low, high, value_low, value_high in zip(points, points[1:], values, values[1:]):
        if slew <= high:
            return value_low + (value_high - value_low) * (max(slew, low) - low) / (high - low)
    return values[-1]


class CellLibrary:
    """Pin directions, sequential cells and clock-pin energies of the standard cells."""

    def __init__(self, path, clock_slew):
        library = liberty_groups(path)[3]
        if not library or library[0][0] != "library":
            fail(f"{path}: no library group")
        self.outputs = {}
        self.inputs = {}
        self.sequential = set()
        self.clock_gates = set()
        self.clock_pin = {}
        self.clock_energy = {}
        self.function = {}
        for cell in children(library[0], "cell"):
            name = cell[1]
            self.outputs[name] = set()
            self.inputs[name] = set()
            if children(cell, "ff") or children(cell, "latch"):
                self.sequential.add(name)
            if "clock_gating_integrated_cell" in cell[2]:
                self.clock_gates.add(name)
            for pin in children(cell, "pin"):
                direction = pin[2].get("direction", "")
                if direction == "output":
                    self.outputs[name].add(pin[1])
                    self.function[(name, pin[1])] = pin[2].get("function", "")
                elif direction == "input":
                    self.inputs[name].add(pin[1])
                if pin[2].get("clock") == "true" and direction == "input":
                    self.clock_pin[name] = pin[1]
                    self.clock_energy[name] = self.pin_energy(pin, clock_slew)

    @staticmethod
    def pin_energy(pin, slew):
        """Mean of rise and fall internal energy per clock transition, over the states with scan off."""
        energies = []
        for power in children(pin, "internal_power"):
            when = power[2].get("when", "")
            if re.search(r"(?<![!\w])SCE(?!\w)", when.replace("!SCE", "")):
                continue
            rise = [table_at(group, slew) for group in children(power, "rise_power")]
            fall = [table_at(group, slew) for group in children(power, "fall_power")]
            energies.append((sum(rise) + sum(fall)) / 2.0)
        return sum(energies) / len(energies) if energies else 0.0

    def is_buffer(self, cell):
        outputs = self.outputs.get(cell, set())
        if len(outputs) != 1 or len(self.inputs.get(cell, set())) != 1:
            return False
        function = self.function[(cell, next(iter(outputs)))].replace(" ", "")
        return function in ("A", "!A", "(!A)", "A'")


class SramLibrary:
    """Clock edge energies and pin toggle energies of an SRAM macro."""

    def __init__(self, path):
        library = liberty_groups(path)[3]
        cells = children(library[0], "cell") if library else []
        if len(cells) != 1:
            fail(f"{path}: expected one macro cell, found {len(cells)}")
        self.cell = cells[0][1]
        self.path = path
        self.edge = {}
        self.pin = {}
        for group in self.pins(cells[0]):
            name = group[1]
            for power in children(group, "internal_power"):
                when = power[2].get("when", "").replace(" ", "")
                rise = sum(table_values(table)[0] for table in children(power, "rise_power"))
                fall = sum(table_values(table)[0] for table in children(power, "fall_power"))
                if name == "A_CLK":
                    self.edge[when] = rise + fall
                else:
                    self.pin.setdefault(name, {})[when] = (rise, fall)
        for state in ("A_MEN&!A_WEN&A_REN", "A_MEN&A_WEN&!A_REN", "!A_MEN&!A_WEN&A_REN",
                      "!A_MEN&A_WEN&!A_REN", "!A_MEN&!A_WEN&!A_REN"):
            if state not in self.edge:
                fail(f"{path}: no A_CLK energy for {state}")

    @staticmethod
    def pins(cell):
        for group in cell[3]:
            if group[0] == "pin":
                yield group
            elif group[0] == "bus":
                for pin in children(group, "pin"):
                    yield (pin[0], re.sub(r"\[.*", "", pin[1]), pin[2], pin[3])

    def toggle_energy(self, pin, enabled):
        """Mean energy of one toggle of a data pin, for the enable state."""
        states = self.pin.get(pin)
        if not states:
            fail(f"{self.path}: no internal power for {pin}")
        rise, fall = states.get("A_MEN" if enabled else "!A_MEN", (0.0, 0.0))
        return (rise + fall) / 2.0


# Reports of the sign-off folder

def read_instances(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path}: unexpected header {header!r}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields, not 6: {line.strip()!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: a power is not a number: {line.strip()!r}")
            # Liberty allows negative internal energy on some arcs, so only the other parts must be positive
            internal, switching, leakage, total = values
            if not all(math.isfinite(value) for value in values) or min(switching, leakage) < 0 or total < 0:
                fail(f"{path}:{number}: a power is negative or not finite: {line.strip()!r}")
            if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                fail(f"{path}:{number}: total is not the sum of its parts")
            rows[fields[0]] = (fields[1], total, internal, switching, leakage)
    if not rows:
        fail(f"{path}: no instances")
    return rows


ACTIVITY_TEMPLATE = {
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
}


def read_activity(path):
    """Toggle rate per second and duty of every pin and port."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    entry = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as script:
        for number, line in enumerate(script, 1):
            line = line.strip()
            match = entry.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            elif line and line not in ACTIVITY_TEMPLATE:
                fail(f"{path}:{number}: unparsed line {line!r}")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_counts(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    counts = {"sram": {}, "sram_pins": {}, "fetch": {}, "fetch_reuse": {}, "data": {}, "operands": {}}
    window = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "window_ns" and len(words) == 3:
                window = (float(words[1]), float(words[2]))
                continue
            if words[0] not in counts or len(words) % 2 != 0:
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
            scope = re.sub(r"^[^.]+\.dut\.", "", words[1])
            scope = re.sub(r"\.u_power_count$", "", scope)
            try:
                counts[words[0]][scope] = {key: int(value) for key, value in zip(words[2::2], words[3::2])}
            except ValueError:
                fail(f"{path}:{number}: a count is not a number")
    if window is None:
        fail(f"{path}: no window_ns line")
    return window, counts


def read_def(path):
    """Components and the pins of every net of a DEF."""
    if not os.path.isfile(path):
        fail(f"missing DEF {path}")
    components = {}
    nets = {}
    section = None
    statement = []
    component = re.compile(r"^-\s+(\S+)\s+(\S+)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as design:
        for line in design:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "components":
                match = component.match(text)
                if not match:
                    fail(f"{path}: unparsed component {text[:80]!r}")
                components[match.group(1).replace("\\", "")] = match.group(2)
            else:
                head = text.split(" + ", 1)[0].rstrip(" ;")
                name = head.split()[1].replace("\\", "")
                nets[name] = [(instance.replace("\\", ""), pin) for instance, pin in connection.findall(head)]
    if not components or not nets:
        fail(f"{path}: no COMPONENTS or NETS section")
    return components, nets


# Analysis

class Design:

    def __init__(self, components, nets, cells):
        self.components = components
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.pin_net = {}
        for net, pins in nets.items():
            for instance, pin in pins:
                self.pin_net[(instance, pin)] = net
                if instance == "PIN":
                    if net_is_input_port(pin):
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))
                    continue
                cell = components.get(instance)
                if cell is None:
                    fail(f"net {net} names an unknown instance {instance}")
                if pin in self.output_pins(cell):
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def output_pins(self, cell):
        if cell.startswith("RM_IHPSG13"):
            return MACRO_OUTPUTS
        return self.cells.outputs.get(cell, set())

    def fanout(self, instance):
        cell = self.components[instance]
        for pin in self.output_pins(cell):
            net = self.pin_net.get((instance, pin))
            if net:
                yield from self.loads[net]

    def fanin(self, instance):
        cell = self.components[instance]
        for pin in self.cells.inputs.get(cell, set()):
            net = self.pin_net.get((instance, pin))
            if net and net in self.driver:
                yield self.driver[net]


class MacroOutputs:
    def __contains__(self, pin):
        return pin.startswith("A_DOUT") or pin.startswith("A_BIST_DOUT")

    def __iter__(self):
        return iter(())


MACRO_OUTPUTS = MacroOutputs()
INPUT_PORTS = set()


def net_is_input_port(pin):
    return pin in INPUT_PORTS


def trace_clock(design, port):
    """Cells of a clock tree: buffers and gates with their level, parent gate and sinks."""
    tree = {}
    sinks = []
    other = []
    if ("PIN", port) not in design.pin_net:
        fail(f"the DEF has no net on port {port}")
    frontier = [(design.pin_net[("PIN", port)], 0, None)]
    while frontier:
        net, level, gate = frontier.pop()
        for instance, pin in design.loads.get(net, []):
            if instance == "PIN":
                other.append((instance, pin))
                continue
            cell = design.components[instance]
            if cell in design.cells.clock_gates and pin == "CLK":
                tree[instance] = {"kind": "gate", "level": level + 1, "gate": gate, "cell": cell}
                output = design.pin_net.get((instance, "GCLK"))
                if output:
                    frontier.append((output, level + 1, instance))
            elif design.cells.is_buffer(cell):
                tree[instance] = {"kind": "buffer", "level": level + 1, "gate": gate, "cell": cell}
                for output_pin in design.output_pins(cell):
                    output = design.pin_net.get((instance, output_pin))
                    if output:
                        frontier.append((output, level + 1, gate))
            elif cell in design.cells.sequential and pin == design.cells.clock_pin.get(cell):
                sinks.append((instance, gate, net))
            elif cell.startswith("RM_IHPSG13") and pin == "A_CLK":
                sinks.append((instance, gate, net))
            else:
                other.append((instance, pin))
    return tree, sinks, other


def tree_children(design, tree):
    """The clock cells and sinks that each clock cell drives."""
    below = collections.defaultdict(list)
    for instance in tree:
        for load, pin in design.fanout(instance):
            if load in tree or load != "PIN":
                below[instance].append(load)
    return below


def subtree_sinks(instance, below, tree, memo):
    if instance in memo:
        return memo[instance]
    found = collections.Counter()
    for load in below.get(instance, []):
        if load in tree:
            found.update(subtree_sinks(load, below, tree, memo))
        else:
            found[load] += 1
    memo[instance] = found
    return found


def register_group(name):
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def mw(watts):
    return f"{watts * 1e3:8.3f}"


def table(lines, header, rows, widths=None):
    widths = widths or [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[column]) if column == 0 else text.rjust(widths[column]))
        lines.append("  ".join(cells).rstrip())
    lines.append("")


def main():
    parser = argparse.ArgumentParser(description="Break a sign-off power report down by kind, unit and cause.")
    parser.add_argument("--signoff", required=True, help="sign-off folder of a power run")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the layout")
    parser.add_argument("--counts", required=True, help="access counts of the workload run")
    parser.add_argument("--output", required=True, help="report to write")
    parser.add_argument("--label", default="", help="configuration named in the report")
    parser.add_argument("--commit", default="", help="commit named in the report")
    parser.add_argument("--cell-liberty", default="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    parser.add_argument("--sram-liberty", default="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{cell}_typ_1p20V_25C.lib",
                        help="Liberty of each SRAM macro, {cell} standing for its name")
    parser.add_argument("--clock-slew", type=float, default=0.1, help="clock slew in ns for the clock-pin estimate")
    parser.add_argument("--reference-signoff", help="sign-off folder of the release to compare with")
    parser.add_argument("--reference-def", help="routed DEF of the release to compare with")
    parser.add_argument("--reference-counts", help="access counts of the release to compare with")
    parser.add_argument("--reference-report", help="breakdown of the release to compare with, as written from these inputs")
    parser.add_argument("--reference-label", default="reference", help="release to compare with, as named in the report")
    arguments = parser.parse_args()
    reference = [arguments.reference_signoff, arguments.reference_def, arguments.reference_counts, arguments.reference_report]
    if any(reference) and not all(reference):
        parser.error("--reference-signoff, --reference-def, --reference-counts and --reference-report go together")

    try:
        lines, summary = report(arguments)
        if all(reference):
            lines += compare(arguments, summary)
    except InputError as error:
        print(f"power breakdown: FAIL  {error}", file=sys.stderr)
        return 1
    with open(arguments.output + ".new", "w") as output:
        output.write("\n".join(lines) + "\n")
    os.replace(arguments.output + ".new", arguments.output)
    print(f"power breakdown: wrote {arguments.output}")
    return 0


def compare(arguments, summary):
    """Breakdown of the reference release from its own inputs, then the two side by side."""
    print(f"power breakdown: breakdown of {arguments.reference_label} for the comparison")
    base_arguments = argparse.Namespace(**vars(arguments))
    base_arguments.signoff = arguments.reference_signoff
    base_arguments.def_path = arguments.reference_def
    base_arguments.counts = arguments.reference_counts
    base_arguments.label = arguments.reference_label
    base_lines, base = report(base_arguments)

    # Require the reference report to be the one its inputs give
    if not os.path.isfile(arguments.reference_report):
        fail(f"missing {arguments.reference_report}")
    written = open(arguments.reference_report).read().splitlines()
    regenerated = ("\n".join(base_lines) + "\n").splitlines()
    if len(written) != len(regenerated):
        fail(f"{arguments.reference_report} has {len(written)} lines, its inputs give {len(regenerated)}")
    for number, (old, new) in enumerate(zip(written, regenerated), 1):
        if old != new and not (old.startswith("Commit ") and new.startswith("Commit ")):
            fail(f"{arguments.reference_report}:{number} differs from the breakdown of its inputs: {old.strip()[:80]!r}")
    print(f"power breakdown: {arguments.reference_report} equals the breakdown of its inputs but for the commit line")

    old_label = base["label"]
    new_label = summary["label"] or "this layout"
    title = f"Against {old_label}"
    lines = [title, "-" * len(title), ""]
    lines.append(f"The {old_label} figures are a breakdown of {arguments.reference_signoff}, {arguments.reference_def} and"
                 f" {arguments.reference_counts}, which equals {arguments.reference_report} but for its commit line.")
    for entry in (base, summary):
        lines.append(f"{entry['label'] or 'this layout'}: window {entry['window'][0]:.0f} to {entry['window'][1]:.0f} ns,"
                     f" {entry['cycles']:.0f} core cycles.")
    lines.append("")

    # Power by kind and leakage
    def change(old, new, scale=1e3, digits=3):
        percent = f"{100 * (new - old) / old:+6.1f}" if old else "     -"
        # Round before the sign is printed, to avoid "-0.000"
        difference = round((new - old) * scale, digits) + 0.0
        return [f"{old * scale:.{digits}f}", f"{new * scale:.{digits}f}", f"{difference:+.{digits}f}", percent]

    names = ("SRAM macros", "clock network", "registers", "logic")
    rows = [[name] + change(base["kinds"][name][1], summary["kinds"][name][1]) for name in names]
    rows.append(["total"] + change(base["total"], summary["total"]))
    rows.append(["clock network and register clock pins (estimate)"]
                + change(base["kinds"]["clock network"][1] + base["clock_pins"],
                         summary["kinds"]["clock network"][1] + summary["clock_pins"]))
    table(lines, ["kind", f"{old_label} mW", f"{new_label} mW", "change mW", "change %"], rows)
    rows = [[name] + change(base["kinds"][name][2], summary["kinds"][name][2], 1e6, 2) for name in names]
    rows.append(["total"] + change(sum(entry[2] for entry in base["kinds"].values()),
                                   sum(entry[2] for entry in summary["kinds"].values()), 1e6, 2))
    table(lines, ["leakage", f"{old_label} uW", f"{new_label} uW", "change uW", "change %"], rows)

    # SRAM macros by kind
    rows = []
    libraries = {}
    for entry in (base, summary):
        for cell in sorted({sram["cell"] for sram in entry["srams"]}):
            macros = [sram for sram in entry["srams"] if sram["cell"] == cell]
            libraries[cell] = macros[0]["liberty"]
            rows.append([cell, entry["label"], len(macros), sum(sram["reads"] for sram in macros),
                         sum(sram["writes"] for sram in macros), f"{macros[0]['read_pj']:.3f}", f"{macros[0]['write_pj']:.3f}",
                         mw(sum(sram["signoff"] for sram in macros)), mw(sum(sram["computed"] for sram in macros)),
                         f"{sum(sram['leakage'] for sram in macros) * 1e6:.2f}"])
    table(lines, ["macro", "release", "macros", "reads", "writes", "read pJ", "write pJ", "sign-off mW", "computed mW",
                  "leakage uW"], rows)
    lines.append("Reads and writes are the counted enabled edges in the window. Energies per edge are those of the"
                 " typical Liberty of each macro:")
    lines += [f"  {cell}: {path}" for cell, path in sorted(libraries.items())]
    lines.append("")

    # SRAM macros by place
    def size(cell):
        found = re.search(r"_(\d+x\d+)_", cell)
        return found.group(1) if found else cell

    old_srams = {sram["name"]: sram for sram in base["srams"]}
    new_srams = {sram["name"]: sram for sram in summary["srams"]}
    rows = []
    for name in sorted(set(old_srams) | set(new_srams)):
        old = old_srams.get(name)
        new = new_srams.get(name)
        if old is None or new is None:
            fail(f"SRAM {name} is in one release only")
        rows.append([name, size(old["cell"]), size(new["cell"]), old["reads"], new["reads"], old["writes"], new["writes"],
                     mw(old["signoff"]), mw(new["signoff"]), f"{round((new['signoff'] - old['signoff']) * 1e3, 3) + 0.0:+.3f}"])
    table(lines, ["SRAM", f"{old_label} macro", f"{new_label} macro", f"{old_label} reads", f"{new_label} reads",
                  f"{old_label} writes", f"{new_label} writes", f"{old_label} mW", f"{new_label} mW", "change mW"], rows)
    return lines


def report(arguments):
    if not os.environ.get("PDK_ROOT") and "$PDK_ROOT" in arguments.cell_liberty + arguments.sram_liberty:
        fail("PDK_ROOT is not set")
    cell_liberty = os.path.expandvars(arguments.cell_liberty)

    # Read the inputs
    print("power breakdown: reading the sign-off reports")
    instances = read_instances(os.path.join(arguments.signoff, "power", "instances.tsv"))
    activity = read_activity(os.path.join(arguments.signoff, "activity", "activity.tcl"))
    window, counts = read_counts(arguments.counts)
    print("power breakdown: reading the Liberty files")
    cells = CellLibrary(cell_liberty, arguments.clock_slew)
    print(f"power breakdown: reading {arguments.def_path}")
    components, nets = read_def(arguments.def_path)
    port_directions = read_port_directions(arguments.def_path)
    INPUT_PORTS.clear()
    INPUT_PORTS.update(name for name, direction in port_directions.items() if direction == "INPUT")
    design = Design(components, nets, cells)
    srams = {}
    for cell in sorted({cell for cell in components.values() if cell.startswith("RM_IHPSG13")}):
        srams[cell] = SramLibrary(os.path.expandvars(arguments.sram_liberty.format(cell=cell)))
        if srams[cell].cell != cell:
            fail(f"{srams[cell].path} holds {srams[cell].cell}, not {cell}")

    missing = sorted(set(components) ^ set(instances))
    if missing:
        fail(f"{len(missing)} instances differ between the DEF and instances.tsv, first {missing[0]}")
    for instance, (cell, *_) in instances.items():
        if components[instance] != cell:
            fail(f"{instance} is {components[instance]} in the DEF and {cell} in instances.tsv")

    window_s = (window[1] - window[0]) * 1e-9
    core_rate = activity.get("core_clk", (0.0, 0.0))[0] / 2.0
    fabric_rate = activity.get("fabric_clk", (0.0, 0.0))[0] / 2.0
    if core_rate <= 0 or fabric_rate <= 0:
        fail("activity.tcl gives no core_clk or fabric_clk rate")
    power = {instance: row[1] for instance, row in instances.items()}
    total = sum(power.values())

    # Trace the clock trees
    tree = {}
    sinks = []
    clock_of = {}
    for port in CLOCK_PORTS:
        port_tree, port_sinks, other = trace_clock(design, port)
        if not port_sinks:
            fail(f"no clock sinks found under {port}")
        for instance in port_tree:
            port_tree[instance]["clock"] = port
        tree.update(port_tree)
        for instance, gate, net in port_sinks:
            clock_of[instance] = (port, gate, net)
        sinks += port_sinks
    below = tree_children(design, tree)
    memo = {}

    # Sort every instance into its kind
    kind = {}
    for instance, cell in components.items():
        if cell.startswith("RM_IHPSG13"):
            kind[instance] = "SRAM macros"
        elif instance in tree:
            kind[instance] = "clock network"
        elif cell in cells.sequential:
            kind[instance] = "registers"
        else:
            kind[instance] = "logic"
    registers = [instance for instance in components if kind[instance] == "registers"]
    unclocked = [instance for instance in registers if instance not in clock_of]

    lines = []
    title = f"Power breakdown {arguments.label}".strip()
    lines += [title, "=" * len(title), ""]
    lines.append(f"Commit {arguments.commit or 'not given'}, sign-off folder {arguments.signoff}, layout {arguments.def_path}")
    lines.append(f"Window {window[0]:.0f} to {window[1]:.0f} ns ({window_s * 1e6:.2f} us, {window_s * core_rate:.0f} core cycles),"
                 f" core clock {core_rate / 1e6:.2f} MHz, fabric clock {fabric_rate / 1e6:.2f} MHz")
    lines.append(f"Instances {len(instances)}, total power {total * 1e3:.3f} mW (sum of instances.tsv)")
    lines.append("")

    # Power by kind
    by_kind = collections.Counter()
    count_kind = collections.Counter()
    for instance, watts in power.items():
        by_kind[kind[instance]] += watts
        count_kind[kind[instance]] += 1
    clock_pin = {}
    for instance in registers:
        cell = components[instance]
        pin = cells.clock_pin.get(cell)
        rate = activity.get(f"{instance}.{pin}", (0.0, 0.0))[0]
        clock_pin[instance] = cells.clock_energy.get(cell, 0.0) * 1e-12 * rate
    clock_pin_total = sum(clock_pin.values())
    lines += ["Power by kind", "-------------", ""]
    rows = [[name, count_kind[name], mw(by_kind[name]), f"{100 * by_kind[name] / total:5.1f}"]
            for name in ("SRAM macros", "clock network", "registers", "logic")]
    rows.append(["total", sum(count_kind.values()), mw(total), "100.0"])
    table(lines, ["kind", "cells", "mW", "%"], rows)
    lines.append(f"Estimate: the registers' clock pins take {clock_pin_total * 1e3:.3f} mW of the registers' power"
                 f" (Liberty clock-pin internal energy at {arguments.clock_slew} ns slew, mean over the states with scan"
                 f" enable low, times each clock pin's toggle rate). Clock network with it: {(by_kind['clock network'] + clock_pin_total) * 1e3:.3f} mW.")
    lines.append(f"Registers without a traced clock: {len(unclocked)}" + (f" (first {unclocked[0]})" if unclocked else ""))
    lines.append("")

    logic_kinds = collections.Counter()
    logic_counts = collections.Counter()
    for instance, cell in components.items():
        if kind[instance] != "logic":
            continue
        if "fill" in cell or "decap" in cell:
            sort = "fill and decap"
        elif "antenna" in cell:
            sort = "antenna"
        elif "tie" in cell:
            sort = "ties"
        elif instance.startswith(REPAIR_PREFIXES) and cells.is_buffer(cell):
            sort = "repair buffers"
        else:
            sort = "combinational"
        logic_kinds[sort] += power[instance]
        logic_counts[sort] += 1
    rows = [[sort, logic_counts[sort], mw(logic_kinds[sort])] for sort in
            ("combinational", "repair buffers", "ties", "fill and decap", "antenna")]
    table(lines, ["logic", "cells", "mW"], rows)

    # SRAM accesses
    lines += ["SRAM macros", "-----------", ""]
    sram_rows = []
    compare_rows = []
    summary = {"label": arguments.label, "window": window, "cycles": window_s * core_rate, "total": total,
               "kinds": {name: (count_kind[name], by_kind[name],
                                sum(instances[instance][4] for instance in power if kind[instance] == name))
                         for name in ("SRAM macros", "clock network", "registers", "logic")},
               "clock_pins": clock_pin_total, "srams": []}
    for instance, cell in sorted(components.items()):
        if not cell.startswith("RM_IHPSG13"):
            continue
        wrapper = instance.rsplit(".", 1)[0]
        if wrapper not in counts["sram"] or wrapper not in counts["sram_pins"]:
            fail(f"the counts file has no SRAM line for {wrapper}")
        if cell not in srams:
            fail(f"no Liberty read for {cell}")
        library = srams[cell]
        count = counts["sram"][wrapper]
        pins = counts["sram_pins"][wrapper]
        for key in ("reads", "writes", "idle_write_low", "idle_write_high", "repeated_reads"):
            if key not in count:
                fail(f"the counts file lacks {key} for {wrapper}")
        edges = {"read": library.edge["A_MEN&!A_WEN&A_REN"], "write": library.edge["A_MEN&A_WEN&!A_REN"],
                 "idle read strobe": library.edge["!A_MEN&!A_WEN&A_REN"],
                 "idle write strobe": library.edge["!A_MEN&A_WEN&!A_REN"]}
        access = (count["reads"] * edges["read"] + count["writes"] * edges["write"]
                  + count["idle_write_low"] * edges["idle read strobe"]
                  + count["idle_write_high"] * edges["idle write strobe"]) * 1e-12 / window_s
        pin_energy = 0.0
        for pin, key in (("A_ADDR", "address"), ("A_DIN", "data"), ("A_BM", "mask")):
            pin_energy += pins[f"{key}_enabled"] * library.toggle_energy(pin, True)
            pin_energy += pins[f"{key}_idle"] * library.toggle_energy(pin, False)
        pin_power = pin_energy * 1e-12 / window_s
        enabled = count["reads"] + count["writes"]
        idle = count["idle_write_low"] + count["idle_write_high"]
        summary["srams"].append({"name": SRAM_SHORT.get(wrapper, wrapper), "cell": cell, "reads": count["reads"],
                                 "writes": count["writes"], "idle": idle, "read_pj": edges["read"],
                                 "write_pj": edges["write"], "computed": access + pin_power, "signoff": power[instance],
                                 "leakage": instances[instance][4], "liberty": library.path})
        sram_rows.append([SRAM_SHORT.get(wrapper, wrapper), count["reads"], count["writes"], enabled, idle,
                          count["idle_write_low"], count["idle_write_high"], count["repeated_reads"]])
        duty = {pin: activity.get(f"{instance}.{pin}", (0.0, 0.0))[1] for pin in ("A_MEN", "A_WEN", "A_REN")}
        compare_rows.append([SRAM_SHORT.get(wrapper, wrapper), f"{edges['read']:.3f}", f"{edges['write']:.3f}",
                             f"{edges['idle read strobe']:.4f}", f"{edges['idle write strobe']:.4f}",
                             mw(access), mw(pin_power), mw(access + pin_power), mw(power[instance]),
                             f"{duty['A_MEN']:.3f}/{duty['A_WEN']:.3f}/{duty['A_REN']:.3f}"])
    table(lines, ["SRAM", "reads", "writes", "enabled", "idle", "idle WEN=0", "idle WEN=1", "repeated"], sram_rows)
    lines.append("Energy per clock edge in pJ from the typical Liberty of the kit; computed power = counts times energy over"
                 " the window, pins = counted address, data and mask toggles times their Liberty energy.")
    kinds = sorted(srams)
    idle_edges = [f"{srams[kinds[0]].edge['!A_MEN&!A_WEN&!A_REN']:.4f} pJ ({kinds[0]})"]
    idle_edges += [f"{cell}: {srams[cell].edge['!A_MEN&!A_WEN&!A_REN']:.4f} pJ" for cell in kinds[1:]]
    if len(idle_edges) > 1:
        idle_edges[-1] = "and " + idle_edges[-1]
    lines.append(f"An edge with enable and both strobes low costs {', '.join(idle_edges)}.")
    lines.append("")
    table(lines, ["SRAM", "read pJ", "write pJ", "idle REN pJ", "idle WEN pJ", "edges mW", "pins mW", "computed mW",
                  "sign-off mW", "MEN/WEN/REN duty"], compare_rows)

    fetch = counts["fetch"].get("u_core.u_fetch")
    reuse = counts["fetch_reuse"].get("u_core.u_fetch")
    data = counts["data"].get("u_core.u_data")
    if not fetch or not reuse or not data:
        fail("the counts file lacks the fetch or data channel line")
    lines.append(f"Instruction banks: {fetch['cycles']} core cycles, {fetch['fetch_edges']} fetch edges, both banks enabled"
                 f" on {fetch['both_enabled']} ({fetch['other_bank_reads']} reads of the bank not selected).")
    lines.append(f"Of the selected reads, {fetch['used']} were loaded into the bundle register, {fetch['not_loaded']} were not"
                 f" loaded (decode stalled, the same bundle is read again) and {fetch['cleared']} were loaded and cleared by a"
                 f" redirect or halt.")
    lines.append("Fetches of a bundle among the last N distinct bundles fetched: "
                 + ", ".join(f"N={key.split('_')[1]} {value}" for key, value in reuse.items()))
    lines.append(f"Data banks: core reads {data['core_reads']}, core writes {data['core_writes']}, host reads"
                 f" {data['host_reads']}, host writes {data['host_writes']}, DMA reads {data['dma_reads']}, DMA writes"
                 f" {data['dma_writes']}, forced (hold) cycles {data['hold_cycles']}, core reads not captured"
                 f" {data['core_reads_not_captured']}.")
    for scope, values in sorted(counts["operands"].items()):
        lines.append(f"Operands {scope}: width {values['width']}, busy {values['busy_cycles']} cycles, idle"
                     f" {values['idle_cycles']}, bit toggles busy {values['toggles_busy']}, idle {values['toggles_idle']}"
                     f" (idle cycles with a toggle {values['idle_cycles_with_toggles']}).")
    lines.append("")

    # Clock network by unit and by gate
    register_unit = {instance: unit_of(instance) for instance in registers}
    sink_unit = {}
    for instance, _, _ in sinks:
        sink_unit[instance] = unit_of(instance)
    clock_by_unit = collections.Counter()
    for instance in tree:
        found = subtree_sinks(instance, below, tree, memo)
        sink_count = sum(found.values())
        if sink_count == 0:
            clock_by_unit["no sinks"] += power[instance]
            continue
        for sink, number in found.items():
            clock_by_unit[sink_unit.get(sink, TOP_UNIT)] += power[instance] * number / sink_count
    pin_by_unit = collections.Counter()
    for instance, watts in clock_pin.items():
        pin_by_unit[register_unit[instance]] += watts
    lines += ["Clock network", "-------------", ""]
    rows = [[unit, mw(clock_by_unit[unit]), mw(pin_by_unit[unit]), mw(clock_by_unit[unit] + pin_by_unit[unit])]
            for unit in sorted(set(clock_by_unit) | set(pin_by_unit), key=lambda unit: -(clock_by_unit[unit] + pin_by_unit[unit]))]
    rows.append(["total", mw(sum(clock_by_unit.values())), mw(sum(pin_by_unit.values())),
                 mw(sum(clock_by_unit.values()) + sum(pin_by_unit.values()))])
    table(lines, ["unit", "tree mW", "register clock pins mW (estimate)", "sum mW"], rows)
    lines.append("Each buffer's and gate's power is split over the units of the sinks it drives, in proportion to their number.")
    lines.append("")

    # Clock gates
    gated = collections.defaultdict(list)
    for instance, gate, _ in sinks:
        if gate:
            gated[gate].append(instance)
    open_fraction = {}
    gate_rows = []
    for gate in sorted(instance for instance in tree if tree[instance]["kind"] == "gate"):
        clock_rate = core_rate if tree[gate]["clock"] == "core_clk" else fabric_rate
        rate = activity.get(f"{gate}.GCLK")
        if rate is None:
            fail(f"activity.tcl has no rate for {gate}.GCLK")
        open_fraction[gate] = rate[0] / 2.0 / clock_rate
    for gate in open_fraction:
        subtree = [instance for instance in tree if tree[instance]["gate"] == gate]
        direct = gated.get(gate, [])
        register_power = sum(power[instance] for instance in direct)
        gate_rows.append([gate.replace(".u_cell", ""), len(direct), f"{open_fraction[gate]:.4f}", len(subtree),
                          mw(power[gate] + sum(power[instance] for instance in subtree)), mw(register_power)])
    gate_rows.sort(key=lambda row: -float(row[4]))
    table(lines, ["clock gate", "registers", "open", "buffers", "gate+subtree mW", "registers mW"], gate_rows)

    # Clock buffers by size and level
    size_rows = collections.defaultdict(lambda: [0, 0.0])
    level_rows = collections.defaultdict(lambda: [0, 0.0])
    for instance, entry in tree.items():
        if entry["kind"] != "buffer":
            continue
        size_rows[entry["cell"]][0] += 1
        size_rows[entry["cell"]][1] += power[instance]
        level_rows[(entry["clock"], entry["level"])][0] += 1
        level_rows[(entry["clock"], entry["level"])][1] += power[instance]
    table(lines, ["clock buffer cell", "count", "mW"],
          [[cell, number, mw(watts)] for cell, (number, watts) in sorted(size_rows.items(), key=lambda item: -item[1][1])])
    table(lines, ["clock, level from the port", "buffers", "mW"],
          [[f"{clock} {level}", number, mw(watts)] for (clock, level), (number, watts) in sorted(level_rows.items())])
    lines.append("A level counts every buffer and gate between the port and the cell; a gate's output starts the next level.")
    lines.append("")

    # Registers by unit and gating class
    def gating_class(instance):
        clock, gate, _ = clock_of.get(instance, (None, None, None))
        if clock is None:
            return "no clock traced"
        if gate is None:
            return "free-running" if clock == "core_clk" else "free-running fabric"
        return "gated mostly open" if open_fraction[gate] > 0.5 else "gated mostly closed"

    classes = ["free-running", "free-running fabric", "gated mostly open", "gated mostly closed", "no clock traced"]
    by_unit_class = collections.defaultdict(lambda: collections.Counter())
    count_unit_class = collections.defaultdict(lambda: collections.Counter())
    for instance in registers:
        by_unit_class[register_unit[instance]][gating_class(instance)] += power[instance]
        count_unit_class[register_unit[instance]][gating_class(instance)] += 1
    lines += ["Registers", "---------", ""]
    rows = []
    for unit in sorted(by_unit_class, key=lambda unit: -sum(by_unit_class[unit].values())):
        rows.append([unit, sum(count_unit_class[unit].values()), mw(sum(by_unit_class[unit].values()))]
                    + [f"{count_unit_class[unit][name]}/{by_unit_class[unit][name] * 1e3:.3f}" for name in classes])
    rows.append(["total", len(registers), mw(sum(power[instance] for instance in registers))]
                + [f"{sum(count_unit_class[unit][name] for unit in count_unit_class)}/"
                   f"{sum(by_unit_class[unit][name] for unit in by_unit_class) * 1e3:.3f}" for name in classes])
    table(lines, ["unit", "count", "mW"] + [f"{name} n/mW" for name in classes], rows)

    groups = collections.defaultdict(list)
    for instance in registers:
        if gating_class(instance).startswith("free-running"):
            groups[register_group(instance)].append(instance)
    rows = []
    for group, members in groups.items():
        clock = clock_of[members[0]][0]
        clock_rate = core_rate if clock == "core_clk" else fabric_rate
        toggles = []
        for instance in members:
            outputs = sorted(cells.outputs.get(components[instance], ()))
            toggles.append(activity.get(f"{instance}.{outputs[0]}", (0.0, 0.0))[0] / clock_rate if outputs else 0.0)
        group_power = sum(power[instance] for instance in members)
        pin_power = sum(clock_pin[instance] for instance in members)
        rows.append([group, unit_of(members[0]), clock, len(members), group_power, pin_power, sum(toggles) / len(toggles)])
    rows.sort(key=lambda row: -row[4])
    lines.append(f"Free-running registers by name, {len(rows)} groups, sorted by power (toggles: Q toggles per clock cycle, mean over the bits)")
    lines.append("")
    table(lines, ["register", "unit", "clock", "bits", "mW", "clock pins mW (estimate)", "toggles/cycle"],
          [[row[0], row[1], row[2], row[3], mw(row[4]), mw(row[5]), f"{row[6]:.4f}"] for row in rows])

    # Logic by unit
    lines += ["Logic", "-----", ""]
    logic = [instance for instance in components if kind[instance] == "logic"]
    attribution, sub_units, rule_counts = attribute_logic(design, logic, register_unit, tree)
    by_unit = collections.Counter()
    by_sub_unit = collections.Counter()
    count_unit = collections.Counter()
    for instance in logic:
        by_unit[attribution[instance]] += power[instance]
        count_unit[attribution[instance]] += 1
    rows = [[unit, count_unit[unit], mw(by_unit[unit])] for unit in sorted(by_unit, key=lambda unit: -by_unit[unit])]
    table(lines, ["unit", "cells", "mW"], rows)
    for name, number in rule_counts.items():
        lines.append(f"{name}: {number} cells")
    lines.append("Rule: a logic cell belongs to the unit of the registers and SRAMs whose data, enable or gate inputs its"
                 " fan-out cone reaches, walking forward through logic cells; where that cone reaches several units, to the"
                 " unit of the registers and SRAM outputs in its fan-in cone if that is one unit; otherwise it stays"
                 " unattributed ('several units'). Cones that reach only reset, scan or output ports are named so.")
    lines.append("")
    sub = collections.Counter()
    sub_count = collections.Counter()
    for instance in logic:
        if attribution[instance] == "u_core.u_simd":
            found = sub_units.get(instance, "u_core.u_simd")
            sub[found] += power[instance]
            sub_count[found] += 1
    if sub:
        table(lines, ["u_core.u_simd logic by sub-unit", "cells", "mW"],
              [[unit, sub_count[unit], mw(sub[unit])] for unit in sorted(sub, key=lambda unit: -sub[unit])])
    return lines, summary


def attribute_logic(design, logic, register_unit, tree):
    """Unit of each logic cell by its fan-out cone, then its fan-in cone."""
    logic_set = set(logic)
    special = ["reset", "scan", "clock", "output port", "input port"]
    names = sorted(set(register_unit.values()) | {unit_of(name) for name in design.components}) + special
    bit = {name: 1 << index for index, name in enumerate(names)}
    sub_names = SUB_UNITS + ["other"]
    sub_bit = {name: 1 << index for index, name in enumerate(sub_names)}

    def sink_bits(instance, pin):
        if instance == "PIN":
            return bit["output port"], 0
        cell = design.components[instance]
        if instance in tree:
            if pin == "GATE":
                return bit[unit_of(instance)], sub_bit.get(sub_unit_of(instance), sub_bit["other"])
            return (bit["scan"] if pin == "SCE" else bit["clock"]), 0
        if cell.startswith("RM_IHPSG13"):
            return (bit["clock"] if pin == "A_CLK" else bit[unit_of(instance)]), sub_bit["other"]
        if cell in design.cells.sequential:
            if pin in ("SCD", "SCE"):
                return bit["scan"], 0
            if pin == "RESET_B":
                return bit["reset"], 0
            return bit[unit_of(instance)], sub_bit.get(sub_unit_of(instance), sub_bit["other"])
        return 0, 0

    forward = {}
    forward_sub = {}
    order = topological(logic, lambda instance: [load for load, _ in design.fanout(instance) if load in logic_set])
    for instance in reversed(order):
        mask = 0
        sub_mask = 0
        for load, pin in design.fanout(instance):
            if load in logic_set:
                mask |= forward.get(load, 0)
                sub_mask |= forward_sub.get(load, 0)
            else:
                found, found_sub = sink_bits(load, pin)
                mask |= found
                sub_mask |= found_sub
        forward[instance] = mask
        forward_sub[instance] = sub_mask

    backward = {}
    order = topological(logic, lambda instance: [driver for driver, _ in design.fanin(instance) if driver in logic_set])
    for instance in reversed(order):
        mask = 0
        for driver, pin in design.fanin(instance):
            if driver in logic_set:
                mask |= backward.get(driver, 0)
            elif driver == "PIN":
                mask |= bit["input port"]
            elif driver in tree:
                mask |= bit["clock"]
            else:
                mask |= bit[unit_of(driver)]
        backward[instance] = mask

    attribution = {}
    sub_units = {}
    rules = collections.Counter()
    for instance in logic:
        cell = design.components[instance]
        if "fill" in cell or "decap" in cell or "antenna" in cell:
            attribution[instance] = "(fill, decap, antenna)"
            rules["fill, decap and antenna, not attributed"] += 1
            continue
        units = [name for name in names if forward[instance] & bit[name] and name not in special]
        back = [name for name in names if backward[instance] & bit[name] and name not in special]
        if len(units) == 1:
            attribution[instance] = units[0]
            rules["by fan-out cone"] += 1
        elif len(back) == 1 and (not units or back[0] in units):
            attribution[instance] = back[0]
            rules["by fan-in cone"] += 1
        elif units:
            attribution[instance] = "several units"
            rules["unattributed, several units"] += 1
        else:
            reached = [name for name in special if forward[instance] & bit[name]]
            label = " and ".join(reached) if reached else "no load"
            attribution[instance] = f"({label})"
            rules[f"cone reaches only {label}"] += 1
        subs = [name for name in SUB_UNITS if forward_sub[instance] & sub_bit[name]]
        if len(subs) == 1 and not forward_sub[instance] & sub_bit["other"]:
            sub_units[instance] = subs[0]
    return attribution, sub_units, rules


def topological(nodes, successors):
    """Depth-first order; a cell on a loop is placed once, wherever the walk meets it."""
    order = []
    state = {}
    for start in nodes:
        if start in state:
            continue
        stack = [(start, iter(successors(start)))]
        state[start] = 1
        while stack:
            node, following = stack[-1]
            for successor in following:
                if successor not in state:
                    state[successor] = 1
                    stack.append((successor, iter(successors(successor))))
                    break
            else:
                stack.pop()
                state[node] = 2
                order.append(node)
    order.reverse()
    return order


def read_port_directions(path):
    directions = {}
    section = False
    statement = []
    with open(path) as design:
        for line in design:
            stripped = line.strip()
            if stripped.startswith("PINS "):
                section = True
                continue
            if stripped.startswith("END PINS"):
                break
            if not section:
                continue
            statement.append(stripped)
            if stripped.endswith(";") and statement[0].startswith("-"):
                text = " ".join(statement)
                match = re.match(r"-\s+(\S+).*?\+\s+DIRECTION\s+(\w+)", text)
                if match:
                    directions[match.group(1).replace("\\", "")] = match.group(2)
                statement = []
            elif stripped.endswith(";"):
                statement = []
    if not directions:
        fail(f"{path}: no port directions in PINS")
    return directions


if __name__ == "__main__":
    sys.exit(main())
