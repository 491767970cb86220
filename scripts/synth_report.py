#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# usage: synth_report.py YOSYS_LOG
log = Path(sys.argv[1])
if not log.exists():
    print(f"missing {log}")
    sys.exit(1)
text = log.read_text(errors="replace")
if "End of script" not in text:
    print("yosys did not reach the end of its script")
    sys.exit(1)
errors = [line for line in text.splitlines() if line.startswith("ERROR")]
if errors:
    print("\n".join(errors))
    sys.exit(1)

# the last statistics block is the one for the flattened top
blocks = text.split("Printing statistics.")
if len(blocks) < 2:
    print("no statistics section")
    sys.exit(1)
stat = blocks[-1]
cells = {}
for match in re.finditer(r"^\s+(\d+)\s+[\d.]*\s*(\$?\w+)\s*$", stat, re.MULTILINE):
    cells[match.group(2)] = int(match.group(1))
for match in re.finditer(r"^\s+(\w+)\s+(\d+)\s*$", stat, re.MULTILINE):
    cells.setdefault(match.group(1), int(match.group(2)))
needed = ("LUT4", "TRELLIS_FF")
missing = [name for name in needed if name not in cells]
if missing:
    print(f"statistics without {', '.join(missing)}")
    sys.exit(1)
for name in ("LUT4", "PFUMX", "L6MUX21", "CCU2C", "TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4",
             "MULT18X18D", "EHXPLLL", "IDDRX2F", "ODDRX2F", "IDDRX1F", "ODDRX1F", "DELAYF"):
    print(f"{name:16s} {cells.get(name, 0)}")
if cells.get("MULT18X18D", 0) or cells.get("ALU54B", 0):
    print("the design must use no multipliers")
    sys.exit(1)
