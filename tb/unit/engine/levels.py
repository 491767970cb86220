#!/usr/bin/env python3
# usage: levels.py NETLIST.json [--limit N] [--show N]
import argparse
import collections
import json
import re
import sys

# A level is one routed net into a LUT, a carry chain, a wide-mux select or a LUT RAM
# read. The inputs of a wide mux from its own LUTs and the carry between carry cells
# stay inside the slice and cost nothing.
LOGIC_INPUTS = {
    "LUT4": ["A", "B", "C", "D"],
    "PFUMX": ["ALUT", "BLUT", "C0"],
    "L6MUX21": ["D0", "D1", "SD"],
    "CCU2C": ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"],
    "TRELLIS_DPR16X4": ["RAD"],
}
FREE_INPUTS = {("PFUMX", "ALUT"), ("PFUMX", "BLUT"), ("L6MUX21", "D0"), ("L6MUX21", "D1"),
               ("CCU2C", "CIN")}

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--limit", type=int, default=5)
parser.add_argument("--show", type=int, default=20)
args = parser.parse_args()

try:
    design = json.load(open(args.netlist))
    module = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
except (OSError, ValueError, StopIteration) as error:
    sys.exit("FAIL levels: cannot read a top module from %s (%s)" % (args.netlist, error))

names = {}
for name, net in module["netnames"].items():
    for index, bit in enumerate(net["bits"]):
        label = name if len(net["bits"]) == 1 else "%s[%d]" % (name, index)
        if isinstance(bit, int) and (bit not in names or name.count("$") < names[bit].count("$")):
            names[bit] = label

cells = module["cells"]
driver = {}
starts = set()
ends = []
for cell_name, cell in cells.items():
    kind = cell["type"]
    if kind not in LOGIC_INPUTS and kind not in ("TRELLIS_FF", "DP16KD", "TRELLIS_RAMW"):
        sys.exit("FAIL levels: cell %s of unknown type %s" % (cell_name, kind))
    for port, bits in cell["connections"].items():
        direction = cell["port_directions"].get(port)
        for bit in bits:
            if not isinstance(bit, int):
                continue
            if direction == "output":
                driver[bit] = cell_name
                if kind not in LOGIC_INPUTS:
                    starts.add(bit)
            elif direction == "input" and port not in LOGIC_INPUTS.get(kind, []):
                ends.append((bit, "%s.%s" % (cell_name, port)))
for port_name, port in module["ports"].items():
    for index, bit in enumerate(port["bits"]):
        if not isinstance(bit, int):
            continue
        label = port_name if len(port["bits"]) == 1 else "%s[%d]" % (port_name, index)
        if port["direction"] == "input":
            starts.add(bit)
            names[bit] = "input " + label
        else:
            ends.append((bit, "output " + label))

# deepest path to each bit, with the start point it comes from
depth = {}
visiting = set()


def levels(bit):
    stack = [bit]
    while stack:
        top = stack[-1]
        if top in depth:
            stack.pop()
            continue
        if top in starts or top not in driver:
            depth[top] = (0, top)
            stack.pop()
            continue
        cell = cells[driver[top]]
        inputs = [(port, b) for port in LOGIC_INPUTS[cell["type"]]
                  for b in cell["connections"].get(port, []) if isinstance(b, int)]
        waiting = [b for _, b in inputs if b not in depth]
        if waiting:
            if top in visiting:
                sys.exit("FAIL levels: combinational loop at %s" % names.get(top, top))
            visiting.add(top)
            stack.extend(waiting)
            continue
        best = (0, top)
        for port, b in inputs:
            cost = 0 if (cell["type"], port) in FREE_INPUTS else 1
            if depth[b][0] + cost > best[0]:
                best = (depth[b][0] + cost, depth[b][1])
        depth[top] = best
        stack.pop()
    return depth[bit]


def group(label):
    return re.sub(r"_TRELLIS_FF_Q.*|\$.*|\[\d+\]", "", label)


rows = []
for bit, label in ends:
    count, start = levels(bit)
    rows.append((count, group(label), names.get(start, str(start))))
rows.sort(key=lambda row: -row[0])

histogram = collections.Counter(row[0] for row in rows)
print("end points by levels: " + ", ".join("%d: %d" % item for item in sorted(histogram.items())))
worst = collections.OrderedDict()
for count, end, start in rows:
    worst.setdefault(end, (count, start))
for end, (count, start) in list(worst.items())[:args.show]:
    print("%2d  %-40s from %s" % (count, end, start))

deep = sum(1 for row in rows if row[0] > args.limit)
if not rows:
    sys.exit("FAIL levels: no end points in %s" % args.netlist)
if deep:
    print("FAIL levels: %d end points deeper than %d levels" % (deep, args.limit))
    sys.exit(1)
print("PASS levels: at most %d levels" % rows[0][0])
