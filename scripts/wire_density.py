#!/usr/bin/env python3
# =============================================================================
#  wire_density.py   Half-perimeter wire and its density per unit
# =============================================================================
"""Usage: wire_density.py NETLIST.json PLACEMENT.txt [--top N] [--map]

Reads the yosys netlist that nextpnr placed and the placement that
flow/place_dump.py wrote (read as scripts/floorplan_report.py reads it),
and gives the half-perimeter wire length (HPWL) of every net of two or more
placed cells, summed by the unit of its driver
(the first three levels of the instance name, port indices folded). The
wire density estimate spreads each net's HPWL evenly over its bounding box
(RUDY); its peak tiles are printed with the units that load them most, and
--map prints the estimate averaged over 8 x 8 tile blocks, top row first.
Nets of more than 2,000 cells (clocks, resets) are left out. Fails when the
placement names fewer than half of the netlist's cells."""
import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_report import read_placement  # noqa: E402

FANOUT_LIMIT = 2000


def group(name):
    parts = re.sub(r"\[\d+\]", "[*]", name).split(".")
    return ".".join(parts[:3]) if len(parts) > 2 else parts[0][:40]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("placement")
    parser.add_argument("--top", type=int, default=12)
    parser.add_argument("--map", action="store_true")
    args = parser.parse_args()

    try:
        modules = json.load(open(args.netlist))["modules"]
        top = next(module for module in modules.values() if module.get("attributes", {}).get("top"))
    except (OSError, ValueError, KeyError, StopIteration) as error:
        sys.exit(f"wire_density: no top module in {args.netlist}: {error}")

    where = {name: (x, y) for name, x, y, _ in read_placement(args.placement)}

    cells = top["cells"]
    placed = sum(1 for name in cells if name in where)
    if placed * 2 < len(cells):
        sys.exit(f"wire_density: only {placed} of {len(cells)} cells of the netlist are in the placement")

    pins = collections.defaultdict(list)
    driver = {}
    for name, cell in cells.items():
        if name not in where:
            continue
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, int):
                    pins[bit].append(where[name])
                    if directions.get(port) == "output":
                        driver[bit] = name

    width = max(x for x, _ in where.values()) + 1
    height = max(y for _, y in where.values()) + 1
    density = [[0.0] * height for _ in range(width)]
    by_unit = collections.Counter()
    unit_density = collections.defaultdict(dict)
    for bit, points in pins.items():
        if len(points) < 2 or len(points) > FANOUT_LIMIT:
            continue
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
        length = (x1 - x0) + (y1 - y0)
        if length == 0:
            continue
        unit = group(driver.get(bit, "undriven"))
        by_unit[unit] += length
        share = length / ((x1 - x0 + 1) * (y1 - y0 + 1))
        for x in range(x0, x1 + 1):
            for y in range(y0, y1 + 1):
                density[x][y] += share
                unit_density[(x, y)][unit] = unit_density[(x, y)].get(unit, 0.0) + share

    total = sum(by_unit.values())
    print(f"wire_density: {placed} of {len(cells)} cells placed, HPWL {total:.0f} tiles")
    for unit, length in by_unit.most_common(args.top):
        print(f"  {length:9.0f} {100 * length / total:5.1f} %  {unit}")

    tiles = sorted(((density[x][y], x, y) for x in range(width) for y in range(height)), reverse=True)
    loaded = [value for value, _, _ in tiles if value > 0]
    print(f"density: peak {tiles[0][0]:.1f}, mean of loaded tiles {sum(loaded) / len(loaded):.1f}")
    for value, x, y in tiles[:5]:
        units = sorted(unit_density[(x, y)].items(), key=lambda item: -item[1])[:3]
        print(f"  X{x}/Y{y} {value:6.1f}  " + ", ".join(f"{unit} {share:.1f}" for unit, share in units))

    if args.map:
        for block_y in range(0, height, 8):
            row = []
            for block_x in range(0, width, 8):
                values = [density[x][y] for x in range(block_x, min(block_x + 8, width))
                          for y in range(block_y, min(block_y + 8, height))]
                row.append(f"{sum(values) / len(values):4.0f}")
            print(" ".join(row))


if __name__ == "__main__":
    main()
