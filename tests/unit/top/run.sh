#!/bin/bash
# =============================================================================
#  run.sh   Unit tests of clocks, resets and pins
# =============================================================================
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${BUILD_DIR:-$ROOT/build}/pins/unit
mkdir -p "$OUT"

passed=0
failed=0

step() {
    local name=$1
    shift
    if "$@" > "$OUT/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ok   $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name, last lines of $OUT/$name.log:"
        tail -n 20 "$OUT/$name.log"
    fi
}

# =============================================================================
#  Lint
# =============================================================================
lint_clocks() {
    local cells
    cells=$(yosys-config --datdir)/ecp5/cells_bb.v
    test -f "$cells" || { echo "no $cells"; return 1; }
    # Warnings inside the vendor cell list are expected; only ours count.
    verilator --lint-only -Wall -Wno-fatal --top-module atw_clocks \
        "$ROOT/rtl/top/atw_clocks.v" "$cells" > "$OUT/lint_clocks.raw" 2>&1 || return 1
    if grep -A3 -E '^%(Warning|Error)' "$OUT/lint_clocks.raw" | grep 'atw_clocks.v'; then
        return 1
    fi
}

step lint_resets verilator --lint-only -Wall --top-module atw_resets \
    "$ROOT/lint/waivers.vlt" "$ROOT/lint/ecp5_stubs.v" \
    "$ROOT/rtl/top/atw_resets.v" "$ROOT/rtl/common/atw_reset_sync.v"
step lint_clocks lint_clocks

# =============================================================================
#  Reset testbench
# =============================================================================
sim_resets() {
    iverilog -g2012 -Wall -Wno-timescale -o "$OUT/tb_atw_resets.vvp" \
        "$ROOT/tests/unit/top/tb_atw_resets.v" \
        "$ROOT/rtl/top/atw_resets.v" \
        "$ROOT/rtl/common/atw_reset_sync.v" \
        "$ROOT/tb/prims/DCCA.v" || return 1
    (cd "$OUT" && vvp -n tb_atw_resets.vvp) | tee "$OUT/tb_atw_resets.out"
    grep -q '^[0-9]* passed, 0 failed$' "$OUT/tb_atw_resets.out" && ! grep -q FAIL "$OUT/tb_atw_resets.out"
}

step sim_resets sim_resets

# =============================================================================
#  Register accesses that meet counter, PPS and MDIO events
# =============================================================================
build_regs_meet() {
    iverilog -g2012 -Wall -Wno-timescale -I"$ROOT/rtl/common" -o "$OUT/tb_atw_regs_meet.vvp" \
        "$ROOT/tests/unit/top/tb_atw_regs_meet.v" \
        "$ROOT/rtl/top/atw_regs.v" \
        "$ROOT/rtl/top/atw_stats.v" \
        "$ROOT/rtl/top/atw_time.v" \
        "$ROOT/rtl/top/atw_mdio.v" \
        "$ROOT/rtl/common/atw_sync_bits.v" \
        "$ROOT/tb/prims/CCU2C.v"
}

sim_regs_meet() {
    build_regs_meet || return 1
    (cd "$OUT" && vvp -n tb_atw_regs_meet.vvp) | tee "$OUT/tb_atw_regs_meet.out"
    grep -q '^[0-9]* passed, 0 failed$' "$OUT/tb_atw_regs_meet.out" && ! grep -q FAIL "$OUT/tb_atw_regs_meet.out"
}

# Every event one cycle late: the meetings are missed, and the bench must
# say so.
sim_regs_meet_missed() {
    (cd "$OUT" && vvp -n tb_atw_regs_meet.vvp +event_shift=1) > "$OUT/tb_atw_regs_meet_missed.out"
    grep -q 'FAIL.*event in the visit cycle' "$OUT/tb_atw_regs_meet_missed.out" &&
        grep -q 'FAIL.*PPS edge at the intended cycle' "$OUT/tb_atw_regs_meet_missed.out" ||
        { echo "the bench passed meetings that did not take place"; return 1; }
}

step sim_regs_meet sim_regs_meet
step sim_regs_meet_missed sim_regs_meet_missed

