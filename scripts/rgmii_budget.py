#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from pnr_report import parse_sdf  # noqa: E402

PORTS = 8
DEVICE = ["--85k", "--package", "CABGA554", "--speed", "8"]

# assumed figures in ns, as in the receive table of the MAC document (I/O timing)
PHY_WINDOW = 1.20
BOARD_SKEW = 0.10
IDDR_REQUIREMENT = 0.52

# input delay taps, the IDDRX1F figure holds for the SCLK_CENTERED setting of nextpnr-ecp5
TAP_NS = 0.025
CENTERED_TAPS = 39


def pins(port):
    return [f"rgmii_rxd[{4 * port + bit}]" for bit in range(4)] + [f"rgmii_rx_ctl[{port}]"]


def extract(run, lpf, work):
    """Routes of the receive pins and an SDF from the routed design, through nextpnr."""
    routed = run / "routed.json"
    if not routed.exists():
        return f"no {routed}"
    work.mkdir(parents=True, exist_ok=True)
    for name in ("rgmii_routes.json", "routed.sdf"):
        (work / name).unlink(missing_ok=True)
    command = ["nextpnr-ecp5", *DEVICE, "--json", str(routed), "--lpf", str(lpf),
               "--no-pack", "--no-place", "--no-route", "--sdf", str(work / "routed.sdf"),
               "--run", str(Path(__file__).with_name("rgmii_routes.py").resolve()),
               "--log", str(work / "nextpnr.log")]
    environment = dict(os.environ, RGMII_ROUTES=str(work / "rgmii_routes.json"))
    status = subprocess.run(command, env=environment, stdout=subprocess.DEVNULL,
                            stderr=subprocess.STDOUT).returncode
    if status != 0:
        return f"nextpnr exit {status} on {routed}, see {work / 'nextpnr.log'}"
    return None


def find_sink(routes, driver, driver_port, port, cell=None):
    for net in routes["nets"]:
        if net["driver"] == driver and net["driver_port"] == driver_port:
            for sink in net["sinks"]:
                if sink["port"] == port and cell in (None, sink["cell"]):
                    return sink
    return None


def delay_taps(parameters):
    """DEL_VALUE of the DELAYG packed into an i/o logic cell, None when it cannot be read."""
    value = parameters.get("DELAY.DEL_VALUE")
    if value is None or not value or set(value) - {"0", "1"}:
        return None
    return int(value, 2)


def port_budget(port, routes, sdf, problems, notes):
    label = f"port {port}"

    # clock, pad to its global buffer and on to each capture cell
    pad_route = find_sink(routes, f"rgmii_rxc[{port}]$tr_io", "O", "CLKI")
    if pad_route is None:
        problems.append(f"{label}: no route from the rgmii_rxc[{port}] pad to a global buffer")
        return None
    if not pad_route["complete"]:
        problems.append(f"{label}: the rgmii_rxc[{port}] route to its global buffer does not reach the pad")
        return None
    buffer = pad_route["cell"]

    buffer_arcs = sdf["arcs"].get((buffer, "CLKO"), [])
    if not buffer_arcs:
        problems.append(f"{label}: no CLKI to CLKO delay of {buffer} in the SDF")
        return None

    tree, data, taps = [], [], []
    for pin in pins(port):
        pad_sink = find_sink(routes, f"{pin}$tr_io", "O", "PADDI")
        if pad_sink is None:
            problems.append(f"{label}: no route from the {pin} pad to its i/o logic")
            continue
        cell = pad_sink["cell"]
        parameters = routes["iologic"].get(cell, {})
        mode = parameters.get("MODE")
        if mode != "IDDRX1_ODDRX1":
            problems.append(f"{label}: {cell} does not hold an IDDRX1F (mode {mode})")
        pin_taps = delay_taps(parameters)
        if pin_taps is None:
            problems.append(f"{label}: no input delay of {pin} in {cell} "
                            f"(DEL_VALUE {parameters.get('DELAY.DEL_VALUE')})")
            continue
        feed_sink = find_sink(routes, cell, "INDD", "DI", cell)
        clock_sink = find_sink(routes, buffer, "CLKO", "CLK", cell)
        if feed_sink is None:
            problems.append(f"{label}: no route from the delay of {pin} to its IDDRX1F")
        elif clock_sink is None:
            problems.append(f"{label}: no route from {buffer} to the clock of {cell}")
        elif not (pad_sink["complete"] and feed_sink["complete"]):
            problems.append(f"{label}: the route of {pin} to its IDDRX1F does not reach the pad")
        else:
            data.append(pad_sink["delay"] + feed_sink["delay"])
            tree.append(clock_sink["delay"])
            taps.append(pin_taps)
    if len(data) != 5:
        return None

    # taps above the SCLK_CENTERED setting delay the data beyond the data sheet figure
    extra = [(count - CENTERED_TAPS) * TAP_NS for count in taps]
    arrival = [route + delay for route, delay in zip(data, extra)]

    # a clock on general routing is outside the data sheet figure and varies with placement, so
    # it passes only with a longer data delay and on its margins
    if not pad_route.get("pclk", False):
        general = (f"{label}: rgmii_rxc[{port}] reaches its DCCA at {pad_route.get('bel')} through "
                   f"general routing ({pad_route['pips']} pips), not through its PCLKT input")
        if min(extra) <= 0:
            problems.append(general + ", and no data delay makes up for it")
        else:
            notes.append(general + f", made up for by {span(min(taps), max(taps), '{}')} taps of input delay")

    # a later clock takes from hold and a later data pin from setup, and neither is credited
    buffer_low = min(arc[1] for arc in buffer_arcs)
    buffer_high = max(arc[2] for arc in buffer_arcs)
    clock_early = pad_route["delay"] + buffer_low + min(tree)
    clock_late = pad_route["delay"] + buffer_high + max(tree)
    window = PHY_WINDOW - BOARD_SKEW
    setup = window - IDDR_REQUIREMENT - max(0.0, max(arrival) - clock_early)
    hold = window - IDDR_REQUIREMENT - max(0.0, clock_late - min(arrival))
    return {"port": port, "buffer": buffer, "pad_to_buffer": pad_route["delay"], "pad_pips": pad_route["pips"],
            "pclk": pad_route.get("pclk", False),
            "buffer_delay": buffer_high, "tree": max(tree), "clock": clock_late,
            "data_min": min(data), "data_max": max(data), "taps_min": min(taps), "taps_max": max(taps),
            "extra_min": min(extra), "extra_max": max(extra), "setup": setup, "hold": hold}


