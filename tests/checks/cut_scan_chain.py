import re
import sys

source, target = sys.argv[1:3]
with open(source) as file:
    text = file.read()

# The scan input of the 500th scan flop in the file is tied low.
flops = list(re.finditer(r"SDFH\w+ (\S+)\s+\((?:[^;]*?)\.SI\(([^)]+)\)", text))
if len(flops) < 500:
    raise SystemExit(f"{source} has only {len(flops)} scan flops")
flop = flops[499]
start, end = flop.span(2)
text = text[:start] + "1'b0" + text[end:]
with open(target, "w") as file:
    file.write(text)
print(f"cut the chain at {flop.group(1)}, whose scan input {flop.group(2)} is now tied low")
