#!/bin/bash
# ------------------------------------------------------------------
# run.sh: builds and runs the lane test on the model's cases
# ------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${LANE_BUILD:-$root/build/lane/unit}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
sram=$kit/sg13g2_sram/verilog

# Tools and files
command -v verilator > /dev/null || { echo "lane: verilator not found"; exit 1; }
for file in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
            "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
    [ -f "$file" ] || { echo "lane: missing $file"; exit 1; }
done
for name in workload tables lag; do
    [ -f "$root/tests/cases/$name/tables.hex" ] || { echo "lane: missing case $name"; exit 1; }
done

# Build
mkdir -p "$work/locator"
verilator --binary --timing --assert -j 3 \
    -Wall -Wno-fatal -Wno-DECLFILENAME \
    --top-module tb_locator --Mdir "$work/locator" -o tb_locator \
    "$root/tests/unit/lane/tb_locator.sv" \
    "$root/rtl/hts_clock_gate.sv" \
    "$root/rtl/hts_locator.sv" \
    -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
    > "$work/locator/build.log" 2>&1 || { tail -40 "$work/locator/build.log"; echo "lane: locator build failed"; exit 1; }

verilator --binary --timing --assert -j 3 \
    -Wall -Wno-fatal -Wno-DECLFILENAME -DFUNCTIONAL \
    --top-module tb_lane --Mdir "$work" -o tb_lane \
    "$root/tests/unit/lane/tb_lane.sv" \
    "$root/rtl/hts_clock_gate.sv" \
    "$root/rtl/hts_sram.sv" \
    "$root/rtl/hts_weight.sv" \
    "$root/rtl/hts_decision.sv" \
    "$root/rtl/hts_locator.sv" \
    "$root/rtl/hts_pixel_in.sv" \
    "$root/rtl/hts_linebuf.sv" \
    "$root/rtl/hts_drop_out.sv" \
    "$root/rtl/hts_lane.sv" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
    > "$work/build.log" 2>&1 || { tail -40 "$work/build.log"; echo "lane: build failed"; exit 1; }

# Runs
passed=0
failed=0
cd "$root"
log="$work/run_locator.log"
"$work/locator/tb_locator" +seed=1 > "$log" 2>&1 || true
grep "^locator: " "$log" | tail -1
if grep -q "^locator: [0-9]* passed, 0 failed$" "$log"; then
    passed=$((passed + 1))
else
    tail -20 "$log"
    failed=$((failed + 1))
fi
while read -r name gaps seed pass; do
    options=(+case="tests/cases/$name" +gaps="$gaps" +seed="$seed" +verilator+seed+"$seed")
    log="$work/run_${name}_${gaps}_${seed}.log"
    if [ -n "$pass" ]; then
        options+=(+"$pass")
        log="$work/run_${name}_${gaps}_${seed}_${pass/=/_}.log"
    fi
    "$work/tb_lane" "${options[@]}" > "$log" 2>&1 || true
    grep -E "^(drain [a-c], k [0-9]+: (passed|failed),|stress: |stall: |stall .*: failed)" "$log" || true
    grep "^lane: " "$log" | tail -2
    if grep -q "^lane: [1-9][0-9]* passed, 0 failed$" "$log"; then
        passed=$((passed + 1))
    else
        grep -v "^lane: [0-9]* passed" "$log" | tail -20
        failed=$((failed + 1))
    fi
done << 'RUNS'
workload 0 1
tables 0 2
lag 0 3
workload 30 4
tables 30 5
lag 50 6
workload 0 7 drain=a
workload 0 8 drain=b
workload 0 9 drain=c
workload 0 10 stress=30
workload 0 11 stall
RUNS

echo "runs: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
