# Spare flop with its scan enable on scan_en

import re
import sys

import layout_edit

source, target = sys.argv[1:3]
lines = layout_edit.read(source)
headers = layout_edit.net_headers(lines)

# Move the first spare flop's SCE from its tie net to the scan_en port net
flop = None
for name in headers:
    for inst, pin in layout_edit.connections(lines, headers, name):
        if pin == "SCE" and re.fullmatch(r"spare_g\d+_flop_\d+", inst):
            flop = inst
            break
    if flop:
        break
if flop is None:
    sys.exit("fault: no spare flop found")
layout_edit.move_pin(lines, headers, flop, "SCE", "scan_en")
layout_edit.write(lines, target)
