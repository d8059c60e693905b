# =============================================================================
#  place_load.py   Fix every cell at the bel of a dumped placement
# =============================================================================
# Run by nextpnr-ecp5 with --pre-place on the netlist and LPF the dump came
# from, so that a route can be repeated without placing again. The placer
# then only checks the fixed cells.
import os

FABRIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")

path = os.environ["ATW_PLACE_DUMP"]
bound = 0
taken = 0
with open(path) as handle:
    for line in handle:
        name, bel = line.split()
        cell = ctx.cells[name]
        # pads, I/O logic, clocks and PLLs are placed by the flow itself, and
        # a cell with a BEL attribute (flow/count_place.py) by the placer
        if cell.bel or "BEL" in cell.attrs or cell.type not in FABRIC:
            continue
        if not ctx.checkBelAvail(bel):
            taken += 1
            continue
        ctx.bindBel(bel, cell, STRENGTH_USER)
        bound += 1
print(f"place_load: {bound} cells fixed from {path}, {taken} left to the placer")
