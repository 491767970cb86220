#!/usr/bin/env python3
"""Counts LUT levels between registers in a Yosys synth_ecp5 netlist.

usage: logic_depth.py NETLIST LIMIT [CLOCK ...]

A LUT4, a CCU2C entered on a data input, a LUT RAM read and the select input
of a PFUMX or L6MUX21 each count one level, because each is reached through
the general routing. The data inputs of those multiplexers come from the LUTs
of the same slice and count none, and a carry chain adds none after its
first cell. Flip-flops, block RAM outputs, I/O and clock cells and top-level
inputs start at level 0. Modules kept as hierarchy are opened up.

For every clock named (the net on a cell's clock pin, every clock when none
is named) the deepest paths into its registers and RAM inputs are printed.
The script fails when one is deeper than LIMIT, when a named clock has no
register, or when the netlist holds a cell whose timing it does not know.
"""
import json
import sys
from collections import defaultdict

from netlist_tree import flattened

if len(sys.argv) < 3:
    sys.exit("usage: logic_depth.py NETLIST LIMIT [CLOCK ...]")
netlist_path, limit, wanted = sys.argv[1], int(sys.argv[2]), set(sys.argv[3:])

netlist = json.load(open(netlist_path))
modules = netlist["modules"]
tops = [name for name, m in modules.items() if m.get("attributes", {}).get("top")]
if len(tops) != 1:
    sys.exit(f"FAIL {netlist_path}: expected one top module, found {len(tops)}")
top = modules[tops[0]]

cells, netnames = flattened(modules, top)

# readable name per net bit: a port name first, then the shortest plain name
ports = set(top["ports"])


def preference(name):
    return (name not in ports, "$" in name, name.count("."), len(name))


names = {}
for name in sorted(netnames, key=preference, reverse=True):
    net = netnames[name]
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, int):
            names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"


def bits(cell, port):
    return [b for b in cell["connections"].get(port, []) if isinstance(b, int)]


# arcs: (input port, output port, levels); everything else is a timing start or end
WIDENING = {"PFUMX", "L6MUX21"}
COMBINATIONAL = {"LUT4", "CCU2C", "TRELLIS_DPR16X4"} | WIDENING
IGNORED = {"$specify2", "$specify3", "$scopeinfo"}
# I/O and clock cells start and end paths, on their SCLK where they have one
BOUNDARY = {"IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F", "DELAYF", "DELAYG", "ECLKSYNCB",
            "CLKDIVF", "EHXPLLL", "DCCA", "TRELLIS_IO", "$_TBUF_"}

arcs_in = defaultdict(list)  # output bit -> list of (input bit, levels)
starts = set()
labels = {}      # register output bit -> name of the register
ends = []        # (bit, clock bit, cell name, port)
unknown = set()

for input_port in (p for p in top["ports"].values() if p["direction"] in ("input", "inout")):
    starts.update(b for b in input_port["bits"] if isinstance(b, int))

