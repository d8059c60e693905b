#!/usr/bin/env python3
# =============================================================================
#  cells_by_line.py   Cell counts per source line of a netlist
# =============================================================================
"""Usage: cells_by_line.py NETLIST.json [--types T,...] [--top N]

Counts the cells of each type in the whole design by the RTL source lines of
their src attribute, a module's cells once for each of its instances. Lines
of the flow's own techmap files are left out of the key, and a cell that
names no other line is counted under the techmap line. In this flow only
the carry cells keep their RTL line, so CCU2C is the default type."""
import argparse
import collections
import json
import re
import sys


def instances(modules, top):
    weight = collections.Counter()

    def walk(name, count):
        weight[name] += count
        for cell in modules[name].get("cells", {}).values():
            if cell["type"] in modules:
                walk(cell["type"], count)

    walk(top, 1)
    return weight


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--types", default="CCU2C")
    parser.add_argument("--top", type=int, default=40)
    args = parser.parse_args()
    types = args.types.split(",")

    with open(args.netlist) as handle:
        modules = json.load(handle).get("modules")
    if not modules:
        sys.exit("cells_by_line: the netlist has no modules")
    tops = [name for name, module in modules.items()
            if int(str(module.get("attributes", {}).get("top", "0")), 2)]
    if len(tops) != 1:
        sys.exit(f"cells_by_line: expected one top module, found {tops}")
    weight = instances(modules, tops[0])

    counts = collections.Counter()
    totals = collections.Counter()
    for name, module in modules.items():
        for cell in module.get("cells", {}).values():
            if cell["type"] not in types:
                continue
            places = [re.sub(r"\.\d+.*$", "", place)
                      for place in cell.get("attributes", {}).get("src", "").split("|") if place]
            rtl = [place for place in places if not place.startswith("flow/")]
            totals[cell["type"]] += weight[name]
            for place in sorted(set(rtl or places or ["(no src)"])):
                counts[(cell["type"], place)] += weight[name]

    for kind in types:
        rows = sorted(((n, place) for (t, place), n in counts.items() if t == kind), reverse=True)
        print(f"{kind}  {totals[kind]} cells on {len(rows)} lines")
        for n, place in rows[:args.top]:
            print(f"  {n:7d}  {place}")


if __name__ == "__main__":
    main()
