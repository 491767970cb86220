# block RAM floorplan, run by nextpnr before placement
# The ports' RAMs sit in the top EBR row in port order under their pins, the reorder
# slices side by side in the two lower rows with engine 0's slices on the left, and the
# engines, the request engine, the register unit and the link's event FIFO in the middle
# row. The logic is left to the placer, which follows its RAMs and pins. Region
# constraints on the logic are not used, because HeAP cannot legalise a wide-multiplexer
# or carry cluster whose cells fall on both sides of a region edge.
import collections

sites = collections.defaultdict(list)
bel_at = {}
rx4_site = None
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind == "DP16KD":
        loc = ctx.getBelLocation(bel)
        sites[loc.y].append(loc.x)
        bel_at[(loc.x, loc.y)] = bel
    elif kind == "DCCA" and str(bel) == "X67/Y0/TDCC3":
        rx4_site = bel
for y in sites:
    sites[y].sort()
top_row, middle_row, lower_row, bottom_row = sorted(sites)
mid_x = 63

rams = collections.defaultdict(list)
for name, cell in ctx.cells:
    if cell.type == "DP16KD":
        rams[name.split("$")[0].rsplit(".", 1)[0]].append(name)


def unit_rams(prefix):
    return sorted(n for unit, names in rams.items() if unit.startswith(prefix) for n in names)


plan = {}


def put(names, slots):
    if len(slots) < len(names):
        raise RuntimeError("no room for %d block RAMs of %s" % (len(names), names[0]))
    for name, slot in zip(names, slots):
        plan[name] = slot


def half(y, right):
    return [x for x in sites[y] if (x > mid_x) == right]


# ports along the top row, six sites each
for port in range(8):
    put(unit_rams("g_port[%d]." % port), [(x, top_row) for x in sites[top_row][6 * port:6 * port + 6]])

# slices, five sites in each lower row, after the link receiver's RAMs at the left edge
for s in range(8):
    right = s >= 4
    first = 5 * (s % 4) + (0 if right else 4)
    slots = [(x, lower_row) for x in half(lower_row, right)[first:first + 5]]
    slots += [(x, bottom_row) for x in half(bottom_row, right)[first:first + 5]]
    put(unit_rams("g_slice[%d]." % s), slots)
put(unit_rams("u_link.piece."), [(x, y) for y in (lower_row, bottom_row) for x in half(y, False)[:2]])


# engines in their halves of the middle row, the request engine and registers between them
def near(names, x_centre):
    taken = set(plan.values())
    free = sorted((x for x in sites[middle_row] if (x, middle_row) not in taken),
                  key=lambda x: abs(x - x_centre))
    put(names, [(x, middle_row) for x in free[:len(names)]])


near(unit_rams("g_engine[0]."), 31)
near(unit_rams("g_engine[1]."), 95)
near(unit_rams("u_request."), 60)
near(unit_rams("u_regs."), 75)

# The event FIFO sits between link_piece and the request engine, which keeps its logic out
# of the lower left, where the deskew, the piece checks and the first slices crowd the
# routing. The event reaches it through the four registers of the event path.
near(unit_rams("u_link.event_fifo."), 42)
near(sorted(n for names in rams.values() for n in names if n not in plan), 63)

for name, (x, y) in plan.items():
    ctx.bindBel(bel_at[(x, y)], ctx.cells[name], STRENGTH_USER)
print("floorplan: %d block RAMs placed" % len(plan))

# Port 4's receive clock pin E13 has no dedicated wire to a clock buffer in the device
# database, so its buffer is fixed on TDCC3, where the routed delay is the one that the port's
# input delay is derived for (RGMII MAC, Receive routes). A buffer already there swaps sites.
rx4_buffer = None
for name, cell in ctx.cells:
    if name == "$gbuf$rgmii_rxc[4]$TRELLIS_IO_IN":
        rx4_buffer = cell
if rx4_buffer is not None:
    rx4_holder = ctx.getBoundBelCell(rx4_site)
    rx4_previous = rx4_buffer.bel
    if rx4_holder is None or rx4_holder.name != rx4_buffer.name:
        ctx.unbindBel(rx4_previous)
        if rx4_holder is not None:
            ctx.unbindBel(rx4_site)
            ctx.bindBel(rx4_previous, rx4_holder, STRENGTH_LOCKED)
        ctx.bindBel(rx4_site, rx4_buffer, STRENGTH_LOCKED)
    print("floorplan: %s on X67/Y0/TDCC3" % rx4_buffer.name)
