#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# clock plan in MHz, the receive clocks stand for clk_rx[0] to clk_rx[7]
PLAN = {
    "clk_osc": 25.0,
    "clk_tx": 125.0,
    "clk_tx_shift": 125.0,
    "clk_rx[n]": 125.0,
    "clk_core": 87.5,
    "clk_link_rx": 150.0,
    "clk_link_tx": 150.0,
    "eclk_link_tx": 300.0,
}
UNCLOCKED = "unclocked"

# Bound of a crossing path in ns from the source and destination periods. A
# Gray-coded bus stays valid while its bits arrive less than one source period
# apart (RGMII MAC, Clock crossings). The cdc_fifo flush also needs the request
# flag, one stage ahead of the cleared pointer, to land within one destination
# period of it (Clocks and resets, Clock-crossing library).
BOUNDS = {
    "gray": lambda source, destination: source,
    "fifo": min,
    "level": lambda source, destination: destination,
    "pulse": lambda source, destination: destination,
    "handshake": lambda source, destination: destination,
    "reset": lambda source, destination: destination,
}

# every crossing of the design, as listed in the clocks and resets document
# and the unit documents
CROSSINGS = [
    # mac
    ("receive FIFO committed pointer", "clk_rx[n]", "clk_core", "gray"),
    ("receive FIFO read pointer", "clk_core", "clk_rx[n]", "gray"),
    ("receive FIFO clear request", "clk_core", "clk_rx[n]", "level"),
    ("receive FIFO clear acknowledge, rst_rx", "clk_rx[n]", "clk_core", "level"),
    ("port MAC address", "clk_core", "clk_rx[n]", "handshake"),
    ("MAC receive statistics events", "clk_rx[n]", "clk_core", "pulse"),
    ("TX commit shadow", "clk_core", "clk_tx", "gray"),
    ("TX consumed pointer", "clk_tx", "clk_core", "gray"),
    ("TX control", "clk_core", "clk_tx", "level"),
    ("TX buffer status", "clk_tx", "clk_core", "level"),
    ("MAC transmit statistics events", "clk_tx", "clk_core", "pulse"),

    # host link
    ("issue FIFO", "clk_core", "clk_link_rx", "fifo"),
    ("issue FIFO return", "clk_link_rx", "clk_core", "fifo"),
    ("request FIFO", "clk_link_rx", "clk_link_tx", "fifo"),
    ("request FIFO return", "clk_link_tx", "clk_link_rx", "fifo"),
    ("piece event FIFO", "clk_link_rx", "clk_core", "fifo"),
    ("piece event FIFO return", "clk_core", "clk_link_rx", "fifo"),
    ("link status levels", "clk_link_rx", "clk_core", "level"),
    ("core reset to the tag table", "clk_core", "clk_link_rx", "level"),
    ("trained flag", "clk_link_rx", "clk_link_tx", "level"),
    ("epoch", "clk_core", "clk_link_tx", "level"),

    # registers, status and clock monitors
    ("SPI and MDIO input pins", UNCLOCKED, "clk_core", "level"),
    ("PLL locks", UNCLOCKED, "clk_core", "level"),
    ("clock monitor flags", "clk_osc", "clk_core", "level"),
    ("clock monitor beat", "clk_rx[n]", "clk_osc", "level"),
    ("clock monitor beat", "clk_link_rx", "clk_osc", "level"),

    # domain resets, power-on and monitors from clk_osc, soft resets from clk_core
    ("power-on reset", "clk_osc", "clk_rx[n]", "reset"),
    ("power-on reset", "clk_osc", "clk_tx", "reset"),
    ("power-on reset", "clk_osc", "clk_core", "reset"),
    ("power-on reset", "clk_osc", "clk_link_rx", "reset"),
    ("power-on reset", "clk_osc", "clk_link_tx", "reset"),
    ("soft reset", "clk_core", "clk_rx[n]", "reset"),
    ("soft reset", "clk_core", "clk_tx", "reset"),
    ("soft reset", "clk_core", "clk_link_rx", "reset"),
    ("soft reset", "clk_core", "clk_link_tx", "reset"),
]

