# =============================================================================
#  ebr_place.py   RX FIFO EBRs beside their receive pins
# =============================================================================
# Run by nextpnr-ecp5 with --pre-place, after flow/count_place.py. With 199
# of 208 EBRs in use the analytic placer had put the RX FIFO EBRs of all
# eight ports in the upper left part of rows 70 and 82, and the receive MACs
# of ports 4 to 7 followed them 40 to 50 columns away from their pins with
# their 128-bit full and last words. Each port's EBRs are therefore fixed by
# BEL attributes at the free EBR sites of one row nearest its RX_CTL pin, so that the
# MAC can stay by its pins and only the registered read data crosses the
# device to the arbiter.

import re

PORTS  = 8
PREFIX = "u_rx.g_port[{port}].u_port.u_ram."
TILES  = 4


def fail(text):
    raise RuntimeError(f"ebr_place: {text}")


# -----------------------------------------------------------------------------
#  Pin tiles
# -----------------------------------------------------------------------------
# The pins are not bound yet, so their tiles are read from the BEL names
# that the packer took from the LPF.
pins = {}
for cell_name, cell in ctx.cells:
    found = re.match(r"rgmii_rx_ctl\[(\d+)\]", cell_name)
    if cell.type == "TRELLIS_IO" and found and "BEL" in cell.attrs:
        location = re.match(r"X(\d+)/Y(\d+)/", str(cell.attrs["BEL"]))
        if location:
            pins[int(found.group(1))] = (int(location.group(1)), int(location.group(2)))

missing = [port for port in range(PORTS) if port not in pins]
if missing:
    fail(f"no placed RX_CTL pin for ports {missing}")

# -----------------------------------------------------------------------------
#  EBR sites
# -----------------------------------------------------------------------------
sites = []
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        location = ctx.getBelLocation(bel)
        sites.append((location.x, location.y, str(bel)))

cells = {}
for cell_name, cell in ctx.cells:
    cells[cell_name] = cell

taken = set()
for cell in cells.values():
    if "BEL" in cell.attrs:
        taken.add(str(cell.attrs["BEL"]))
    if cell.bel:
        taken.add(str(cell.bel))

# -----------------------------------------------------------------------------
#  RX FIFO EBRs
# -----------------------------------------------------------------------------
for port in range(PORTS):
    prefix = PREFIX.format(port=port)
    rams = sorted(name for name, cell in cells.items() if cell.type == "DP16KD" and name.startswith(prefix))
    if len(rams) != TILES:
        fail(f"port {port} has {len(rams)} EBRs named {prefix}*, {TILES} expected")
    pin_x, pin_y = pins[port]
    for name in rams:
        if "BEL" in cells[name].attrs:
            fail(f"{name} is already fixed at {cells[name].attrs['BEL']}")

    # the row whose nearest free sites are closest in sum, so that the four
    # tiles of one word stay together
    def distance(site):
        return abs(site[0] - pin_x) + abs(site[1] - pin_y)

    best = None
    for row in sorted({site[1] for site in sites}):
        free = sorted((site for site in sites if site[1] == row and site[2] not in taken),
                      key=lambda site: (distance(site), site[2]))[:TILES]
        if len(free) == TILES and (best is None or sum(map(distance, free)) < sum(map(distance, best))):
            best = free
    if best is None:
        fail(f"no row with {TILES} free EBR sites for port {port}")
    for name, (x, y, bel) in zip(rams, sorted(best, key=lambda site: site[0])):
        cells[name].setAttr("BEL", bel)
        taken.add(bel)
        print(f"ebr_place: port {port} RX FIFO EBR {name} at {bel}, "
              f"{distance((x, y))} tiles from RX_CTL ({pin_x}, {pin_y})")
