#!/bin/sh
# Four-state run of a bench in Poppy
# Arguments: build folder, file list, top module, then the plusargs of one run. FOUR_STATE_THREADS caps the
# simulator's threads.
build=$1
files=$2
top=$3
shift 3
mkdir -p "$build/cache"
exec poppy sim -f "$files" --top "$top" --timescale 1ns/1ps --seed 1 --cache "$build/cache" \
  ${FOUR_STATE_THREADS:+--threads "$FOUR_STATE_THREADS" --build-threads "$FOUR_STATE_THREADS"} "$@"
