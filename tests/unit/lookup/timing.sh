#!/bin/sh
# =============================================================================
#  timing.sh   Out-of-context synthesis and timing of atw_lookup
# =============================================================================
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD:-$root/build/lookup/ooc}
seed=${SEED:-1}
mkdir -p "$out"

# Synthesis
rtl="$root/rtl/common/atw_async_fifo.v $root/rtl/common/atw_fifo_hold.v $root/rtl/common/atw_ram_sdp.v"
rtl="$rtl $root/rtl/common/atw_reset_sync.v $root/rtl/common/atw_sync_bits.v"
rtl="$rtl $root/rtl/lookup/atw_lookup_flow_hash.v"
rtl="$rtl $root/rtl/lookup/atw_lookup_path_hash.v"
rtl="$rtl $root/rtl/lookup/atw_lookup_fdb_set.v"
rtl="$rtl $root/rtl/lookup/atw_lookup_parser.v"
rtl="$rtl $root/rtl/lookup/atw_lookup_table.v $root/rtl/lookup/atw_lookup.v"
yosys -q -l "$out/synth.log" \
    -p "read_verilog -I$root/rtl/common -I$root/rtl/lookup $rtl" \
    -p "synth_ecp5 -top atw_lookup -json $out/atw_lookup.json" \
    -p "tee -q -o $out/synth_stat.txt stat"

# Place and route, each clock a third above its rate
cat > "$out/clocks.py" <<EOF
ctx.addClock("core_clk", 133)
ctx.addClock("pkt_clk", 83)
EOF
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
    --placer static --seed "$seed" --json "$out/atw_lookup.json" \
    --pre-pack "$out/clocks.py" --report "$out/report.json" \
    --log "$out/pnr.log" --quiet

# Figures
python3 - "$out/report.json" <<'EOF'
import json
import sys

report = json.load(open(sys.argv[1]))
failed = False
for clock in ("core_clk", "pkt_clk"):
    figures = report["fmax"][clock]
    achieved, target = figures["achieved"], figures["constraint"]
    verdict = "PASS" if achieved >= target else "FAIL"
    failed |= achieved < target
    print("%-9s %7.2f MHz  target %6.2f MHz  %s" % (clock, achieved, target,
                                                   verdict))
for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_RAMW"):
    used = report["utilization"].get(cell, {"used": 0, "available": 0})
    print("%-13s %6d of %6d" % (cell, used["used"], used["available"]))
sys.exit(1 if failed else 0)
EOF
