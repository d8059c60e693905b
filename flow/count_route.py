# =============================================================================
#  count_route.py   Lock the count nets on their fastest routes
# =============================================================================
# Run by nextpnr-ecp5 with --pre-route, after flow/count_place.py has fixed
# the count flops. The count nets cross from tx_clk to core_clk, so the router
# sees no timing on them and takes a longer way whenever another net wants
# the short one. Each arc from count_gray Q to count_meta M is therefore bound
# here, over the fastest routes of the device graph that share no wire, with
# STRENGTH_LOCKED. router1 keeps a complete arc as it is, never rips up a
# wire stronger than STRENGTH_STRONG for another net, and unbinds only wires
# below STRENGTH_LOCKED that no arc uses. Other loads of a count net are left
# to the router, which can branch from the locked wires.

import heapq
import itertools
import os
import re

PORTS  = 8
PREFIX = "u_egress."
FLOPS  = 4
BOX    = 2


def fail(text):
    raise RuntimeError(f"count_route: {text}")


def net_of(cell, port):
    return cell.ports[port].net if port in cell.ports else None


def tile_of(bel):
    found = re.match(r"X(\d+)/Y(\d+)/", str(bel))
    return int(found.group(1)), int(found.group(2))


# -----------------------------------------------------------------------------
#  Count arcs
# -----------------------------------------------------------------------------
# The cells are found as flow/count_place.py finds them, so a crossing that
# gained logic or lost its register stops the run here as well.
cells = {}
for name, cell in ctx.cells:
    cells[name] = cell

arcs = {}
for port in range(PORTS):
    meta_prefix = f"{PREFIX}g_port[{port}].u_port.count_meta"
    gray_prefix = f"{PREFIX}g_port[{port}].u_port.u_mac.count_gray"
    meta = sorted(name for name, cell in cells.items()
                  if cell.type == "TRELLIS_FF" and name.startswith(meta_prefix))
    if len(meta) != FLOPS:
        fail(f"port {port} has {len(meta)} flops named {meta_prefix}*, {FLOPS} expected")

    arcs[port] = []
    for name in meta:
        net = net_of(cells[name], "M")
        driver = net.driver.cell if net is not None and net.driver.cell else None
        if driver is None or driver.type != "TRELLIS_FF" or not driver.name.startswith(gray_prefix) \
                or net.driver.port != "Q":
            fail(f"{name} is not fed on M by the Q output of a flop named {gray_prefix}*")
        if not driver.bel or not cells[name].bel:
            fail(f"{driver.name} or {name} is not placed")
        source = ctx.getBelPinWire(driver.bel, "Q")
        target = ctx.getBelPinWire(cells[name].bel, "M")
        for wire in (source, target):
            if not ctx.checkWireAvail(wire):
                fail(f"wire {wire} of net {net.name} is already bound")
        arcs[port].append((net, source, target))


# -----------------------------------------------------------------------------
#  Fastest routes
# -----------------------------------------------------------------------------
# Wires that reach a cell pin are kept out of every route except as its own
# target, to avoid locking a wire that another net must end on.
def pin_wire(wire):
    return len(list(ctx.getWireBelPins(wire))) > 0


def fastest(source, target, box, blocked):
    """Fastest free route from source to target in ps, with its pips."""
    x0, y0, x1, y1 = box
    best = {source: (0, None)}
    queue = [(0, source)]
    while queue:
        cost, wire = heapq.heappop(queue)
        if wire == target:
            break
        if cost > best[wire][0]:
            continue
        for pip in ctx.getPipsDownhill(wire):
            location = ctx.getPipLocation(pip)
            if not (x0 <= location.x <= x1 and y0 <= location.y <= y1):
                continue
            sink = ctx.getPipDstWire(pip)
            if sink in blocked or not ctx.checkPipAvail(pip) or not ctx.checkWireAvail(sink):
                continue
            if sink != target and pin_wire(sink):
                blocked.add(sink)
                continue
            total = cost + ctx.getPipDelay(pip).maxDelay()
            if sink not in best or total < best[sink][0]:
                best[sink] = (total, pip)
                heapq.heappush(queue, (total, sink))
    if target not in best:
        return None

    pips, wire = [], target
    while best[wire][1] is not None:
        pips.append(best[wire][1])
        wire = ctx.getPipSrcWire(best[wire][1])
    return best[target][0], pips[::-1]


# Two bits can want the same fastest wire, so the bits of a port are routed
# one after another over wires that no earlier bit uses, in the order that
# gives the lowest worst delay.
def route_port(port):
    tiles = [tile_of(wire) for _, source, target in arcs[port] for wire in (source, target)]
    box = (min(x for x, _ in tiles) - BOX, min(y for _, y in tiles) - BOX,
           max(x for x, _ in tiles) + BOX, max(y for _, y in tiles) + BOX)
    ends = {wire for _, source, target in arcs[port] for wire in (source, target)}

    # Routes found apart that share no wire are already the best set
    alone = [fastest(source, target, box, ends - {source, target}) for _, source, target in arcs[port]]
    if None not in alone:
        wires = [ctx.getPipDstWire(pip) for _, pips in alone for pip in pips]
        if len(wires) == len(set(wires)):
            return dict(enumerate(alone))

    chosen = None
    for order in itertools.permutations(range(FLOPS)):
        blocked = set(ends)
        routes = {}
        for index in order:
            _, source, target = arcs[port][index]
            route = fastest(source, target, box, blocked - {source, target})
            if route is None:
                break
            routes[index] = route
            blocked.update(ctx.getPipDstWire(pip) for pip in route[1])
        if len(routes) < FLOPS:
            continue
        score = (max(delay for delay, _ in routes.values()), sum(delay for delay, _ in routes.values()))
        if chosen is None or score < chosen[0]:
            chosen = (score, routes)
    if chosen is None:
        fail(f"port {port} has no set of free disjoint routes within {BOX} tiles of its count flops")
    return chosen[1]


# -----------------------------------------------------------------------------
#  Bind
# -----------------------------------------------------------------------------
report = []
for port in range(PORTS):
    routes = route_port(port)
    for index, (net, source, target) in enumerate(arcs[port]):
        delay, pips = routes[index]
        ctx.bindWire(source, net, STRENGTH_LOCKED)
        for pip in pips:
            ctx.bindPip(pip, net, STRENGTH_LOCKED)
        report.append(f"{net.name} {delay / 1000:.3f} " + " ".join(str(pip) for pip in pips))
    delays = [delay for delay, _ in routes.values()]
    print(f"count_route: port {port} routes {min(delays) / 1000:.3f} to {max(delays) / 1000:.3f} ns, "
          f"{sum(len(pips) for _, pips in routes.values())} pips locked")

if os.environ.get("ATW_COUNT_ROUTES"):
    with open(os.environ["ATW_COUNT_ROUTES"], "w") as handle:
        handle.write("\n".join(report) + "\n")
