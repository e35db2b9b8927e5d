#!/usr/bin/env bash
# Bad inputs for the floorplan check
# Each copy of the placed bank breaks one target, and the check must fail on it.
set -euo pipefail
cd "$(dirname "$0")/../.."
placed=build/flow/fde_bank/place.def
work=build/floorplan_check
mkdir -p "$work"
[ -f "$placed" ] || { echo "missing $placed: run make bank-place first"; exit 1; }

# run the check on a broken copy and expect the named item to fail
expect_fail() {
  local name=$1 item=$2 copy=$work/$1.def
  if python3 scripts/check_floorplan.py --level fde_bank --def "$copy" --setup flow/fde_bank/setup.tcl > "$work/$name.log"; then
    echo "check passed on $name: BAD"
    exit 1
  fi
  grep -q "^FAIL floorplan-fde_bank-$item" "$work/$name.log" || { echo "$name failed, but not on $item"; exit 1; }
  echo "check failed on $name as it must ($item)"
}

# move the first signal pin to the south edge
python3 - "$placed" "$work/pin_south.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("\nPINS")
match = re.compile(r"(- (?!VDD|VSS)\S+ \+ NET [^;]*?\+ PLACED \( )(-?\d+) (-?\d+)( \) )(\S+)", re.S).search(text, start)
text = text[:match.start()] + match.group(1) + match.group(2) + " 0" + match.group(4) + "N" + text[match.end():]
open(sys.argv[2], "w").write(text)
PY
expect_fail pin_south pin-edges

# turn the entry store by 90 degrees
sed -E 's/(u_entry_store\.u_macro fakeram_256x128 \+ FIXED \( [0-9]+ [0-9]+ \)) FN/\1 E/' "$placed" > "$work/macro_turned.def"
expect_fail macro_turned macro-orientation

# drop the scan connection of one flop
sed -E '0,/ \( [^ ]+ SI \)/s/ \( [^ ]+ SI \)//' "$placed" > "$work/chain_cut.def"
expect_fail chain_cut scan-chains

# widen the top's die by one placement site
top_placed=build/flow/fde/place.def
[ -f "$top_placed" ] || { echo "missing $top_placed: run make top-place first"; exit 1; }
python3 - "$top_placed" "$work/die_wide.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"^DIEAREA \( 0 0 \) \( (\d+) ", lambda m: f"DIEAREA ( 0 0 ) ( {int(m.group(1)) + 216} ", text, 1, re.M)
open(sys.argv[2], "w").write(text)
PY
if python3 scripts/check_floorplan.py --level fde --def "$work/die_wide.def" --setup flow/fde/setup.tcl \
  --lef build/flow/fde_bank/fde_bank.lef > "$work/die_wide.log"; then
  echo "check passed on die_wide: BAD"
  exit 1
fi
grep -q "^FAIL floorplan-fde-outline-fixed" "$work/die_wide.log" || { echo "die_wide failed, but not on outline-fixed"; exit 1; }
echo "check failed on die_wide as it must (outline-fixed)"

echo "FLOORPLAN CHECK TESTS PASS"
