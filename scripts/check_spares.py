#!/usr/bin/env python3
# Spare cell check

import argparse
import collections
import math
import re
import sys

import numpy as np

TIE_MASTERS = ("sg13g2_tielo", "sg13g2_tiehi")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SPARE_NAME = re.compile(r"^spare_(g\d+)_([a-z0-9]+)_(\d+)$")
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)")
RESET_PORTS = {"fabric_clk": "fabric_rst_n"}


class ParseError(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


def read_plan(path):
    plan = {"mix": {}, "groups": {}, "tie": None, "flop": None, "reach": None}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "mix" and len(words) >= 5 and (len(words) - 2) % 3 == 0:
                entries = []
                for start in range(2, len(words), 3):
                    kind, cell, count = words[start:start + 3]
                    entries.append((kind, "sg13g2_" + cell, int(count)))
                plan["mix"][words[1]] = entries
            elif keyword == "tie" and len(words) == 3:
                plan["tie"] = (words[1], "sg13g2_" + words[1], int(words[2]))
            elif keyword == "flop" and len(words) == 3:
                plan["flop"] = ("sg13g2_" + words[1], float(words[2]))
            elif keyword == "group" and len(words) == 7:
                plan["groups"][words[1]] = {"point": (float(words[2]), float(words[3])), "mix": words[4], "clock": words[5],
                                            "flops": int(words[6])}
            elif keyword == "reach" and len(words) == 2:
                plan["reach"] = float(words[1])
            else:
                raise ParseError(f"{path}:{number}: unexpected line: {line.strip()}")
    if plan["tie"] is None or plan["flop"] is None or plan["reach"] is None or not plan["groups"]:
        raise ParseError(f"{path}: tie, flop, reach or group lines missing")
    for name, group in plan["groups"].items():
        if group["mix"] not in plan["mix"]:
            raise ParseError(f"{path}: group {name} names an unknown mix {group['mix']}")
    return plan


def read_used(path):
    used = {"use": {}, "join": [], "sync": {}, "chain": {}}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            keyword = words[0]
            where = f"{path}:{number}"
            if keyword == "use" and len(words) >= 4:
                name, role = plain(words[1]), words[2]
                if name in used["use"]:
                    raise ParseError(f"{where}: {name} used twice")
                pins = {}
                for entry in words[3:]:
                    pin, _, signal = entry.partition("=")
                    if not pin or not signal or pin in pins:
                        raise ParseError(f"{where}: bad or repeated pin entry {entry}")
                    pins[pin] = signal
                used["use"][name] = {"role": role, "pins": pins, "line": number}
            elif keyword == "join" and len(words) == 4:
                used["join"].append({"inst": plain(words[1]), "pin": words[2], "word": words[3], "line": number})
            elif keyword == "sync" and len(words) == 3 and words[2] in ("1", "2"):
                if words[1] in used["sync"]:
                    raise ParseError(f"{where}: {words[1]} has two sync lines")
                used["sync"][words[1]] = int(words[2])
            elif keyword == "chain" and len(words) == 3 and (words[2].isdigit() or words[2] == "auto"):
                if words[1] in used["chain"]:
                    raise ParseError(f"{where}: {words[1]} has two chain lines")
                used["chain"][words[1]] = words[2] if words[2] == "auto" else int(words[2])
            else:
                raise ParseError(f"{where}: unexpected line: {line.strip()}")
    if not used["use"]:
        raise ParseError(f"{path}: no use lines")
    return used


# Nets that the metal stage gave to the table's signals: a line holds either an
# instance, a pin, the signal and its net, or a label and its net
def read_labels(path):
    labels = {"pins": {}, "labels": {}}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.rstrip("\n").split("\t")]
            if len(fields) == 4 and all(fields):
                key = (plain(fields[0]), fields[1])
                if key in labels["pins"]:
                    raise ParseError(f"{path}:{number}: {fields[0]}/{fields[1]} given twice")
                labels["pins"][key] = (fields[2], plain(fields[3]))
            elif len(fields) == 2 and all(fields):
                if fields[0] in labels["labels"]:
                    raise ParseError(f"{path}:{number}: label {fields[0]} given twice")
                labels["labels"][fields[0]] = plain(fields[1])
            else:
                raise ParseError(f"{path}:{number}: expected instance, pin, signal and net, or label and net, "
                                 f"separated by tabs: {line.strip()}")
    return labels


