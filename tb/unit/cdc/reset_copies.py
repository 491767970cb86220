#!/usr/bin/env python3
import argparse
import collections
import json
import sys

# copies of each domain reset in rrs_top (Clocks and resets, Reset distribution)
COPIES = {
    "rst_rx": 16,
    "rst_tx": 16,
    "rst_core": 43,
    "rst_core_por": 3,
    "rst_link_rx": 7,
    "rst_link_tx": 3,
}
CONTROLLER_KEEP = 13    # power-on replicas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized rrs_top JSON")
    args = parser.parse_args()

    modules = json.load(open(args.netlist))["modules"]
    top = [m for m in modules.values() if m.get("attributes", {}).get("top")]
    if len(top) != 1:
        print("FAIL: no single top module in the netlist")
        return 1
    cells = top[0]["cells"]
    nets = top[0]["netnames"]

    driver = {}
    sinks = collections.defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if cell["port_directions"].get(port) == "output":
                    driver[bit] = name
                else:
                    sinks[bit].append((name, port))

    def flops_from(source):
        return {name for name, cell in cells.items()
                if cell["type"] == "TRELLIS_FF" and source in cell["attributes"].get("src", "")}

    problems = []
    copies = flops_from("rtl/common/reset_copy.sv")
    expected = 2 * sum(COPIES.values())
    if len(copies) != expected:
        problems.append(f"{len(copies)} flip-flops from reset_copy.sv, expected {expected}")
    unkept = [name for name in copies if not cells[name]["attributes"].get("keep")]
    if unkept:
        problems.append(f"{len(unkept)} copy flip-flops without keep, first {unkept[0]}")

    # a first stage is set from outside the copies, a second stage by a first stage
    first = {name for name in copies if driver.get(cells[name]["connections"]["LSR"][0]) not in copies}
    second = copies - first
    chained = [name for name in second if driver.get(cells[name]["connections"]["LSR"][0]) not in first]
    if len(first) != len(second) or chained:
        problems.append(f"{len(first)} first and {len(second)} second stages, {len(chained)} set from elsewhere")
    for name in first:
        for sink, port in sinks[cells[name]["connections"]["Q"][0]]:
            if sink in copies and port == "LSR" and sink in first:
                problems.append(f"copy of a copy at {sink}")

    controller = {name for name in flops_from("rtl/top/reset_ctrl.sv") if cells[name]["attributes"].get("keep")}
    if len(controller) != CONTROLLER_KEEP:
        problems.append(f"{len(controller)} keep flip-flops from reset_ctrl.sv, expected {CONTROLLER_KEEP}")

    # every domain reset of the controller drives first stages only
    for reset, count in COPIES.items():
        if reset not in nets:
            problems.append(f"no net {reset}")
            continue
        taken = 0
        for bit in nets[reset]["bits"]:
            for sink, port in sinks.get(bit, []):
                if sink in first and port == "LSR":
                    taken += 1
                else:
                    problems.append(f"{reset} drives {sink}.{port} directly")
        print(f"{reset:14s} {taken:3d} copies")
        if taken != count:
            problems.append(f"{reset} has {taken} copies, expected {count}")

    print(f"{len(copies)} copy flip-flops, {len(copies) - len(unkept)} with keep, "
          f"{len(controller)} keep flip-flops in the controller")
    for problem in problems[:20]:
        print(f"problem: {problem}")
    print("FAIL: reset copies" if problems else "PASS: reset copies")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
