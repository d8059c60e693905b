# =============================================================================
#  reset_split_mixed.py   Put one rst_core flip-flop on por_core
# =============================================================================
# Pre-route script for test_reset_split.py. The flip-flop shares its tile
# with another on rst_core, so the tile holds flip-flops of two resets, which
# flow/reset_split.py must refuse.
tiles = {}
for name, net in ctx.nets:
    if str(name) == "rst_core":
        for user in net.users:
            if str(user.port) == "LSR":
                loc = ctx.getBelLocation(user.cell.bel)
                tiles.setdefault((loc.x, loc.y), []).append(user.cell.name)
shared = sorted(names for names in tiles.values() if len(names) > 1)
if not shared:
    raise RuntimeError("reset_split_mixed: no tile holds two rst_core flip-flops")
victim = shared[0][0]
ctx.disconnectPort(victim, "LSR")
ctx.connectPort("por_core", victim, "LSR")
print(f"reset_split_mixed: {victim} moved onto por_core")