for cell_name, cell in cells.items():
    kind = cell["type"]
    directions = cell.get("port_directions", {})
    outputs = [p for p, d in directions.items() if d == "output"]
    inputs = [p for p, d in directions.items() if d == "input"]
    if kind in IGNORED:
        continue
    if kind == "TRELLIS_FF":
        starts.update(bits(cell, "Q"))
        clock = bits(cell, "CLK")
        label = names.get(bits(cell, "Q")[0], cell_name) if bits(cell, "Q") else cell_name
        for b in bits(cell, "Q"):
            labels[b] = label
        for port in ("DI", "M", "CE", "LSR"):
            for b in bits(cell, port):
                ends.append((b, clock[0] if clock else None, label, port))
        continue
    if kind in BOUNDARY:
        for port in outputs:
            starts.update(bits(cell, port))
        clock = bits(cell, "SCLK")
        for port in inputs:
            for b in bits(cell, port):
                ends.append((b, clock[0] if clock else None, cell_name, port))
        continue
    if kind == "DP16KD":
        for port in outputs:
            starts.update(bits(cell, port))
        for port in inputs:
            if port.startswith("CLK"):
                continue
            port_a = port in ("CEA", "OCEA", "WEA", "RSTA") or port.startswith(("ADA", "DIA", "CSA"))
            clock = bits(cell, "CLKA" if port_a else "CLKB")
            for b in bits(cell, port):
                ends.append((b, clock[0] if clock else None, cell_name, port))
        continue
    if kind not in COMBINATIONAL:
        unknown.add(kind)
        continue
    if kind == "TRELLIS_DPR16X4":
        clock = bits(cell, "WCK")
        for port in ("WAD", "DI", "WRE"):
            for b in bits(cell, port):
                ends.append((b, clock[0] if clock else None, cell_name, port))
        # the stored word is a start, the read address an input of one level
        for out in bits(cell, "DO"):
            starts.add(out)
            for b in bits(cell, "RAD"):
                arcs_in[out].append((b, 1))
        continue
    for port in outputs:
        for out in bits(cell, port):
            for in_port in inputs:
                if kind in WIDENING:
                    cost = 1 if in_port in ("C0", "SD") else 0
                elif kind == "CCU2C" and in_port == "CIN":
                    cost = 0
                else:
                    cost = 1
                for b in bits(cell, in_port):
                    arcs_in[out].append((b, cost))

if unknown:
    print(f"FAIL {netlist_path}: cells of unknown timing: {', '.join(sorted(unknown))}")
    sys.exit(1)

# longest path into every bit, with the predecessor for the trace
depth = {}
previous = {}
visiting = set()
sys.setrecursionlimit(100000)


def level(bit):
    if bit in depth:
        return depth[bit]
    if bit in visiting:
        raise SystemExit(f"FAIL {netlist_path}: combinational loop at {names.get(bit, bit)}")
    visiting.add(bit)
    best, best_from = 0, None
    for source, cost in arcs_in.get(bit, []):
        candidate = level(source) + cost
        if candidate > best:
            best, best_from = candidate, source
    visiting.discard(bit)
    depth[bit] = best
    previous[bit] = best_from
    return best


def trace(bit):
    chain = []
    while bit is not None:
        chain.append(labels.get(bit, names.get(bit, str(bit))))
        bit = previous.get(bit)
    return " <- ".join(chain)


per_clock = defaultdict(list)
for bit, clock, cell_name, port in ends:
    clock_name = names.get(clock, str(clock)) if clock is not None else "none"
    if wanted and clock_name not in wanted:
        continue
    per_clock[clock_name].append((level(bit), bit, cell_name, port))

if wanted - set(per_clock):
    print(f"FAIL {netlist_path}: no register on clock {', '.join(sorted(wanted - set(per_clock)))}")
    sys.exit(1)
if not per_clock:
    print(f"FAIL {netlist_path}: no register found")
    sys.exit(1)

failed = False
for clock_name, endpoints in sorted(per_clock.items()):
    endpoints.sort(key=lambda e: -e[0])
    worst = endpoints[0][0]
    histogram = defaultdict(int)
    for levels, *_ in endpoints:
        histogram[levels] += 1
    spread = ", ".join(f"{levels}: {count}" for levels, count in sorted(histogram.items()))
    verdict = "PASS" if worst <= limit else "FAIL"
    failed |= worst > limit
    print(f"{verdict} {clock_name}: deepest {worst} levels (limit {limit}), endpoints by depth {spread}")
    shown = set()
    for levels, bit, cell_name, port in endpoints:
        if levels <= limit and len(shown) >= 3:
            break
        chain = trace(bit).split(" <- ")
        key = (cell_name, port)
        if key in shown or len(shown) >= 40:
            continue
        shown.add(key)
        print(f"  {levels} {cell_name}.{port} from {chain[-1]}")

sys.exit(1 if failed else 0)
