#!/usr/bin/env bash
# ------------------------------------------------------------------
# run.sh: four-state check of the outputs after reset
# ------------------------------------------------------------------

set -u
cd "$(dirname "$0")/../.."

design=rtl/files.f
netlist=""
build=build/dft/xcheck
limit_s=300

while [ $# -gt 0 ]; do
    case "$1" in
        --design)  design=$2;  shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --build)   build=$2;   shift 2 ;;
        *)         echo "usage: run.sh [--design FILES.f | --netlist FILE.v] [--build DIR]" >&2
                   exit 2 ;;
    esac
done

verdict() {
    echo "XCHECK $1"
    [ "$1" = PASS ]
    exit $?
}

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
sram=$kit/sg13g2_sram/verilog
source_file=${netlist:-$design}
for file in "$source_file" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
            "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"; do
    if [ ! -f "$file" ]; then
        echo "run.sh: missing $file"
        verdict FAIL
    fi
done

# The RTL's clock gate wrapper takes the kit's own sg13g2_slgcp_1.
mkdir -p "$build"
{
    echo "+define+FUNCTIONAL"
    echo "$cells/sg13g2_udp.v"
    echo "$cells/sg13g2_stdcell.v"
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    if [ -n "$netlist" ]; then
        echo "$netlist"
    else
        grep -v -E '^[[:space:]]*(#|//|$)' "$design"
    fi
    echo "tests/xcheck/xcheck_tb.sv"
} > "$build/files.f"

# ------------------------------------------------------------------
# Run
# ------------------------------------------------------------------

log=$build/xcheck.log
start=$SECONDS
timeout "$limit_s" tools/check_sim.sh "$build" "$build/files.f" xcheck_tb > "$log" 2>&1
status=$?
grep -E '^(lane|[0-9]+ core cycles)' "$log"
echo "simulation of $source_file took $((SECONDS - start)) s, log in $log"

if [ $status -eq 124 ]; then
    echo "run.sh: the simulation ran past $limit_s s"
    verdict FAIL
fi
last=$(grep -E '^XCHECK (PASS|FAIL)$' "$log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "XCHECK PASS" ] || grep -q '^XCHECK FAIL$' "$log"; then
    if ! grep -m 12 ' ns, ' "$log"; then
        tail -n 20 "$log"
    fi
    verdict FAIL
fi
verdict PASS
