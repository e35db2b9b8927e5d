#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist
# Usage: tests/scan_sim/run.sh bank|top|faults   (from the repository root)
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${SCAN_BUILD:-build/checks/scan_sim}
bank_netlist=${BANK_NETLIST:-build/flow/fde_bank/final.v}
top_netlist=${TOP_NETLIST:-build/flow/fde/final.v}
threads=${THREADS:-4}
cells=build/checks/cells/cells.v
mkdir -p "$build"

# Model the cells from Liberty
scripts/cell_models.sh "$cells" || exit 1

# Trace, build and shift one netlist; $1 label, $2 level, $3 netlist, then the blocks
shift_netlist() {
  local label=$1 top=$2 level_netlist=$3
  shift 3
  local out=$build/$label
  local blocks=()
  local block
  for block in "$@"; do
    blocks+=(--block "$block")
  done
  rm -rf "$out"
  mkdir -p "$out"

  echo "scan: $label, trace of $level_netlist"
  local design=designs/fde_bank.json
  [ "$top" = fde ] && design=design.json
  python3 scripts/scan_chains.py --netlist "$level_netlist" --top "$top" --design "$design" "${blocks[@]}" \
    --cells "$cells" --model models/fakeram_256x64.sv --model models/fakeram_256x128.sv \
    --model models/fakeregfile_32x46.sv --out "$out" | tee "$out/trace.log"
  local traced=${PIPESTATUS[0]}

  echo "scan: $label, build"
  local start=$SECONDS
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-initial unique \
      --x-assign unique --top-module scan_shift_tb -Mdir "$out/obj" -o shift -j "$threads" -I"$out" \
      -f "$out/files.f" tests/scan_sim/scan_shift_tb.sv > "$out/build.log" 2>&1; then
    grep -E '%Error' "$out/build.log" | head -5
    echo "scan: $label FAIL, the testbench did not build"
    return 1
  fi
  echo "scan: $label, built in $((SECONDS - start)) s"

  start=$SECONDS
  "$out/obj/shift" +verilator+rand+reset+2 +verilator+seed+7 > "$out/shift.log" 2>&1
  grep '^scan:' "$out/shift.log" | head -40
  echo "scan: $label, shifted in $((SECONDS - start)) s"
  if [ "$traced" -ne 0 ]; then
    echo "scan: $label FAIL, chain trace"
    return 1
  fi
  if ! grep -qx 'SCAN PASS' "$out/shift.log"; then
    echo "scan: $label FAIL, shift"
    return 1
  fi
  echo "scan: $label PASS"
}

# Run a faulty copy of the bank, which must fail; $1 fault kind
expect_failure() {
  local kind=$1
  local copy=$build/fault_$kind.v
  python3 scripts/netlist_fault.py "$kind" "$bank_netlist" "$copy" --top fde_bank --cells "$cells" || return 1
  if shift_netlist "fault_$kind" fde_bank "$copy"; then
    echo "scan: FAIL, the $kind fault went unnoticed"
    return 1
  fi
  echo "scan: the $kind fault was found, as expected"
}

case ${1:-bank} in
  bank)
    if [ ! -f "$bank_netlist" ]; then
      echo "scan: FAIL, $bank_netlist is missing"
      exit 1
    fi
    shift_netlist bank fde_bank "$bank_netlist"
    ;;
  top)
    for file in "$top_netlist" "$bank_netlist"; do
      if [ ! -f "$file" ]; then
        echo "scan: FAIL, $file is missing"
        exit 1
      fi
    done
    shift_netlist top fde "$top_netlist" "fde_bank=$bank_netlist"
    ;;
  faults)
    failures=0
    expect_failure move-si || failures=$((failures + 1))
    expect_failure hold-gate || failures=$((failures + 1))
    [ "$failures" -eq 0 ]
    ;;
  *)
    echo "usage: $0 bank|top|faults"
    exit 2
    ;;
esac
