# =============================================================================
#  ooc_edges.py   Hold each receive port at its device edge
# =============================================================================
# Ports 0 and 1 sit in bank 7, 2 and 3 in bank 6 (left), 4 and 5 in bank 2,
# 6 and 7 in bank 3 (right).
areas = {
    "left_upper":  (1, 1, 20, 47),
    "left_lower":  (1, 48, 20, 94),
    "right_upper": (106, 1, 125, 47),
    "right_lower": (106, 48, 125, 94),
}
home = ["left_upper", "left_upper", "left_lower", "left_lower",
        "right_upper", "right_upper", "right_lower", "right_lower"]

for name, (x0, y0, x1, y1) in areas.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

# The FIFO RAMs and the capture flops, which are in the IOLOGIC at the pins
# in the device, are held. Logic cells are not, because the placer's
# clusters cannot be split between regions. The rest follows.
placed = [0] * 8
for name, cell in ctx.cells:
    for port in range(8):
        prefix = "g_port[%d].u_port." % port
        if not name.startswith(prefix):
            continue
        ram = cell.type == "DP16KD" and name.startswith(prefix + "u_ram.")
        capture = cell.type == "TRELLIS_FF" and name.startswith(prefix + "u_rgmii.")
        if ram or capture:
            ctx.constrainCellToRegion(name, home[port])
            placed[port] += 1
        break

for port in range(8):
    if placed[port] == 0:
        raise RuntimeError("ooc_edges.py: nothing held for port %d" % port)
print("ooc_edges.py: cells held per port", placed)