EVENT = r"(?:posedge|negedge) \S+|<async>"
FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
RELATED = re.compile(rf"Max frequency for\s+({EVENT})\s+-> ({EVENT})\s*: ([\d.]+|inf) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
CLOCK_DELAY = re.compile(rf"Clock to clock delay ({EVENT})\s+-> ({EVENT})\s*: (-?[\d.]+) ns")
CROSS = re.compile(rf"Max delay ({EVENT})\s+-> ({EVENT})\s*: ([\d.]+) ns")
PATH_HEAD = re.compile(r"Critical path report for (?:clock '[^']+'|cross-domain path '([^']+)' -> '([^']+)')")
PATH_POINT = re.compile(r"\b(?:Source|Sink) (\S+)$")
PATH_END = re.compile(r"-?[\d.]+ ns logic, -?[\d.]+ ns routing")
UTIL = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%")
GLOBAL = re.compile(r"routing clock net (\S+) using global (\d+)")
HOLD_COUNT = re.compile(r"(\d+) Hold/min time violations")
HOLD = re.compile(r"Hold/min time violation for (?:clock '([^']+)'|path '([^']+)' -> '([^']+)')")
SEGMENT = re.compile(r"^Info:\s+(?:clk-to-clk|clk-skew|clk-to-q|source|logic|routing|setup|hold)\s+(-?[\d.]+)\s+(-?[\d.]+)")
MISSING_NET = re.compile(r"net '([^']+)' does not exist in design, ignoring clock constraint")
FIGURES = ("Max frequency for", "Max delay", "Clock to clock delay", "Hold/min")


def clock_name(net):
    name = net.removeprefix("$glbnet$").removesuffix("$TRELLIS_IO_IN")
    port = re.fullmatch(r"rgmii_rxc\[([0-7])\]", name)
    if port:
        return f"clk_rx[{port.group(1)}]"
    return {"osc_clk": "clk_osc"}.get(name, name)


def plan_key(clock):
    return re.sub(r"\[[0-7]\]$", "[n]", clock)


def event_name(event):
    if event == "<async>":
        return UNCLOCKED
    edge, net = event.split(" ", 1)
    name = clock_name(net)
    return name if edge == "posedge" else f"{name} (negedge)"


def period(clock):
    return 1000.0 / PLAN[plan_key(clock)]


def crossing_bound(source, destination):
    rows = [row for row in CROSSINGS
            if row[1] == plan_key(source) and row[2] == plan_key(destination)]
    if not rows:
        return None, []
    source_period = period(source) if source != UNCLOCKED else None
    return min(BOUNDS[row[3]](source_period, period(destination)) for row in rows), rows


def new_report(stage):
    return {"stage": stage, "fmax": {}, "related": {}, "cross": {}, "paths": {}}


def parse_log(text):
    log = {"reports": [], "util": {}, "globals": set(), "hold": 0, "hold_lines": [], "hold_paths": [],
           "missing_nets": [], "errors": [], "unparsed": [], "finished": False}
    stage = "placement"
    report = None
    path = None
    hold_path = None
    in_util = False

    def close():
        nonlocal report
        if report is not None:
            log["reports"].append(report)
        report = None

    def current():
        nonlocal report
        if report is None:
            report = new_report(stage)
        return report

    for line in text.splitlines():
        body = line.removeprefix("Info:").strip()

        # utilisation block
        if in_util:
            match = UTIL.match(line)
            if match:
                log["util"][match.group(1)] = (int(match.group(2)), int(match.group(3)))
                continue
            in_util = False
            if body:
                log["unparsed"].append(line)
            continue
        if "Device utilisation:" in line:
            in_util = True
            log["util"] = {}
            continue

        # hold violation paths, the running total of the last segment is the slack
        if hold_path is not None:
            match = SEGMENT.match(line)
            if match:
                hold_path["slack"] = float(match.group(2))
                continue
            if PATH_END.search(line):
                log["hold_paths"].append(hold_path)
                hold_path = None
            continue

        # critical path sections
        if path is not None:
            if PATH_END.search(line):
                if path["pair"]:
                    current()["paths"][path["pair"]] = (path["points"][:1] + path["points"][-1:])
                path = None
                continue
            match = PATH_POINT.search(line)
            if match:
                path["points"].append(match.group(1))
            continue
        match = PATH_HEAD.search(line)
        if match:
            path = {"pair": match.group(1) and (match.group(1), match.group(2)), "points": []}
            current()
            continue

        # timing figures
        match = FMAX.search(line)
        if match:
            current()["fmax"][match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
            continue
        match = RELATED.search(line)
        if match:
            current()["related"][(match.group(1), match.group(2))] = (match.group(3), match.group(4))
            continue
        if CLOCK_DELAY.search(line):
            continue
        match = CROSS.search(line)
        if match:
            current()["cross"][(match.group(1), match.group(2))] = float(match.group(3))
            continue
        if "Slack histogram:" in line:
            close()
            continue

        # hold
        match = HOLD_COUNT.search(line)
        if match:
            log["hold"] += int(match.group(1))
            continue
        match = HOLD.search(line)
        if match:
            log["hold_lines"].append(body.removeprefix("ERROR:").strip())
            hold_path = {"clock": match.group(1), "slack": None}
            continue

        if any(figure in line for figure in FIGURES):
            log["unparsed"].append(line)
            continue

        # stages and the rest
        if "Routing complete." in line:
            close()
            stage = "routing"
        elif "Program finished normally" in line:
            log["finished"] = True
        elif (match := GLOBAL.search(line)):
            log["globals"].add(match.group(1))
        elif (match := MISSING_NET.search(line)):
            log["missing_nets"].append(match.group(1))
        elif line.startswith("ERROR:"):
            log["errors"].append(line)
    close()
    return log


def judge(report, problems):
    clocks = []
    for net, (achieved, verdict, target) in sorted(report["fmax"].items()):
        name = clock_name(net)
        clocks.append((name, achieved, verdict, target))
        if plan_key(name) not in PLAN:
            problems.append(f"clock {name} is not in the clock plan")
        elif abs(target - PLAN[plan_key(name)]) > 0.05:
            problems.append(f"clock {name} is constrained to {target:.2f} MHz, the plan gives {PLAN[plan_key(name)]:.2f} MHz")
        if verdict != "PASS":
            problems.append(f"setup: {name} {achieved:.2f} MHz against {target:.2f} MHz")
    for (start, end), (achieved, verdict) in sorted(report["related"].items()):
        if verdict != "PASS":
            problems.append(f"setup: related clocks {event_name(start)} -> {event_name(end)} {achieved} MHz")

    crossings, outputs = [], []
    for (start, end), delay in sorted(report["cross"].items()):
        source, destination = event_name(start), event_name(end)
        endpoints = " -> ".join(report["paths"].get((start, end), []))
        if (start, end) in report["related"]:
            continue
        if destination == UNCLOCKED and plan_key(source) in PLAN:
            outputs.append((source, delay, endpoints))
            continue
        known = destination != UNCLOCKED and all(
            clock == UNCLOCKED or plan_key(clock) in PLAN for clock in (source, destination))
        bound, rows = crossing_bound(source, destination) if known else (None, [])
        crossings.append((source, destination, delay, bound, [row[0] for row in rows], endpoints))
        if bound is None:
            problems.append(f"crossing {source} -> {destination} ({delay:.2f} ns) has no bound")
        elif delay > bound:
            problems.append(f"crossing {source} -> {destination} {delay:.2f} ns exceeds its bound of "
                            f"{bound:.2f} ns, worst path {endpoints or 'not reported'}")
    if not crossings:
        problems.append("no cross-domain delays in the timing report")
    return clocks, crossings, outputs


SDF_INSTANCE = re.compile(r"^\s*\(INSTANCE\s*(.*?)\)\s*$")
SDF_TRIPLE = r"\((-?[\d.]+):-?[\d.]+:(-?[\d.]+)\)"
SDF_INTERCONNECT = re.compile(rf"^\s*\(INTERCONNECT (\S+) (\S+) {SDF_TRIPLE}")
SDF_IOPATH = re.compile(rf"^\s*\(IOPATH (\S+) (\S+) {SDF_TRIPLE}")
SDF_SETUPHOLD = re.compile(rf"^\s*\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) \([-\d.:]+\) {SDF_TRIPLE}\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def cell_port(text):
    cell, port = unescape(text).rsplit("/", 1)
    return cell, port


def parse_sdf(path):
    """Interconnect, cell arc and hold figures of nextpnr's SDF, in ns."""
    sdf = {"wire": {}, "arcs": {}, "hold": {}}
    instance = ""
    with open(path) as text:
        for line in text:
            match = SDF_INTERCONNECT.match(line)
            if match:
                sink = cell_port(match.group(2))
                sdf["wire"][sink] = (cell_port(match.group(1)), float(match.group(3)) / 1000,
                                     float(match.group(4)) / 1000)
                continue
            match = SDF_INSTANCE.match(line)
            if match:
                instance = unescape(match.group(1))
                continue
            match = SDF_IOPATH.match(line)
            if match:
                sdf["arcs"].setdefault((instance, match.group(2)), []).append(
                    (match.group(1), float(match.group(3)) / 1000, float(match.group(4)) / 1000))
                continue
            match = SDF_SETUPHOLD.match(line)
            if match:
                key = (instance, unescape(match.group(1)))
                check = (unescape(match.group(3)), match.group(2), float(match.group(5)) / 1000)
                if check not in sdf["hold"].setdefault(key, []):
                    sdf["hold"][key].append(check)
    return sdf


def clock_path(sdf, driver, memo, depth=0):
    """Root of a clock and the shortest and longest delay from it to this driver pin."""
    if driver in memo:
        return memo[driver]
    result = (driver, 0.0, 0.0)
    if depth < 64:
        found = []
        for source_port, arc_min, arc_max in sdf["arcs"].get(driver, []):
            wire = sdf["wire"].get((driver[0], source_port))
            if wire is None:
                continue
            root, low, high = clock_path(sdf, wire[0], memo, depth + 1)
            found.append((root, low + wire[2] + arc_min, high + wire[2] + arc_max))
        roots = {item[0] for item in found}
        if len(roots) == 1:
            result = (roots.pop(), min(item[1] for item in found), max(item[2] for item in found))
        elif roots:
            result = (None, 0.0, 0.0)
    memo[driver] = result
    return result


def hold_figures(timings, sdf, problems):
    """Worst hold slack per capturing clock, after nextpnr's own sums.

    Arrival is nextpnr's shortest arrival at the pin, which holds the route of the launching
    clock's last net. The capturing clock adds the route of its own last net and the pin's hold
    time. Two clock nets that trace back through cell arcs to one root are related, and each
    then adds its delay from that root. nextpnr itself checks related clocks with the clock
    delay of the cells alone, so its figure and this one differ there.
    """
    drivers = {}
    endpoints = []
    for net in timings:
        for endpoint in net["endpoints"]:
            if net["event"] == "<async>" or endpoint["event"] == "<async>":
                continue
            key = (endpoint["cell"], endpoint["port"])
            edge, capture_net = endpoint["event"].split(" ", 1)
            checks = [check for check in sdf["hold"].get(key, []) if check[1] == edge]
            if not checks:
                problems.append(f"hold: no hold check for {key[0]}.{key[1]} in the SDF")
                continue
            clock_port, _, hold = checks[0]
            wire = sdf["wire"].get((key[0], clock_port))
            if wire is None:
                problems.append(f"hold: no clock route to {key[0]}.{clock_port} in the SDF")
                continue
            drivers.setdefault(capture_net, wire[0])
            endpoints.append((net["event"], endpoint, key, hold, wire))

    memo = {}
    figures = {}
    untraced = set()
    for launch, endpoint, key, hold, wire in endpoints:
        launch_net = launch.split(" ", 1)[1]
        capture_net = endpoint["event"].split(" ", 1)[1]
        shift = 0.0
        if launch_net != capture_net:
            if launch_net not in drivers:
                untraced.add(launch_net)
                continue
            launch_root, launch_low, _ = clock_path(sdf, drivers[launch_net], memo)
            capture_root, _, capture_high = clock_path(sdf, wire[0], memo)
            if launch_root is None or launch_root != capture_root:
                continue
            shift = launch_low - capture_high
        slack = endpoint["delay"][0] + shift - wire[2] - hold
        clock = event_name(endpoint["event"])
        figure = figures.setdefault(clock, {"slack": slack, "endpoint": f"{key[0]}.{key[1]}",
                                            "launch": event_name(launch), "violations": 0, "paths": 0})
        figure["paths"] += 1
        if slack <= 0:
            figure["violations"] += 1
        if slack < figure["slack"]:
            figure.update(slack=slack, endpoint=f"{key[0]}.{key[1]}", launch=event_name(launch))
    for net in sorted(untraced):
        problems.append(f"hold: launching clock {event_name('posedge ' + net)} cannot be traced")
    return figures


def parse(run):
    run = Path(run)
    result = {"run": run.name, "problems": []}
    problems = result["problems"]
    if not run.is_dir():
        problems.append(f"no run folder {run}")
        return result
    if (run / "failed").exists():
        problems.append((run / "failed").read_text().strip())
    log_path = run / "nextpnr.log"
    if not log_path.exists():
        problems.append("no nextpnr.log")
        return result

    log = parse_log(log_path.read_text(errors="replace"))
    if not log["finished"]:
        problems.append("nextpnr did not finish normally")
    for line in log["errors"][:5]:
        problems.append(f"nextpnr: {line}")
    for net in log["missing_nets"]:
        problems.append(f"clock constraint on net {net}, which does not exist")
    for line in log["unparsed"][:5]:
        problems.append(f"unparsed line: {line.strip()}")
    if not log["util"]:
        problems.append("no utilisation section")

    # the last report after routing decides, a placement estimate is shown only
    routed = [report for report in log["reports"] if report["stage"] == "routing"]
    report = (routed or log["reports"] or [None])[-1]
    if not routed:
        problems.append("no timing report after routing")
    if report is None or not report["fmax"]:
        problems.append("no clock frequency lines in the log")
        report = report or new_report("none")
    clocks, crossings, outputs = judge(report, problems)

    if log["hold"] or log["hold_lines"]:
        problems.append(f"hold: nextpnr reports {max(log['hold'], len(log['hold_lines']))} violations")
    hold = judge_hold(run, log, report, problems)
    result.update(stage=report["stage"], clocks=clocks, crossings=crossings, outputs=outputs,
                  util=log["util"], globals=sorted(log["globals"]), hold=log["hold"],
                  hold_lines=log["hold_lines"][:10], hold_slack=hold)
    return result


def judge_hold(run, log, report, problems):
    """Worst hold slack of every clock from report.json and the SDF, checked against the log."""
    try:
        timings = json.loads((run / "report.json").read_text())["detailed_net_timings"]
    except (OSError, ValueError, KeyError):
        problems.append("hold: no detailed net timings in report.json")
        return {}
    if not (run / "routed.sdf").exists():
        problems.append("hold: no routed.sdf")
        return {}
    figures = hold_figures(timings, parse_sdf(run / "routed.sdf"), problems)

    for net in report["fmax"]:
        clock = clock_name(net)
        if not any(name.split(" ")[0] == clock for name in figures):
            problems.append(f"hold: no hold figure for clock {clock}")
    for clock, figure in sorted(figures.items()):
        if figure["slack"] <= 0:
            problems.append(f"hold: {clock} worst slack {figure['slack']:.2f} ns at {figure['endpoint']} "
                            f"from {figure['launch']}, {figure['violations']} paths at or below zero")

    # nextpnr lists its worst violations first, and on a single clock its sum is the same as ours
    seen = set()
    for path in log["hold_paths"]:
        if path["clock"] is None:
            continue
        clock = event_name(path["clock"])
        if clock in seen:
            continue
        seen.add(clock)
        figure = figures.get(clock)
        if path["slack"] is None or figure is None or abs(figure["slack"] - path["slack"]) > 0.011:
            ours = f"{figure['slack']:.2f} ns" if figure else "none"
            problems.append(f"hold: nextpnr gives {clock} a slack of {path['slack']} ns, the report {ours}")
    return figures


def show(result):
    print(f"== {result['run']}")
    if "clocks" not in result:
        for problem in result["problems"]:
            print(f"  problem: {problem}")
        return
    label = {"routing": "after routing", "placement": "estimate after placement"}.get(
        result["stage"], "no timing report")
    print(f"  clocks, {label}")
    for name, achieved, verdict, target in result["clocks"]:
        print(f"    {name:16s} {achieved:8.2f} MHz  {verdict} at {target:.2f}")
    print(f"  crossings, {label}")
    print(f"    {'from':16s} {'to':16s} {'delay':>6s} {'bound':>6s}")
    for source, destination, delay, bound, names, endpoints in result["crossings"]:
        bound_text = f"{bound:6.2f}" if bound is not None else "  none"
        print(f"    {source:16s} {destination:16s} {delay:6.2f} {bound_text}  {', '.join(names)}")
    for source, delay, endpoints in result["outputs"]:
        print(f"    {source:16s} {'output':16s} {delay:6.2f}    not bounded here")
    print(f"  hold, worst slack per capturing clock (nextpnr reports {result['hold']} violations)")
    print(f"    {'clock':24s} {'slack':>6s} {'paths':>6s}  worst endpoint")
    for clock, figure in sorted(result["hold_slack"].items()):
        print(f"    {clock:24s} {figure['slack']:6.2f} {figure['paths']:6d}  {figure['endpoint']}")
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_IO", "EHXPLLL", "DCCA"):
        if name in result["util"]:
            used, total = result["util"][name]
            print(f"  {name:14s} {used:6d} / {total}")
    print(f"  global clock nets: {len(result['globals'])}")
    for problem in result["problems"]:
        print(f"  problem: {problem}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--committed", required=True, help="committed seed")
    parser.add_argument("--json", help="write the parsed figures here")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    results = [parse(run) for run in args.runs]
    for result in results:
        show(result)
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
