#!/usr/bin/env python3
# =============================================================================
#  reset_tree.py   Copy the last flop of each wide reset synchronizer
# =============================================================================
"""Usage: reset_tree.py IN.json OUT.json [--report FILE] [--limit N]

por_core, rst_core and rst_pkt are released by the last flop of a three-flop
synchronizer (atw_reset_sync) and reach their loads over fabric routing, so
nextpnr times every release into an LSR pin (Clock and Reset Plan, reset
release). One flop cannot drive 30,000 LSR pins within a core_clk period, so
this step gives the last flop copies in the synthesized netlist: the loads
are grouped by the module instance they belong to, at most LIMIT to a group
and never across two ports of a unit, and each group is driven by its own
copy. A copy has the same clock, data and
asynchronous set as the flop it copies, so it holds the same value in every
cycle. Its data comes from the second flop of the chain, which has had a full
cycle to settle, so the copies cannot differ by a metastable sample, and the
asynchronous set is released while that data is still 1, so its recovery is
never at stake. The copies are named after the flop with a $copyN suffix and
marked with the attribute atw_reset_copy.

The step fails on a reset whose driver is not a single TRELLIS_FF, or whose
loads are not all moved, so a netlist it writes always has every load on a
copy."""
import argparse
import json
import sys
from collections import defaultdict

RESETS = ("por_core", "rst_core", "rst_pkt")
LIMIT = 800


def fail(text):
    print(f"reset_tree: {text}", file=sys.stderr)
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


def instance_of(name, cell):
    # the module instance a cell belongs to, from its hierarchical name
    hdlname = cell.get("attributes", {}).get("hdlname")
    if hdlname:
        return ".".join(hdlname.split(" ")[:-1])
    return name.rsplit(".", 1)[0] if "." in name else ""


def region(instance):
    # a port of a unit is a region of its own, since the ports of a unit are
    # placed along both edges of the device
    parts = instance.split(".")
    if len(parts) > 1 and parts[1].startswith("g_port["):
        return ".".join(parts[:2])
    return parts[0]


def groups_of(loads, limit):
    by_instance = defaultdict(list)
    for load in loads:
        by_instance[load[3]].append(load)
    chunks = []
    for instance in sorted(by_instance):
        members = sorted(by_instance[instance])
        for start in range(0, len(members), limit):
            chunks.append(members[start:start + limit])
    # instances of one region fill a group together
    groups = []
    for chunk in chunks:
        if groups and len(groups[-1]) + len(chunk) <= limit and \
                region(groups[-1][0][3]) == region(chunk[0][3]):
            groups[-1].extend(chunk)
        else:
            groups.append(list(chunk))
    return groups


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--report")
    parser.add_argument("--limit", type=int, default=LIMIT)
    args = parser.parse_args(argv)
    try:
        with open(args.source) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.source}: {error}")
    module = top_module(design)
    cells = module["cells"]
    next_bit = 1 + max(bit for entry in module["netnames"].values() for bit in entry["bits"] if isinstance(bit, int))
    lines = []

    for reset in RESETS:
        bit = net_bit(module, reset)
        drivers = [(name, cell) for name, cell in cells.items()
                   if any(cell.get("port_directions", {}).get(port) == "output" and bit in bits
                          for port, bits in cell["connections"].items())]
        if len(drivers) != 1 or drivers[0][1]["type"] != "TRELLIS_FF":
            fail(f"{reset} is driven by {[(name, cell['type']) for name, cell in drivers]}, not one TRELLIS_FF")
        driver_name, driver = drivers[0]
        if driver["connections"].get("Q") != [bit]:
            fail(f"{reset} is not the Q output of {driver_name}")

        loads = []
        for name, cell in cells.items():
            if name == driver_name:
                continue
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) != "input":
                    continue
                for index, value in enumerate(bits):
                    if value == bit:
                        loads.append((name, port, index, instance_of(name, cell)))
        if not loads:
            fail(f"{reset} has no loads")

        groups = groups_of(loads, args.limit)
        for number, group in enumerate(groups):
            if number == 0:
                target, copy_name = bit, driver_name
            else:
                target, next_bit = next_bit, next_bit + 1
                copy_name = f"{driver_name}$copy{number}"
                copy = json.loads(json.dumps(driver))
                copy["connections"]["Q"] = [target]
                copy.setdefault("attributes", {})["atw_reset_copy"] = f"{reset} {number}"
                copy["attributes"]["keep"] = "00000000000000000000000000000001"
                cells[copy_name] = copy
                module["netnames"][f"{reset}$copy{number}"] = {"hide_name": 0, "bits": [target],
                                                                "attributes": {}}
            for name, port, index, _ in group:
                cells[name]["connections"][port][index] = target
            instances = sorted({load[3] or "(top)" for load in group})
            lines.append(f"{reset}\t{number}\t{copy_name}\t{len(group)}\t"
                         f"{instances[0]}{' and %d more' % (len(instances) - 1) if len(instances) > 1 else ''}")

        # every load now on exactly one copy
        left = sum(1 for name, cell in cells.items() if name != driver_name
                   for port, bits in cell["connections"].items()
                   if cell.get("port_directions", {}).get(port) == "input" and bits.count(bit))
        if left != len(groups[0]):
            fail(f"{reset}: {left} loads on the first flop, {len(groups[0])} expected")
        print(f"reset_tree: {reset}: {len(loads)} loads on {len(groups)} flops, "
              f"largest group {max(len(group) for group in groups)}")

    with open(args.target, "w") as handle:
        json.dump(design, handle)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("reset\tcopy\tflop\tloads\tinstances\n" + "\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
