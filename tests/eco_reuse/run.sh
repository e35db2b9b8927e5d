#!/usr/bin/env bash
# Bad inputs for the proofs of the ECO patch
# The new netlist changes three registers. Random states cannot tell r_bad's new value from an old net that differs
# from it in one state in 2^24, nor r_rare's new input from its old one, so only the proofs keep the patch right.
set -euo pipefail
cd "$(dirname "$0")/../.."
work=build/eco_reuse
mkdir -p "$work"
kit=${FLOW_HOME:?FLOW_HOME must name the flow scripts}/platforms/asap7/lib/NLDM
liberty=()
for group in SIMPLE AO INVBUF SEQ; do
  file=$(ls "$kit"/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib* 2>/dev/null | sort | head -1)
  [ -n "$file" ] || { echo "eco reuse fault: FAIL, no $group Liberty in $kit"; exit 1; }
  liberty+=("$file")
done

# stop with the reason
fail() {
  echo "eco reuse fault: FAIL, $1"
  exit 1
}

# take the prover of the make include
[ -n "${ECO_PROVER:-}" ] || fail "ECO_PROVER names no prover; run make eco-reuse-fault"

# build a patch of the fault netlists; $1 label, the rest extra options
patch_run() {
  local label=$1
  shift
  ECO_PATCH_DETAIL=1 python3 scripts/eco_patch.py --exact --old tests/eco_reuse/old.v --new tests/eco_reuse/new.v \
    --top reuse_fault --liberty "${liberty[@]}" --prefix fault --patch "$work/$label.patch" "$@" > "$work/$label.log" 2>&1
}

echo "eco reuse fault: patching the fault netlists"
patch_run proved || { tail -5 "$work/proved.log"; fail "the patch script failed"; }
log=$work/proved.log
patch=$work/proved.patch

# check that random states miss both changes, so that each case tests a proof
grep -q "^eco patch: 2 register, memory, block and port inputs differ before the patch" "$log" \
  || fail "random states do not see exactly r_bad and r_good change"

# refuse the net that differs in the rare state, and copy the cone of c and d instead
grep -q "^eco patch: proof: bad differs from _11_ of the new netlist" "$log" \
  || fail "the proof did not refuse the net bad for r_bad"
grep -q '^connect r_bad\$_DFF_P_ D \(bad\|y_bad\)$' "$patch" && fail "r_bad reads the reused net that differs"
net=$(sed -n 's/^connect r_bad\$_DFF_P_ D \(fault_net[0-9]*\)$/\1/p' "$patch")
grep -q "^cell fault_cell[0-9]* AND2x2_ASAP7_75t_R A=c B=d Y=$net$" "$patch" \
  || fail "r_bad does not read a new gate of c and d"
echo "eco reuse fault: the net equal to c and d in all but one state is refused, and r_bad reads a new AND of c and d"

# take the net that equals e and f in every state
grep -q '^connect r_good\$_DFF_P_ D good$' "$patch" || fail "r_good does not reuse the proved net good"
echo "eco reuse fault: the NOR of the complements of e and f is proved and reused for r_good"

# find the input whose change random states miss, and give it its new cone
grep -q "^eco patch: proofs: 7 of 8 inputs proved equal to the new netlist's, 1 differ, first ('r_rare\$_DFF_P_', 'D')" \
  "$log" || fail "the proof of the inputs did not find r_rare"
net=$(sed -n 's/^connect r_rare\$_DFF_P_ D \(fault_net[0-9]*\)$/\1/p' "$patch")
grep -q "^cell fault_cell[0-9]* OR2x2_ASAP7_75t_R A=g B=rare Y=$net$" "$patch" \
  || fail "r_rare does not read a new OR of g and the rare state"
grep -q "^eco patch: proofs: 8 of 8 inputs proved equal to the new netlist's$" "$log" \
  || fail "the finished patch is not proved at every input"
echo "eco reuse fault: the change of r_rare that random states miss is found, and r_rare reads a new OR of g and rare"

# stop when the prover cannot run
echo "eco reuse fault: patching again with a prover that does not exist"
if patch_run no_solver --prover "$work/no_such_solver"; then
  fail "the patch script passed without its prover"
fi
grep -q "^eco patch: FAIL, a proof did not run" "$work/no_solver.log" \
  || fail "the patch script failed without its prover, but not on the proof"
echo "eco reuse fault: the patch script stops when its proofs cannot run"

# stop when the prover leaves a proof undecided, or passes with no verdict
printf '#!/bin/sh\necho "cone: no answer, budget spent"\nexit 2\n' > "$work/undecided_solver"
printf '#!/bin/sh\nexit 0\n' > "$work/silent_solver"
chmod +x "$work/undecided_solver" "$work/silent_solver"
echo "eco reuse fault: patching again with a prover that decides nothing"
if patch_run undecided --prover "$work/undecided_solver"; then
  fail "the patch script passed with no proof decided"
fi
grep -q "^eco patch: FAIL, a proof ended undecided or failed: cone: no answer, budget spent" "$work/undecided.log" \
  || fail "the patch script failed with no proof decided, but not on the proof"
echo "eco reuse fault: patching again with a prover that exits 0 and says nothing"
if patch_run silent --prover "$work/silent_solver"; then
  fail "the patch script passed on a prover's exit alone"
fi
grep -q "^eco patch: FAIL, a proof ended undecided or failed: exit 0 and no output" "$work/silent.log" \
  || fail "the patch script failed with a silent prover, but not on the proof"
echo "eco reuse fault: the patch script stops when a proof is undecided or has no verdict"

echo "eco reuse fault: PASS"
