#!/bin/sh
# Back-end unit testbench: compactor, crossbar and record collector with bank stand-ins
#
# Usage: tests/back_end/run.sh [lint | verilator | simulator] [seed]
# BANKS_LIST selects the bank counts (16 8 4). STOP_THRESHOLD=3 runs against a
# copy of the package with the lower threshold. The simulator mode runs the
# project simulator's compile-and-run command, given in SIMULATOR.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/back_end}
rtl=${RTL_DIR:-$root/rtl}
mode=${1:-verilator}
seed=${2:-1}
banks_list=${BANKS_LIST:-"16 8 4"}
mkdir -p "$build"

# package, or a copy with another stop threshold
package="$rtl/fde_pkg.sv"
if [ -n "${STOP_THRESHOLD:-}" ]; then
  package="$build/fde_pkg_threshold$STOP_THRESHOLD.sv"
  sed "s/localparam int STOP_THRESHOLD = [0-9]*;/localparam int STOP_THRESHOLD = $STOP_THRESHOLD;/" \
    "$rtl/fde_pkg.sv" > "$package"
  grep -q "STOP_THRESHOLD = $STOP_THRESHOLD;" "$package" || { echo "back end: threshold not set"; exit 1; }
fi

rtl_files="
$package
$rtl/fde_clock_gate.sv
$rtl/fde_compactor_lane_choice.sv
$rtl/fde_compactor.sv
$rtl/fde_crossbar.sv
$rtl/fde_record_collector_output.sv
$rtl/fde_record_collector.sv
"
bench_files="
$root/models/ICGx1_ASAP7_75t_R.sv
$root/tests/back_end/back_end_test_pkg.sv
$root/tests/back_end/back_end_bank_model.sv
$root/tests/back_end/back_end_tb.sv
"
printf '%s\n' $rtl_files $bench_files > "$build/files.f"

passed=0
failed=0

case "$mode" in
  lint)
    for banks in $banks_list; do
      for top in fde_compactor fde_crossbar fde_record_collector; do
        echo "back end: lint $top at $banks banks"
        if verilator --lint-only -Wall -GBANKS="$banks" --top-module "$top" \
             "$root/tests/back_end/lint.vlt" $rtl_files "$root/models/ICGx1_ASAP7_75t_R.sv"; then
          passed=$((passed + 1))
        else
          failed=$((failed + 1))
        fi
      done
    done
    ;;
  verilator)
    for banks in $banks_list; do
      work="$build/verilator_$banks${STOP_THRESHOLD:+_threshold$STOP_THRESHOLD}"
      echo "back end: building with Verilator at $banks banks"
      if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -GBANKS="$banks" \
             --Mdir "$work" -f "$build/files.f" "$root/tests/back_end/lint.vlt" \
             --top-module back_end_tb -o back_end_tb > "$work.log" 2>&1; then
        tail -40 "$work.log"
        echo "back end: build failed at $banks banks"
        failed=$((failed + 1))
        continue
      fi
      echo "back end: running seed $seed at $banks banks"
      if "$work/back_end_tb" +seed="$seed" > "$work.seed$seed.log" 2>&1 \
           && grep -q ", 0 errors" "$work.seed$seed.log"; then
        passed=$((passed + 1))
      else
        failed=$((failed + 1))
      fi
      grep -v "^- " "$work.seed$seed.log"
    done
    ;;
  simulator)
    if [ -z "${SIMULATOR:-}" ]; then
      echo "back end: SIMULATOR is not set"
      exit 1
    fi
    cd "$build"
    for banks in $banks_list; do
      log="$build/simulator_$banks.seed$seed.log"
      echo "back end: running seed $seed at $banks banks in the simulator"
      if $SIMULATOR -f "$build/files.f" --top back_end_tb -GBANKS="$banks" +seed="$seed" > "$log" 2>&1 \
           && grep -q ", 0 errors" "$log"; then
        passed=$((passed + 1))
      else
        failed=$((failed + 1))
      fi
      grep "^back-end\|^swath\|ERROR\|rror" "$log" | head -40
    done
    ;;
  *)
    echo "usage: $0 [lint | verilator | simulator] [seed]"
    exit 2
    ;;
esac

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
