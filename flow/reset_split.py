# =============================================================================
#  reset_split.py   Release each wide reset over fabric routing, by region
# =============================================================================
# Run by nextpnr-ecp5 with --pre-route, after placement, on a netlist written
# by flow/reset_copies.py. por_core, rst_core and rst_pkt are placed on their
# DCCA global nets, and each release flop has copies that drive nothing yet
# (<flop>$region<k>, net <reset>$region<k>). For each reset this script
#
# 1. takes the logic tiles that hold its loads and splits them into as many
#    regions as the reset has copies, by recursive bisection along the longer
#    side at the load-weighted cut, so that a tile is never split (the
#    flip-flops of a tile share one set-reset net);
# 2. places each copy on a free flip-flop site as near the centre of its
#    region as the tile's control set allows;
# 3. moves every load of the region, whatever its pin, from the global net
#    onto the copy's net, and leaves the global net with no load.
#
# nextpnr then routes and times each release as a core_clk or pkt_clk path
# into the set-reset pins (Clock and Reset Plan, reset release). The script
# checks its result and stops the run if a load is left on a global net, a
# logic tile would hold flip-flops on two set-reset nets, or a copy is missing
# or cannot be placed. The regions are written to ATW_RESET_SPLIT when that
# variable is set.

import os

RESETS = ("por_core", "rst_core", "rst_pkt")


def fail(text):
    raise RuntimeError(f"reset_split: {text}")


def pairs(mapping):
    found = {}
    for key, value in mapping:
        found[str(key)] = value
    return found


def port_net(cell, port):
    ports = pairs(cell.ports)
    return ports[port].net if port in ports else None


def location(cell):
    if cell.bel is None or str(cell.bel) == "":
        fail(f"cell {cell.name} is not placed")
    loc = ctx.getBelLocation(cell.bel)
    return (loc.x, loc.y)


def regions_of(weights, count):
    """Recursive bisection of the tiles, weighted by loads: the longer side of
    a region is cut where the load weight divides as the copies do."""
    def split(tiles, copies):
        if copies == 1 or len(tiles) == 1:
            return [tiles]
        xs = [x for x, _ in tiles]
        ys = [y for _, y in tiles]
        axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
        ordered = sorted(tiles, key=lambda tile: (tile[axis], tile[1 - axis]))
        first = copies // 2
        total = sum(weights[tile] for tile in ordered)
        running, cut = 0, 0
        while cut < len(ordered) - 1 and running + weights[ordered[cut]] <= total * first / copies:
            running += weights[ordered[cut]]
            cut += 1
        cut = min(max(cut, 1), len(ordered) - 1)
        return split(ordered[:cut], first) + split(ordered[cut:], copies - first)

    groups = split(sorted(weights), count)
    regions = []
    for group in groups:
        weight = sum(weights[tile] for tile in group)
        centre = (sum(tile[0] * weights[tile] for tile in group) / weight,
                  sum(tile[1] * weights[tile] for tile in group) / weight)
        regions.append((centre, group))
    return regions


# flip-flop sites by tile, and the flip-flops placed in each tile
ff_sites = {}
for bel in ctx.getBels():
    if str(ctx.getBelType(bel)) == "TRELLIS_FF":
        loc = ctx.getBelLocation(bel)
        ff_sites.setdefault((loc.x, loc.y), []).append(bel)

cells = pairs(ctx.cells)
nets = pairs(ctx.nets)
lines = []

