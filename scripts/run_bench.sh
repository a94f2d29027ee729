#!/usr/bin/env bash
# ------------------------------------------------------------------
# run_bench.sh: build and run every testbench run
# ------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

# The same entries stand in the bench's plusargs of the sign-off design file.
runs=(
    "+test=workload"
    "+test=backpressure +seed=1"
    "+test=backpressure +seed=2"
    "+test=tables"
    "+test=lag"
    "+test=planes"
    "+test=pauses"
    "+test=regport"
    "+test=resets +part=sweep"
    "+test=resets +part=short"
    "+test=resets +part=traffic"
    "+test=resets +part=flight"
)

period_ns=${CORE_CLOCK_PERIOD:-7.8125}
threads=4
simulator=verilator
design=rtl/files.f
only=""
build=build/bench

while [ $# -gt 0 ]; do
    case "$1" in
        --sim)    simulator=$2; shift 2 ;;
        --design) design=$2;    shift 2 ;;
        --only)   only=$2;      shift 2 ;;
        --build)  build=$2;     shift 2 ;;
        --list)   printf '%s\n' "${runs[@]}"; exit 0 ;;
        *)        echo "usage: run_bench.sh [--sim verilator|project] [--design FILES.f] [--only PATTERN] [--build DIR] [--list]" >&2
                  exit 2 ;;
    esac
done

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$design" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
            "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
    if [ ! -f "$file" ]; then
        echo "run_bench.sh: missing $file" >&2
        echo "BENCH FAIL"
        exit 1
    fi
done

mkdir -p "$build/logs"
files=$build/files.f
{
    echo "+define+FUNCTIONAL"
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    echo "tb/cells/sg13g2_slgcp_1.sv"
    grep -v -E '^[[:space:]]*(#|//|$)' "$design"
    echo "tb/hts_protocol_check.sv"
    echo "tb/hts_tb.sv"
} > "$files"

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

if [ "$simulator" = verilator ]; then
    echo "building the bench in $build/verilator"
    start=$(date +%s.%N)
    if ! verilator --binary --timing -j "$threads" -Wno-fatal --top-module hts_tb \
            --Mdir "$build/verilator" -o hts_tb -f "$files" > "$build/logs/build.log" 2>&1; then
        tail -n 30 "$build/logs/build.log"
        echo "run_bench.sh: the build failed, see $build/logs/build.log"
        echo "BENCH FAIL"
        exit 1
    fi
    printf 'build took %.1f s, %s warnings\n' "$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')" \
        "$(grep -c '^%Warning' "$build/logs/build.log")"
elif [ "$simulator" != project ]; then
    echo "run_bench.sh: unknown simulator $simulator" >&2
    exit 2
fi

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

failed=0
total=0
printf '%-34s %-6s %8s\n' "run" "result" "seconds"
for entry in "${runs[@]}"; do
    name=$(echo "$entry" | sed -e 's/^+//' -e 's/ +/,/g')
    if [ -n "$only" ] && [[ "$name" != $only ]]; then
        continue
    fi
    log=$build/logs/$simulator.$(echo "$name" | tr '=,' '-_').log
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    if [ "$simulator" = verilator ]; then
        "$build/verilator/hts_tb" $entry +period_ns=$period_ns > "$log" 2>&1
    else
        tools/bench_sim.sh "$build/project" "$files" hts_tb $entry +period_ns=$period_ns > "$log" 2>&1
    fi
    status=$?
    seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')
    total=$(awk -v a="$total" -v b="$seconds" 'BEGIN { print a + b }')

    # A run passes on exit 0 with BENCH PASS as its last line and no
    # failure. The simulator's own closing notes start with a dash.
    last=$(grep -v -E '^[[:space:]]*$|^- ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
            && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
        result=pass
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    printf '%-34s %-6s %8.2f\n' "$name" "$result" "$seconds"
    grep -E '^(FIGURE|reason:)' "$log" | sed 's/^/    /'
    if [ "$result" = FAIL ]; then
        grep -m 5 -E '^ERROR|%Error' "$log" | sed 's/^/    /'
    fi
done
printf 'total run time %.1f s in %s\n' "$total" "$simulator"

if [ $failed -gt 0 ]; then
    echo "$failed runs failed, logs in $build/logs"
    echo "BENCH FAIL"
    exit 1
fi
echo "BENCH PASS"
