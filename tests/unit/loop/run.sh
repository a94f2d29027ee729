#!/bin/bash
# ------------------------------------------------------------------
# run.sh: builds and runs the error loop test
# ------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${LOOP_BUILD:-$root/build/loop/unit}
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
seed=${SEED:-1}

# Tools and files
command -v verilator > /dev/null || { echo "loop: verilator not found"; exit 1; }
for file in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
    [ -f "$file" ] || { echo "loop: missing $file"; exit 1; }
done

# Build
mkdir -p "$work"
verilator --binary --timing --assert -j 3 \
    -Wall -Wno-fatal -Wno-DECLFILENAME \
    --top-module tb_loop --Mdir "$work" -o tb_loop \
    "$root/tests/unit/loop/tb_loop.sv" \
    "$root/rtl/hts_weight.sv" \
    "$root/rtl/hts_decision.sv" \
    "$root/rtl/hts_clock_gate.sv" \
    -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
    > "$work/build.log" 2>&1 || { tail -40 "$work/build.log"; echo "loop: build failed"; exit 1; }

# Run
"$work/tb_loop" +verilator+seed+"$seed" | tee "$work/run.log"
grep -q "^loop: [0-9]* passed, 0 failed$" "$work/run.log"
