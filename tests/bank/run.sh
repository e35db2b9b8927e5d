#!/usr/bin/env bash
# Match bank unit tests
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/bank/verilator
seeds=${SEEDS:-"1 2 3 4"}
lookups=${LOOKUPS:-2000}
failures=0
cd "$root"
mkdir -p "$build"

# Lint the bank alone
echo "lint: fde_bank, -Wall"
if ! verilator --lint-only -Wall --top-module fde_bank tests/bank/lint.vlt \
    rtl/fde_pkg.sv models/ICGx1_ASAP7_75t_R.sv models/fakeram_256x128.sv models/fakeregfile_32x46.sv \
    rtl/fde_clock_gate.sv rtl/fde_sram_256x128.sv rtl/fde_regfile_32x46.sv rtl/fde_bank.sv; then
  echo "FAIL lint"
  exit 1
fi

# Build the testbench
echo "build: $build"
if ! verilator --binary --timing --assert -Wall --timescale 1ns/1ps --top-module tb_bank \
    -Mdir "$build" -o tb_bank -j 2 tests/bank/lint.vlt -f tests/bank/files.f > "$build.log" 2>&1; then
  tail -20 "$build.log"
  echo "FAIL build"
  exit 1
fi

# Run each seed, then the stop rule of a later stepping
run() {
  local label=$1
  shift
  echo "run: $label"
  if "$build/tb_bank" "$@" > "$build/$label.log" 2>&1 && grep -q '^PASS' "$build/$label.log"; then
    grep -E 'checks|coverage' "$build/$label.log" | sed 's/^/  /'
  else
    grep -E 'ERROR|Error|FAIL' "$build/$label.log" | head -5 | sed 's/^/  /'
    echo "  FAIL $label"
    failures=$((failures + 1))
  fi
}

for seed in $seeds; do
  run "seed$seed" "+seed=$seed" "+lookups=$lookups"
done
run "threshold3" "+seed=11" "+threshold=3"

# Raise the stop threshold past the queue depth: the overflow assertion must fire
echo "run: threshold 8, expected to fail"
if "$build/tb_bank" +seed=1 +threshold=8 > "$build/threshold8.log" 2>&1; then
  echo "  FAIL the queue overflow went unnoticed"
  failures=$((failures + 1))
elif grep -q 'fde_bank.sv.*Assertion failed' "$build/threshold8.log"; then
  echo "  overflow assertion fired as expected"
else
  grep -E 'Error|FAIL' "$build/threshold8.log" | head -3 | sed 's/^/  /'
  echo "  FAIL threshold 8 stopped for another reason"
  failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
  echo "FAIL: $failures runs"
  exit 1
fi
echo "PASS"
