#!/bin/sh
# Unit checks against broken copies of the compactor and the record collector
#
# Usage: tests/unit_checks_fault.sh [--build DIR]
#   Builds the bench once for each broken copy and passes only when the run
#   fails first on the check meant for that fault.
#   compactor: the FIFO pointers wrap one entry late, so they reach 24.
#   collector: a retirement of two features leaves the join shift at 3.
#   tag_limit: the compactor keeps one tag unused, so the tag ring case
#   never sees every tag in flight.
#   slot_check: at 4 banks the compactor sends a second feature into a bank
#   whose two input slots the first feature's own and vertical lookups take.
#   vertical_cy: the crossbar gives vertical lookups the feature's own cy.

set -u
cd "$(dirname "$0")/.."

build=build/tb/unit_checks_fault
if [ "${1:-}" = "--build" ]; then
  build="$2"
fi
mkdir -p "$build"

# Build and run one broken copy; $1 label, $2 source, $3 sed edit, $4 run, $5 message the run must print, $6 the
# bank count if not 16
check_fault() {
  label=$1
  source=$2
  edit=$3
  run=$4
  message=$5
  banks=${6:-16}
  out="$build/$label"
  mkdir -p "$out/top"
  copy="$out/$(basename "$source")"
  sed "$edit" "$source" > "$copy"
  if cmp -s "$source" "$copy"; then
    echo "FAIL $label: the edit changed nothing in $source"
    return 1
  fi
  top="$out/top/fde.sv"
  sed "s/parameter int BANKS = 16/parameter int BANKS = $banks/" rtl/fde.sv > "$top"
  if ! grep -q "parameter int BANKS = $banks\b" "$top"; then
    echo "FAIL $label: no BANKS default found in rtl/fde.sv"
    return 1
  fi
  python3 - "$source" "$copy" "$top" > "$out/files.f" <<'EOF' || return 1
import json, glob, os, sys
source, copy, top = sys.argv[1], sys.argv[2], sys.argv[3]
design = json.load(open("design.json"))
files = [copy if name == source else top if name == "rtl/fde.sv" else name for name in design["files"]]
files += sorted(glob.glob("models/*.sv")) + design["bench"]["files"]
files += ["tb/fde_unit_binds.sv", "tb/fde_lookup_checks.sv"]
for name in files:
    print(os.path.abspath(name))
EOF
  echo "building the bench with the broken $label at $banks banks in $out"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module fde_tb -Mdir "$out/obj" -o fde_tb -j 2 -f "$out/files.f" > "$out/build.log" 2>&1; then
    echo "FAIL $label: the bench does not build, see $out/build.log"
    return 1
  fi
  # shellcheck disable=SC2086
  "$out/obj/fde_tb" $run +period_ns=0.714 > "$out/run.log" 2>&1
  code=$?
  first=$(grep -m 1 "%Error\|ERROR" "$out/run.log")
  if [ "$code" = 0 ] && grep -q "^BENCH PASS$" "$out/run.log"; then
    echo "FAIL $label: the run passed with the broken copy"
    return 1
  fi
  if ! printf '%s\n' "$first" | grep -q "$message"; then
    echo "FAIL $label: the run failed first on another check: $first"
    return 1
  fi
  echo "PASS $label: $first"
}

failures=0
# the index checks are assertions of the units, found by their line
read_check=$(grep -n "assert (fifo_read_q <=" rtl/fde_compactor.sv | cut -d: -f1)
shift_check=$(grep -n "assert (shift_q <=" rtl/fde_record_collector.sv | cut -d: -f1)
check_fault compactor rtl/fde_compactor.sv 's/(index == POINTER_BITS.(BEAT_DEPTH - 1))/(index == POINTER_BITS'"'"'(BEAT_DEPTH))/' \
  "+test=workload" "fde_compactor.sv:$read_check:.*Assertion failed" || failures=$((failures + 1))
check_fault collector rtl/fde_record_collector.sv 's/shift_q <= retire;/shift_q <= {retire[1], retire[1] | retire[0]};/' \
  "+test=workload" "fde_record_collector.sv:$shift_check:.*Assertion failed" || failures=$((failures + 1))
check_fault tag_limit rtl/fde_compactor.sv 's/(TAGS - 2))/(TAGS - 3))/; s/(TAGS - 1))/(TAGS - 2))/' \
  "+test=tag_ring +seed=10" "at most 31 features in flight, not all 32 tags" || failures=$((failures + 1))
check_fault slot_check rtl/fde_compactor.sv 's/assign slots_fit = /assign slots_fit = 1'"'"'b1 || /' \
  "+test=bank_pairs +seed=15" "more than its two input slots" 4 || failures=$((failures + 1))
check_fault vertical_cy rtl/fde_crossbar.sv \
  's/lookup.cy = vertical ? root_vertical_cy_q\[f\] : root_cy_q\[f\];/lookup.cy = root_cy_q[f];/' \
  "+test=border" "holds .* sent as" || failures=$((failures + 1))
[ "$failures" = 0 ]
