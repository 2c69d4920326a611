# Scan input of a chained flop tied low

import re
import sys

source, target, flop = sys.argv[1:4]
with open(source) as file:
    text = file.read()

# Find the flop's instance and put its scan input on a constant
plain = flop.replace("\\", "")
name = re.escape(plain) if re.fullmatch(r"\w+", plain) else re.escape("\\" + plain) + " "
found = re.search(r"\s" + name + r"\s*\(", text)
if found is None:
    sys.exit(f"fault: no instance {flop}")
start = found.start()
end = text.index(");", start)
instance = text[start:end]
connection = re.search(r"\.SCD\(([^()]+)\)", instance)
if connection is None:
    sys.exit(f"fault: {flop} has no scan input")
instance = instance[:connection.start()] + ".SCD(1'b0)" + instance[connection.end():]
text = text[:start] + instance + text[end:]
print(f"fault: {flop} SCD moved from {connection.group(1).strip()} to 1'b0", flush=True)
with open(target, "w") as file:
    file.write(text)
print(f"fault: wrote {target}", flush=True)
