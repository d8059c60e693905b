# =============================================================================
#  count_place.py   Sampling flops of the grant phase count beside the MAC
# =============================================================================
# Run by nextpnr-ecp5 with --pre-place, after the LPF has fixed the pins. For
# each egress port the MAC's Gray count register (u_mac.count_gray) and its
# core_clk sampling flops (count_meta) are held in one region of two by two
# tiles, a few tiles in from the port's TXC pin, where the MAC sits because
# of its paths to the ODDRX1F cells. nextpnr does not time the tx_clk to
# core_clk nets, so without this the placer may leave the pair apart by more
# than the count path bound allows. The rest of the MAC and of the phase
# tracker is left free and follows by wire length.

import re

PORTS  = 8
PREFIX = "u_egress."
INSET  = 4
SIZE   = 2
WIDTH  = 127
HEIGHT = 93

# -----------------------------------------------------------------------------
#  Pin tiles
# -----------------------------------------------------------------------------
# The pins are not bound yet, so their tiles are read from the BEL names
# that the packer took from the LPF (X0/Y20/PIOA).
pins = {}
for cell_name, cell in ctx.cells:
    for port in range(PORTS):
        if cell.type == "TRELLIS_IO" and cell_name.startswith(f"rgmii_txc[{port}]"):
            found = re.match(r"X(\d+)/Y(\d+)/", str(cell.attrs["BEL"]))
            if found:
                pins[port] = (int(found.group(1)), int(found.group(2)))

missing = [port for port in range(PORTS) if port not in pins]
if missing:
    raise RuntimeError(f"count_place: no placed TXC pin for ports {missing}")

# -----------------------------------------------------------------------------
#  Regions
# -----------------------------------------------------------------------------
for port in range(PORTS):
    pin_x, pin_y = pins[port]
    x0 = min(max(pin_x + (INSET if pin_x < WIDTH // 2 else -INSET - SIZE + 1), 1), WIDTH - SIZE - 1)
    y0 = min(max(pin_y, 1), HEIGHT - SIZE - 1)
    ctx.createRectangularRegion(f"count_{port}", x0, y0, x0 + SIZE - 1, y0 + SIZE - 1)

    members = []
    for cell_name, cell in ctx.cells:
        if cell.type != "TRELLIS_FF":
            continue
        for flop in ("u_port.u_mac.count_gray", "u_port.count_meta"):
            if cell_name.startswith(f"{PREFIX}g_port[{port}].{flop}"):
                members.append(cell_name)
    if len(members) != 8:
        raise RuntimeError(f"count_place: port {port} has {len(members)} count flops, 8 expected")
    for cell_name in members:
        ctx.constrainCellToRegion(cell_name, f"count_{port}")
    print(f"count_place: port {port} pin ({pin_x}, {pin_y}), region ({x0}, {y0}) to "
          f"({x0 + SIZE - 1}, {y0 + SIZE - 1}), {len(members)} flops")
