#!/bin/sh
# =============================================================================
#  ooc_timing.sh   Out-of-context place and route of the egress path
# =============================================================================
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
common=$root/rtl/common
out=${1:-$root/build/tx/ooc}
seeds=${2:-"1 2 3 4"}
mkdir -p "$out"

# nextpnr places an ODDRX1F only beside a pad, so the cells are replaced by
# their register stand-in for this run
sed 's/\bODDRX1F\b/ooc_ODDRX1F/' "$root/rtl/tx/atw_rgmii_tx.v" > "$out/ooc_rgmii_tx.v"

yosys -q -l "$out/synth.log" -p "
    read_verilog -I$common $common/atw_sync_bits.v $common/atw_sync_pulse.v \
        $common/atw_reset_sync.v $common/atw_skid.v $here/ooc_oddrx1f.v $out/ooc_rgmii_tx.v \
        $common/atw_async_fifo.v $common/atw_fifo_hold.v \
        $root/rtl/tx/atw_tx_rewrite.v $root/rtl/tx/atw_tx_mac.v \
        $root/rtl/tx/atw_egress_port.v $root/rtl/tx/atw_egress_path.v
    synth_ecp5 -top atw_egress_path -json $out/path.json
    tee -o $out/stat.txt stat"

# core_clk 133 MHz and tx_clk 167 MHz, a third above their rates, every seed
# at once; nextpnr exits non-zero on a missed clock, so the reports decide
reports=""
for seed in $seeds; do
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/path.json" --out-of-context \
        --placer static --pre-pack "$here/ooc_clocks.py" --seed "$seed" \
        --report "$out/report_$seed.json" -l "$out/pnr_$seed.log" > /dev/null 2>&1 &
    reports="$reports $out/report_$seed.json"
done
wait

python3 "$root/tests/unit/buf/timing_report.py" --target core_clk=133 --target tx_clk=167 $reports
