#!/usr/bin/env python3
# =============================================================================
#  placement_png.py   Draw a placed design by unit as a PNG
# =============================================================================
"""Usage: placement_png.py PLACED_JSON|PLACEMENT_TXT|PLACED_SVG OUT_PNG

Reads the JSON that nextpnr writes with --write, takes the tile of every
placed cell from its NEXTPNR_BEL attribute and paints one dot per cell,
coloured by the top-level unit its name begins with. The cell and bel list
of flow/place_dump.py is read the same way. Given the SVG of
--placed-svg instead, which names no cells, it paints every placed cell in
one colour. Fails when no cell carries a placement."""
import json
import re
import struct
import sys
import zlib

SCALE = 6
UNITS = [
    ("u_rx.", (31, 119, 180), "receive path"),
    ("u_lookup.", (44, 160, 44), "lookup"),
    ("u_buffer.", (214, 39, 40), "shared buffer"),
    ("u_egress.", (255, 127, 14), "egress path"),
    ("u_bridge.", (148, 103, 189), "bridge"),
    ("u_regs.", (140, 86, 75), "registers and statistics"),
    ("u_tel_stage.", (23, 190, 207), "capture and staging"),
    ("u_digest.", (188, 189, 34), "digest unit"),
    ("u_report.", (227, 119, 194), "report builder"),
]
OTHER = (127, 127, 127)
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def png(width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
            chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def from_svg(path):
    # nextpnr fills a placed cell's rectangle and leaves free sites empty
    rect = re.compile(r'<rect x="([\d.]+)" y="([\d.]+)" width="[\d.]+" height="[\d.]+" stroke="#FF3030" fill="#FF8080"/>')
    with open(path) as handle:
        text = handle.read()
    cells = [(float(x), float(y)) for x, y in rect.findall(text)]
    if not cells:
        sys.exit("placement_png: no placed cells in the SVG")
    pitch = 50.0
    return [("", int(x // pitch), int(y // pitch)) for x, y in cells]


def from_dump(path):
    placed = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            match = BEL.match(fields[1]) if len(fields) == 2 else None
            if not match:
                sys.exit(f"placement_png: unreadable line in the dump: {line.rstrip()}")
            placed.append((fields[0], int(match.group(1)), int(match.group(2))))
    if not placed:
        sys.exit("placement_png: no placed cells in the dump")
    return placed


def main(path, out):
    if path.endswith(".svg"):
        return draw(from_svg(path), out)
    if path.endswith(".txt"):
        return draw(from_dump(path), out)
    with open(path) as handle:
        design = json.load(handle)
    top = next(iter(design["modules"].values()))
    placed = []
    for name, cell in top["cells"].items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            placed.append((name, int(match.group(1)), int(match.group(2))))
    if not placed:
        sys.exit("placement_png: no placed cells in the JSON")
    return draw(placed, out)


def draw(placed, out):
    width = (max(x for _, x, _ in placed) + 2) * SCALE
    height = (max(y for _, _, y in placed) + 2) * SCALE
    pixels = [[255] * (3 * width) for _ in range(height)]
    counts = {}
    for name, x, y in placed:
        colour = OTHER
        for prefix, rgb, _ in UNITS:
            if name.startswith(prefix):
                colour = rgb
                break
        counts[colour] = counts.get(colour, 0) + 1
        for dy in range(1, SCALE - 1):
            row = pixels[y * SCALE + dy]
            for dx in range(1, SCALE - 1):
                base = 3 * (x * SCALE + dx)
                row[base:base + 3] = colour
    with open(out, "wb") as handle:
        handle.write(png(width, height, pixels))
    for prefix, rgb, label in UNITS + [("", OTHER, "other")]:
        print(f"placement_png: {label:26s} rgb{rgb} {counts.get(rgb, 0)} cells")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1], sys.argv[2]))
