# Broken scan chain for the shift simulation's failing case

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# Tie the first scan input in the netlist low, which cuts one chain
link = re.search(r"\.SI\(([^()]*)\)", text)
if link is None:
    sys.exit("cut: no scan input found")
print(f"cut: {link.group(0)} tied low")
with open(target, "w") as handle:
    handle.write(text[: link.start()] + ".SI(1'b0)" + text[link.end():])
