#!/usr/bin/env python3
# =============================================================================
#  reset_copies.py   Give the release flop of each wide reset its copies
# =============================================================================
"""Usage: reset_copies.py IN.json OUT.json [--report FILE]

por_core, rst_core and rst_pkt are released by the last flop of a
three-flop synchronizer (atw_reset_sync) onto a DCCA and the global network,
which has no delay figure in nextpnr or the Trellis database. Place and route
moves each release onto fabric routing, which nextpnr times, in two steps:

1. This step, before nextpnr: the release flop gets COPIES[reset] copies in
   the netlist. A copy has the clock, data and asynchronous set of the flop it
   copies and drives a net of its own, <reset>$region<k>, which has no load
   yet. The loads stay on the global net, so the placer sees the same control
   sets as without the copies. (Moving the loads before placement gave each
   group of loads a set-reset net of its own, and the analytic placer did not
   leave its first iteration in 30 minutes: the flip-flops of a logic tile
   share one set-reset net.)
2. flow/reset_split.py, after placement: the tiles of each reset's loads are
   split into as many regions as there are copies, each copy is placed at its
   region, and every load of the region moves onto it, a whole tile at once.

A copy holds the same value as the flop it copies in every cycle: its data is
the second flop of the chain, which has had a full cycle to settle, so no copy
takes a different metastable sample, and the asynchronous set is released
while that data is still 1. The copies are named after the flop with a
$region<k> suffix and marked with the attribute atw_reset_copy.

The step fails on a reset that is not carried by one DCCA from one TRELLIS_FF
with no other load, so a netlist it writes always has every copy."""
import argparse
import json
import sys

# about 800 loads a copy (rst_core 30,620, por_core 4,403 and rst_pkt 4,657
# LSR pins in the netlist of df2fa91); por_core's loads are spread over the
# register file and every port of both device edges, so it has more
COPIES = {"por_core": 12, "rst_core": 40, "rst_pkt": 8}


def fail(text):
    print(f"reset_copies: {text}", file=sys.stderr)
    sys.exit(1)


def top_module(design):
    tops = [name for name, module in design["modules"].items()
            if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if len(tops) != 1:
        fail(f"{len(tops)} top modules in the netlist")
    return design["modules"][tops[0]]


def net_bit(module, name):
    entry = module["netnames"].get(name)
    if entry is None:
        fail(f"no net {name} in the top module")
    if len(entry["bits"]) != 1 or not isinstance(entry["bits"][0], int):
        fail(f"net {name} is not one driven bit")
    return entry["bits"][0]


def on_bit(cells, bit, direction):
    return [(name, port) for name, cell in cells.items()
            for port, bits in cell["connections"].items()
            if cell.get("port_directions", {}).get(port) == direction and bit in bits]


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--report")
    parser.add_argument("--copies", nargs="*", default=[], metavar="RESET=N",
                        help="another number of copies for a reset (flow tests)")
    args = parser.parse_args(argv)
    copies = dict(COPIES)
    for item in args.copies:
        reset, _, number = item.partition("=")
        if reset not in copies or not number.isdigit() or int(number) < 1:
            fail(f"bad --copies entry {item}")
        copies[reset] = int(number)
    try:
        with open(args.source) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.source}: {error}")
    module = top_module(design)
    cells = module["cells"]
    next_bit = 1 + max(bit for entry in module["netnames"].values() for bit in entry["bits"] if isinstance(bit, int))
    lines = []

    for reset, count in copies.items():
        bit = net_bit(module, reset)
        drivers = on_bit(cells, bit, "output")
        if len(drivers) != 1 or cells[drivers[0][0]]["type"] != "DCCA" or drivers[0][1] != "CLKO":
            fail(f"{reset} is driven by {drivers}, not by the CLKO of one DCCA")
        dcca = cells[drivers[0][0]]
        source = dcca["connections"]["CLKI"][0]
        flops = on_bit(cells, source, "output")
        if len(flops) != 1 or cells[flops[0][0]]["type"] != "TRELLIS_FF" or flops[0][1] != "Q":
            fail(f"the DCCA of {reset} is fed by {flops}, not by the Q of one TRELLIS_FF")
        flop_name = flops[0][0]
        others = [load for load in on_bit(cells, source, "input") if load[0] != drivers[0][0]]
        if others:
            fail(f"the release flop of {reset} also drives {others[:4]}")
        if any(name.startswith(f"{flop_name}$region") for name in cells):
            fail(f"{reset} has copies already")
        flop = cells[flop_name]
        for number in range(count):
            target, next_bit = next_bit, next_bit + 1
            copy = json.loads(json.dumps(flop))
            copy["connections"]["Q"] = [target]
            copy.setdefault("attributes", {})["atw_reset_copy"] = f"{reset} {number}"
            copy["attributes"]["keep"] = "00000000000000000000000000000001"
            cells[f"{flop_name}$region{number}"] = copy
            module["netnames"][f"{reset}$region{number}"] = {"hide_name": 0, "bits": [target], "attributes": {}}
        lines.append(f"{reset}\t{flop_name}\t{count}")
        print(f"reset_copies: {reset}: {count} copies of {flop_name}")

    with open(args.target, "w") as handle:
        json.dump(design, handle)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("reset\tflop\tcopies\n" + "\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
