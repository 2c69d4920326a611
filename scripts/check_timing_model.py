#!/usr/bin/env python3
"""Timing model arcs against flat timing"""

import argparse
import re
import sys

# The model's tables are read at zero slew, and for clock to output at the port's load plus the
# output pin's own capacitance, which stands for the wire inside. The flat figures come from the
# same SDC at the same corner, so what is left is the Liberty writer's five digits and linear
# interpolation along the load axis, which reads up to 2 ps low between the axis points.
TOLERANCE_NS = 0.003

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!]+|[(){}:;,]|\\\n|/\*.*?\*/|\s+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unreadable Liberty near: {text[position:position + 40]!r}")
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token.strip('"') if token.startswith('"') else token


def parse(text):
    stream = list(tokens(text))
    index = 0

    def group_body(group):
        nonlocal index
        while stream[index] != "}":
            name = stream[index]
            index += 1
            if stream[index] == ":":
                value = stream[index + 1]
                index += 2
                if stream[index] == ";":
                    index += 1
                group.attributes[name] = value
            elif stream[index] == "(":
                index += 1
                arguments = []
                while stream[index] != ")":
                    if stream[index] != ",":
                        arguments.append(stream[index])
                    index += 1
                index += 1
                if stream[index] == "{":
                    index += 1
                    child = Group(name, arguments)
                    group_body(child)
                    index += 1
                    group.children.append(child)
                else:
                    if stream[index] == ";":
                        index += 1
                    group.attributes.setdefault(name, arguments)
            else:
                raise ValueError(f"unparsed Liberty statement at {name!r}")

    name = stream[index]
    index += 1
    if name != "library" or stream[index] != "(":
        raise ValueError("no library group")
    index += 1
    arguments = []
    while stream[index] != ")":
        arguments.append(stream[index])
        index += 1
    index += 2
    library = Group("library", arguments)
    group_body(library)
    return library


def numbers(text):
    return [float(value) for value in text.split(",")]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    for lower in range(len(axis) - 1):
        if point <= axis[lower + 1] or lower == len(axis) - 2:
            break
    span = axis[lower + 1] - axis[lower]
    weight = (point - axis[lower]) / span
    return values[lower] + weight * (values[lower + 1] - values[lower])


def evaluate(table, templates, point):
    """Value of a table at {variable: value}, linear between its indices."""
    rows = [numbers(row) for row in table.attributes["values"]]
    template_name = table.arguments[0] if table.arguments else "scalar"
    if template_name == "scalar":
        return rows[0][0]
    template = templates[template_name]
    variables = [template.attributes.get(f"variable_{n}") for n in (1, 2)]
    indices = [numbers(table.attributes[f"index_{n}"][0]) if f"index_{n}" in table.attributes
               else numbers(template.attributes[f"index_{n}"][0]) if f"index_{n}" in template.attributes else None
               for n in (1, 2)]
    if variables[1] is None:
        return interpolate(indices[0], rows[0], point[variables[0]])
    column = [interpolate(indices[1], row, point[variables[1]]) for row in rows]
    return interpolate(indices[0], column, point[variables[0]])


def pattern_regex(patterns):
    parts = [re.escape(pattern).replace(r"\*", ".*") for pattern in patterns.split()]
    return re.compile("^(" + "|".join(parts) + ")$")


def read_loads(sdc_path):
    loads = []
    with open(sdc_path) as sdc:
        for line in sdc:
            match = re.match(r"set_load (\S+) \[get_ports \{([^}]*)\}\]", line)
            if match:
                loads.append((pattern_regex(match.group(2)), float(match.group(1))))
    return loads


def model_figure(cell, templates, kind, patterns, clock, load_of):
    selected = pattern_regex(patterns)
    pins = [pin for pin in cell.find("pin") if selected.match(pin.arguments[0])]
    for bus in cell.find("bus"):
        pins += [pin for pin in bus.find("pin") if selected.match(pin.arguments[0])]
    found = []
    for pin in pins:
        name = pin.arguments[0]
        for timing in pin.find("timing"):
            timing_type = timing.attributes.get("timing_type")
            related = timing.attributes.get("related_pin")
            own = float(pin.attributes.get("capacitance", 0.0))
            point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                     "input_net_transition": 0.0, "total_output_net_capacitance": load_of(name) + own}
            if kind in ("setup", "hold") and related == clock and timing_type == f"{kind}_rising":
                tables = timing.find("rise_constraint") + timing.find("fall_constraint")
            elif kind.startswith("clock_to_output") and related == clock and timing_type == "rising_edge":
                early = "sdf_cond" in timing.attributes
                if early != kind.endswith("_min"):
                    continue
                tables = timing.find("cell_rise") + timing.find("cell_fall")
            elif kind.startswith("insertion") and timing_type == f"{kind[10:]}_clock_tree_path":
                tables = timing.find("cell_rise")
            else:
                continue
            found += [evaluate(table, templates, point) for table in tables]
    if not found:
        return None
    return min(found) if kind.endswith("_min") else max(found)


