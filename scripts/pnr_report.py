#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

FMAX = re.compile(r"Max frequency for clock '([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
CROSS = re.compile(r"Max delay (\S+ \S+|<async>)\s+-> (\S+ \S+|<async>)\s*: ([\d.]+) ns")
UTIL = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%")
GLOBAL = re.compile(r"routing clock net (\S+) using global (\d+)")
HOLD = re.compile(r"Hold/min time violation", re.IGNORECASE)


def parse(run):
    run = Path(run)
    log_path = run / "nextpnr.log"
    problems = []
    if (run / "failed").exists():
        problems.append((run / "failed").read_text().strip())
    if not log_path.exists():
        return {"run": run.name, "problems": problems + ["no nextpnr.log"]}
    text = log_path.read_text(errors="replace")
    if "Program finished normally" not in text:
        problems.append("nextpnr did not finish normally")

    # the last timing report is the post-route one
    fmax = {}
    cross = {}
    for line in text.splitlines():
        m = FMAX.search(line)
        if m:
            fmax[m.group(1)] = (float(m.group(2)), m.group(3), float(m.group(4)))
        m = CROSS.search(line)
        if m:
            cross[(m.group(1), m.group(2))] = float(m.group(3))
    if not fmax:
        problems.append("no clock frequency lines in the log")
    for clock, (achieved, verdict, target) in fmax.items():
        if verdict != "PASS":
            problems.append(f"setup: {clock} {achieved:.2f} MHz against {target:.2f} MHz")
    holds = [line for line in text.splitlines() if HOLD.search(line)]
    if holds:
        problems.append(f"hold: {len(holds)} violation lines")

    util = {}
    in_util = False
    for line in text.splitlines():
        if "Device utilisation" in line:
            in_util = True
            util = {}
            continue
        if in_util:
            m = UTIL.match(line)
            if m:
                util[m.group(1)] = (int(m.group(2)), int(m.group(3)))
            elif line.strip() in ("", "Info:"):
                in_util = bool(not util)
    if not util:
        problems.append("no utilisation section")
    globals_used = sorted({m.group(1) for m in GLOBAL.finditer(text)})
    return {"run": run.name, "fmax": fmax, "cross": cross, "util": util,
            "globals": globals_used, "hold_lines": holds[:10], "problems": problems}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--committed", required=True, help="committed seed")
    parser.add_argument("--json", help="write the parsed figures here")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    results = [parse(run) for run in args.runs]
    for result in results:
        print(f"== {result['run']}")
        for clock, (achieved, verdict, target) in sorted(result.get("fmax", {}).items()):
            print(f"  {clock:60s} {achieved:8.2f} MHz  {verdict} at {target:.2f}")
        for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO", "EHXPLLL", "DCCA"):
            if name in result.get("util", {}):
                used, total = result["util"][name]
                print(f"  {name:14s} {used:6d} / {total}")
        print(f"  global clock nets: {len(result.get('globals', []))}")
        for problem in result["problems"]:
            print(f"  problem: {problem}")
    if args.json:
        Path(args.json).write_text(json.dumps(results, indent=1, default=str))

    committed = [r for r in results if r["run"] == f"seed{args.committed}"]
    if not committed:
        print(f"committed seed {args.committed} not among the runs")
        return 1
    met = [r["run"] for r in results if not r["problems"]]
    print(f"runs meeting every clock with no hold violation: {', '.join(met) or 'none'}")
    if committed[0]["problems"]:
        print("committed seed does not meet timing")
        return 1
    if len(met) < 2:
        print("no second seed meets timing")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
