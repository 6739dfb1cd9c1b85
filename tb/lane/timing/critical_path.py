"""Print the critical path of one clock in a nextpnr log, one line per cell"""

import re
import sys

text = open(sys.argv[1]).read()
clock = sys.argv[2] if len(sys.argv) > 2 else ""
heading = re.compile(r"Critical path report for clock '[^']*" + re.escape(clock) + r"[^']*'")
found = heading.search(text)
if not found:
    sys.exit(f"no critical path for clock {clock or 'any'} in {sys.argv[1]}")
lines = text[found.end():].splitlines()[1:]
step = re.compile(r"Info:\s+(clk-to-q|logic|routing|setup)\s+([\d.]+)\s+([\d.]+)\s+(Source|Net)\s+(\S+)")
for line in lines:
    if "Max frequency" in line or "Critical path report" in line:
        break
    match = step.search(line)
    if match and "$CCU2_FCI" not in line:
        kind, delay, total, what, name = match.groups()
        if what == "Source" or float(delay) >= 1.0:
            print(f"{kind:8} {delay:>5} {total:>6}  {name[:120]}")
