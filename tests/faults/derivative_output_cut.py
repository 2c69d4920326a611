# Output port cut off its driver

import re
import sys

source, target, port = sys.argv[1:4]
with open(source) as file:
    text = file.read()

# Find the cell output on the port's net and move it to a net of its own
driver = re.search(r"\.(X|Y|Q|Q_N)\(" + re.escape(port) + r"\)", text)
if driver is None:
    sys.exit(f"fault: no cell output drives {port}")
instance = re.findall(r"\n (\S+) (\S+) +\(", text[:driver.start()])[-1]
cut_net = "fault_cut_output"
text = text[:driver.start()] + f".{driver.group(1)}({cut_net})" + text[driver.end():]
declaration = re.search(r"\n\s*(input|output|wire) ", text)
text = text[:declaration.start()] + f"\n wire {cut_net};" + text[declaration.start():]
print(f"fault: {instance[1]} ({instance[0]}) {driver.group(1)} moved from {port} to {cut_net}, so {port} is undriven", flush=True)
with open(target, "w") as file:
    file.write(text)
print(f"fault: wrote {target}", flush=True)
