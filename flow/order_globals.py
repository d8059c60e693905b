# =============================================================================
#  order_globals.py   Put the global nets that reach fabric pins first
# =============================================================================
# Run by nextpnr-ecp5 with --pre-place, after packing has promoted the global
# nets. nextpnr-ecp5 0.11.1 routes the global network (ecp5/globals.cc,
# route_globals) in the iteration order of its cell table, DCCA by DCCA. A
# net whose loads include any pin other than a flip-flop clock, a LUT RAM
# write clock or an I/O register clock (an EBR clock, a set-reset or clock
# enable pin, a LUT input) is given only globals 0 to 7, and is skipped with
# no message once those are taken. Any other net takes the lowest free global
# of all sixteen, 0 to 7 included. The DCCAs that packing inserts come first
# in that order, the net with the fewest clock loads first, so the receive
# clocks took globals 0 to 7 and left the fabric nets unrouted.
#
# The order of a cell in the table cannot be changed from here, so the DCCAs
# exchange what they carry instead: every DCCA keeps its place in the table
# and takes the input, output, enable and site of another, so that the nets
# that reach fabric pins are carried by the DCCAs routed first. A net and its
# DCCA site stay together, so the route into each DCCA is unchanged.
#
# The script then repeats route_globals' choice of global for every net and
# stops the run if any net would be left without one, so that a design that
# needs more than eight fabric globals, or more than sixteen globals, fails
# here rather than after routing. The assignment is written to
# ATW_GLOBAL_ORDER when that variable is set.

import os

CLOCK_PORTS = {
    "TRELLIS_FF": ("CLK",),
    "TRELLIS_COMB": ("WCK",),
    "IOLOGIC": ("CLK",),
    "SIOLOGIC": ("CLK",),
    "DCUA": ("CH0_FF_RXI_CLK", "CH1_FF_RXI_CLK", "CH0_FF_TXI_CLK", "CH1_FF_TXI_CLK"),
}
CARRIED = ("CLKI", "CLKO", "CE")
FABRIC_GLOBALS = 8
ALL_GLOBALS = 16


def fail(text):
    raise RuntimeError(f"order_globals: {text}")


def port_net(cell, port):
    for key, value in cell.ports:
        if key == port:
            return value.net
    return None


def reaches_fabric(net):
    for user in net.users:
        if user.port not in CLOCK_PORTS.get(user.cell.type, ()):
            return True
    return False


# DCCAs in the order route_globals takes them
dccas = []
for name, cell in ctx.cells:
    if cell.type == "DCCA":
        dccas.append((name, cell))
if not dccas:
    fail("no DCCA in the design")

carried = []
for name, cell in dccas:
    output = port_net(cell, "CLKO")
    if output is None:
        fail(f"DCCA {name} drives no net")
    if cell.bel is None or str(cell.bel) == "":
        fail(f"DCCA {name} has no site after packing")
    nets = {}
    for port in CARRIED:
        net = port_net(cell, port)
        nets[port] = None if net is None else str(net.name)
    carried.append({"cell": name, "object": cell, "nets": nets, "bel": str(cell.bel),
                    "fabric": reaches_fabric(output), "net": str(output.name)})

# fabric nets first, each group in its present order
wanted = [entry for entry in carried if entry["fabric"]] + [entry for entry in carried if not entry["fabric"]]

if [entry["cell"] for entry in wanted] != [entry["cell"] for entry in carried]:
    for entry in carried:
        for port in CARRIED:
            if entry["nets"][port] is not None:
                ctx.disconnectPort(entry["cell"], port)
        ctx.unbindBel(entry["bel"])
    for slot, entry in zip(carried, wanted):
        for port in CARRIED:
            if entry["nets"][port] is not None:
                ctx.connectPort(entry["nets"][port], slot["cell"], port)
        ctx.bindBel(entry["bel"], slot["object"], STRENGTH_LOCKED)

# repeat route_globals' choice on the result
free_all = list(range(ALL_GLOBALS))
lines = []
index = 0
for name, cell in ctx.cells:
    if cell.type != "DCCA":
        continue
    output = port_net(cell, "CLKO")
    fabric = reaches_fabric(output)
    choices = [number for number in free_all if number < FABRIC_GLOBALS] if fabric else list(free_all)
    if not choices:
        fail(f"net {output.name} ({'fabric' if fabric else 'clock pins only'}) would get no global; "
             f"{sum(1 for entry in carried if entry['fabric'])} nets reach fabric pins, "
             f"{len(carried)} global nets in all")
    chosen = choices[0]
    free_all.remove(chosen)
    lines.append(f"{index}\t{chosen}\t{'fabric' if fabric else 'clock'}\t{output.name}\t{name}\t{cell.bel}")
    index += 1

report = os.environ.get("ATW_GLOBAL_ORDER")
if report:
    with open(report, "w") as handle:
        handle.write("order\tglobal\tloads\tnet\tDCCA cell\tsite\n")
        handle.write("\n".join(lines) + "\n")
print("order_globals: " + "; ".join(line.split("\t")[3] + "=G" + line.split("\t")[1] for line in lines))
