#!/bin/sh
# =============================================================================
#  check.sh   Build and run one Murphi model or fault variant
# =============================================================================
# Usage: check.sh NAME MODEL EXPECT [SED_EXPR ...]
# EXPECT is "pass", or text that must appear in the verifier's error.
set -u

name=$1
model=$2
expect=$3
shift 3

out=${MODEL_OUT:-build/bridge/murphi}
threads=${MODEL_THREADS:-3}
mkdir -p "$out"

# variant source
cp "$model" "$out/$name.m"
for expr in "$@"; do
    sed -i "$expr" "$out/$name.m"
done
if [ $# -gt 0 ] && cmp -s "$model" "$out/$name.m"; then
    echo "FAIL $name: variant edit matched nothing"
    exit 1
fi

# verifier
rumur --threads "$threads" --deadlock-detection stuck \
    "$out/$name.m" -o "$out/$name.c" > "$out/$name.gen.log" 2>&1 || {
    echo "FAIL $name: rumur did not generate the verifier"; exit 1; }
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || {
    echo "FAIL $name: verifier did not compile"; exit 1; }

# run, cut at five minutes
start=$(date +%s)
timeout 300 "$out/$name" > "$out/$name.log" 2>&1
rc=$?
secs=$(( $(date +%s) - start ))
states=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//; s/ in [0-9]*s\.$//')

if [ $rc -eq 124 ]; then
    echo "FAIL $name: ran past five minutes"
    exit 1
fi
if [ "$expect" = pass ]; then
    if [ $rc -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
        echo "PASS $name: $states, ${secs} s, $(rumur --version)"
        exit 0
    fi
    echo "FAIL $name: $(grep -A2 'error trace for' "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//')"
    exit 1
fi
if [ $rc -ne 0 ] && grep -q "$expect" "$out/$name.log"; then
    echo "PASS $name: caught \"$expect\" after $states"
    exit 0
fi
echo "FAIL $name: expected \"$expect\", verifier exit $rc"
exit 1