# Find the net of a pin's label, recorded for the pin itself or for the label alone
def label_net(labels, inst, pin, signal):
    if (inst, pin) in labels["pins"]:
        recorded, net = labels["pins"][(inst, pin)]
        return net if recorded == signal else None
    bare = signal[1:] if signal.startswith("@") else signal.split(":", 1)[1]
    for key in (signal, bare, bare.split(":")[0]):
        if key in labels["labels"]:
            return labels["labels"][key]
    return None


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "class": "", "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and len(words) >= 4 and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    macro["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def read_def(path):
    design = {"units": None, "die": None, "components": {}, "nets": {}}
    counts = {}
    ended = set()
    section = None
    net = None
    header = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    design["die"] = values[:4]
                elif stripped.startswith("COMPONENTS ") or stripped.startswith("NETS "):
                    section = stripped.split()[0].lower()
                    counts[section] = int(stripped.split()[1])
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                ended.add(section)
                section = None
                continue
            if section == "components":
                if not stripped.startswith("- "):
                    raise ParseError(f"{path}:{number}: unparsed component line: {stripped[:100]}")
                match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                if not match:
                    raise ParseError(f"{path}:{number}: component without a placement: {stripped[:100]}")
                name, master, status, x, y, orient = match.groups()
                design["components"][plain(name)] = {"master": master, "x": int(x), "y": int(y), "orient": orient, "status": status}
            elif section == "nets":
                if stripped.startswith("- "):
                    net = plain(stripped.split()[1])
                    header = stripped[2 + len(stripped.split()[1]):]
                    design["nets"][net] = []
                elif header is not None:
                    header += " " + stripped
                else:
                    continue
                cut = len(header)
                for mark in (" +", ";"):
                    position = header.find(mark)
                    if position >= 0:
                        cut = min(cut, position)
                if cut < len(header) or stripped.endswith(";"):
                    for inst, pin in CONNECTION.findall(header[:cut]):
                        design["nets"][net].append((plain(inst), plain(pin)))
                    header = None
    if design["units"] is None or design["die"] is None or ended != {"components", "nets"}:
        raise ParseError(f"{path}: units, die area, components or nets missing")
    for name in ended:
        if counts[name] != len(design[name]):
            raise ParseError(f"{path}: {len(design[name])} {name} read, {counts[name]} declared")
    return design


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    if len(re.findall(r"\bendmodule\b", text)) != 1:
        raise ParseError(f"{path}: one flat module expected")
    text = text[:re.search(r"\bendmodule\b", text).start()]
    instances = {}
    ports = set()
    statement = re.compile(r"\s*(\\\S+\s|[^\s;]+)\s*(.*?);", re.S)
    position = 0
    while True:
        match = statement.match(text, position)
        if not match:
            if text[position:].strip():
                raise ParseError(f"{path}: unparsed text near: {text[position:position + 100].strip()}")
            break
        position = match.end()
        keyword, rest = match.group(1).strip(), match.group(2)
        if keyword == "module":
            continue
        if keyword in ("input", "output", "inout"):
            for name in re.sub(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", "", rest).split(","):
                ports.add(plain(name))
            bus = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", rest, re.S)
            if bus:
                high, low = int(bus.group(1)), int(bus.group(2))
                for name in bus.group(3).split(","):
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.add(f"{plain(name)}[{bit}]")
            continue
        if keyword == "assign" and "spare_" in rest:
            raise ParseError(f"{path}: assignment to a spare net: {rest.strip()[:100]}")
        if keyword in ("wire", "assign", "supply0", "supply1"):
            continue
        parts = re.match(r"(\\\S+\s|[^\s(]+)\s*\((.*)\)\s*$", rest, re.S)
        if not parts:
            raise ParseError(f"{path}: unparsed instance of {keyword}: {rest[:100].strip()}")
        name = plain(parts.group(1))
        pins = {}
        body = parts.group(2).strip()
        connection = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)")
        for pin, net in connection.findall(body):
            pins[pin] = plain(net) or None
        if connection.sub("", body).replace(",", " ").strip():
            raise ParseError(f"{path}: unparsed connections of {name}: {body[:100]}")
        instances[name] = {"master": keyword, "pins": pins}
    if not instances:
        raise ParseError(f"{path}: no instances")
    return instances, ports


class Report:
    def __init__(self):
        self.failures = 0

    def say(self, text):
        print(f"check spares: {text}", flush=True)

    def result(self, item, passed, detail):
        self.say(f"{'pass' if passed else 'FAIL'}  {item}: {detail}")
        if not passed:
            self.failures += 1


def expected_cells(plan, group):
    cells = {}
    counts = collections.Counter()
    for kind, master, count in plan["mix"][plan["groups"][group]["mix"]]:
        for _ in range(count):
            counts[kind] += 1
            cells[f"spare_{group}_{kind}_{counts[kind]}"] = master
    for index in range(1, plan["groups"][group]["flops"] + 1):
        cells[f"spare_{group}_flop_{index}"] = plan["flop"][0]
    return cells


# Ties of a group by the plan's rule: one for each flop, and one for each pair of
# gates taken widest first, or for a gate alone where a pair would pass the fanout
def expected_ties(plan, macros, cells):
    fanout = plan["tie"][2]
    gates = [master for name, master in cells.items() if "_flop_" not in name]
    gates.sort(key=lambda master: -macros[master]["size"][0])
    clusters = 0
    members = []
    for master in gates:
        count = sum(len(tied_inputs(macros, member)) for member in members + [master])
        if len(members) == 2 or (members and count > fanout):
            clusters += 1
            members = []
        members.append(master)
    clusters += 1 if members else 0
    return clusters + sum(1 for name in cells if "_flop_" in name)


def tied_inputs(macros, master):
    return sorted(pin for pin, info in macros[master]["pins"].items()
                  if info["direction"] == "INPUT" and info["use"] == "SIGNAL" and pin != "CLK")


def outputs(macros, master):
    return sorted(pin for pin, info in macros[master]["pins"].items() if info["direction"] == "OUTPUT" and info["use"] == "SIGNAL")


def signal_pins(macros, master):
    return {pin: info["direction"] for pin, info in macros[master]["pins"].items()
            if info["use"] in ("SIGNAL", "CLOCK") and info["direction"] in ("INPUT", "OUTPUT")}


def new_word(signal):
    return re.fullmatch(r"[A-Za-z0-9_]+", signal) is not None and signal not in ("tie", "open")


