# Designed-in spare flop on another domain's reset

import re
import sys

import layout_edit

def_source, netlist_source, def_target, netlist_target, flop, reset = sys.argv[1:7]
lines = layout_edit.read(def_source)
headers = layout_edit.net_headers(lines)

# Move the flop's RESET_B onto the given reset net in both views
old_net = layout_edit.move_pin(lines, headers, flop, "RESET_B", reset)
layout_edit.write(lines, def_target)
with open(netlist_source) as file:
    text = file.read()
block = re.search(r"^ \S+ " + re.escape(flop) + r" \(.*?\);", text, flags=re.M | re.S)
if block is None:
    sys.exit(f"fault: {flop} not in {netlist_source}")
changed, count = re.subn(r"\.RESET_B\(\s*" + re.escape(old_net) + r"\s*\)", f".RESET_B({reset})", block.group(0))
if count != 1:
    sys.exit(f"fault: {flop} RESET_B is not on {old_net} in {netlist_source}")
with open(netlist_target, "w") as file:
    file.write(text[:block.start()] + changed + text[block.end():])
print(f"fault: {flop} RESET_B on {reset} in {netlist_target}", flush=True)
