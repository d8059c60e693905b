#!/bin/sh
# =============================================================================
#  late_fault.sh   Late-request check on a planted lookup fault
# =============================================================================
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/lookup/fault}
mkdir -p "$build"

# planted copy of the unit
sed -f "$root/tests/cases/lookup/late_answered.sed" "$root/rtl/lookup/atw_lookup.v" > "$build/atw_lookup.v"
if cmp -s "$root/rtl/lookup/atw_lookup.v" "$build/atw_lookup.v"; then
    echo "FAIL late_answered: the planted edit no longer applies"
    exit 1
fi

iverilog -g2012 -o "$build/tb.vvp" -I "$root/rtl/lookup" -I "$root/rtl/common" \
    "$root"/rtl/common/atw_async_fifo.v "$root"/rtl/common/atw_fifo_hold.v \
    "$root"/rtl/common/atw_ram_sdp.v \
    "$root"/rtl/common/atw_reset_sync.v "$root"/rtl/common/atw_sync_bits.v \
    "$root"/rtl/lookup/atw_lookup_flow_hash.v \
    "$root"/rtl/lookup/atw_lookup_path_hash.v "$root"/rtl/lookup/atw_lookup_fdb_set.v \
    "$root"/rtl/lookup/atw_lookup_parser.v \
    "$root"/rtl/lookup/atw_lookup_table.v \
    "$build/atw_lookup.v" "$here/tb_atw_lookup.sv"

# the bench must fail pktreset on the late-request check
log="$build/pktreset.log"
vvp -n "$build/tb.vvp" +case="$root/tests/cases/lookup/pktreset" > "$log" 2>&1 || true
if grep -q "^RESULT FAIL" "$log" && grep -q "request taken in a pkt_clk reset answered" "$log"; then
    echo "PASS late_answered caught: $(grep -c 'request taken in a pkt_clk reset answered' "$log") late requests answered"
else
    grep -E "ERROR|^case |RESULT" "$log" | head -10
    echo "FAIL late_answered: the late-request check did not fire"
    exit 1
fi
