#!/usr/bin/env bash
# Four-state reset check of the top level
# Usage: tests/four_state/run.sh rtl|netlist|fault   (from the repository root)
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${FOUR_STATE_BUILD:-build/checks/four_state}
hook=tools/four_state_bench.sh
cells=build/checks/cells/cells.v
top_synth=${TOP_SYNTH:-build/flow/fde/synth/synth.v}
bank_synth=${BANK_SYNTH:-build/flow/fde_bank/synth/synth.v}
top_module=${TOP_MODULE:-fde}
top_banks=${TOP_BANKS:-16}
mkdir -p "$build"
if [ ! -x "$hook" ]; then
  echo "four_state: FAIL, $hook is missing"
  exit 1
fi

# RTL files of the level, FOUR_STATE_RTL where given
rtl_files() {
  if [ -n "${FOUR_STATE_RTL:-}" ]; then
    printf '%s\n' $FOUR_STATE_RTL
  else
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
  fi
}

# Name the level and its bank count to the testbench, in a file read ahead of it; $1 folder
level_file() {
  mkdir -p "$1"
  printf '`define FOUR_STATE_TOP %s\n`define FOUR_STATE_BANKS %s\n' "$top_module" "$top_banks" > "$1/level.sv"
  echo "$1/level.sv"
}

# Run the testbench on a file list; $1 label
run_list() {
  local label=$1
  local out=$build/$label
  echo "four_state: $label, $(wc -l < "$out/files.f") files"
  local start=$SECONDS
  FOUR_STATE_THREADS=${THREADS:-1} "$hook" "$out" "$out/files.f" four_state_tb > "$out/run.log" 2>&1
  local status=$?
  grep -E '^four_state:' "$out/run.log" | sed 's/^/  /'
  echo "four_state: $label ran in $((SECONDS - start)) s, exit $status"
  if [ $status -ne 0 ] || ! grep -qx 'FOUR STATE PASS' "$out/run.log"; then
    grep -E 'Error|error' "$out/run.log" | head -5 | sed 's/^/  /'
    echo "four_state: $label FAIL"
    return 1
  fi
  echo "four_state: $label PASS"
}

case ${1:-rtl} in
  rtl)
    mkdir -p "$build/rtl"
    { rtl_files; ls models/*.sv; level_file "$build/rtl"; echo tests/four_state/four_state_tb.sv; } \
      > "$build/rtl/files.f"
    run_list rtl
    ;;
  netlist)
    # The top's synthesized netlist with each bank by its own synthesized netlist
    for file in "$top_synth" "$bank_synth"; do
      if [ ! -f "$file" ]; then
        echo "four_state: FAIL, $file is missing"
        exit 1
      fi
    done
    scripts/cell_models.sh "$cells" || exit 1
    mkdir -p "$build/netlist"
    { echo "$cells"; ls models/*.sv; echo "$bank_synth"; echo "$top_synth"; level_file "$build/netlist"; \
      echo tests/four_state/four_state_tb.sv; } > "$build/netlist/files.f"
    run_list netlist
    ;;
  fault)
    # Leave the write response's valid register without its reset, in a copy of the RTL
    mkdir -p "$build/fault/rtl"
    target=$(rtl_files | grep -E '(^|/)fde_csr_registers\.sv$')
    copy=$build/fault/rtl/$(basename "$target")
    python3 scripts/reset_fault.py "$target" "$copy" csr_bvalid || exit 1
    { rtl_files | sed "s#^$target\$#$copy#"; ls models/*.sv; level_file "$build/fault"; \
      echo tests/four_state/four_state_tb.sv; } > "$build/fault/files.f"
    if run_list fault; then
      echo "four_state: FAIL, the register without reset went unnoticed"
      exit 1
    fi
    if ! grep -q 'FAIL csr_bvalid is unknown' "$build/fault/run.log"; then
      echo "four_state: FAIL, the run failed but did not name csr_bvalid"
      exit 1
    fi
    echo "four_state: csr_bvalid without reset was found, as expected"
    ;;
  *)
    echo "usage: $0 rtl|netlist|fault"
    exit 2
    ;;
esac
