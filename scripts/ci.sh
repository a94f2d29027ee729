#!/usr/bin/env bash
# ------------------------------------------------------------------
# ci.sh: the checks of every landing, with a pass count
# ------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
threads=${CI_THREADS:-8}

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
        tail -15 "$logs/$name.log"
    fi
}

# ------------------------------------------------------------------
# Model and cases
# ------------------------------------------------------------------

step model python3 model/test_model.py
for case in tests/cases/*/; do
    step "case_$(basename "$case")" python3 model/hts_model.py --case "$case" --check
done

# ------------------------------------------------------------------
# RTL, bench and mutants
# ------------------------------------------------------------------

step signoff_function signoff run signoff/hts_top.toml --only lock,design,bench,coverage,mutants \
    -j "$threads" --out build/signoff/ci

# ECO revision, on its patched copy
step eco_src make eco-src
step eco_function signoff run signoff/hts_top_eco.toml --only lock,design,bench,coverage,mutants \
    -j "$threads" --out build/signoff/ci_eco

# the ECO layout checks, on their hand-written cases (each must fail on the
# bad one)
step eco_check_cases make eco-check-cases
step report_check_cases make report-check-cases

# ------------------------------------------------------------------
# Flow at full size
# ------------------------------------------------------------------

stages="build/hts_top/4_cts.odb build/hts_top/reports/4_cts_func.rpt build/hts_top/reports/4_cts_shift.rpt
        build/hts_top/5_2_route.odb build/hts_top/reports/5_2_sram_pins.rpt
        build/hts_top/5_3_repair.odb build/hts_top/reports/5_3_markers.rpt
        build/hts_top/final.odb build/hts_top/reports/final_func.rpt build/hts_top/reports/final_shift.rpt"
step flow make place $stages
step flow_clock make -k build/hts_top/reports/4_cts_clock.rpt build/hts_top/reports/final_clock.rpt
step early signoff run signoff/hts_top.toml --early build/hts_top/3_3_place.def \
    -j "$threads" --out build/signoff/early
step floorplan python3 scripts/check_floorplan.py build/hts_top/3_3_place.def
# Placed timing may miss by 5% of the period before routing is judged.
step slack python3 scripts/check_slack.py --floor place:setup=-0.390 \
    place:func=build/hts_top/reports/3_3_place_func.rpt place:shift=build/hts_top/reports/3_3_place_shift.rpt \
    cts:func=build/hts_top/reports/4_cts_func.rpt cts:shift=build/hts_top/reports/4_cts_shift.rpt \
    final:func=build/hts_top/reports/final_func.rpt final:shift=build/hts_top/reports/final_shift.rpt
step size signoff run signoff/hts_top.toml --only size -j "$threads" --out build/signoff/size

# ------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------

step scan_sim make scan-sim SCAN_LAYOUT=build/hts_top/final.odb
step xcheck make xcheck
step power_sources make power-sources
step equiv make equiv EQUIV_LAYOUT=build/hts_top/final.odb

# The ECO stage on the routed layout, its count of changed cells and its
# clock-wiring comparison, and the scan shift simulation and equivalence
# proof on its routed netlist
step eco make eco
step eco_checks make eco-checks
step eco_scan make eco-scan
step eco_equiv make eco-equiv

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
