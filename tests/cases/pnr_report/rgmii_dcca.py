# moves the global buffer of rgmii_rxc[4] to the DCCA bel named in RGMII_DCCA, run by
# nextpnr-ecp5 before placement
import os

target = os.environ["RGMII_DCCA"]
buffer = ctx.cells["$gbuf$rgmii_rxc[4]$TRELLIS_IO_IN"]
bel = None
for candidate in ctx.getBels():
    if str(candidate) == target:
        bel = candidate
if bel is None or ctx.getBelType(bel) != "DCCA":
    raise RuntimeError("no DCCA bel " + target)

# a buffer already on that bel swaps with ours, and ours may be there already
holder = ctx.getBoundBelCell(bel)
if holder is None or holder.name != buffer.name:
    previous = buffer.bel
    ctx.unbindBel(previous)
    if holder is not None:
        ctx.unbindBel(bel)
        ctx.bindBel(previous, holder, STRENGTH_LOCKED)
    ctx.bindBel(bel, buffer, STRENGTH_LOCKED)
print("rgmii_dcca: %s on %s" % (buffer.name, target))
