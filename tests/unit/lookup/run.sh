#!/bin/sh
# =============================================================================
#  run.sh   Build and run every lookup unit testbench case
# =============================================================================
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/lookup/sim}
cases=${CASES:-"parse learn fullset sameset hazard aging agingload pktreset corereset resetphase"}
mkdir -p "$build"

python3 "$here/gen_cases.py" "$root/tests/cases/lookup" > /dev/null

iverilog -g2012 -o "$build/tb.vvp" -I "$root/rtl/lookup" -I "$root/rtl/common" \
    "$root"/rtl/common/atw_async_fifo.v "$root"/rtl/common/atw_fifo_hold.v \
    "$root"/rtl/common/atw_ram_sdp.v \
    "$root"/rtl/common/atw_reset_sync.v "$root"/rtl/common/atw_sync_bits.v \
    "$root"/rtl/lookup/atw_lookup_flow_hash.v \
    "$root"/rtl/lookup/atw_lookup_path_hash.v "$root"/rtl/lookup/atw_lookup_fdb_set.v \
    "$root"/rtl/lookup/atw_lookup_parser.v \
    "$root"/rtl/lookup/atw_lookup_table.v \
    "$root"/rtl/lookup/atw_lookup.v "$here/tb_atw_lookup.sv"

status=0
for name in $cases; do
    log="$build/$name.log"
    vvp -n "$build/tb.vvp" +case="$root/tests/cases/lookup/$name" > "$log" 2>&1 || true
    if grep -q "^RESULT PASS" "$log"; then
        grep -A1 "^case " "$log"
        echo "PASS $name"
    else
        grep -E "ERROR|^case |RESULT" "$log" | head -20
        echo "FAIL $name"
        status=1
    fi
done
exit $status
