# =============================================================================
#  place_dump.py   Write every placed cell and its bel before routing
# =============================================================================
# Run by nextpnr-ecp5 with --pre-route. The file named by ATW_PLACE_DUMP then
# holds the placement even when the route does not finish, for the placement
# picture and for place_load.py.
import os

path = os.environ["ATW_PLACE_DUMP"]
with open(path, "w") as handle:
    for name, cell in ctx.cells:
        if cell.bel:
            handle.write(f"{name} {cell.bel}\n")
print(f"place_dump: {path} written")
