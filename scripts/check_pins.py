#!/usr/bin/env python3
"""Checks constraints/rrs.lpf against the Trellis I/O database and the top-level ports."""

import argparse
import glob
import json
import os
import re
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5"
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"

# bank supply voltages of the board
BANK_VCCIO = {0: 2.5, 1: 2.5, 2: 2.5, 3: 2.5, 4: 3.3, 6: 2.5, 7: 2.5, 8: 3.3}

SINGLE_ENDED_VCCIO = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVCMOS18": 1.8, "LVCMOS15": 1.5, "LVCMOS12": 1.2}
DIFFERENTIAL = {"LVDS"}

CLOCK_FREQUENCY = {"osc_clk": 25.0, "link_rx_clk": 300.0}
CLOCK_FREQUENCY.update({f"rgmii_rxc[{n}]": 125.0 for n in range(8)})
NET_FREQUENCY = {"clk_tx": 125.0, "clk_tx_shift": 125.0, "clk_core": 87.5, "eclk_link_tx": 300.0,
                 "clk_link_tx": 150.0, "clk_link_rx": 150.0}
PCLK_PORTS = [f"rgmii_rxc[{n}]" for n in range(8)] + ["link_rx_clk"]
OSC_PORT = "osc_clk"
OSC_FUNCTION = "LRC_GPLL0T_IN"

errors = []


def error(message):
    errors.append(message)


def load_pins(database):
    with open(os.path.join(database, DEVICE, "iodb.json")) as handle:
        iodb = json.load(handle)
    metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins = {}
    for name, location in iodb["packages"][PACKAGE].items():
        key = (location["row"], location["col"], location["pio"])
        if key not in metadata:
            raise SystemExit(f"error: pin {name} has no metadata in the database")
        meta = metadata[key]
        pins[name] = {"row": key[0], "col": key[1], "pio": key[2], "bank": meta["bank"],
                      "function": meta.get("function", "")}
    return pins


def lvds_capability(database):
    """(side, pio) pairs that allow INPUT_LVDS and OUTPUT_LVDS, from the tile data."""
    capable = {"INPUT_LVDS": set(), "OUTPUT_LVDS": set()}
    files = glob.glob(os.path.join(database, "tiledata", "PIC[LRTB]*", "bits.db"))
    if not files:
        raise SystemExit("error: no PIC tile data in the database")
    for path in files:
        side = os.path.basename(os.path.dirname(path))[3]
        current = None
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                match = re.match(r"\.config_enum PIO([A-D])\.BASE_TYPE", line)
                if match:
                    current = match.group(1)
                    continue
                if line.startswith("."):
                    current = None
                    continue
                if current and line:
                    option = line.split()[0]
                    if option in capable:
                        capable[option].add((side, current))
    return capable


def side_of(pin, pins):
    last_row = max(p["row"] for p in pins.values())
    last_col = max(p["col"] for p in pins.values())
    if pin["col"] == 0:
        return "L"
    if pin["col"] == last_col:
        return "R"
    if pin["row"] == 0:
        return "T"
    if pin["row"] == last_row:
        return "B"
    return "?"


def complement(name, pins):
    """The other pin of an A/B or C/D pair, if the package bonds it."""
    pin = pins[name]
    other = {"A": "B", "C": "D"}.get(pin["pio"])
    if other is None:
        return None
    for candidate, data in pins.items():
        if (data["row"], data["col"], data["pio"]) == (pin["row"], pin["col"], other):
            return candidate
    return None