# =============================================================================
#  Clock testbench on the PLL model
# =============================================================================
sim_clocks() {
    iverilog -g2012 -Wall -Wno-timescale -o "$OUT/tb_atw_clocks.vvp" \
        "$ROOT/tests/unit/top/tb_atw_clocks.v" \
        "$ROOT/rtl/top/atw_clocks.v" \
        "$ROOT/tb/prims/EHXPLLL.v" || return 1
    (cd "$OUT" && vvp -n tb_atw_clocks.vvp) | tee "$OUT/tb_atw_clocks.out"
    grep -q '^[0-9]* passed, 0 failed$' "$OUT/tb_atw_clocks.out" && ! grep -q -E 'FAIL|ERROR' "$OUT/tb_atw_clocks.out"
}

step sim_clocks sim_clocks

# =============================================================================
#  Pin checker
# =============================================================================
step pin_check python3 "$ROOT/scripts/pin_check.py"
step pin_check_cases python3 "$ROOT/tests/cases/pins/run_pin_cases.py"

# =============================================================================
#  Placement of the pin fixture
# =============================================================================
# The fixture carries every top-level port, both PLLs, the reset unit and the
# I/O cells of RGMII and the bridge, so nextpnr proves the LPF, the dedicated
# PLL inputs, the IOLOGIC on the planned pins and the global clock count.
pnr_fixture() {
    yosys -q -l "$OUT/fixture_synth.log" -p "
        read_verilog $ROOT/rtl/common/atw_reset_sync.v
        read_verilog $ROOT/rtl/top/atw_resets.v
        read_verilog $ROOT/rtl/top/atw_clocks.v
        read_verilog $ROOT/tests/unit/top/atw_pin_fixture.v
        synth_ecp5 -top atw_pin_fixture -json $OUT/fixture.json" || return 1
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --seed 1 \
        --json "$OUT/fixture.json" --lpf "$ROOT/constr/atwater.lpf" \
        --textcfg "$OUT/fixture.config" --report "$OUT/fixture_report.json" \
        -l "$OUT/fixture_pnr.log" || return 1
    ecppack "$OUT/fixture.config" "$OUT/fixture.bit" || return 1

    local globals
    globals=$(grep -c 'promoting clock net' "$OUT/fixture_pnr.log")
    echo "global clock nets: $globals"
    test "$globals" -eq 16 || { echo "expected 16 global nets, 12 clocks and 4 resets"; return 1; }
    grep -q "placed PLL 'u_clocks.u_pll_a' at bel '.*EHXPLL_UL'" "$OUT/fixture_pnr.log" || return 1
    grep -q "placed PLL 'u_clocks.u_pll_b' at bel '.*EHXPLL_UR'" "$OUT/fixture_pnr.log" || return 1
    grep -q "constrained to Bel" "$OUT/fixture_pnr.log" || return 1
    test "$(grep -c 'constrained to Bel' "$OUT/fixture_pnr.log")" -eq 154 || { echo "expected 154 placed pins"; return 1; }
    grep -q 'IOLOGIC: *88/' "$OUT/fixture_pnr.log" || { echo "expected 88 IOLOGIC for RGMII"; return 1; }
    grep -q 'SIOLOGIC: *10/' "$OUT/fixture_pnr.log" || { echo "expected 10 SIOLOGIC for the bridge"; return 1; }
    ! grep -q '^Warning' "$OUT/fixture_pnr.log" || { grep '^Warning' "$OUT/fixture_pnr.log"; return 1; }
}

step pnr_fixture pnr_fixture

# =============================================================================
#  Phase range of PLL B
# =============================================================================
pack_phase() {
    local phase=$1
    yosys -q -p "
        read_verilog $ROOT/rtl/top/atw_clocks.v
        chparam -set BRIDGE_PHASE $phase atw_clocks
        synth_ecp5 -top atw_clocks -json $OUT/clocks_$phase.json" || return 1
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$OUT/clocks_$phase.json" \
        --pack-only -l "$OUT/clocks_$phase.log"
}

step pack_phase_0 pack_phase 0
step pack_phase_47 pack_phase 47

phase_out_of_range() {
    if yosys -q -p "
        read_verilog $ROOT/rtl/top/atw_clocks.v
        chparam -set BRIDGE_PHASE 48 atw_clocks
        synth_ecp5 -top atw_clocks -json $OUT/clocks_48.json"; then
        echo "BRIDGE_PHASE 48 was accepted"
        return 1
    fi
}

step phase_out_of_range phase_out_of_range

echo "$passed passed, $failed failed"
test "$failed" -eq 0
