# Designed-in spare flop taken off its chain

import sys

import layout_edit

source, target = sys.argv[1:3]
flop = sys.argv[3] if len(sys.argv) > 3 else None
lines = layout_edit.read(source)
headers = layout_edit.net_headers(lines)

# Pick the given spare flop, or the first whose Q feeds a scan input
names = headers if flop is None else []
for name in names:
    if name.startswith("spare_") and name.endswith("_scan_q"):
        pins = layout_edit.connections(lines, headers, name)
        drivers = [inst for inst, pin in pins if pin == "Q" and inst.startswith("spare_")]
        if drivers and any(pin == "SCD" for _, pin in pins):
            flop = drivers[0]
            break
if flop is None:
    sys.exit("fault: no chained spare flop found")
q_net, _ = layout_edit.find_pin(lines, headers, flop, "Q")
scan_net, _ = layout_edit.find_pin(lines, headers, flop, "SCD")
tie_net, _ = layout_edit.find_pin(lines, headers, flop, "D")
print(f"fault: {flop} Q on {q_net}, SCD on {scan_net}, D on {tie_net}", flush=True)

# Close the chain past it
for inst, pin in layout_edit.connections(lines, headers, q_net):
    if pin == "SCD":
        layout_edit.move_pin(lines, headers, inst, pin, scan_net)

# Put its scan input and scan enable on its data tie, as a 1.2 spare had them
layout_edit.move_pin(lines, headers, flop, "SCD", tie_net)
layout_edit.move_pin(lines, headers, flop, "SCE", tie_net)
layout_edit.write(lines, target)
