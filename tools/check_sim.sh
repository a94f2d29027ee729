#!/usr/bin/env bash
# ------------------------------------------------------------------
# check_sim.sh: one four-state check run in the simulator poppy
# ------------------------------------------------------------------

set -u

build=$1
files=$2
top=$3
shift 3

threads=${CHECK_THREADS:-3}

# Neither check is timed, so the cells' path delays and timing checks are
# left out and a netlist runs from X in zero delay.
mkdir -p "$build/cache"
exec poppy sim -f "$files" --top "$top" --timescale 1ns/1ps -nospecify \
    --threads "$threads" --build-threads "$threads" --cache "$build/cache" "$@"
