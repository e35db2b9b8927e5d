#!/bin/sh
# Front-end unit testbench
#
# Usage: tests/front_end/run.sh [lint | verilator | simulator] [seed] [plusargs]
# The simulator mode runs the project simulator's compile-and-run command,
# given in SIMULATOR, on the same file list.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/front_end"
mode=${1:-verilator}
seed=${2:-1}
shift $(( $# > 2 ? 2 : $# ))
mkdir -p "$build"

rtl_files="
$root/rtl/fde_pkg.sv
$root/rtl/fde_clock_gate.sv
$root/models/ICGx1_ASAP7_75t_R.sv
$root/models/fakeram_256x64.sv
$root/rtl/fde_sram_256x64.sv
$root/rtl/fde_pixel_input.sv
$root/rtl/fde_line_buffer.sv
$root/rtl/fde_window.sv
$root/rtl/fde_rule_lane.sv
$root/rtl/fde_front_end.sv
"
printf '%s\n' $rtl_files "$root/tests/front_end/front_end_tb.sv" > "$build/files.f"

case "$mode" in
  lint)
    echo "front end: lint"
    verilator --lint-only -Wall --timing "$root/tests/front_end/lint.vlt" $rtl_files --top-module fde_front_end
    echo "front end: lint clean"
    ;;
  verilator)
    echo "front end: building with Verilator"
    verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal --Mdir "$build/verilator" \
      -f "$build/files.f" --top-module front_end_tb -o front_end_tb > "$build/verilator_build.log" 2>&1 \
      || { tail -40 "$build/verilator_build.log"; echo "front end: build failed"; exit 1; }
    echo "front end: running seed $seed"
    "$build/verilator/front_end_tb" +seed="$seed" "$@" | tee "$build/verilator_seed$seed.log"
    grep -q '^PASS' "$build/verilator_seed$seed.log"
    ;;
  simulator)
    if [ -z "${SIMULATOR:-}" ]; then
      echo "front end: SIMULATOR is not set"
      exit 1
    fi
    echo "front end: running seed $seed in the simulator"
    cd "$build"
    $SIMULATOR -f "$build/files.f" --top front_end_tb --timescale 1ns/1ps +seed="$seed" "$@" | tee "$build/simulator_seed$seed.log"
    grep -q '^PASS' "$build/simulator_seed$seed.log"
    ;;
  *)
    echo "usage: $0 [lint | verilator | simulator] [seed] [plusargs]"
    exit 2
    ;;
esac
