# =============================================================================
#  floorplan.py   Placement regions for the port logic
# =============================================================================
# Run by nextpnr-ecp5 with --pre-place. The grid is 127 x 93 tiles, with the
# PHY banks on the left (x 0) and right (x 126) edges and the bridge on the
# top. Every receive and egress port is kept between its own pins and the
# centre, so that its MAC, FIFO and rewrite logic sit together. EBR and
# IOLOGIC cells are left free, because the image uses almost every EBR site
# and the I/O cells are already fixed at their pins.

# -----------------------------------------------------------------------------
#  Regions, x0 y0 x1 y1 inclusive
# -----------------------------------------------------------------------------
REGIONS = {
    "rx_left_top":     (1, 30, 34, 46),
    "rx_left_bottom":  (1, 47, 34, 63),
    "rx_right_top":    (92, 30, 125, 46),
    "rx_right_bottom": (92, 47, 125, 63),
    "eg_left_top":     (1, 1, 34, 29),
    "eg_left_bottom":  (1, 64, 34, 91),
    "eg_right_top":    (92, 1, 125, 29),
    "eg_right_bottom": (92, 64, 125, 91),
}

PREFIXES = {
    "u_rx.g_port[0].":     "rx_left_top",
    "u_rx.g_port[1].":     "rx_left_top",
    "u_rx.g_port[2].":     "rx_left_bottom",
    "u_rx.g_port[3].":     "rx_left_bottom",
    "u_rx.g_port[4].":     "rx_right_top",
    "u_rx.g_port[5].":     "rx_right_top",
    "u_rx.g_port[6].":     "rx_right_bottom",
    "u_rx.g_port[7].":     "rx_right_bottom",
    "u_egress.g_port[0].": "eg_left_top",
    "u_egress.g_port[1].": "eg_left_top",
    "u_egress.g_port[2].": "eg_left_bottom",
    "u_egress.g_port[3].": "eg_left_bottom",
    "u_egress.g_port[4].": "eg_right_top",
    "u_egress.g_port[5].": "eg_right_top",
    "u_egress.g_port[6].": "eg_right_bottom",
    "u_egress.g_port[7].": "eg_right_bottom",
}

FREE_TYPES = ("DP16KD", "IOLOGIC", "SIOLOGIC", "TRELLIS_IO", "DCCA", "EHXPLLL", "DELAYG",
              "DELAYF", "IDDRX1F", "ODDRX1F")

# -----------------------------------------------------------------------------
#  Constraints
# -----------------------------------------------------------------------------
for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

counts = {name: 0 for name in REGIONS}
for cell_name, cell in ctx.cells:
    if cell.type in FREE_TYPES:
        continue
    for prefix, region in PREFIXES.items():
        if cell_name.startswith(prefix):
            ctx.constrainCellToRegion(cell_name, region)
            counts[region] += 1
            break

for name in REGIONS:
    print(f"floorplan: {name:16s} {counts[name]:6d} cells")
