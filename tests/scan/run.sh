#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh: scan-shift simulation of the stitched netlist
# ------------------------------------------------------------------

set -u
cd "$(dirname "$0")/../.."

netlist=build/dft/hts_top.v
report=build/flow/logs/scan_stitch.log
build=build/dft/scan
limit_s=600

while [ $# -gt 0 ]; do
    case "$1" in
        --netlist) netlist=$2; shift 2 ;;
        --report)  report=$2;  shift 2 ;;
        --build)   build=$2;   shift 2 ;;
        *)         echo "usage: run.sh [--netlist FILE.v] [--report STITCH.log] [--build DIR]" >&2
                   exit 2 ;;
    esac
done

verdict() {
    echo "SCAN $1"
    [ "$1" = PASS ]
    exit $?
}

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
sram=$kit/sg13g2_sram/verilog
for file in "$netlist" "$report" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
            "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"; do
    if [ ! -f "$file" ]; then
        echo "run.sh: missing $file"
        verdict FAIL
    fi
done

mkdir -p "$build"
start=$SECONDS

# chain lengths from the stitch report, checked against the netlist
if ! python3 tests/scan/chains.py --report "$report" --netlist "$netlist" --output "$build/chains.txt"; then
    verdict FAIL
fi

{
    echo "+define+FUNCTIONAL"
    echo "$cells/sg13g2_udp.v"
    echo "$cells/sg13g2_stdcell.v"
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    echo "$netlist"
    echo "tests/scan/scan_tb.sv"
} > "$build/files.f"

# ------------------------------------------------------------------
# Run
# ------------------------------------------------------------------

log=$build/scan.log
timeout "$limit_s" tools/check_sim.sh "$build" "$build/files.f" scan_tb +chains="$build/chains.txt" > "$log" 2>&1
status=$?
if ! grep -E '^ *(chain|[0-9]+ ) ' "$log"; then
    tail -n 20 "$log"
fi
echo "simulation took $((SECONDS - start)) s, log in $log"

if [ $status -eq 124 ]; then
    echo "run.sh: the simulation ran past $limit_s s"
    verdict FAIL
fi
last=$(grep -E '^SCAN (PASS|FAIL)$' "$log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "SCAN PASS" ] || grep -q '^SCAN FAIL$' "$log"; then
    verdict FAIL
fi
verdict PASS
