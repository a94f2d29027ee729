#!/bin/bash
# ------------------------------------------------------------------
# run.sh: builds and runs the register port test
# ------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${REGPORT_RTL:-$root/rtl}
work=${REGPORT_BUILD:-$root/build/shared/unit}
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
seed=${SEED:-1}

# Tools and files
command -v verilator > /dev/null || { echo "regport: verilator not found"; exit 1; }
for file in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
    [ -f "$file" ] || { echo "regport: missing $file"; exit 1; }
done

# Runs: the core clock at 7.8125 ns, and at 25 ns, where the port's wait
# after its own reset is what keeps an old acknowledge off a new request
for run in nominal slow; do
    case $run in
        nominal) half=3.90625 ;;
        slow)    half=12.5 ;;
    esac
    mkdir -p "$work/$run"

    verilator --binary --timing --assert -j 3 \
        -Wall -Wno-fatal -Wno-DECLFILENAME \
        -GCLK_HALF=$half \
        --top-module tb_regport --Mdir "$work/$run" -o tb_regport \
        "$root/tests/unit/regport/tb_regport.sv" \
        "$rtl/hts_clock_gate.sv" \
        "$rtl/hts_sync.sv" \
        "$rtl/hts_reset_sync.sv" \
        "$rtl/hts_regport.sv" \
        "$rtl/hts_regfile.sv" \
        -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
        > "$work/$run/build.log" 2>&1 || { tail -40 "$work/$run/build.log"; echo "regport: $run build failed"; exit 1; }

    echo "regport: $run run, clk half period $half ns"
    "$work/$run/tb_regport" +verilator+seed+"$seed" | tee "$work/$run/run.log"
    grep -q "^tb_regport: [0-9]* passed, 0 failed$" "$work/$run/run.log" || { echo "regport: $run run failed"; exit 1; }
done

echo "regport: all runs passed"