def read_ports(path):
    """Top-level port bits and directions from an ANSI port list."""
    if not os.path.exists(path):
        raise SystemExit(f"error: top-level file {path} not found")
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+\w+\s*(?:import\s[^;]*;\s*)*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S)
    if not match:
        raise SystemExit(f"error: no module port list in {path}")
    ports = {}
    direction = None
    width = None
    for item in match.group(1).split(","):
        item = " ".join(item.split())
        if not item:
            continue
        declaration = re.match(r"(input|output|inout)\b\s*(?:logic|wire|reg|tri)?\s*(?:signed\s*)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)$", item)
        continuation = re.match(r"(\w+)$", item)
        if declaration:
            direction = declaration.group(1)
            width = (int(declaration.group(3)), int(declaration.group(4))) if declaration.group(2) else None
            name = declaration.group(5)
        elif continuation and direction:
            name = continuation.group(1)
        else:
            raise SystemExit(f"error: cannot read port declaration '{item}' in {path}")
        if width:
            high, low = width
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def read_lpf(path):
    locate, iobuf, frequency_port, frequency_net = {}, {}, {}, {}
    if not os.path.exists(path):
        raise SystemExit(f"error: constraint file {path} not found")
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        where = f"{path}:{number}"
        match = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;', line)
        if match:
            if match.group(1) in locate:
                error(f"{where}: {match.group(1)} is located twice")
            locate[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)*)\s*;', line)
        if match:
            attributes = dict(pair.split("=") for pair in match.group(2).split())
            iobuf.setdefault(match.group(1), {}).update(attributes)
            continue
        match = re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ\s*;', line, re.I)
        if match:
            table = frequency_port if match.group(1).upper() == "PORT" else frequency_net
            table[match.group(2)] = float(match.group(3))
            continue
        error(f"{where}: line not understood: {line}")
    return locate, iobuf, frequency_port, frequency_net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", default="constraints/rrs.lpf")
    parser.add_argument("--top", default="rtl/top/rrs_top.sv")
    parser.add_argument("--database", default=DATABASE)
    args = parser.parse_args()

    pins = load_pins(args.database)
    capable = lvds_capability(args.database)
    ports = read_ports(args.top)
    locate, iobuf, frequency_port, frequency_net = read_lpf(args.lpf)

    # ports and constraints match
    for port in ports:
        if port not in locate:
            error(f"{port} has no site")
        if "IO_TYPE" not in iobuf.get(port, {}):
            error(f"{port} has no I/O standard")
    for name in set(locate) | set(iobuf) | set(frequency_port):
        if name not in ports:
            error(f"{name} is constrained but is not a top-level port")

    # sites
    used = {}
    for port, site in locate.items():
        if site not in pins:
            error(f"{port}: site {site} does not exist in {PACKAGE}")
            continue
        if site in used:
            error(f"{port}: site {site} is already used by {used[site]}")
        used[site] = port
    for port, site in locate.items():
        if site not in pins or iobuf.get(port, {}).get("IO_TYPE") not in DIFFERENTIAL:
            continue
        other = complement(site, pins)
        if other is None:
            error(f"{port}: site {site} is not the true pin of a pair")
        elif other in used:
            error(f"{port}: complement pin {other} of {site} is used by {used[other]}")

    # standards and banks
    bank_voltage = {}
    for port, site in locate.items():
        if site not in pins:
            continue
        pin = pins[site]
        standard = iobuf.get(port, {}).get("IO_TYPE")
        if standard is None:
            continue
        direction = ports.get(port, "input")
        if standard in SINGLE_ENDED_VCCIO:
            needed = SINGLE_ENDED_VCCIO[standard]
        elif standard in DIFFERENTIAL:
            needed = 2.5 if direction != "input" else None
            side = side_of(pin, pins)
            kind = "INPUT_LVDS" if direction == "input" else "OUTPUT_LVDS"
            if (side, pin["pio"]) not in capable[kind]:
                error(f"{port}: {standard} {direction} is not possible at {site} "
                      f"(side {side}, site {pin['pio']}), the database allows it on "
                      + ", ".join(f"{s}{p}" for s, p in sorted(capable[kind])))
        else:
            error(f"{port}: I/O standard {standard} is not known to this check")
            continue
        if needed is None:
            continue
        bank = pin["bank"]
        if bank in bank_voltage and bank_voltage[bank][0] != needed:
            error(f"{port}: {standard} needs VCCIO {needed} V, bank {bank} is at "
                  f"{bank_voltage[bank][0]} V for {bank_voltage[bank][1]}")
        bank_voltage.setdefault(bank, (needed, port))
        if BANK_VCCIO.get(bank) != needed:
            error(f"{port}: {standard} needs VCCIO {needed} V, the board supplies bank {bank} "
                  f"with {BANK_VCCIO.get(bank)} V")

    # clock pins
    for port in PCLK_PORTS:
        site = locate.get(port)
        if site in pins and "PCLKT" not in pins[site]["function"]:
            error(f"{port}: site {site} is not a PCLKT pin ({pins[site]['function'] or 'no function'})")
    site = locate.get(OSC_PORT)
    if site in pins and OSC_FUNCTION not in pins[site]["function"]:
        error(f"{OSC_PORT}: site {site} is not the {OSC_FUNCTION} pin")
    for port, value in CLOCK_FREQUENCY.items():
        if port not in frequency_port:
            error(f"{port}: no FREQUENCY PORT constraint")
        elif abs(frequency_port[port] - value) > 1e-6:
            error(f"{port}: FREQUENCY {frequency_port[port]} MHz, expected {value} MHz")
    for net, value in NET_FREQUENCY.items():
        if net not in frequency_net:
            error(f"{net}: no FREQUENCY NET constraint")
        elif abs(frequency_net[net] - value) > 1e-6:
            error(f"{net}: FREQUENCY {frequency_net[net]} MHz, expected {value} MHz")

    if errors:
        for message in errors:
            print(f"error: {message}")
        print(f"FAIL: {len(errors)} errors in {args.lpf}")
        return 1
    banks = ", ".join(f"{bank}: {voltage} V" for bank, (voltage, _) in sorted(bank_voltage.items()))
    print(f"PASS: {len(locate)} ports on {len(used)} sites, {len(frequency_port)} port clocks, "
          f"{len(frequency_net)} net clocks, banks {banks}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
