#!/usr/bin/env python3
"""Deliberate test bug: move one input of an ECO cell onto an SRAM output."""

import re
import sys

netlist, output = sys.argv[1], sys.argv[2]
text = open(netlist).read()
sram_net = re.search(r"u_dmem_bank1\.u_macro\s*\(.*?\.A_DOUT\(\{\s*([^,\s]+)", text, flags=re.S).group(1)
cell = re.search(r"eco_host_read1 \((.*?)\);", text, flags=re.S)
if cell is None:
    sys.exit("sram load fault: no cell eco_host_read1 in the netlist")
pins = re.sub(r"\.A1\([^)]*\)", f".A1({sram_net})", cell.group(1))
text = text[:cell.start(1)] + pins + text[cell.end(1):]
open(output, "w").write(text)
print(f"sram load fault: eco_host_read1/A1 moved onto {sram_net}")
