#!/bin/sh
# Build and run the control and top-level smoke benches in Verilator.
# Usage: tests/top_smoke/run.sh [BANKS ...]   (from the repository root)
set -e

root=$(pwd)
build=$root/build/top/smoke_run
mkdir -p "$build"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
flags="--binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j 2"

# Run again from random and all-ones register states. Assertions are off
# because they see those states before the reset has reached them.
random_starts() {
  for start in "2 +verilator+seed+1" "2 +verilator+seed+2" "1"; do
    set -- "$1" "$2" $start
    "$1" +verilator+noassert +verilator+rand+reset+$3 $4 > "$build/$2.random.log"
    echo "  start $3 $4: $(grep -E "checks" "$build/$2.random.log")"
    grep -qx "BENCH PASS" "$build/$2.random.log"
  done
}

echo "top_smoke: control units"
verilator $flags --top-module control_tb -Mdir "$build/control" \
  rtl/fde_pkg.sv rtl/fde_list_loader.sv rtl/fde_swath_control.sv \
  rtl/fde_csr_registers.sv rtl/fde_csr_handshake.sv rtl/fde_csr.sv \
  tests/top_smoke/control_tb.sv > "$build/control.build.log" 2>&1
"$build/control/Vcontrol_tb" > "$build/control.log"
grep -E "checks|BENCH" "$build/control.log"
grep -qx "BENCH PASS" "$build/control.log"
random_starts "$build/control/Vcontrol_tb" control

for banks in ${*:-16 8 4}; do
  echo "top_smoke: top level, BANKS=$banks"
  verilator $flags --top-module top_tb -GBANKS=$banks -Mdir "$build/top$banks" \
    $files models/*.sv tests/top_smoke/top_tb.sv > "$build/top$banks.build.log" 2>&1
  "$build/top$banks/Vtop_tb" > "$build/top$banks.log"
  grep -E "checks|BENCH" "$build/top$banks.log"
  grep -qx "BENCH PASS" "$build/top$banks.log"
  random_starts "$build/top$banks/Vtop_tb" top$banks
done
echo "top_smoke: all passed"