for reset in RESETS:
    if reset not in nets:
        fail(f"no net {reset}")
    net = nets[reset]
    dcca = net.driver.cell
    if dcca is None or dcca.type != "DCCA":
        fail(f"{reset} is not driven by a DCCA")
    source = port_net(dcca, "CLKI")
    flop = source.driver.cell if source is not None else None
    if flop is None or flop.type != "TRELLIS_FF":
        fail(f"the DCCA of {reset} is not fed by a flip-flop")
    copies = []
    while f"{flop.name}${'region'}{len(copies)}" in cells:
        copies.append(cells[f"{flop.name}$region{len(copies)}"])
    if not copies:
        fail(f"{reset}: no copies of {flop.name}; flow/reset_copies.py was not run on this netlist")
    for number, copy in enumerate(copies):
        output = port_net(copy, "Q")
        users = 0
        for user in (output.users if output is not None else ()):
            users += 1
        if output is None or output.name != f"{reset}$region{number}" or users != 0:
            fail(f"{reset}: copy {copy.name} does not drive an empty net {reset}$region{number}")

    # nextpnr's containers are walked with for statements only: their
    # iterators cannot be taken again by a comprehension
    loads = []
    for user in net.users:
        loads.append((user.cell, str(user.port)))
    if not loads:
        fail(f"{reset} has no loads")
    weights = {}
    tile_of = {}
    for cell, _ in loads:
        tile = location(cell)
        tile_of[cell.name] = tile
        weights[tile] = weights.get(tile, 0) + 1
    regions = regions_of(weights, len(copies))

    for number, (centre, group) in enumerate(regions):
        copy = copies[number]
        old = copy.bel
        ctx.unbindBel(old)
        placed = None
        for tile in sorted(ff_sites, key=lambda tile: (abs(tile[0] - centre[0]) + abs(tile[1] - centre[1]), tile)):
            for bel in ff_sites[tile]:
                if not ctx.checkBelAvail(bel):
                    continue
                ctx.bindBel(bel, copy, STRENGTH_USER)
                if ctx.isBelLocationValid(bel, False):
                    placed = bel
                    break
                ctx.unbindBel(bel)
            if placed is not None:
                break
        if placed is None:
            fail(f"{reset}: no flip-flop site for {copy.name}")
        here = location(copy)
        members = set(group)
        moved = [(cell, port) for cell, port in loads if tile_of[cell.name] in members]
        for cell, port in moved:
            ctx.disconnectPort(cell.name, port)
            ctx.connectPort(f"{reset}$region{number}", cell.name, port)
        reach = max(abs(x - here[0]) + abs(y - here[1]) for x, y in group)
        xs = [x for x, _ in group]
        ys = [y for _, y in group]
        lines.append(f"{reset}\t{number}\t{copy.name}\t{placed}\t{len(moved)}\t{len(group)}\t"
                     f"X{min(xs)}-{max(xs)} Y{min(ys)}-{max(ys)}\t{reach}")
    # copies left without a region keep no load
    for number in range(len(regions), len(copies)):
        lines.append(f"{reset}\t{number}\t{copies[number].name}\t{copies[number].bel}\t0\t0\t-\t0")

    # len() of a user list counts the slots of removed users too
    left = 0
    for user in pairs(ctx.nets)[reset].users:
        left += 1
    if left:
        fail(f"{left} loads are left on the global net {reset}")
    print(f"reset_split: {reset}: {len(loads)} loads in {len(weights)} tiles on {len(regions)} copies of {flop.name}")

# a logic tile's flip-flops share one set-reset net
by_tile = {}
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF":
        lsr = port_net(cell, "LSR")
        by_tile.setdefault(location(cell), set()).add(None if lsr is None else str(lsr.name))
mixed = {tile: sorted(str(name) for name in names) for tile, names in by_tile.items()
         if len(names) > 1 and any(name is not None and name.split("$region")[0] in RESETS for name in names)}
if mixed:
    tile, names = sorted(mixed.items())[0]
    fail(f"{len(mixed)} logic tiles hold flip-flops on two set-reset nets, e.g. X{tile[0]}Y{tile[1]}: {names}")

report = os.environ.get("ATW_RESET_SPLIT")
if report:
    with open(report, "w") as handle:
        handle.write("reset\tregion\tcopy\tsite\tloads\ttiles\tspan\treach (tiles)\n")
        handle.write("\n".join(lines) + "\n")
