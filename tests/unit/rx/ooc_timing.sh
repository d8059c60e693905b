#!/bin/sh
# =============================================================================
#  ooc_timing.sh   Out-of-context place and route of the receive path
# =============================================================================
# Usage: ooc_timing.sh OUT LAYOUT SEED...   (LAYOUT is compact or edges)
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$1
layout=$2
shift 2
mkdir -p "$out"

# The compact layout is the placer's own choice. The edges layout holds ports
# 0 to 3 at the left edge and 4 to 7 at the right, where their pins put them
# in the device, and leaves the arbiter free.
case "$layout" in
    compact) placement="--placer static" ;;
    edges)   placement="--placer heap --placer-heap-beta 0.7 --pre-place $here/ooc_edges.py" ;;
    *)       echo "ooc_timing.sh: unknown layout $layout" >&2; exit 2 ;;
esac

# nextpnr places IDDRX1F and DELAYG only next to a top-level pin, so the
# timing copy of atw_rx_rgmii uses the behavioural models instead.
sed -e 's/\bIDDRX1F\b/ooc_IDDRX1F/; s/\bDELAYG\b/ooc_DELAYG/' "$here/ecp5_io_models.v" > "$out/ooc_models.v"
sed -e 's/\bIDDRX1F\b/ooc_IDDRX1F/; s/\bDELAYG\b/ooc_DELAYG/' "$root/rtl/rx/atw_rx_rgmii.v" > "$out/ooc_rgmii.v"
rtl=$(ls "$root"/rtl/rx/*.v | grep -v atw_rx_rgmii.v | tr "\n" " ")
# SYNTHESIS selects the FIFO's DP16KD tiles, as in the device flow
yosys -q -l "$out/synth.log" -p "
    read_verilog -DSYNTHESIS -I$root/rtl/common $out/ooc_models.v $out/ooc_rgmii.v \
        $root/rtl/common/atw_ram_sdp.v $root/rtl/common/atw_reset_sync.v \
        $root/rtl/common/atw_sync_bits.v $root/rtl/common/atw_sync_pulse.v $rtl
    synth_ecp5 -top atw_rx_path -json $out/rx_path_ooc.json
    tee -o $out/stat.txt stat"

# one nextpnr per seed, side by side
pids=""
for seed in "$@"; do
    mkdir -p "$out/$layout-seed$seed"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/rx_path_ooc.json" \
        --out-of-context $placement --router router2 --pre-pack "$here/ooc_clocks.py" \
        --seed "$seed" --report "$out/$layout-seed$seed/report.json" \
        -l "$out/$layout-seed$seed/pnr.log" > /dev/null 2>&1 &
    pids="$pids $!"
done

status=0
for pid in $pids; do
    wait "$pid" || status=1
done

for seed in "$@"; do
    echo "seed $seed"
    grep -E "Max frequency for clock" "$out/$layout-seed$seed/pnr.log" | tail -9
done
exit $status
