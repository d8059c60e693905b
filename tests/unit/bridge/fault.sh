#!/bin/sh
# =============================================================================
#  fault.sh   Run a bridge testbench on one planted fault
# =============================================================================
# Usage: fault.sh OUTDIR NAME RTL_FILE SED_EXPR [BENCH [PLUSARG]]
set -u
out=$1
name=$2
source=$3
expr=$4
bench=${5:-tb_bridge}
plusarg=${6:-}
top=$(cd ../../.. && pwd)

mkdir -p "$out/$name"
cp "$source" "$out/$name/"
file="$out/$name/$(basename "$source")"
sed -i "$expr" "$file"
if cmp -s "$source" "$file"; then
    echo "FAIL $name: edit matched nothing"
    exit 1
fi

# the faulty copy replaces its original in the file list
files=""
for f in "$top"/rtl/bridge/atw_bridge_top.v "$top"/rtl/bridge/atw_bridge.v \
         "$top"/rtl/bridge/atw_reg_master.v "$top"/rtl/bridge/atw_fx3_reset.v \
         "$top"/rtl/tel/atw_report.v "$top"/rtl/common/atw_ram_sdp.v \
         "$top"/rtl/common/atw_async_fifo.v "$top"/rtl/common/atw_fifo_hold.v \
         "$top"/rtl/common/atw_sync_bits.v \
         "$top"/rtl/common/atw_reset_sync.v; do
    if [ "$f" = "$source" ]; then files="$files $file"; else files="$files $f"; fi
done

iverilog -g2012 -o "$out/$name/tb.vvp" -s "$bench" "$bench.v" fx3_model.v $files \
    || { echo "FAIL $name: does not compile"; exit 1; }
(cd "$out/$name" && timeout 600 vvp -n tb.vvp $plusarg > tb.log 2>&1)

result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$name/tb.log" | tail -1)
if [ -z "$result" ]; then
    echo "FAIL $name: testbench gave no result"
    exit 1
fi
if echo "$result" | grep -q ', 0 failed$'; then
    echo "FAIL $name: not caught ($result)"
    exit 1
fi
echo "PASS $name: caught ($result, first: $(grep -m1 '^FAIL' "$out/$name/tb.log" | sed 's/^FAIL //'))"
