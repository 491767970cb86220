# routed delays of the RGMII receive pins, run by nextpnr-ecp5 on a routed design
# nextpnr times a global net as zero delay, and the global router binds the spine and tap wires
# without pips, so the walk back from a clock sink stops there and the sink is recorded as
# incomplete with the delay of the pips up to that point.
import json
import os


def receive_cell(name):
    return name.startswith("rgmii_rx")


def walk(net, source, sink):
    total = 0.0
    pips = 0
    pclk = False
    cursor = sink
    wires = net.wires
    while True:
        pclk = pclk or "/G_JPCLKT" in str(cursor)
        if cursor == source:
            return total, pips, pclk, True
        if cursor not in wires:
            return total, pips, pclk, False
        pip = wires[cursor].pip
        if not pip:
            return total, pips, pclk, False
        total += ctx.getDelayNS(ctx.getPipDelay(pip).maxDelay())
        pips += 1
        cursor = ctx.getPipSrcWire(pip)


# receive pads and i/o logic, and the clock buffers that the pads drive
# nextpnr's map and net iterators work in a for statement but not in a comprehension
cells = set()
for name, cell in ctx.cells:
    if receive_cell(name):
        cells.add(name)
buffers = {}
for name, net in ctx.nets:
    if net.driver.cell is not None and net.driver.cell.name in cells:
        for user in net.users:
            if user.cell.type == "DCCA":
                buffers[user.cell.name] = net.driver.cell.name
cells.update(buffers)

nets = []
for name, net in ctx.nets:
    driver = net.driver
    if driver.cell is None or driver.cell.name not in cells:
        continue
    sinks = []
    for user in net.users:
        if user.cell.name in cells:
            sinks.append(user)
    if not sinks:
        continue
    source = ctx.getBelPinWire(driver.cell.bel, driver.port)
    record = {"net": name, "driver": driver.cell.name, "driver_type": driver.cell.type,
              "driver_port": driver.port, "sinks": []}
    for user in sinks:
        delay, pips, pclk, complete = walk(net, source, ctx.getBelPinWire(user.cell.bel, user.port))
        record["sinks"].append({"cell": user.cell.name, "bel": str(user.cell.bel), "type": user.cell.type,
                                "port": user.port,
                                "delay": round(delay, 4), "pips": pips, "pclk": pclk,
                                "complete": complete})
    nets.append(record)

# i/o logic modes, to show where the DDR capture sits
modes = {}
for name, cell in ctx.cells:
    if cell.type in ("IOLOGIC", "SIOLOGIC") and receive_cell(name):
        modes[name] = {}
        for key, value in cell.params:
            if key == "MODE" or key.startswith("DELAY."):
                modes[name][key] = str(value)

with open(os.environ.get("RGMII_ROUTES", "rgmii_routes.json"), "w") as out:
    json.dump({"nets": nets, "iologic": modes}, out, indent=1, sort_keys=True)
