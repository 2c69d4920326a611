# Designed-in spare flop output loaded by logic

import re
import sys

import layout_edit

def_source, netlist_source, def_target, netlist_target, flop = sys.argv[1:6]
lines = layout_edit.read(def_source)
headers = layout_edit.net_headers(lines)
q_net, _ = layout_edit.find_pin(lines, headers, flop, "Q")
if q_net is None:
    sys.exit(f"fault: {flop} Q is on no net")

# Pick the first gate input on a plain logic net
gate = None
for name in headers:
    if not re.fullmatch(r"_\d+_", name):
        continue
    pins = layout_edit.connections(lines, headers, name)
    if any(inst.startswith("spare_") or inst == "PIN" for inst, _ in pins):
        continue
    gate = next((inst for inst, pin in pins if pin == "A1" and re.fullmatch(r"_\d+_", inst)), None)
    if gate:
        break
if gate is None:
    sys.exit("fault: no logic gate input found")

# Move the input onto the flop's Q in both views
old_net = layout_edit.move_pin(lines, headers, gate, "A1", q_net)
layout_edit.write(lines, def_target)
with open(netlist_source) as file:
    text = file.read()
block = re.search(r"^ \S+ " + re.escape(gate) + r" \(.*?\);", text, flags=re.M | re.S)
if block is None:
    sys.exit(f"fault: {gate} not in {netlist_source}")
changed, count = re.subn(r"\.A1\(\s*" + re.escape(old_net) + r"\s*\)", f".A1({q_net})", block.group(0))
if count != 1:
    sys.exit(f"fault: {gate} A1 is not on {old_net} in {netlist_source}")
with open(netlist_target, "w") as file:
    file.write(text[:block.start()] + changed + text[block.end():])
print(f"fault: {gate} A1 on {q_net} in {netlist_target}", flush=True)
