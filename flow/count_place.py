# =============================================================================
#  count_place.py   Count register and sampling flops beside TXC
# =============================================================================
# Run by nextpnr-ecp5 with --pre-place. nextpnr lets the flops of one ECP5
# logic tile share exactly one clock net and one LSR net, so the tx_clk count
# register and its core_clk sampling flops can never share a tile. A region
# around them reserves no tile for either set, and the heap legaliser, which
# frees at most one flop per try, could not place the count register once
# other flops held every tile of the region. The flops are therefore fixed by
# BEL attributes, which the placer binds before anything else: each port's
# count_gray in the logic tile nearest its TXC pin and count_meta in the
# neighbouring tile with the fastest routes to it.
#
# Adjacent tiles alone do not keep the count path within its bound. Only some
# Q outputs reach a given M input of the next tile over one span-1 wire, and
# the other pairs take two or three wires, up to 1.15 ns from the clock edge.
# The flop of each bit is chosen from the fastest routes in the device graph.
# A flop packed with a LUT is moved with it by the placer, so every count
# flop must take its data on M.
#
# The TX FIFO's EBR is fixed at the free EBR site nearest the count register.
# Its read data leaves the EBR without an output register, 4.1 ns after the
# tx_clk edge, and the placer had put the EBR of some ports near the middle of
# the device, where the route to the MAC took the rest of the 8 ns period.

import heapq
import re
from collections import defaultdict

PORTS      = 8
PREFIX     = "u_egress."
FLOPS      = 4
REACH_X    = 8
REACH_Y    = 4
BOX        = 2
ROUTE_NS   = 0.45
SLOTS      = [f"SLICE{slice_name}.FF{index}" for slice_name in "ABCD" for index in (0, 1)]
NEIGHBOURS = ((1, 0), (-1, 0), (0, 1), (0, -1))


def fail(text):
    raise RuntimeError(f"count_place: {text}")


def net_of(cell, port):
    return cell.ports[port].net if port in cell.ports else None


# -----------------------------------------------------------------------------
#  Logic tiles
# -----------------------------------------------------------------------------
flop_bels = defaultdict(dict)
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF":
        location = ctx.getBelLocation(bel)
        flop_bels[(location.x, location.y)][str(bel).split("/")[-1]] = str(bel)

columns = sorted({x for x, _ in flop_bels})
middle = (columns[0] + columns[-1]) / 2

claimed = set()
for cell_name, cell in ctx.cells:
    if "BEL" in cell.attrs:
        found = re.match(r"X(\d+)/Y(\d+)/", str(cell.attrs["BEL"]))
        if found:
            claimed.add((int(found.group(1)), int(found.group(2))))


def usable(tile):
    return tile not in claimed and all(slot in flop_bels.get(tile, {}) for slot in SLOTS)


# -----------------------------------------------------------------------------
#  Pin tiles
# -----------------------------------------------------------------------------
# The pins are not bound yet, so their tiles are read from the BEL names
# that the packer took from the LPF (X0/Y20/PIOA).
pins = {}
for cell_name, cell in ctx.cells:
    found = re.match(r"rgmii_txc\[(\d+)\]", cell_name)
    if cell.type == "TRELLIS_IO" and found and "BEL" in cell.attrs:
        location = re.match(r"X(\d+)/Y(\d+)/", str(cell.attrs["BEL"]))
        if location:
            pins[int(found.group(1))] = (int(location.group(1)), int(location.group(2)))

missing = [port for port in range(PORTS) if port not in pins]
if missing:
    fail(f"no placed TXC pin for ports {missing}")

# -----------------------------------------------------------------------------
#  Count flops
# -----------------------------------------------------------------------------
# Each count_meta flop is found by name and its count_gray flop as the driver
# of its data input, so a crossing that gained logic or lost its register
# stops the run.
flops = {}
for cell_name, cell in ctx.cells:
    flops[cell_name] = cell

groups = {}
for port in range(PORTS):
    meta_prefix = f"{PREFIX}g_port[{port}].u_port.count_meta"
    gray_prefix = f"{PREFIX}g_port[{port}].u_port.u_mac.count_gray"
    meta = sorted(name for name, cell in flops.items()
                  if cell.type == "TRELLIS_FF" and name.startswith(meta_prefix))
    if len(meta) != FLOPS:
        fail(f"port {port} has {len(meta)} flops named {meta_prefix}*, {FLOPS} expected")

    gray = []
    for name in meta:
        data = net_of(flops[name], "M")
        driver = data.driver.cell if data is not None and data.driver.cell else None
        if driver is None or driver.type != "TRELLIS_FF" or not driver.name.startswith(gray_prefix):
            fail(f"{name} is not fed on M by a flop named {gray_prefix}*")
        if net_of(driver, "M") is None:
            fail(f"{driver.name} is packed with a LUT, so its place cannot be fixed")
        gray.append(driver.name)
    if len(set(gray)) != FLOPS:
        fail(f"port {port} count_meta flops share a count_gray flop")

    for label, names, clock in (("count_gray", gray, "tx_clk"), ("count_meta", meta, "core_clk")):
        controls = {(getattr(net_of(flops[name], "CLK"), "name", None),
                     getattr(net_of(flops[name], "LSR"), "name", None)) for name in names}
        if len(controls) != 1 or clock not in str(next(iter(controls))[0]):
            fail(f"port {port} {label} flops need one {clock} clock and one LSR net, found {sorted(controls)}")
    groups[port] = (gray, meta)


