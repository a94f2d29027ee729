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
# Unit benches
# ------------------------------------------------------------------

# The lane bench also drains a pair while the next one waits for pixels.
step unit_loop env LOOP_BUILD=build/unit/loop bash tests/unit/loop/run.sh
step unit_lane env LANE_BUILD=build/unit/lane bash tests/unit/lane/run.sh
step unit_regport env REGPORT_BUILD=build/unit/regport bash tests/unit/regport/run.sh

# ------------------------------------------------------------------
# Speed grades
# ------------------------------------------------------------------

# Each grade's design files and sign-off configurations carry its period.
step grades make grade-check

# ------------------------------------------------------------------
# RTL, bench and mutants
# ------------------------------------------------------------------

# Both revisions at the 128 MHz grade with coverage and mutants, which do
# not depend on the period, and at the 144 MHz grade with the bench alone,
# which measures the throughput at that clock.
step signoff_function signoff run signoff/hts_top.toml --only lock,design,bench,coverage,mutants \
    -j "$threads" --out build/signoff/ci
step signoff_function_144 signoff run signoff/hts_top_144.toml --only lock,design,bench \
    -j "$threads" --out build/signoff/ci_144

# ECO revision, on its patched copy
step eco_src make eco-src
step eco_function signoff run signoff/hts_top_eco.toml --only lock,design,bench,coverage,mutants \
    -j "$threads" --out build/signoff/ci_eco
step eco_function_144 signoff run signoff/hts_top_144_eco.toml --only lock,design,bench \
    -j "$threads" --out build/signoff/ci_eco_144

# the project's checks on their hand-written cases (each must fail on the
# bad one)
step eco_check_cases make eco-check-cases
step report_check_cases make report-check-cases

# ------------------------------------------------------------------
# Flow at full size
# ------------------------------------------------------------------

# Both grades ship the layout closed at 144 MHz (make GRADE=144).
grade=144
results=build/hts_top_$grade
stages="$results/4_cts.odb $results/reports/4_cts_func.rpt $results/reports/4_cts_shift.rpt
        $results/5_2_route.odb $results/reports/5_2_sram_pins.rpt
        $results/5_3_repair.odb $results/reports/5_3_markers.rpt
        $results/final.odb $results/reports/final_func.rpt $results/reports/final_shift.rpt"
step flow make GRADE=$grade place $stages
step flow_clock make GRADE=$grade -k $results/reports/4_cts_clock.rpt $results/reports/final_clock.rpt
step early signoff run signoff/hts_top_144.toml --early $results/3_3_place.def \
    -j "$threads" --out build/signoff/early_144
step early_128 signoff run signoff/hts_top.toml --early $results/3_3_place.def \
    -j "$threads" --out build/signoff/early
step floorplan python3 scripts/check_floorplan.py $results/3_3_place.def
# Placed timing may miss by 5% of the period before routing is judged.
step slack python3 scripts/check_slack.py --floor place:setup=-0.347 \
    place:func=$results/reports/3_3_place_func.rpt place:shift=$results/reports/3_3_place_shift.rpt \
    cts:func=$results/reports/4_cts_func.rpt cts:shift=$results/reports/4_cts_shift.rpt \
    final:func=$results/reports/final_func.rpt final:shift=$results/reports/final_shift.rpt
step store_slack make GRADE=$grade store-slack
step pin_places make GRADE=$grade pin-check
step size signoff run signoff/hts_top_144.toml --only size -j "$threads" --out build/signoff/size

# ------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------

step scan_sim make GRADE=$grade scan-sim SCAN_LAYOUT=$results/final.odb
step xcheck make xcheck
step power_sources make GRADE=$grade power-sources
step equiv make GRADE=$grade equiv EQUIV_LAYOUT=$results/final.odb

# The ECO stage on the routed layout, its count of changed cells and its
# clock-wiring comparison, and the scan shift simulation and equivalence
# proof on its routed netlist
step eco make GRADE=$grade eco
step eco_checks make GRADE=$grade eco-checks
step eco_scan make GRADE=$grade eco-scan
step eco_equiv make GRADE=$grade eco-equiv

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
