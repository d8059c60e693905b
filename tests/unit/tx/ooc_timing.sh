#!/bin/sh
# =============================================================================
#  ooc_timing.sh   Out-of-context place and route of one egress port
# =============================================================================
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/tx/ooc}
seed=${2:-1}
mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "
    read_verilog -I$root/rtl/common $root/rtl/common/atw_sync_bits.v $root/rtl/common/atw_sync_pulse.v \
        $root/rtl/common/atw_reset_sync.v $root/rtl/common/atw_async_fifo.v \
        $root/rtl/tx/atw_tx_rewrite.v $root/rtl/tx/atw_tx_mac.v $root/rtl/tx/atw_egress_port.v
    synth_ecp5 -top atw_egress_port -json $out/port.json
    tee -o $out/stat.txt stat"

# core_clk 133 MHz and tx_clk 166 MHz, a third above their rates
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/port.json" --out-of-context \
    --placer static --pre-pack "$here/ooc_clocks.py" --seed "$seed" \
    --report "$out/report.json" -l "$out/pnr.log"

grep -E "Max frequency for clock" "$out/pnr.log" | tail -2
grep -E "TRELLIS_COMB:|TRELLIS_FF:|DP16KD:" "$out/pnr.log" | tail -3
