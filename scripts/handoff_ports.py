# ============================================================================
# handoff_ports.py : port bits of the hand-off netlist
# ============================================================================
import re
import sys

netlist, top = sys.argv[1], sys.argv[2]

text = open(netlist).read()
module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
if not module:
    sys.exit(f"handoff_ports: no module {top} in {netlist}")

for direction, msb, lsb, names in re.findall(
        r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(1), re.M):
    for name in (part.strip() for part in names.split(",")):
        if not name:
            continue
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for index in range(low, high + 1):
                print(f"{name}[{index}] {direction}")
        else:
            print(f"{name} {direction}")
