# routed delays of the RGMII receive pins, run inside nextpnr-ecp5 after routing
# Every net that touches a receive pad, its I/O logic or its clock buffer is walked back pip by
# pip from each such sink. nextpnr times a global net as zero delay, and on a global net the
# walk stops where the spine and tap wires begin, because the global router binds those
# without pips, so such a sink is recorded as incomplete with the delay up to that point.
import json
import os


def receive_cell(name):
    return name.startswith("rgmii_rx") or name.startswith("$gbuf$rgmii_rx")


def walk(net, source, sink):
    total = 0.0
    pips = 0
    cursor = sink
    wires = net.wires
    while True:
        if cursor == source:
            return total, pips, True
        if cursor not in wires:
            return total, pips, False
        pip = wires[cursor].pip
        if not pip:
            return total, pips, False
        total += ctx.getDelayNS(ctx.getPipDelay(pip).maxDelay())
        pips += 1
        cursor = ctx.getPipSrcWire(pip)


nets = []
for name, net in ctx.nets:
    driver = net.driver
    if driver.cell is None:
        continue
    sinks = []
    for user in net.users:
        if receive_cell(user.cell.name):
            sinks.append(user)
    if not sinks:
        continue
    source = ctx.getBelPinWire(driver.cell.bel, driver.port)
    record = {"net": name, "driver": driver.cell.name, "driver_port": driver.port,
              "global": name.startswith("$glbnet$"), "sinks": []}
    for user in sinks:
        delay, pips, complete = walk(net, source, ctx.getBelPinWire(user.cell.bel, user.port))
        record["sinks"].append({"cell": user.cell.name, "port": user.port, "delay": round(delay, 4),
                                "pips": pips, "complete": complete})
    nets.append(record)

# i/o logic modes, to show where the DDR capture sits
modes = {}
for name, cell in ctx.cells:
    if cell.type in ("IOLOGIC", "SIOLOGIC") and receive_cell(name):
        modes[name] = {key: str(value) for key, value in cell.params if key == "MODE" or key.startswith("DELAY.")}

with open(os.environ.get("RGMII_ROUTES", "rgmii_routes.json"), "w") as out:
    json.dump({"nets": nets, "iologic": modes}, out, indent=1, sort_keys=True)
