# Used spare flop dropped from its scan chain

import re
import sys

import layout_edit

source, target, table = sys.argv[1:4]
with open(table) as file:
    chained = [line.split()[1] for line in file if line.split()[:1] == ["chain"]]
lines = layout_edit.read(source)
headers = layout_edit.net_headers(lines)


def net_of(inst, pin):
    return layout_edit.find_pin(lines, headers, inst, pin)[0]


# Pick the first chained used flop that feeds the scan input of the next flop directly
flop = None
for name in chained:
    output = net_of(name, "Q")
    followers = [inst for inst, pin in layout_edit.connections(lines, headers, output) if pin == "SCD"] if output else []
    if followers:
        flop = name
        break
if flop is None:
    sys.exit("fault: no chained used flop with a direct scan follower")
group = re.fullmatch(r"spare_(g\d+)_flop_\d+", flop).group(1)
tie = next((name for name in headers if re.fullmatch(rf"spare_{group}_tie_\d+", name)), None)
if tie is None:
    sys.exit(f"fault: no tie net of {group}")

# Close the chain past it, then put its scan input and scan enable on its group's tie
previous = net_of(flop, "SCD")
for follower in followers:
    layout_edit.move_pin(lines, headers, follower, "SCD", previous)
layout_edit.move_pin(lines, headers, flop, "SCD", tie)
layout_edit.move_pin(lines, headers, flop, "SCE", tie)
layout_edit.write(lines, target)
