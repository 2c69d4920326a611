# Spare gate output loaded by a logic net

import re
import sys

import layout_edit

def_source, netlist_source, def_target, netlist_target, gate = sys.argv[1:6]
lines = layout_edit.read(def_source)
headers = layout_edit.net_headers(lines)

# Pick the first plain logic net with a driver and a load
target = None
for name in headers:
    pins = layout_edit.connections(lines, headers, name)
    if re.fullmatch(r"_\d+_", name) and len(pins) >= 2 and not any(inst.startswith("spare_") or inst == "PIN" for inst, _ in pins):
        target = name
        break
if target is None:
    sys.exit("fault: no logic net found")
if layout_edit.find_pin(lines, headers, gate, "Y")[0] is not None:
    sys.exit(f"fault: {gate} Y is already connected")

# Connect the gate's Y to it in both views
layout_edit.add_pin(lines, headers, gate, "Y", target)
print(f"fault: {gate} Y added to {target}", flush=True)
layout_edit.write(lines, def_target)
with open(netlist_source) as file:
    text = file.read()
text, count = re.subn(r"^( \S+ " + re.escape(gate) + r" \()", r"\1.Y(" + target + "),\n    ", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"fault: {gate} not in {netlist_source}")
with open(netlist_target, "w") as file:
    file.write(text)
print(f"fault: {gate} Y on {target} in {netlist_target}", flush=True)
