#!/bin/sh
# Testbench at 4 and 8 match banks
#
# Usage: tests/run_banks.sh [PATTERN]
#   Sign-off runs the bench only at the delivered bank count and overrides no
#   parameter, so this copies rtl/fde.sv with another BANKS default into build/
#   and runs every entry of tests/bench_runs.txt on each copy.

set -u
cd "$(dirname "$0")/.."

status=0
for banks in 4 8; do
  folder=build/tb/banks_$banks
  mkdir -p "$folder"

  # Change the default of BANKS in a copy of the top level
  sed "s/parameter int BANKS = 16/parameter int BANKS = $banks/" rtl/fde.sv > "$folder/fde.sv"
  if ! grep -q "parameter int BANKS = $banks\b" "$folder/fde.sv"; then
    echo "FAIL: no BANKS default found in rtl/fde.sv"
    exit 1
  fi

  echo "== $banks banks"
  if ! tests/run_bench.sh --rtl "$folder" --build "$folder/verilator" "$@"; then
    status=1
  fi
done
exit $status