# -----------------------------------------------------------------------------
#  Route delays
# -----------------------------------------------------------------------------
def fastest(source, targets, box, blocked):
    """Fastest route in ps from source to each target wire, with its wires."""
    x0, y0, x1, y1 = box
    best = {source: (0, None)}
    queue = [(0, source)]
    found = {}
    while queue and len(found) < len(targets):
        cost, wire = heapq.heappop(queue)
        if cost > best[wire][0]:
            continue
        if wire in targets:
            found[wire] = cost
        for pip in ctx.getPipsDownhill(wire):
            location = ctx.getPipLocation(pip)
            if not (x0 <= location.x <= x1 and y0 <= location.y <= y1):
                continue
            sink = ctx.getPipDstWire(pip)
            total = cost + ctx.getPipDelay(pip).maxDelay()
            if sink not in blocked and (sink not in best or total < best[sink][0]):
                best[sink] = (total, pip)
                heapq.heappush(queue, (total, sink))

    routes = {}
    for target, cost in found.items():
        wires, wire = [target], target
        while best[wire][1] is not None:
            wire = ctx.getPipSrcWire(best[wire][1])
            wires.append(wire)
        routes[target] = (cost, wires)
    return routes


# Two Q outputs can share the fastest wire into a tile, so the bits are paired
# one at a time, each over wires that no earlier bit uses.
def assign(gray_tile, meta_tile):
    """Slot pairs from gray_tile to meta_tile over disjoint fastest routes."""
    wires = {ctx.getBelPinWire(flop_bels[meta_tile][slot], "M"): slot for slot in SLOTS}
    box = (min(gray_tile[0], meta_tile[0]) - BOX, min(gray_tile[1], meta_tile[1]) - BOX,
           max(gray_tile[0], meta_tile[0]) + BOX, max(gray_tile[1], meta_tile[1]) + BOX)
    sources = {ctx.getBelPinWire(flop_bels[gray_tile][slot], "Q"): slot for slot in SLOTS}
    blocked = set(sources)
    pairs = []
    while len(pairs) < FLOPS:
        options = []
        for source, slot in sources.items():
            if any(slot == used for used, _, _ in pairs):
                continue
            routes = fastest(source, set(wires) - blocked, box, blocked - {source})
            options += [(cost, slot, target, route) for target, (cost, route) in routes.items()]
        if not options:
            return None
        cost, slot, target, route = min(options, key=lambda option: option[:3])
        pairs.append((slot, wires[target], cost))
        blocked.update(route)
    return max(cost for _, _, cost in pairs), meta_tile, pairs


# -----------------------------------------------------------------------------
#  Tiles and slots
# -----------------------------------------------------------------------------
ports_anchor = {}
for port in range(PORTS):
    pin_x, pin_y = pins[port]
    inward = 1 if pin_x < middle else -1
    edge = columns[0] if inward > 0 else columns[-1]
    candidates = sorted((abs(y - pin_y) + step, abs(y - pin_y), step, y)
                        for y in range(pin_y - REACH_Y, pin_y + REACH_Y + 1) for step in range(REACH_X))

    chosen = None
    for _, _, step, y in candidates:
        gray_tile = (edge + inward * step, y)
        if not usable(gray_tile):
            continue
        options = [assign(gray_tile, (gray_tile[0] + dx, gray_tile[1] + dy)) for dx, dy in NEIGHBOURS
                   if usable((gray_tile[0] + dx, gray_tile[1] + dy))]
        options = [option for option in options if option is not None and option[0] <= ROUTE_NS * 1000]
        if options:
            chosen = min(options, key=lambda option: option[:2])
            break
    if chosen is None:
        fail(f"port {port} has no free pair of logic tiles within {REACH_X} columns and {REACH_Y} rows "
             f"of its TXC pin ({pin_x}, {pin_y}) with routes of {ROUTE_NS} ns or less")

    worst, meta_tile, pairs = chosen
    ports_anchor[port] = gray_tile
    gray, meta = groups[port]
    claimed.update((gray_tile, meta_tile))
    for gray_name, meta_name, (slot, meta_slot, _) in zip(gray, meta, pairs):
        flops[gray_name].setAttr("BEL", flop_bels[gray_tile][slot])
        flops[meta_name].setAttr("BEL", flop_bels[meta_tile][meta_slot])
    print(f"count_place: port {port} pin ({pin_x}, {pin_y}), count_gray tile {gray_tile}, "
          f"count_meta tile {meta_tile}, routes {min(delay for _, _, delay in pairs) / 1000:.3f} "
          f"to {worst / 1000:.3f} ns")

# -----------------------------------------------------------------------------
#  TX FIFO EBRs
# -----------------------------------------------------------------------------
ebr_sites = []
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        location = ctx.getBelLocation(bel)
        ebr_sites.append((location.x, location.y, str(bel)))

taken = set()
for cell_name, cell in ctx.cells:
    if "BEL" in cell.attrs:
        taken.add(str(cell.attrs["BEL"]))
for port in range(PORTS):
    fifo_prefix = f"{PREFIX}g_port[{port}].u_port.u_fifo."
    rams = sorted(name for name, cell in flops.items() if cell.type == "DP16KD" and name.startswith(fifo_prefix))
    anchor = ports_anchor[port]
    for name in rams:
        free = [site for site in ebr_sites if site[2] not in taken]
        if not free:
            fail(f"no free EBR site for {name}")
        x, y, bel = min(free, key=lambda site: (abs(site[0] - anchor[0]) + abs(site[1] - anchor[1]), site[2]))
        flops[name].setAttr("BEL", bel)
        taken.add(bel)
        print(f"count_place: port {port} TX FIFO EBR {name} at {bel}, "
              f"{abs(x - anchor[0]) + abs(y - anchor[1])} tiles from the count register")

