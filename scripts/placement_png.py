#!/usr/bin/env python3
import json
import re
import struct
import sys
import zlib

# usage: placement_png.py ROUTED_JSON OUT_PNG
SCALE = 6
WIDTH, HEIGHT = 127, 96
BEL = re.compile(r"X(\d+)/Y(\d+)/")

# colour per unit, matched on the instance path of the cell name
UNITS = [
    (".u_mac.", (220, 60, 60)),
    (".u_parser.", (240, 150, 40)),
    (".u_framer.", (240, 200, 40)),
    ("u_request.", (150, 90, 200)),
    ("u_link.", (40, 120, 220)),
    (".u_slice.", (60, 180, 200)),
    (".u_engine.", (40, 170, 70)),
    (".u_packetizer.", (130, 200, 60)),
    ("u_regs.", (200, 100, 160)),
]
OTHER = (150, 150, 150)
RAM = (20, 20, 20)


def colour(name, cell_type):
    if cell_type == "DP16KD":
        return RAM
    for key, rgb in UNITS:
        if key in name or name.startswith(key):
            return rgb
    return OTHER


def main():
    design = json.load(open(sys.argv[1]))
    module = next(iter(design["modules"].values()))
    counts = {}
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        m = BEL.match(bel)
        if not m:
            continue
        x, y = int(m.group(1)), int(m.group(2))
        rgb = colour(name, cell["type"])
        counts.setdefault((x, y), {}).setdefault(rgb, 0)
        counts[(x, y)][rgb] += 1

    pixels = bytearray([255] * (WIDTH * SCALE * HEIGHT * SCALE * 3))
    for (x, y), by_colour in counts.items():
        rgb = max(by_colour.items(), key=lambda item: item[1])[0]
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                offset = ((y * SCALE + dy) * WIDTH * SCALE + x * SCALE + dx) * 3
                pixels[offset:offset + 3] = bytes(rgb)

    rows = b"".join(b"\x00" + bytes(pixels[r * WIDTH * SCALE * 3:(r + 1) * WIDTH * SCALE * 3])
                    for r in range(HEIGHT * SCALE))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))

    header = struct.pack(">IIBBBBB", WIDTH * SCALE, HEIGHT * SCALE, 8, 2, 0, 0, 0)
    with open(sys.argv[2], "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                  + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