# Figures with no arc on either side, because an exception of the constraints removes the check
UNCHECKED = {("hold", "core_rst_n"): "false path"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", help="timing model of one corner")
    parser.add_argument("figures", help="flat figures of the same corner")
    parser.add_argument("sdc", help="constraints the flat figures were timed with, for the port loads")
    arguments = parser.parse_args()
    try:
        with open(arguments.liberty) as liberty:
            library = parse(liberty.read())
        templates = {template.arguments[0]: template for template in library.find("lu_table_template")}
        cell = library.find("cell")[0]
        loads = read_loads(arguments.sdc)
        rows = []
        corner = None
        with open(arguments.figures) as figures:
            for number, line in enumerate(figures, 1):
                if line.startswith("# corner "):
                    corner = line.split()[2]
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 9:
                    raise ValueError(f"{arguments.figures}:{number}: unparsed line: {line!r}")
                rows.append(fields)
        if corner is None or not rows:
            raise ValueError(f"{arguments.figures}: no corner or no figures")
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"check timing model: FAIL, cannot read: {error}")
        return 1

    def load_of(port):
        value = 0.0
        for pattern, load in loads:
            if pattern.match(port):
                value = load
        return value

    print(f"timing model {arguments.liberty} against flat timing at {corner}, in ns")
    print(f"{'figure':20} {'group':19} {'clock':10} {'model':>9} {'flat':>9} {'diff':>8}  verdict  worst pin")
    failures = 0
    sram_rows = []
    sram_paths = []
    bound_ends = []
    for kind, group, clock, flat, port, pin, sram, sram_count, patterns in rows:
        if kind.startswith("bound_"):
            bound_ends.append(f"{sram_count} {kind[6:]} ends from {group}, such as {pin}")
            continue
        model = model_figure(cell, templates, kind, patterns, clock, load_of)
        flat_value = None if flat == "none" else float(flat)
        if model is None or flat_value is None:
            difference = "-"
            if model is None and flat_value is None and (kind, group) in UNCHECKED:
                verdict = f"ok ({UNCHECKED[(kind, group)]})"
            else:
                verdict = "FAIL (no arc)" if model is None else "FAIL (no flat path)"
                failures += 1
        else:
            delta = model - flat_value
            difference = f"{delta:+.4f}"
            verdict = "FAIL" if abs(delta) > TOLERANCE_NS else "ok"
            failures += verdict == "FAIL"
        shown = ["-" if value is None else f"{value:.4f}" for value in (model, flat_value)]
        data_path = not kind.startswith("insertion")
        mark = " *" if sram == "1" and data_path else " +" if sram == "1" else ""
        print(f"{kind:20} {group:19} {clock:10} {shown[0]:>9} {shown[1]:>9} {difference:>8}  {verdict:7}  {pin}{mark}")
        if sram == "1" and data_path:
            sram_rows.append(f"{kind} {group}")
        if int(sram_count):
            sram_paths.append(f"{kind} {group} ({sram_count})")
    # Find model arcs that no row compared
    compared = {(kind, group, clock) for kind, group, clock, *_ in rows if not kind.startswith("bound_")}
    groups = {group: pattern_regex(patterns) for _, group, _, _, _, _, _, _, patterns in rows}
    kinds = {"setup_rising": "setup", "hold_rising": "hold", "max_clock_tree_path": "insertion_max",
             "min_clock_tree_path": "insertion_min"}
    not_timed = set()
    uncompared = set()
    pins = cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]
    for pin in pins:
        name = pin.arguments[0]
        for timing in pin.find("timing"):
            timing_type = timing.attributes.get("timing_type")
            related = timing.attributes.get("related_pin", name)
            if timing_type in ("min_pulse_width", "minimum_period"):
                not_timed.add(f"{timing_type} of {name}")
                continue
            if timing_type == "rising_edge":
                kind = "clock_to_output_min" if "sdf_cond" in timing.attributes else "clock_to_output_max"
            else:
                kind = kinds.get(timing_type)
            group = next((group for group, regex in groups.items() if regex.match(name)), None)
            if kind is None or group is None or (kind, group, related) not in compared:
                uncompared.add(f"{timing_type} {name} to {related}")
    for arc in sorted(uncompared):
        print(f"check timing model: model arc with no flat figure: {arc}")
    failures += len(uncompared)
    if not_timed:
        print("Not compared, with no flat figure here: " + ", ".join(sorted(not_timed)))
    if bound_ends:
        print("Not in the model, since a set_max_delay bound that ends at no check has no Liberty form: "
              + ", ".join(bound_ends))

    if sram_rows:
        print("* The worst path starts or ends at an SRAM pin, so the SRAM's Liberty alone gives its timing "
              "inside the macro: " + ", ".join(sram_rows))
    else:
        print("No figure rests on an SRAM's Liberty: no worst path starts or ends at an SRAM pin.")
    if any(row[6] == "1" and row[0].startswith("insertion") for row in rows):
        print("+ The sink is an SRAM clock pin, which adds only its pin capacitance from the SRAM's Liberty.")
    if sram_paths:
        print("Port groups with paths that start or end at SRAM pins (count), not the worst: " + ", ".join(sram_paths))
    else:
        print("No port path starts or ends at an SRAM pin.")
    if failures:
        print(f"check timing model: FAIL, {failures} figures differ by more than {TOLERANCE_NS * 1000:.0f} ps or are missing")
        return 1
    print(f"check timing model: PASS, every figure within {TOLERANCE_NS * 1000:.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
