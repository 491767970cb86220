# halves of the die for the two engines, their slices, framers and ports
ctx.createRectangularRegion("left_half", 2, 2, 62, 92)
ctx.createRectangularRegion("right_half", 63, 2, 124, 92)

left = ["g_engine[0].", "g_slice[0].", "g_slice[1].", "g_slice[2].", "g_slice[3].",
        "g_port[0].u_parser", "g_port[1].u_parser", "g_port[2].u_parser", "g_port[3].u_parser"]
right = ["g_engine[1].", "g_slice[4].", "g_slice[5].", "g_slice[6].", "g_slice[7].",
         "g_port[4].u_parser", "g_port[5].u_parser", "g_port[6].u_parser", "g_port[7].u_parser"]

counts = {"left_half": 0, "right_half": 0}
for name, cell in ctx.cells:
    if cell.type in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "EHXPLLL", "CLKDIVF", "ECLKSYNCB",
                     "TRELLIS_ECLKBUF", "DELAYF", "DELAYG"):
        continue
    for region, prefixes in (("left_half", left), ("right_half", right)):
        if any(name.startswith(prefix) for prefix in prefixes):
            ctx.constrainCellToRegion(name, region)
            counts[region] += 1
            break
print("floorplan:", counts)
