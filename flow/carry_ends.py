#!/usr/bin/env python3
# =============================================================================
#  carry_ends.py   Open carry ends that nextpnr would feed
# =============================================================================
"""Usage: carry_ends.py NETLIST.json [--out FILE]

nextpnr-ecp5 puts a feed-in CCU2C in front of a chain whose carry input is
connected, even to a constant, and a feed-out CCU2C behind a chain whose
last carry output is connected, even to a net without loads. Both cost two
LUT positions. This script opens, in the yosys JSON netlist, the carry input
of every CCU2C that ignores it, and the carry output of every CCU2C that has
no load.

A carry input is ignored when the first half's LUT4 reads 0 with its four
inputs tied high (the generate half of flow/ccu2c_map.v), so the carry out
of that half is its LUT2 alone, and its sum output S0 has no load. Any other
CCU2C is left as it is. The netlist is rewritten in place unless --out is
given. A netlist without modules or a CCU2C without its ports is an error."""
import argparse
import json
import sys

HALF_INPUTS = ("A0", "B0", "C0", "D0")
PORTS = HALF_INPUTS + ("CIN", "COUT", "S0")


def fail(message):
    print(f"carry_ends: {message}")
    sys.exit(1)


def loads_of(module):
    """Net bits read by a cell input or a module output."""
    loads = set()
    for cell in module.get("cells", {}).values():
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            if directions.get(port, "input") != "output":
                loads.update(bit for bit in bits if isinstance(bit, int))
    for port in module.get("ports", {}).values():
        if port["direction"] != "input":
            loads.update(bit for bit in port["bits"] if isinstance(bit, int))
    return loads


def ignores_carry(cell, loads):
    connections = cell["connections"]
    init0 = int(str(cell["parameters"].get("INIT0", "1")), 2)
    return (connections["CIN"] in (["0"], ["1"])
            and all(connections[port] == ["1"] for port in HALF_INPUTS)
            and not (init0 >> 15) & 1
            and not (isinstance(connections["S0"][0], int) and connections["S0"][0] in loads))


def open_ends(netlist):
    opened_in = opened_out = 0
    modules = netlist.get("modules")
    if not modules:
        fail("the netlist has no modules")
    for name, module in modules.items():
        loads = loads_of(module)
        for cell_name, cell in module.get("cells", {}).items():
            if cell["type"] != "CCU2C":
                continue
            missing = [port for port in PORTS if port not in cell.get("connections", {})]
            if missing:
                fail(f"{name}: CCU2C {cell_name} has no {', '.join(missing)}")
            connections = cell["connections"]
            if ignores_carry(cell, loads):
                connections["CIN"] = ["x"]
                opened_in += 1
            carry = connections["COUT"][0]
            if isinstance(carry, int) and carry not in loads:
                connections["COUT"] = ["x"]
                opened_out += 1
    return opened_in, opened_out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        with open(args.netlist) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.netlist}: {error}")
    opened_in, opened_out = open_ends(netlist)
    with open(args.out or args.netlist, "w") as handle:
        json.dump(netlist, handle)
    print(f"carry_ends: opened {opened_in} carry inputs and {opened_out} carry outputs")


if __name__ == "__main__":
    main()
