# Spare group deleted from layout and netlist

import re
import sys

import layout_edit

def_source, netlist_source, def_target, netlist_target, group = sys.argv[1:6]
prefix = f"spare_{group}_"
lines = layout_edit.read(def_source)

# Drop the group's components
start, end = layout_edit.section(lines, "COMPONENTS")
kept = [line for line in lines[start + 1:end] if not line.startswith(f"    - {prefix}")]
removed = end - start - 1 - len(kept)
if removed == 0:
    sys.exit(f"fault: no component of {group}")
lines[start + 1:end] = kept
lines[start] = f"COMPONENTS {len(kept)} ;"
print(f"fault: {removed} components of {group} removed", flush=True)

# Drop the group's nets and its pins on other nets
start, end = layout_edit.section(lines, "NETS")
kept = []
inside = False
nets = 0
dropped = 0
pin = re.compile(r" \( " + re.escape(prefix) + r"\S+ \S+ \)")
for line in lines[start + 1:end]:
    if line.startswith("    - "):
        inside = line.split()[1].startswith(prefix)
        nets += not inside
        dropped += inside
    if not inside:
        kept.append(pin.sub("", line))
    if inside and line.rstrip().endswith(";"):
        inside = False
lines[start + 1:end] = kept
lines[start] = f"NETS {nets} ;"
print(f"fault: {dropped} nets of {group} removed", flush=True)
layout_edit.write(lines, def_target)

# Drop the same instances and wires from the netlist
with open(netlist_source) as file:
    text = file.read()
text, instances = re.subn(r"^ \S+ " + re.escape(prefix) + r"\S+ \(.*?\);\n", "", text, flags=re.M | re.S)
text, wires = re.subn(r"^ wire " + re.escape(prefix) + r"\S+;\n", "", text, flags=re.M)
with open(netlist_target, "w") as file:
    file.write(text)
print(f"fault: {instances} instances and {wires} wires of {group} removed from {netlist_target}", flush=True)
