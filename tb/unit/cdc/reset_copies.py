#!/usr/bin/env python3
import argparse
import collections
import json
import sys

# copies of each domain reset in rrs_top (Clocks and resets, Reset distribution)
COPIES = {
    "rst_rx": 16,
    "rst_tx": 16,
    "rst_core": 42,
    "rst_core_por": 3,
    "rst_link_rx": 8,
    "rst_link_tx": 2,
}
# relay copies between the controller and the unit copies, and the unit copies behind each
RELAYS = {
    "rst_tx": (4, 4),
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
    relay_count = sum(count for count, _ in RELAYS.values())
    expected = 2 * (sum(COPIES.values()) + relay_count)
    if len(copies) != expected:
        problems.append(f"{len(copies)} flip-flops from reset_copy.sv, expected {expected}")
    unkept = [name for name in copies if not cells[name]["attributes"].get("keep")]
    if unkept:
        problems.append(f"{len(unkept)} copy flip-flops without keep, first {unkept[0]}")

    def set_by(name):
        return driver.get(cells[name]["connections"]["LSR"][0])

    # Stage 0 is set from outside the copies and every further stage by the one
    # before it, so even stages are first flip-flops and odd stages second ones.
    stage = {}

    def stage_of(name, seen=()):
        if name not in stage:
            source = set_by(name)
            if source not in copies or source in seen:
                stage[name] = 0
            else:
                stage[name] = stage_of(source, seen + (name,)) + 1
        return stage[name]

    for name in copies:
        stage_of(name)
    first = {name for name in copies if stage[name] % 2 == 0}
    second = copies - first
    if len(first) != len(second):
        problems.append(f"{len(first)} first and {len(second)} second stages")

    # a first flip-flop sets its own second one and nothing else
    def loads(name):
        return sinks[cells[name]["connections"]["Q"][0]]

    for name in first:
        taken = loads(name)
        if len(taken) != 1 or taken[0][0] not in second or taken[0][1] != "LSR":
            problems.append(f"first stage {name} drives {len(taken)} loads besides its second stage")
    # a relay copy sets first stages only
    for name in second:
        taken = loads(name)
        if any(sink in first for sink, _ in taken) and \
                not all(sink in first and port == "LSR" for sink, port in taken):
            problems.append(f"relay copy {name} drives logic besides copies")
    controller = {name for name in flops_from("rtl/top/reset_ctrl.sv") if cells[name]["attributes"].get("keep")}
    if len(controller) != CONTROLLER_KEEP:
        problems.append(f"{len(controller)} keep flip-flops from reset_ctrl.sv, expected {CONTROLLER_KEEP}")

    # every domain reset of the controller drives first stages only, through
    # the same number of relays to every unit copy
    def unit_copies(name):
        copy = loads(name)[0][0] if loads(name) else None
        if copy is None:
            return [], []
        behind = [sink for sink, port in loads(copy) if sink in first and port == "LSR"]
        if not behind:
            return [copy], []
        found = []
        for sink in behind:
            found += unit_copies(sink)[0]
        return found, [copy]

    for reset, count in COPIES.items():
        if reset not in nets:
            problems.append(f"no net {reset}")
            continue
        relays, per_relay = RELAYS.get(reset, (0, 0))
        taken = []
        for bit in nets[reset]["bits"]:
            for sink, port in sinks.get(bit, []):
                if sink in first and port == "LSR":
                    taken.append(sink)
                else:
                    problems.append(f"{reset} drives {sink}.{port} directly")
        reached = []
        relayed = []
        for name in taken:
            found, relay = unit_copies(name)
            reached += found
            relayed += relay
            if relay and len(found) != per_relay:
                problems.append(f"{reset} relay {relay[0]} sets {len(found)} copies, expected {per_relay}")
        depths = {stage[name] for name in reached}
        print(f"{reset:14s} {len(relayed):3d} relays {len(reached):3d} copies")
        if len(relayed) != relays:
            problems.append(f"{reset} has {len(relayed)} relays, expected {relays}")
        if len(reached) != count:
            problems.append(f"{reset} has {len(reached)} copies, expected {count}")
        if len(depths) > 1:
            problems.append(f"{reset} copies sit at different depths {sorted(depths)}")

    print(f"{len(copies)} copy flip-flops, {len(copies) - len(unkept)} with keep, "
          f"{len(controller)} keep flip-flops in the controller")
    for problem in problems[:20]:
        print(f"problem: {problem}")
    print("FAIL: reset copies" if problems else "PASS: reset copies")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
