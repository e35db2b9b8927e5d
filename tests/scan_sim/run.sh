#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist
# Usage: tests/scan_sim/run.sh bank|top|faults|top-fault   (from the repository root)
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${SCAN_BUILD:-build/checks/scan_sim}
bank_netlist=${BANK_NETLIST:-build/flow/fde_bank/final.v}
top_netlist=${TOP_NETLIST:-build/flow/fde/final.v}
top_module=${TOP_MODULE:-fde}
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
  # Every top level has fde's ports and clocks
  local design=designs/fde_bank.json
  [ "$top" != fde_bank ] && design=design.json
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

# Run a faulty copy of a netlist, which must fail; $1 label, $2 fault kind, $3 netlist, $4 top, $5 chain, then the
# blocks
expect_failure() {
  local label=$1 kind=$2 source=$3 top=$4 chain=$5
  shift 5
  local copy=$build/$label.v
  python3 scripts/netlist_fault.py "$kind" "$source" "$copy" --top "$top" --cells "$cells" --chain "$chain" \
    || return 1
  if shift_netlist "$label" "$top" "$copy" "$@"; then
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
    shift_netlist top "$top_module" "$top_netlist" "fde_bank=$bank_netlist"
    ;;
  faults)
    failures=0
    expect_failure fault_move-si move-si "$bank_netlist" fde_bank 0 || failures=$((failures + 1))
    expect_failure fault_hold-gate hold-gate "$bank_netlist" fde_bank 0 || failures=$((failures + 1))
    [ "$failures" -eq 0 ]
    ;;
  top-fault)
    # Move SI on a chain of the top that runs through top flops alone, given by FAULT_CHAIN
    for file in "$top_netlist" "$bank_netlist"; do
      if [ ! -f "$file" ]; then
        echo "scan: FAIL, $file is missing"
        exit 1
      fi
    done
    expect_failure fault_top_move-si move-si "$top_netlist" "$top_module" "${FAULT_CHAIN:-0}" \
      "fde_bank=$bank_netlist"
    ;;
  *)
    echo "usage: $0 bank|top|faults|top-fault"
    exit 2
    ;;
esac
