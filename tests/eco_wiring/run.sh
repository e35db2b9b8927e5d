#!/usr/bin/env bash
# Trim of a metal-only ECO's wires on small nets
# A branch to a lost pin is cut back to its junction, a net whose wires pass through a lost pin is taken off to be
# routed again whole, and two bad inputs must each stop the trim.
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

# trim one case; $1 DEF, $2 nets, $3 label, then any further options
trim() {
  local def=$1 nets=$2 label=$3
  shift 3
  python3 scripts/eco_wiring.py trim --lef "$lef" --nets "$cases/$nets" --def "$cases/$def" --out "$work/$label.def" \
    --whole "$work/$label.whole" "$@" > "$work/$label.log" 2>&1
}

echo "eco wiring: cutting the branch to a lost sink"
trim net.def branch.txt branch || { cat "$work/branch.log"; fail "the trim of a branch stopped"; }
grep -q "n1: 5 of 8 wire elements cut off" "$work/branch.log" || { cat "$work/branch.log"; fail "the branch was not cut to its junction"; }
for kept in "M2 ( 9 50 ) ( 500 \* )" "M1 ( 9 50 ) VIA12" "M1 ( 500 50 ) VIA12"; do
  grep -q "$kept" "$work/branch.def" || fail "the trunk lost $kept"
done
grep -q "^n1$" "$work/branch.whole" && fail "the net with a branch was listed to be routed whole"
echo "eco wiring: branch cut, trunk kept"

echo "eco wiring: taking off the wires that pass through a lost pin"
trim through.def through.txt through || { cat "$work/through.log"; fail "the trim of wires through a lost pin stopped"; }
grep -q "n1: its wires pass through a lost pin .* all 6 wire elements are taken out" "$work/through.log" \
  || { cat "$work/through.log"; fail "the wires through the lost pin were not all taken out"; }
grep -q "^n1$" "$work/through.whole" || fail "the net was not listed to be routed again whole"
grep -q "ROUTED\|VIA12" "$work/through.def" && fail "wires of the net are left in the trimmed layout"
echo "eco wiring: net listed to be routed again whole, with no wire left"

for case in "net.def twice.txt twice a sink recorded as kept and lost" \
  "through.def through.txt through_high wires through a lost pin above the top layer"; do
  read -r def nets label reason <<< "$case"
  options=()
  [ "$label" = through_high ] && options=(--top-layer M1)
  if trim "$def" "$nets" "$label" "${options[@]}"; then
    fail "the trim passed $reason"
  fi
  echo "eco wiring: the trim stopped on $reason, as expected: $(tail -1 "$work/$label.log")"
done
echo "eco wiring: PASS"
