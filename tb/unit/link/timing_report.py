#!/usr/bin/env python3
"""Reads the routed frequency of every clock from nextpnr logs and fails on a
missed target, a missing log or a log without a routed figure."""
import re
import sys

build = sys.argv[1]
failed = False
for top in sys.argv[2:]:
    try:
        text = open(f"{build}/{top}.pnr.log").read()
    except OSError:
        print(f"FAIL {top}: no nextpnr log")
        failed = True
        continue
    # nextpnr prints every clock once after placement and once after routing
    found = re.findall(r"Max frequency for clock +'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)", text)
    clocks = {}
    for clock, achieved, verdict, target in found:
        clocks[clock] = (float(achieved), verdict, float(target))
    if not clocks or "Routing complete" not in text:
        print(f"FAIL {top}: no routed timing")
        failed = True
        continue
    for clock, (achieved, verdict, target) in clocks.items():
        print(f"{verdict} {top} {clock}: {1000 / achieved:.2f} ns, target {1000 / target:.2f} ns")
        failed |= verdict != "PASS"
sys.exit(1 if failed else 0)
