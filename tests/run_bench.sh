#!/bin/sh
# Top-level testbench runs
#
# Usage: tests/run_bench.sh [--model] [--four-state] [--rtl DIR] [--top NAME] [--build DIR] [PATTERN]
#   Builds the bench once and runs each line of tests/bench_runs.txt that
#   contains PATTERN, with +period_ns of clk added as sign-off adds it.
#   --model runs the reference model's self-test alone, without the RTL.
#   --four-state runs the same lines in the four-state simulator through
#   tools/four_state_bench.sh (arguments: build folder, file list, top, plusargs).
#   --rtl DIR takes fde.sv from DIR instead of rtl/ (used for other bank counts).
#   --top NAME adds rtl/NAME.sv, a derivative top level with fde's ports, and
#   sets the bench's FDE_TOP to it.

set -u
cd "$(dirname "$0")/.."

four_state=0
rtl_override=""
top=""
build=build/tb/verilator
pattern=""
while [ $# -gt 0 ]; do
  case "$1" in
    --model)
      folder=build/tb/model
      mkdir -p "$folder"
      echo "building the model self-test in $folder"
      verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module fde_model_check -Mdir "$folder/obj" \
        -o model_check -j 2 tb/fde_model.sv tb/fde_cases.sv tb/fde_model_check.sv > "$folder/build.log" 2>&1 || {
        echo "FAIL: the model self-test does not build, see $folder/build.log"; exit 1; }
      "$folder/obj/model_check" > "$folder/run.log" 2>&1
      grep -v '^- ' "$folder/run.log"
      grep -q '^MODEL PASS$' "$folder/run.log"
      exit $?
      ;;
    --four-state) four_state=1; build=build/tb/four_state ;;
    --rtl) rtl_override="$2"; shift ;;
    --top) top="$2"; shift ;;
    --build) build="$2"; shift ;;
    *) pattern="$1" ;;
  esac
  shift
done
period_ns=0.714
mkdir -p "$build"
if [ -n "$top" ] && [ "$four_state" = 1 ]; then
  echo "FAIL: --top is not supported with --four-state, whose hook takes no defines"
  exit 1
fi

# List the design, macro models and bench in compile order
python3 - "$rtl_override" "$top" > "$build/files.f" <<'EOF' || exit 1
import json, glob, os, sys
override, top = sys.argv[1], sys.argv[2]
design = json.load(open("design.json"))
files = []
for name in design["files"]:
    if override and os.path.basename(name) == "fde.sv":
        name = os.path.join(override, "fde.sv")
    files.append(name)
if top:
    files.append(f"rtl/{top}.sv")
files += sorted(glob.glob("models/*.sv"))
files += design["bench"]["files"]
# the project's own runs also count the compactor's tags and check the lookups from inside the design
files += ["tb/fde_unit_binds.sv", "tb/fde_lookup_checks.sv"]
for name in files:
    if not os.path.exists(name):
        sys.exit(f"missing source {name}")
    print(os.path.abspath(name))
EOF

if [ "$four_state" = 1 ]; then
  hook=tools/four_state_bench.sh
  if [ ! -x "$hook" ]; then
    echo "FAIL: $hook is missing, so the four-state runs cannot run"
    exit 1
  fi
else
  echo "building the bench in $build${top:+ around $top}"
  start=$(date +%s)
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps ${top:+-DFDE_TOP=$top} \
      --top-module fde_tb -Mdir "$build/obj" -o fde_tb -j 2 -f "$build/files.f" > "$build/build.log" 2>&1; then
    grep -m 20 "%Error" "$build/build.log"
    echo "FAIL: the bench does not build, see $build/build.log"
    exit 1
  fi
  echo "built in $(( $(date +%s) - start )) s"
fi

# Run each entry and judge it by its last line
failures=0
runs=0
total_ms=0
while IFS= read -r plusargs; do
  case "$plusargs" in ''|'#'*) continue ;; esac
  case "$plusargs" in *"$pattern"*) ;; *) continue ;; esac
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/run.$name.log"
  start=$(date +%s%N)
  if [ "$four_state" = 1 ]; then
    # shellcheck disable=SC2086
    "$hook" "$build" "$build/files.f" fde_tb $plusargs +period_ns=$period_ns > "$log" 2>&1
  else
    # shellcheck disable=SC2086
    "$build/obj/fde_tb" $plusargs +period_ns=$period_ns > "$log" 2>&1
  fi
  code=$?
  ms=$(( ($(date +%s%N) - start) / 1000000 ))
  total_ms=$((total_ms + ms))
  runs=$((runs + 1))
  last=$(grep -v '^- \|^FIGURE \|^\s*$' "$log" | tail -n 1)
  figure=$(grep '^FIGURE ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|%Fatal" "$log" && [ "$code" = 0 ]; then
    echo "PASS $name ($ms ms) $figure"
  else
    failures=$((failures + 1))
    echo "FAIL $name ($ms ms): $(grep -m 1 'ERROR\|%Error\|%Fatal\|BENCH FAIL' "$log")"
  fi
done < tests/bench_runs.txt

if [ "$runs" = 0 ]; then
  echo "FAIL: no run matches '$pattern'"
  exit 1
fi
echo "$runs runs, $failures failed, $total_ms ms in all"
[ "$failures" = 0 ]
