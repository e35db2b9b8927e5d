#!/usr/bin/env bash
# Trim of a metal-only ECO's wires on small nets
# A branch to a lost pin is cut back to its junction, and two bad inputs must each stop the trim.
set -uo pipefail
cd "$(dirname "$0")/../.."
work=build/eco_wiring
cases=tests/eco_wiring/cases
lef=${FLOW_HOME:?FLOW_HOME must name the flow scripts}/platforms/asap7/lef/asap7_tech_1x_201209.lef
mkdir -p "$work"

# stop with the reason
fail() {
  echo "eco wiring: FAIL, $1"
  exit 1
}

# trim one case; $1 DEF, $2 nets, $3 label
trim() {
  python3 scripts/eco_wiring.py trim --lef "$lef" --nets "$cases/$2" --def "$cases/$1" --out "$work/$3.def" \
    > "$work/$3.log" 2>&1
}

echo "eco wiring: cutting the branch to a lost sink"
trim net.def branch.txt branch || { cat "$work/branch.log"; fail "the trim of a branch stopped"; }
grep -q "n1: 5 of 8 wire elements cut off" "$work/branch.log" || { cat "$work/branch.log"; fail "the branch was not cut to its junction"; }
for kept in "M2 ( 9 50 ) ( 500 \* )" "M1 ( 9 50 ) VIA12" "M1 ( 500 50 ) VIA12"; do
  grep -q "$kept" "$work/branch.def" || fail "the trunk lost $kept"
done
echo "eco wiring: branch cut, trunk kept"

for case in "net.def twice.txt twice a sink recorded as kept and lost" \
  "through.def through.txt through a lost pin that joined the wires"; do
  read -r def nets label reason <<< "$case"
  if trim "$def" "$nets" "$label"; then
    fail "the trim passed $reason"
  fi
  echo "eco wiring: the trim stopped on $reason, as expected: $(tail -1 "$work/$label.log")"
done
echo "eco wiring: PASS"
