# Scan flop taken off its chain

import sys

import layout_edit

source, target = sys.argv[1:3]
lines = layout_edit.read(source)
headers = layout_edit.net_headers(lines)

# Pick the first logic flop fed by another flop's Q, and a logic tie net
flop = None
tie = None
for name in headers:
    pins = layout_edit.connections(lines, headers, name)
    if flop is None and any(pin == "Q" for _, pin in pins):
        flop = next((inst for inst, pin in pins if pin == "SCD" and not inst.startswith("spare_")), None)
    if tie is None and any(pin in ("L_LO", "L_HI") and not inst.startswith("spare_") for inst, pin in pins):
        tie = name
    if flop and tie:
        break
if flop is None or tie is None:
    sys.exit("fault: no chained logic flop or tie net found")

# Put its scan input and scan enable on the tie net
layout_edit.move_pin(lines, headers, flop, "SCD", tie)
layout_edit.move_pin(lines, headers, flop, "SCE", tie)
layout_edit.write(lines, target)
