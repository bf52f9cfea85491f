"""Cell count of a Yosys stat report: logic cells without buffers and ties."""
import re
import sys

counts = {}
listing = False
for line in open(sys.argv[1]):
    match = re.match(r"\s+(\d+)\s+([\d.E+]+|-)\s+(\w+)$", line)
    if match and match.group(3) == "cells":
        listing = True
    elif match and listing:
        counts[match.group(3)] = counts.get(match.group(3), 0) + int(match.group(1))
    elif listing:
        listing = False
if not counts:
    sys.exit(f"no cells found in {sys.argv[1]}")

buffers = sum(n for name, n in counts.items() if re.match(r"(BUF|HB)", name))
ties = sum(n for name, n in counts.items() if name.startswith("TIE"))
flops = sum(n for name, n in counts.items() if re.match(r"(DFF|SDF|ASYNC)", name))
gates = sum(n for name, n in counts.items() if name.startswith("ICG"))
macros = sum(n for name, n in counts.items() if not name.endswith(("_L", "_R", "_SL")))
logic = sum(counts.values()) - buffers - ties - macros
print(f"logic cells {logic} (flops {flops}, clock gates {gates}), buffers {buffers}, ties {ties}, macros {macros}")