# Used spares of a metal-only change against the used-spare table
def check_used(report, used, labels, design, components, macros, net_of, drivers, loads, logic_spares, flops, plan,
               group_cells, core_chains):
    nets = design["nets"]

    # Table against the plan and the layout
    problems = []
    for name, entry in used["use"].items():
        if name not in logic_spares:
            problems.append(f"{name} is no spare logic cell of the layout")
            continue
        pins = signal_pins(macros, components[name]["master"])
        absent = sorted(set(pins) - set(entry["pins"]))
        unknown = sorted(set(entry["pins"]) - set(pins))
        if absent or unknown:
            problems.append(f"{name} ({components[name]['master']}) pins not listed {' '.join(absent) or 'none'}, unknown {' '.join(unknown) or 'none'}")
        for pin, signal in entry["pins"].items():
            if signal.startswith("@") or signal.startswith("match:"):
                net = label_net(labels, name, pin, signal)
                if net is None or net not in nets:
                    problems.append(f"{name}/{pin}={signal} has {'no net recorded' if net is None else 'a net absent from the layout'}")
            elif signal.startswith("net:"):
                if plain(signal[4:]) not in nets:
                    problems.append(f"{name}/{pin}={signal} names a net absent from the layout")
            elif not new_word(signal) and signal not in ("tie", "open"):
                problems.append(f"{name}/{pin}={signal} is no signal of the table")
    for join in used["join"]:
        inst, pin = join["inst"], join["pin"]
        if inst not in components or pin not in macros[components[inst]["master"]]["pins"]:
            problems.append(f"join {inst} {pin}: no such cell pin")
        elif inst in used["use"]:
            problems.append(f"join {inst} {pin}: a used spare's pins belong on its use line")
        tie_group = join["word"][4:] if join["word"].startswith("tie:") else None
        if tie_group is not None and tie_group not in plan["groups"]:
            problems.append(f"join {inst} {pin}: {join['word']} names no planned group")
        elif tie_group is None and not new_word(join["word"]):
            problems.append(f"join {inst} {pin}: {join['word']} is no new net word")
    for kind in ("sync", "chain"):
        for name in used[kind]:
            if name not in used["use"] or name not in flops:
                problems.append(f"{kind} {name}: no used spare flop")
    for name, chain in used["chain"].items():
        if name in flops and chain != "auto":
            clock = plan["groups"][SPARE_NAME.match(name).group(1)]["clock"]
            allowed = range(core_chains) if clock == "core_clk" else [core_chains]
            if chain not in allowed:
                problems.append(f"chain {name} {chain}: a {clock} flop belongs on chain {allowed[0]}{'' if len(allowed) == 1 else f' to {allowed[-1]}'}")
    if sorted(used["sync"].values()) and 1 not in used["sync"].values():
        problems.append("synchronizer stages without a first stage")
    report.result("used-spare table", not problems,
                  f"{len(used['use'])} used spares, {len(used['join'])} joined pins {'; '.join(problems[:6])}")

    # Every pin of a used spare on the net that the table gives
    wrong = []
    checked = 0
    words = collections.defaultdict(set)
    for name, entry in sorted(used["use"].items()):
        if name not in logic_spares:
            continue
        group = SPARE_NAME.match(name).group(1)
        pins = signal_pins(macros, components[name]["master"])
        for pin, signal in sorted(entry["pins"].items()):
            if pin not in pins:
                continue
            checked += 1
            net = net_of[name].get(pin)
            output = pins[pin] == "OUTPUT"
            where = f"{name}/{pin} on {net}"
            if signal == "tie":
                sources = drivers(nets[net]) if net else []
                if output:
                    wrong.append(f"{name}/{pin}: an output cannot be tied")
                elif len(sources) != 1 or not re.fullmatch(rf"spare_{group}_tielo_\d+", sources[0][0]):
                    wrong.append(f"{where}, driven by {' '.join(inst for inst, _ in sources) or 'nothing'}, table says tie")
            elif signal == "open":
                if not output:
                    wrong.append(f"{name}/{pin}: an input cannot be left open")
                elif net is not None and loads(nets[net]):
                    wrong.append(f"{where} with {len(loads(nets[net]))} loads, table says open")
            else:
                if signal.startswith("@") or signal.startswith("match:"):
                    wanted = label_net(labels, name, pin, signal)
                elif signal.startswith("net:"):
                    wanted = plain(signal[4:])
                else:
                    wanted = f"metal_net_{signal}"
                    words[signal].add((name, pin))
                if net != wanted:
                    wrong.append(f"{where}, table says {signal} ({wanted})")
    for join in used["join"]:
        checked += 1
        net = net_of[join["inst"]].get(join["pin"])
        if join["word"].startswith("tie:"):
            group = join["word"][4:]
            sources = drivers(nets[net]) if net else []
            if len(sources) != 1 or not re.fullmatch(rf"spare_{group}_tielo_\d+", sources[0][0]):
                wrong.append(f"{join['inst']}/{join['pin']} on {net}, driven by {' '.join(inst for inst, _ in sources) or 'nothing'}, table says a tie of {group}")
            continue
        wanted = f"metal_net_{join['word']}"
        words[join["word"]].add((join["inst"], join["pin"]))
        if net != wanted:
            wrong.append(f"{join['inst']}/{join['pin']} on {net}, table says join {wanted}")

    # Scan inputs that follow a used flop, moved by the stitch onto its output
    for (inst, pin), (signal, recorded) in sorted(labels["pins"].items()):
        if not signal.startswith("scan_out:"):
            continue
        checked += 1
        flop = plain(signal.split(":", 1)[1])
        net = net_of[inst].get(pin)
        if flop not in used["use"] or net != recorded or net != net_of[flop].get("Q"):
            wrong.append(f"{inst}/{pin} on {net}, recorded after {flop} on {recorded}")
        elif recorded.startswith("metal_net_"):
            words[recorded[len("metal_net_"):]].add((inst, pin))
    report.result("used spare pins", not wrong, f"{checked} pins against the table {'; '.join(wrong[:6])}")

    # New nets carry exactly the pins that the table puts on them
    bad_nets = []
    for word in sorted(words):
        net = f"metal_net_{word}"
        if net not in nets:
            bad_nets.append(f"{net} missing")
            continue
        sources = drivers(nets[net])
        sinks = loads(nets[net])
        strangers = sorted(f"{inst}/{pin}" for inst, pin in set(sources) | set(sinks) if (inst, pin) not in words[word])
        if len(sources) != 1 or not sinks or strangers:
            bad_nets.append(f"{net}: {len(sources)} drivers, {len(sinks)} loads, pins not in the table {' '.join(strangers[:4]) or 'none'}")
    unlisted = sorted(net for net in nets if net.startswith("metal_net_") and net[len("metal_net_"):] not in words)
    if unlisted:
        bad_nets.append(f"{len(unlisted)} new nets not in the table ({' '.join(unlisted[:4])})")
    report.result("new nets", not bad_nets, f"{len(words)} nets of the table {'; '.join(bad_nets[:6])}")

    # What each group has left for the next change
    for group in sorted(plan["groups"]):
        left = collections.Counter()
        taken = collections.Counter()
        for name in group_cells[group]:
            if name in logic_spares:
                kind = f"{SPARE_NAME.match(name).group(2)} ({components[name]['master'].removeprefix('sg13g2_')})"
                (taken if name in used["use"] else left)[kind] += 1
        report.say(f"left in {group}: {sum(left.values())} cells, " + (", ".join(f"{count} {kind}" for kind, count in left.items()) or "none")
                   + (f"; used {', '.join(f'{count} {kind}' for kind, count in taken.items())}" if taken else ""))
    off_chain = sorted(name for name in used["use"] if name in flops and name not in used["chain"])
    if off_chain:
        report.say(f"used flops without a chain line: {' '.join(off_chain)}")


