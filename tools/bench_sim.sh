#!/usr/bin/env bash
# ------------------------------------------------------------------
# bench_sim.sh: one testbench run in the four-state simulator poppy
# ------------------------------------------------------------------

set -u

build=$1
files=$2
top=$3
shift 3

mkdir -p "$build/cache"
exec poppy sim -f "$files" --top "$top" --timescale 1ns/1ps --threads 4 --build-threads 4 \
    --cache "$build/cache" "$@"