def span(low, high, form):
    return form.format(low) if form.format(low) == form.format(high) else f"{form.format(low)} to {form.format(high)}"


def rst_table(rows):
    heads = ["Port", "RXC pad to buffer", "Buffer", "Buffer to IDDRX1F (traced pips)", "Clock",
             "Data pad to IDDRX1F", "Input delay taps (over SCLK_CENTERED)", "Setup margin", "Hold margin"]
    lines = [".. list-table:: Receive clock and data routes, ns", "   :header-rows: 1", ""]
    body = [heads] + [[str(row["port"]), f"{row['pad_to_buffer']:.2f} ({row['pad_pips']} pips"
                       + ("" if row["pclk"] else ", general routing") + ")",
                       f"{row['buffer_delay']:.2f}", f"{row['tree']:.2f}", f"{row['clock']:.2f}",
                       f"{row['data_min']:.2f} to {row['data_max']:.2f}",
                       span(row["taps_min"], row["taps_max"], "{}") + " ("
                       + span(row["extra_min"], row["extra_max"], "{:+.2f}") + ")",
                       f"{row['setup']:.2f}", f"{row['hold']:.2f}"] for row in rows]
    for cells in body:
        lines += [("   * - " if index == 0 else "     - ") + cell for index, cell in enumerate(cells)]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", nargs="?", help="seed folder of make pnr, left out to reuse --work")
    parser.add_argument("--lpf", help="constraints the run was routed with")
    parser.add_argument("--work", required=True, help="folder for the routes and the SDF")
    parser.add_argument("--rst", action="store_true", help="print the table as reStructuredText")
    args = parser.parse_args()
    work = Path(args.work)

    if args.run:
        if not args.lpf:
            parser.error("a run needs --lpf")
        error = extract(Path(args.run), Path(args.lpf), work)
        if error:
            print(f"problem: {error}")
            return 1
    try:
        routes = json.loads((work / "rgmii_routes.json").read_text())
        sdf = parse_sdf(work / "routed.sdf")
    except (OSError, ValueError) as error:
        print(f"problem: {error}")
        return 1

    problems, notes = [], []
    rows = [port_budget(port, routes, sdf, problems, notes) for port in range(PORTS)]
    rows = [row for row in rows if row is not None]
    for row in rows:
        if row["setup"] < 0 or row["hold"] < 0:
            problems.append(f"port {row['port']}: margin {row['setup']:.2f} ns setup, {row['hold']:.2f} ns hold")

    if args.rst:
        print(rst_table(rows))
    else:
        print(f"RGMII receive budget of {args.run or work}, ns")
        print(f"{'port':>4s} {'path':>7s} {'pad-buf':>8s} {'pips':>5s} {'buffer':>7s} {'tree':>6s} "
              f"{'clock':>6s} {'data':>11s} {'taps':>7s} {'delay':>6s} {'setup':>6s} {'hold':>6s}")
        for row in rows:
            path = "PCLKT" if row["pclk"] else "general"
            print(f"{row['port']:4d} {path:>7s} {row['pad_to_buffer']:8.2f} {row['pad_pips']:5d} "
                  f"{row['buffer_delay']:7.2f} "
                  f"{row['tree']:6.2f} {row['clock']:6.2f} {row['data_min']:5.2f}-{row['data_max']:<5.2f} "
                  f"{span(row['taps_min'], row['taps_max'], '{}'):>7s} {row['extra_min']:+6.2f} "
                  f"{row['setup']:6.2f} {row['hold']:6.2f}")
    for note in notes:
        print(f"note: {note}")
    for problem in problems:
        print(f"problem: {problem}")
    if problems or len(rows) != PORTS:
        print("RGMII receive budget incomplete or not met")
        return 1
    print("RGMII receive budget met on every port")
    return 0


if __name__ == "__main__":
    sys.exit(main())