# Check the spares that the flow designs in, whose flops are wired like the registers of their domain
def check_designed(report, design, components, macros, net_of, drivers, loads, plan, free_spares, flops, used_names, core_chains):
    nets = design["nets"]
    port_net = {pin: net for net, connections in nets.items() for inst, pin in connections if inst == "PIN"}
    free_flops = [name for name in flops if name not in used_names]
    gates = [name for name in free_spares if name not in flops]

    def repeater(inst):
        return inst != "PIN" and REPEATER.match(components[inst]["master"]) is not None

    def output_net(inst):
        pins = outputs(macros, components[inst]["master"])
        return net_of[inst].get(pins[0]) if len(pins) == 1 else None

    # Follow a net back through buffers and inverters to the net that a port or another cell drives
    def source(net):
        inversions = 0
        for _ in range(64):
            sources = drivers(nets[net])
            if len(sources) != 1 or not repeater(sources[0][0]):
                return net, sources, inversions
            inversions += components[sources[0][0]]["master"].startswith("sg13g2_inv")
            net = net_of[sources[0][0]].get("A")
            if net is None:
                return None, [], inversions
        raise ParseError(f"no source within 64 repeaters of {net}")

    def describe(sources):
        return " ".join(f"{inst}/{pin}" for inst, pin in sources) or "nothing"

    # Return the clock port behind a clock net, through buffers, inverters and clock gates
    clock_ports = {}

    def clock_port(net):
        if net not in clock_ports:
            root, sources, _ = source(net)
            clock_ports[net] = None
            ports = [pin for inst, pin in nets[root] if inst == "PIN"] if root else []
            if ports:
                clock_ports[net] = ports[0]
            elif len(sources) == 1 and sources[0][1] == "GCLK" and net_of[sources[0][0]].get("CLK"):
                clock_ports[net] = clock_port(net_of[sources[0][0]]["CLK"])
        return clock_ports[net]

    # Return the scan inputs and scan output ports that a net reaches through repeaters
    def scan_sinks(net):
        sinks = []
        for inst, pin in loads(nets[net]):
            if inst == "PIN":
                if pin.startswith("scan_out["):
                    sinks.append((inst, pin))
            elif pin == "SCD":
                sinks.append((inst, pin))
            elif repeater(inst) and output_net(inst):
                sinks.extend(scan_sinks(output_net(inst)))
        return sinks

    # Gate outputs unloaded
    loaded = []
    for name in gates:
        for pin in outputs(macros, components[name]["master"]):
            net = net_of[name].get(pin)
            if net is not None and loads(nets[net]):
                sinks = loads(nets[net])
                loaded.append(f"{name}/{pin} on {net} with {len(sinks)} loads ({' '.join(f'{inst}/{sink}' for inst, sink in sinks[:3])})")
    report.result("spare gate outputs unloaded", not loaded, f"{len(gates)} gates, {len(loaded)} loaded {'; '.join(loaded[:6])}")

    # Flop clocks straight from the group's clock port
    gated = []
    for name in free_flops:
        clock = plan["groups"][SPARE_NAME.match(name).group(1)]["clock"]
        net = net_of[name].get("CLK")
        root, sources, inversions = source(net) if net else (None, [], 0)
        if root is None or sources or ("PIN", clock) not in nets[root] or inversions % 2:
            gated.append(f"{name}/CLK on {net} comes from {describe(sources) if sources else root} "
                         f"through {inversions} inverters, planned {clock}")
    report.result("spare flop clocks free-running", not gated,
                  f"{len(free_flops)} flops on buffers and inverter pairs from their clock port {'; '.join(gated[:6])}")

    # Scan enables on the scan_en tree
    enable = port_net.get("scan_en")
    if enable is None:
        raise ParseError("no net on the scan_en port")
    off_tree = []
    for name in free_flops:
        net = net_of[name].get("SCE")
        root, sources, inversions = source(net) if net else (None, [], 0)
        if root != enable or inversions % 2:
            off_tree.append(f"{name}/SCE on {net} from {describe(sources) if sources else root}, {inversions} inverters")
    report.result("spare flop scan enables", not off_tree, f"{len(free_flops)} flops, {len(off_tree)} off the scan_en tree {'; '.join(off_tree[:6])}")

    # Trace the chains from their scan inputs
    previous_of = {}
    chain_of = {}
    broken = []
    for chain in range(core_chains + 1):
        port = f"scan_in[{chain}]"
        if port not in port_net:
            raise ParseError(f"no net on the {port} port")
        previous = ("PIN", port)
        sinks = scan_sinks(port_net[port])
        while len(sinks) == 1 and sinks[0][0] != "PIN" and sinks[0][0] not in chain_of:
            inst = sinks[0][0]
            chain_of[inst] = chain
            previous_of[inst] = previous
            previous = (inst, "Q")
            sinks = scan_sinks(net_of[inst]["Q"]) if net_of[inst].get("Q") else []
        if sinks != [("PIN", f"scan_out[{chain}]")]:
            broken.append(f"chain {chain} ends after {previous[0]} on {describe(sinks)}")

    # Spare flops on a chain of their clock, Q loaded by the next scan input alone
    misplaced = []
    for name in free_flops:
        clock = plan["groups"][SPARE_NAME.match(name).group(1)]["clock"]
        allowed = range(core_chains) if clock == "core_clk" else [core_chains]
        if name not in chain_of:
            misplaced.append(f"{name} on no chain")
            continue
        if chain_of[name] not in allowed:
            misplaced.append(f"{name} on chain {chain_of[name]}, a {clock} flop")
        root, sources, _ = source(net_of[name]["SCD"]) if net_of[name].get("SCD") else (None, [], 0)
        inst, pin = previous_of[name]
        if root is None or (inst == "PIN" and ("PIN", pin) not in nets[root]) or (inst != "PIN" and sources != [(inst, pin)]):
            misplaced.append(f"{name}/SCD from {describe(sources) if sources else root}, chain has {inst}/{pin} before it")
        pending = [net_of[name]["Q"]] if net_of[name].get("Q") else []
        ends = []
        strangers = []
        while pending:
            for inst, pin in loads(nets[pending.pop()]):
                if (inst == "PIN" and pin.startswith("scan_out[")) or (inst != "PIN" and pin == "SCD"):
                    ends.append(f"{inst}/{pin}")
                elif inst != "PIN" and repeater(inst) and output_net(inst):
                    pending.append(output_net(inst))
                else:
                    strangers.append(f"{inst}/{pin}")
        if len(ends) != 1 or strangers:
            misplaced.append(f"{name}/Q drives {' '.join(ends) or 'no scan input'}, other loads {' '.join(strangers[:4]) or 'none'}")
    report.result("spare flops on scan chains", not misplaced and not broken,
                  f"{len(free_flops)} flops, {len(chain_of)} flops on {core_chains + 1} chains {'; '.join((broken + misplaced)[:6])}")

    # Reset of each clock domain, from the other registers of that clock
    # The bus domain resets from its own port. The core's reset is the root that
    # most of its reset registers share, found through the buffers of its tree.
    counts = collections.defaultdict(collections.Counter)
    for name, info in components.items():
        pins = macros[info["master"]]["pins"]
        if name.startswith("spare_") or "CLK" not in pins or "RESET_B" not in pins:
            continue
        clock = clock_port(net_of[name]["CLK"]) if net_of[name].get("CLK") else None
        root, sources, inversions = source(net_of[name]["RESET_B"]) if net_of[name].get("RESET_B") else (None, [], 0)
        if clock is None or root is None or (sources and components[sources[0][0]]["master"] in TIE_MASTERS):
            continue
        counts[clock][(root, inversions % 2)] += 1
    resets = {}
    for clock in sorted({group["clock"] for group in plan["groups"].values()}):
        if not counts[clock]:
            raise ParseError(f"no reset register on {clock}")
        if clock in RESET_PORTS:
            if RESET_PORTS[clock] not in port_net:
                raise ParseError(f"no net on the {RESET_PORTS[clock]} port")
            resets[clock] = (port_net[RESET_PORTS[clock]], 0)
        else:
            resets[clock] = counts[clock].most_common(1)[0][0]
        share = counts[clock][resets[clock]]
        report.say(f"{clock}: reset {resets[clock][0]}, on {share} of {sum(counts[clock].values())} reset registers")
    off_reset = []
    for name in free_flops:
        clock = plan["groups"][SPARE_NAME.match(name).group(1)]["clock"]
        net = net_of[name].get("RESET_B")
        root, sources, inversions = source(net) if net else (None, [], 0)
        if (root, inversions % 2) != resets[clock]:
            off_reset.append(f"{name}/RESET_B on {net} from {describe(sources) if sources else root}, {inversions} inverters, "
                             f"{clock} resets from {resets[clock][0]}")
    report.result("spare flop resets", not off_reset, f"{len(free_flops)} flops on their domain's reset {'; '.join(off_reset[:6])}")


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a layout against the spare plan")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spread", type=float, default=72.0,
                        help="largest offset in um, in x or y, of the box of a group's gates and their ties from its planned point")
    parser.add_argument("--clock-wire", type=float, default=60.0,
                        help="largest distance in um from a spare flop to the nearest other pin of its clock leaf")
    parser.add_argument("--grid", type=float, default=1.0, help="grid step in um of the reach search")
    parser.add_argument("--used", help="used-spare table of a metal-only change")
    parser.add_argument("--nets", help="labels and nets of the layout that the used-spare table names")
    parser.add_argument("--core-chains", type=int, default=7, help="number of core_clk scan chains; the fabric_clk chain follows them")
    parser.add_argument("--designed", action="store_true",
                        help="spares designed in by the flow: flops clocked by the tree, on the chains and on their domain's reset")
    arguments = parser.parse_args()
    if bool(arguments.used) != bool(arguments.nets):
        parser.error("--used and --nets go together")
    report = Report()

    # Read the inputs
    plan = read_plan(arguments.plan)
    macros = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    netlist, ports = read_netlist(arguments.netlist)
    units = design["units"]
    components = design["components"]
    report.say(f"{arguments.def_file}: {len(components)} components, {len(design['nets'])} nets")
    report.say(f"{arguments.netlist}: {len(netlist)} instances")
    used = None
    if arguments.used:
        used = read_used(arguments.used)
        labels = read_labels(arguments.nets)
        report.say(f"{arguments.used}: {len(used['use'])} used spares, {len(used['join'])} joined pins, "
                   f"{len(used['sync'])} synchronizer stages, {len(used['chain'])} chain lines")
        report.say(f"{arguments.nets}: {len(labels['pins'])} pins and {len(labels['labels'])} labels")
    missing = sorted({info["master"] for info in components.values()} - set(macros))
    if missing:
        raise ParseError(f"masters without a LEF macro: {' '.join(missing[:10])}")

    # Index pins and nets of the layout
    net_of = collections.defaultdict(dict)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst != "PIN":
                net_of[inst][pin] = net

    def drivers(connections):
        return [(inst, pin) for inst, pin in connections
                if inst != "PIN" and inst in components and macros[components[inst]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT"]

    # Antenna diodes added by the router are not counted as loads
    def loads(connections):
        return [(inst, pin) for inst, pin in connections
                if inst == "PIN" or (macros[components[inst]["master"]]["pins"].get(pin, {}).get("direction") != "OUTPUT"
                                     and macros[components[inst]["master"]]["class"] != "CORE ANTENNACELL")]

    # Group content
    tie_kind, tie_master, fanout_limit = plan["tie"]
    spares = {name for name in components if name.startswith("spare_")}
    planned = set()
    group_cells = {}
    flop_ties = set()
    for group in sorted(plan["groups"]):
        cells = expected_cells(plan, group)
        inputs = sum(len(tied_inputs(macros, master)) for master in cells.values())
        ties = expected_ties(plan, macros, cells)
        cells.update({f"spare_{group}_{tie_kind}_{index}": tie_master for index in range(1, ties + 1)})
        flops_planned = plan["groups"][group]["flops"]
        flop_ties |= {f"spare_{group}_{tie_kind}_{index}" for index in range(ties - flops_planned + 1, ties + 1)}
        planned |= set(cells)
        absent = sorted(name for name in cells if name not in components)
        wrong = sorted(f"{name} is {components[name]['master']}" for name in cells if name in components and components[name]["master"] != cells[name])
        present = sorted(name for name in spares if name.startswith(f"spare_{group}_"))
        extra = sorted(set(present) - set(cells))
        group_cells[group] = [name for name in cells if name in components]
        report.result(f"group {group} content", not absent and not wrong and not extra,
                      f"{len(present)} cells, planned {len(cells)} ({plan['groups'][group]['mix']} mix, {inputs} tied inputs, {ties} ties)"
                      + (f", missing {' '.join(absent[:6])}{' ...' if len(absent) > 6 else ''}" if absent else "")
                      + (f", wrong master {', '.join(wrong[:4])}" if wrong else "")
                      + (f", unplanned {' '.join(extra[:6])}" if extra else ""))
    outside = sorted(spares - planned)
    report.result("spare cells outside the plan", not outside, f"{len(outside)} {' '.join(outside[:8])}")
    logic_spares = sorted(name for name in spares & planned if components[name]["master"] not in TIE_MASTERS)
    tie_cells = sorted(name for name in spares & planned if components[name]["master"] in TIE_MASTERS)
    report.say(f"{len(logic_spares)} spare cells and {len(tie_cells)} tie cells in {len(plan['groups'])} planned groups")

    # Spares that the used-spare table does not name must stay as the spare stage left them
    used_names = set(used["use"]) if used else set()
    free_spares = [name for name in logic_spares if name not in used_names]
    unused = "unused " if used else ""

    # Tied inputs
    # A designed-in flop keeps only D on its tie, since its scan and reset pins are wired like a register's.
    def held_inputs(name):
        if arguments.designed and "CLK" in macros[components[name]["master"]]["pins"]:
            return ["D"]
        return tied_inputs(macros, components[name]["master"])

    untied = []
    for name in free_spares:
        group = SPARE_NAME.match(name).group(1)
        for pin in held_inputs(name):
            net = net_of[name].get(pin)
            if net is None:
                untied.append(f"{name}/{pin} unconnected")
                continue
            sources = drivers(design["nets"][net])
            if len(sources) != 1 or not re.fullmatch(rf"spare_{group}_{tie_kind}_\d+", sources[0][0]):
                untied.append(f"{name}/{pin} on {net} driven by {' '.join(inst for inst, _ in sources) or 'nothing'}")
    report.result(f"{unused}spare inputs tied", not untied, f"{len(untied)} spare inputs off their group's ties {'; '.join(untied[:6])}")
    bad_ties = []
    idle_ties = []
    widest = 0
    tie_joins = {(join["inst"], join["pin"], join["word"]) for join in used["join"]} if used else set()
    for name in tie_cells:
        group = SPARE_NAME.match(name).group(1)
        index = SPARE_NAME.match(name).group(3)
        pin = outputs(macros, components[name]["master"])[0]
        net = net_of[name].get(pin)
        if net is None and used:
            idle_ties.append(name)
            continue
        if net is None:
            bad_ties.append(f"{name} unconnected")
            continue
        sinks = loads(design["nets"][net])
        if used and not sinks:
            idle_ties.append(name)
        widest = max(widest, len(sinks))
        strangers = [f"{inst}/{sink}" for inst, sink in sinks
                     if not (inst.startswith(f"spare_{group}_") and inst in logic_spares
                             and sink in tied_inputs(macros, components[inst]["master"]))
                     and (inst, sink, f"tie:{group}") not in tie_joins]
        if net != f"spare_{group}_tie_{index}":
            bad_ties.append(f"{name} drives {net}, not spare_{group}_tie_{index}")
        if len(sinks) > fanout_limit or strangers or len(drivers(design["nets"][net])) != 1:
            bad_ties.append(f"{name} on {net}: {len(sinks)} loads, {len(drivers(design['nets'][net]))} drivers, other loads {' '.join(strangers[:4])}")
    idle = f", {len(idle_ties)} without a load" if used else ""
    report.result("tie nets", not bad_ties, f"{len(tie_cells)} ties{idle}, largest fanout {widest} of {fanout_limit} {'; '.join(bad_ties[:6])}")

    # Spare flop clocks
    bad_clocks = []
    leaves = collections.Counter()
    widest_leaf = 0
    flops = [name for name in logic_spares if "CLK" in macros[components[name]["master"]]["pins"]]
    for name in flops:
        clock = plan["groups"][SPARE_NAME.match(name).group(1)]["clock"]
        net = net_of[name].get("CLK")
        sources = drivers(design["nets"][net]) if net else []
        if net is None or not re.fullmatch(rf"clknet_leaf_\d+_{clock}", net) or len(sources) != 1 \
                or not re.fullmatch(rf"clkbuf_leaf_\d+_{clock}", sources[0][0]):
            bad_clocks.append(f"{name}/CLK on {net} driven by {' '.join(inst for inst, _ in sources) or 'nothing'}, planned {clock}")
            continue
        buffers = [inst for inst, pin in loads(design["nets"][net])
                   if inst != "PIN" and re.match(r"sg13g2_(buf|inv)", components[inst]["master"])]
        if buffers:
            bad_clocks.append(f"{name}/CLK on {net}, which drives the buffer {buffers[0]} and is no leaf")
            continue
        leaves[net] += 1
    for net in leaves:
        sinks = len(loads(design["nets"][net]))
        widest_leaf = max(widest_leaf, sinks)
        if sinks > 8:
            bad_clocks.append(f"{net} has {sinks} sinks")
    report.result("spare flop clocks", not bad_clocks,
                  f"{len(flops)} flops on {len(leaves)} leaves, largest leaf {widest_leaf} sinks {'; '.join(bad_clocks[:6])}")

    # Unloaded outputs and scan pins
    if arguments.designed:
        check_designed(report, design, components, macros, net_of, drivers, loads, plan, free_spares, flops, used_names,
                       arguments.core_chains)
    else:
        loaded = []
        for name in free_spares:
            for pin in outputs(macros, components[name]["master"]):
                net = net_of[name].get(pin)
                if net is not None and loads(design["nets"][net]):
                    sinks = loads(design["nets"][net])
                    loaded.append(f"{name}/{pin} on {net} with {len(sinks)} loads ({' '.join(f'{inst}/{sink}' for inst, sink in sinks[:3])})")
        report.result(f"{unused}spare outputs unloaded", not loaded, f"{len(loaded)} loaded {'; '.join(loaded[:6])}")
        chained = []
        free_flops = [name for name in flops if name not in used_names]
        for name in free_flops:
            for pin in ("SCD", "SCE"):
                net = net_of[name].get(pin)
                sources = drivers(design["nets"][net]) if net else []
                if net is None or len(sources) != 1 or components[sources[0][0]]["master"] not in TIE_MASTERS:
                    chained.append(f"{name}/{pin} on {net}")
            net = net_of[name].get("Q")
            if net is not None and loads(design["nets"][net]):
                chained.append(f"{name}/Q drives {net}")
        report.result(f"{unused}spare flops off scan", not chained, f"{len(free_flops)} flops, {len(chained)} scan pins off ties or loaded {'; '.join(chained[:6])}")

    if used:
        check_used(report, used, labels, design, components, macros, net_of, drivers, loads, logic_spares, flops, plan,
                   group_cells, arguments.core_chains)

    # Layout and netlist agree on the spare cells and their nets
    differences = []
    touched = set()
    for name in sorted(spares | {inst for inst in netlist if inst.startswith("spare_")}):
        if name not in netlist or name not in components:
            differences.append(f"{name} only in the {'layout' if name in components else 'netlist'}")
            continue
        if netlist[name]["master"] != components[name]["master"]:
            differences.append(f"{name} is {components[name]['master']} in the layout, {netlist[name]['master']} in the netlist")
        pins = sorted(set(net_of[name]) | {pin for pin, net in netlist[name]["pins"].items() if net})
        for pin in pins:
            if net_of[name].get(pin) != netlist[name]["pins"].get(pin):
                differences.append(f"{name}/{pin} on {net_of[name].get(pin)} in the layout, {netlist[name]['pins'].get(pin)} in the netlist")
        touched |= {net for net in net_of[name].values()} | {net for net in netlist[name]["pins"].values() if net}
    netlist_nets = collections.defaultdict(set)
    for name, info in netlist.items():
        for pin, net in info["pins"].items():
            if net in touched:
                netlist_nets[net].add((name, pin))
    for net in sorted(touched):
        layout_side = set(design["nets"].get(net, []))
        netlist_side = netlist_nets[net] | ({("PIN", net)} if net in ports else set())
        if layout_side != netlist_side:
            only = sorted(layout_side ^ netlist_side)
            differences.append(f"net {net} differs in {len(only)} pins ({' '.join(f'{inst}/{pin}' for inst, pin in only[:3])})")
    report.result("layout and netlist", not differences,
                  f"{len(spares)} spare and tie instances, {len(touched)} nets compared {'; '.join(differences[:6])}")

    # Group compactness
    def box(name):
        info = components[name]
        width, height = macros[info["master"]]["size"]
        if info["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = info["x"] / units, info["y"] / units
        return left, bottom, left + width, bottom + height

    def centre(name):
        left, bottom, right, top = box(name)
        return (left + right) / 2, (bottom + top) / 2

    # Flops stand beside their clock leaves, so they and their ties are judged apart
    def flop_side(name):
        if "_flop_" in name:
            return True
        if used and name in flop_ties:
            return True
        net = net_of[name].get("L_LO") or net_of[name].get("L_HI")
        return net is not None and any("_flop_" in inst for inst, _ in design["nets"].get(net, []))

    # The tree builder picks the leaf of a designed-in flop, and sign-off's clock
    # checks judge its wire, so then only the distance from the point is bounded.
    clock_wire = math.inf if arguments.designed else arguments.clock_wire
    far_flops = []
    for name in flops:
        group = SPARE_NAME.match(name).group(1)
        point_x, point_y = plan["groups"][group]["point"]
        x, y = centre(name)
        away = abs(x - point_x) + abs(y - point_y)
        net = net_of[name].get("CLK")
        others = [centre(inst) for inst, pin in design["nets"].get(net, []) if inst != name and inst != "PIN"]
        wire = min(abs(x - other_x) + abs(y - other_y) for other_x, other_y in others) if others else float("inf")
        report.say(f"{name}: {away:.1f} um from the group's point, {wire:.1f} um from the nearest other pin of {net}")
        if away > plan["flop"][1] or wire > clock_wire:
            far_flops.append(f"{name} {away:.1f} um from its point, {wire:.1f} um from its leaf")
    report.result("spare flop places", not far_flops,
                  f"{len(flops)} flops, bounds {plan['flop'][1]:g} um from the point and "
                  f"{'none' if arguments.designed else f'{clock_wire:g} um'} from the leaf "
                  f"{'; '.join(far_flops[:6])}")

    for group in sorted(plan["groups"]):
        if not group_cells[group]:
            report.result(f"group {group} place", False, "no cells")
            continue
        names = [name for name in group_cells[group] if not flop_side(name)]
        if not names:
            report.result(f"group {group} place", False, "no gates")
            continue
        boxes = np.array([box(name) for name in names])
        left, bottom = boxes[:, 0].min(), boxes[:, 1].min()
        right, top = boxes[:, 2].max(), boxes[:, 3].max()
        point_x, point_y = plan["groups"][group]["point"]
        offset = max(point_x - left, right - point_x, point_y - bottom, top - point_y)
        distances = [abs(x - point_x) + abs(y - point_y) for x, y in map(centre, names)]
        farthest = int(np.argmax(distances))
        middle = abs((left + right) / 2 - point_x) + abs((bottom + top) / 2 - point_y)
        report.result(f"group {group} place", offset <= arguments.spread,
                      f"box ({left:.1f} {bottom:.1f}) ({right:.1f} {top:.1f}) reaches {offset:.1f} um in x or y from ({point_x:g} {point_y:g}), "
                      f"bound {arguments.spread:g} um, box centre {middle:.1f} um and farthest cell {names[farthest]} {distances[farthest]:.1f} um away")

    # Reach around the SRAMs
    # Metal1 to Metal4 are blocked over each SRAM, so a wire goes round its footprint. A
    # breadth-first search on a grid gives the shortest rectilinear path around the blockages.
    step = arguments.grid
    die = [value / units for value in design["die"]]
    columns = int(math.ceil((die[2] - die[0]) / step))
    rows = int(math.ceil((die[3] - die[1]) / step))
    blocked = np.zeros((rows, columns), dtype=bool)
    srams = [name for name, info in components.items() if info["master"].startswith("RM_IHPSG13_")]
    if len(srams) != 6:
        raise ParseError(f"{len(srams)} SRAMs in the layout, 6 expected")
    for name in srams:
        left, bottom, right, top = box(name)
        blocked[int(math.floor((bottom - die[1]) / step)):int(math.ceil((top - die[1]) / step)),
                int(math.floor((left - die[0]) / step)):int(math.ceil((right - die[0]) / step))] = True

    def cell_of(x, y):
        return min(rows - 1, int((y - die[1]) / step)), min(columns - 1, int((x - die[0]) / step))

    groups = sorted(group for group in plan["groups"] if any(name in logic_spares for name in group_cells[group]))
    distance = np.full(rows * columns, -1, dtype=np.int32)
    label = np.full(rows * columns, -1, dtype=np.int16)
    frontier = []
    for index, group in enumerate(groups):
        for name in group_cells[group]:
            if name in logic_spares:
                row, column = cell_of(*centre(name))
                if blocked[row, column]:
                    raise ParseError(f"{name} lies on an SRAM")
                flat = row * columns + column
                if distance[flat] < 0:
                    distance[flat] = 0
                    label[flat] = index
                    frontier.append(flat)
    frontier = np.array(frontier, dtype=np.int64)
    open_cells = ~blocked.ravel()
    level = 0
    while frontier.size:
        level += 1
        rows_of = frontier // columns
        columns_of = frontier % columns
        candidates = []
        origins = []
        for moved, allowed in ((frontier - 1, columns_of > 0), (frontier + 1, columns_of < columns - 1),
                               (frontier - columns, rows_of > 0), (frontier + columns, rows_of < rows - 1)):
            candidates.append(moved[allowed])
            origins.append(frontier[allowed])
        candidates = np.concatenate(candidates)
        origins = np.concatenate(origins)
        keep = open_cells[candidates] & (distance[candidates] < 0)
        candidates, first = np.unique(candidates[keep], return_index=True)
        distance[candidates] = level
        label[candidates] = label[origins[keep][first]]
        frontier = candidates

    logic = [name for name, info in components.items()
             if name not in spares and info["master"] not in TIE_MASTERS
             and macros[info["master"]]["class"] == "CORE"]
    worst = (-1.0, None, None)
    region = collections.defaultdict(lambda: (-1.0, None))
    unreached = []
    for name in logic:
        row, column = cell_of(*centre(name))
        flat = row * columns + column
        if distance[flat] < 0:
            unreached.append(name)
            continue
        reach = distance[flat] * step
        group = groups[label[flat]]
        if reach > worst[0]:
            worst = (reach, name, group)
        if reach > region[group][0]:
            region[group] = (reach, name)
    for group in groups:
        reach, name = region[group]
        report.say(f"reach of {group}: {reach:.0f} um, farthest cell {name}" if name else f"reach of {group}: nearest to no logic cell")
    report.result("reach", worst[1] is not None and worst[0] <= plan["reach"] and not unreached,
                  f"{worst[0]:.0f} um from {worst[1]} to {worst[2]} over {len(logic)} logic cells, limit {plan['reach']:g} um, "
                  f"grid {step:g} um, {len(unreached)} cells unreached")

    return report.failures


if __name__ == "__main__":
    try:
        failures = main()
    except Exception as error:
        print(f"check spares: FAIL, cannot check: {type(error).__name__}: {error}")
        sys.exit(1)
    print(f"check spares: {'FAIL, ' + str(failures) + ' items' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)
