#!/bin/sh
# One testbench run of an ECO revision
#
# Usage: tests/run_eco_bench.sh REVISION BENCH
#   Run in the revision's sources. BENCH is bench (every line of the top-level
#   bench), rate_banks (its rate run at 8 and 4 banks), rate_irq_banks (its rate
#   and interrupt runs at 8 and 4 banks), model (the reference model's
#   self-test), back_end (at 16 and 4 banks, 8 banks adding no case of its own),
#   back_end_threshold4 (at 16 banks), bank, front_end or top_smoke (at 16
#   banks), or fde4 (every line of the bench on the four-bank derivative's top
#   level, with the workload's line rate held to the goal of
#   signoff/fde4.limits.toml). The log goes to build/eco_bench.

set -u
cd "$(dirname "$0")/.."
revision=$1
bench=$2
logs=build/eco_bench
mkdir -p "$logs"
log=$logs/$bench.log

case "$bench" in
  bench) set -- tests/run_bench.sh ;;
  rate_banks) set -- tests/run_banks.sh rate ;;
  rate_irq_banks)
    set -- sh -c 'tests/run_banks.sh rate; rate=$?; tests/run_banks.sh irq_backpressure && [ "$rate" = 0 ]' ;;
  model) set -- tests/run_bench.sh --model ;;
  back_end) set -- env BANKS_LIST="16 4" tests/back_end/run.sh verilator 1 ;;
  back_end_threshold4)
    set -- env STOP_THRESHOLD=4 BANKS_LIST=16 BUILD="$PWD/build/back_end_threshold4" tests/back_end/run.sh verilator 1 ;;
  bank) set -- tests/bank/run.sh ;;
  front_end) set -- tests/front_end/run.sh verilator 1 ;;
  top_smoke) set -- tests/top_smoke/run.sh 16 ;;
  fde4) set -- tests/run_bench.sh --top fde4 --build build/tb/fde4 ;;
  *) echo "$revision: FAIL, no bench named $bench"; exit 1 ;;
esac

echo "$revision: running $bench"
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
grep -h '^== \|^PASS \|^FAIL \|runs, .* failed\|passed, .* failed\|stalled bank .* single\|stalled queue' "$log" \
  | sed "s/^ */$revision: $bench:   /"

# Hold the derivative's line rate to its goal
if [ "$bench" = fde4 ]; then
  rate=$(sed -n 's/^PASS test=workload .*FIGURE line_rate_klps \([0-9.]*\)$/\1/p' "$log")
  goal=$(python3 -c 'import sys, tomllib
goals = tomllib.load(open(sys.argv[1], "rb"))["goal"]
print([goal["min"] for goal in goals if goal["figure"] == "bench_line_rate_klps"][0])' signoff/fde4.limits.toml)
  if [ -z "$rate" ] || [ -z "$goal" ]; then
    echo "$revision: $bench: FAIL, no line rate from the workload run or no goal for it"
    status=1
  else
    echo "FIGURE line_rate_klps $rate"
    if awk "BEGIN { exit !($rate >= $goal) }"; then
      echo "$revision: $bench: line rate $rate klps, goal at least $goal"
    else
      echo "$revision: $bench: FAIL, line rate $rate klps below the goal of $goal"
      status=1
    fi
  fi
fi

if [ "$status" = 0 ]; then
  echo "$revision: PASS $bench ($(( $(date +%s) - start )) s)"
else
  echo "$revision: FAIL $bench ($(( $(date +%s) - start )) s), see $log"
fi
exit $status
