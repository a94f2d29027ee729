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

# ------------------------------------------------------------------
# Flow at full size
# ------------------------------------------------------------------

step flow make place
step early signoff run signoff/hts_top.toml --early build/hts_top/3_3_place.def \
    -j "$threads" --out build/signoff/early
step floorplan python3 scripts/check_floorplan.py build/hts_top/3_3_place.def

# ------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------

step scan_sim make scan-sim
step xcheck make xcheck
step power_sources make power-sources
step equiv make equiv

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
