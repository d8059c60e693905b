# =============================================================================
#  count_route_kept.py   Locked count pips still bound after routing
# =============================================================================
# Run with --post-route. Reads the file that flow/count_route.py wrote to
# ATW_COUNT_ROUTES and stops the run when any listed pip is no longer bound
# to its count net.
import os

checked = 0
lost = []
with open(os.environ["ATW_COUNT_ROUTES"]) as handle:
    for line in handle:
        net_name, _, *pips = line.split()
        for pip in pips:
            checked += 1
            bound = ctx.getBoundPipNet(pip)
            if bound is None or bound.name != net_name:
                lost.append(f"{pip} of {net_name}")

if not checked:
    raise RuntimeError("count_route_kept: no locked pips listed")
print(f"count_route_kept: {checked - len(lost)} of {checked} locked pips kept")
if lost:
    raise RuntimeError("count_route_kept: pips lost: " + ", ".join(lost[:4]))
