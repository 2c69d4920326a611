# Spare gate used without a line in the used-spare table

import re
import sys

import layout_edit

def_source, netlist_source, def_target, netlist_target, table = sys.argv[1:6]
with open(table) as file:
    listed = {line.split()[1] for line in file if line.split()[:1] == ["use"]}
lines = layout_edit.read(def_source)
headers = layout_edit.net_headers(lines)

# Pick the first unlisted spare NAND gate and a plain logic net with a driver and a load
gate = None
target = None
for name in headers:
    pins = layout_edit.connections(lines, headers, name)
    if gate is None:
        gate = next((inst for inst, pin in pins if pin == "A" and re.fullmatch(r"spare_g\d+_nand2_\d+", inst) and inst not in listed), None)
    if target is None and re.fullmatch(r"_\d+_", name) and len(pins) >= 2 \
            and not any(inst.startswith("spare_") or inst == "PIN" for inst, _ in pins):
        target = name
    if gate and target:
        break
if gate is None or target is None:
    sys.exit("fault: no unlisted spare gate or no logic net found")

# Move its input A from the tie onto the logic net in both views
tie = layout_edit.move_pin(lines, headers, gate, "A", target)
layout_edit.write(lines, def_target)
with open(netlist_source) as file:
    text = file.read()
instance = re.search(r"^ \S+ " + re.escape(gate) + r" \((.*?)\);", text, flags=re.M | re.S)
if instance is None or f".A({tie})" not in instance.group(1):
    sys.exit(f"fault: {gate} A on {tie} not in {netlist_source}")
body = instance.group(1).replace(f".A({tie})", f".A({target})", 1)
text = text[:instance.start(1)] + body + text[instance.end(1):]
with open(netlist_target, "w") as file:
    file.write(text)
print(f"fault: {gate} A on {target} in {netlist_target}", flush=True)
