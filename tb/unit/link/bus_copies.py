#!/usr/bin/env python3
"""Counts the flip-flops of the reorder write bus in a synthesized netlist.

Every slice must keep its own register for each bit of the bus, and each of
its RAM pairs its own register behind that, and the two W2 copies of address
and data must stay apart. Fails on a merged copy, a missing bus name or a
netlist without flip-flops.

usage: bus_copies.py NETLIST.json [TOP]
"""
import json
import re
import sys

from netlist_tree import flattened

SLICES = 8
HALVES = 2
PAIRS = 5
WIDTHS = {"write_enable": 1, "write_address": 12, "write_data": 72}
for pair in range(PAIRS):
    WIDTHS[f"g_pair[{pair}].pair_enable"] = 1
    WIDTHS[f"g_pair[{pair}].pair_address"] = 9
    WIDTHS[f"g_pair[{pair}].pair_write_data"] = 72
HALF_WIDTHS = {"ro_waddr": 12, "ro_wdata": 72}


def main():
    path = sys.argv[1]
    top = sys.argv[2] if len(sys.argv) > 2 else "rrs_top"
    modules = json.load(open(path))["modules"]
    if top not in modules:
        sys.exit(f"FAIL bus copies: module {top} not in {path}")
    cells, netnames = flattened(modules, modules[top])
    module = {"cells": cells, "netnames": netnames}

    # flip-flop behind every driven bit
    flop_of = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "TRELLIS_FF":
            for bit in cell["connections"]["Q"]:
                flop_of[bit] = name
    if not flop_of:
        sys.exit("FAIL bus copies: no TRELLIS_FF in the netlist")

    failed = False

    def flops(netname, width, offset=0):
        nonlocal failed
        net = module["netnames"].get(netname)
        if net is None:
            print(f"FAIL bus copies: no net {netname}")
            failed = True
            return []
        found = [flop_of.get(bit) for bit in net["bits"][offset:offset + width]]
        if None in found or len(found) != width:
            print(f"FAIL bus copies: {netname} has {width - len(found) + found.count(None)} bits "
                  "without a flip-flop")
            failed = True
        return [flop for flop in found if flop is not None]

    # owners of every flip-flop: slices, then W2 halves
    owners = {}
    copies = [(f"slice {index}", f"g_slice[{index}].u_slice.", WIDTHS, 0) for index in range(SLICES)]
    piece_names = [name for name in module["netnames"] if re.search(r"(^|\.)piece\.ro_wdata$", name)]
    if len(piece_names) != 1:
        sys.exit(f"FAIL bus copies: {len(piece_names)} nets named piece.ro_wdata")
    prefix = piece_names[0][:-len("ro_wdata")]
    copies += [(f"W2 half {half}", prefix, HALF_WIDTHS, half) for half in range(HALVES)]

    members = {}
    for label, prefix, widths, index in copies:
        members[label] = []
        for signal, width in widths.items():
            for flop in flops(prefix + signal, width, index * width if label.startswith("W2") else 0):
                owners.setdefault(flop, set()).add(label)
                members[label].append(flop)

    # a copy owns the flip-flops that no other copy shares, each counted once, so
    # that two pair registers merged inside a slice fail as well
    print(f"{'copy':<12} {'flip-flops':>10} {'own':>5}")
    total = 0
    for label, _, widths, _ in copies:
        own = len({flop for flop in members[label] if len(owners[flop]) == 1})
        total += own
        print(f"{label:<12} {len(members[label]):>10} {own:>5}")
        if own != sum(widths.values()):
            failed = True
    print(f"own flip-flops in all copies {total}, expected "
          f"{SLICES * sum(WIDTHS.values()) + HALVES * sum(HALF_WIDTHS.values())}")
    print("FAIL bus copies" if failed else "PASS bus copies")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
