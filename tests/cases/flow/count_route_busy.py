# =============================================================================
#  count_route_busy.py   Busy LUTs beside the count flops
# =============================================================================
# Run with --pre-place after flow/count_place.py on count_place_top.v built
# with COUNT_ROUTE_BUSY. The four near LUTs of a port are fixed on the first
# LUT of each slice of its count_gray tile, whose outputs drive the same
# span-2 wires as the count flops there, and the eight far LUTs are held in
# the tile beyond its count_meta tile. The near nets are timed, so router1
# routes them before the count nets and takes those wires first.
import re

PREFIX = "u_egress."


def tile_of(cell):
    found = re.match(r"X(\d+)/Y(\d+)/", str(cell.attrs["BEL"]))
    return int(found.group(1)), int(found.group(2))


def constrain(names, region, tile):
    ctx.createRectangularRegion(region, tile[0], tile[1], tile[0], tile[1])
    for name in names:
        if name not in cells or cells[name].type != "TRELLIS_COMB":
            raise RuntimeError(f"count_route_busy: no LUT {name}")
        ctx.constrainCellToRegion(name, region)


cells = {}
for name, cell in ctx.cells:
    cells[name] = cell

for port in range(8):
    port_prefix = f"{PREFIX}g_port[{port}].u_port."
    tiles = {}
    for label in ("u_mac.count_gray", "count_meta"):
        placed = [cell for name, cell in cells.items() if name.startswith(port_prefix + label) and "BEL" in cell.attrs]
        if not placed:
            raise RuntimeError(f"count_route_busy: no fixed {label} flop on port {port}")
        tiles[label] = tile_of(placed[0])

    gray, meta = tiles["u_mac.count_gray"], tiles["count_meta"]
    beyond = (2 * meta[0] - gray[0], 2 * meta[1] - gray[1])
    for bit, slice_name in enumerate("ABCD"):
        name = f"{port_prefix}u_mac.g_near[{bit}].u_lut"
        if name not in cells or cells[name].type != "TRELLIS_COMB":
            raise RuntimeError(f"count_route_busy: no LUT {name}")
        cells[name].setAttr("BEL", f"X{gray[0]}/Y{gray[1]}/SLICE{slice_name}.K0")
    constrain([f"{port_prefix}u_mac.g_far[{bit}].u_lut" for bit in range(8)], f"far_{port}", beyond)
    print(f"count_route_busy: port {port} near LUTs in {gray}, far LUTs in {beyond}")
