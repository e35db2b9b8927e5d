#!/usr/bin/env bash
# Bad inputs for the floorplan check
# Each copy of a placed level breaks one target, and the check must fail on that item, which passes on the level as
# placed. Run with fde4 for the copies of the four-bank derivative, and without an argument for the bank and the top.
set -euo pipefail
cd "$(dirname "$0")/../.."
work=build/floorplan_check
mkdir -p "$work"

# settings and views of each level, the top's settings before a derivative's own
declare -A options=(
  [fde_bank]="--setup flow/fde_bank/setup.tcl"
  [fde]="--setup flow/fde/setup.tcl --lef build/flow/fde_bank/fde_bank.lef"
  [fde4]="--setup flow/fde/setup.tcl --setup flow/fde4/setup.tcl --lef build/flow/fde_bank/fde_bank.lef"
)
declare -A stage=([fde_bank]=bank-place [fde]=top-place [fde4]=fde4-place)

# run the check on a level as placed, for the items that its copies break
check_placed() {
  local level=$1 placed=build/flow/$1/place.def
  [ -f "$placed" ] || { echo "missing $placed: run make ${stage[$level]} first"; exit 1; }
  python3 scripts/check_floorplan.py --level "$level" --def "$placed" ${options[$level]} > "$work/$level.log" || true
  grep -q "^FLOORPLAN" "$work/$level.log" || { echo "check did not run to its end on $placed"; exit 1; }
  echo "check ran on the placed $level: $(grep "^FLOORPLAN" "$work/$level.log")"
}

# run the check on a broken copy and expect the named item to fail
expect_fail() {
  local level=$1 name=$2 item=$3
  grep -q "^PASS floorplan-$level-$item:" "$work/$level.log" \
    || { echo "$item does not pass on the placed $level, so $name cannot show it failing"; exit 1; }
  if python3 scripts/check_floorplan.py --level "$level" --def "$work/$name.def" ${options[$level]} > "$work/$name.log"; then
    echo "check passed on $name: BAD"
    exit 1
  fi
  grep -q "^FAIL floorplan-$level-$item:" "$work/$name.log" || { echo "$name failed, but not on $item"; exit 1; }
  local others
  others=$(grep -o "^FAIL floorplan-$level-[^:]*" "$work/$name.log" | sed "s/^FAIL floorplan-$level-//" \
    | grep -vxF -f <(grep -o "^FAIL floorplan-$level-[^:]*" "$work/$level.log" | sed "s/^FAIL floorplan-$level-//") \
    | grep -vxF "$item" | paste -sd ' ' || true)
  echo "check failed on $name as it must ($item)${others:+, and newly on $others}"
}

# widen a top's die by one placement site
widen_die() {
  python3 - "$1" "$2" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"^DIEAREA \( 0 0 \) \( (\d+) ", lambda m: f"DIEAREA ( 0 0 ) ( {int(m.group(1)) + 216} ", text, 1, re.M)
open(sys.argv[2], "w").write(text)
PY
}

# move the components whose names match by dx nanometres
move_components() {
  python3 - "$1" "$2" "$3" "$4" <<'PY'
import re, sys
source, copy, pattern, dx = sys.argv[1:]
text = open(source).read()
head, rest = text.split("\nCOMPONENTS ", 1)
components, tail = rest.split("\nEND COMPONENTS", 1)
line = re.compile(rf"^(    - (?:{pattern}) \S+ \+ FIXED \( )(-?\d+)", re.M)
components, moved = line.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + int(dx)}", components)
assert moved == 2, f"{moved} components moved"
open(copy, "w").write(head + "\nCOMPONENTS " + components + "\nEND COMPONENTS" + tail)
PY
}

if [ "${1:-}" = fde4 ]; then
  placed=build/flow/fde4/place.def
  check_placed fde4

  # widen the die by one site
  widen_die "$placed" "$work/fde4_die_wide.def"
  expect_fail fde4 fde4_die_wide outline-fixed

  # move the lower stacked pair 2.322 um west, to 9.144 um from the last bank
  move_components "$placed" "$work/fde4_pair_moved.def" 'u_fde\.u_front_end\.g_lane\\\[[45]\\\]\S*' -2322
  expect_fail fde4 fde4_pair_moved channel-lane4

  # move a load_ pin to the south edge
  sed -E '/^PINS/,/^END PINS/{/^    - load_tdata\[0\] /,/PLACED/s/PLACED \( ([0-9]+) [0-9]+ \)/PLACED ( \1 0 )/}' \
    "$placed" > "$work/fde4_pin_south.def"
  expect_fail fde4 fde4_pin_south pin-edges

  # move a load_ pin along the north edge, east of the bank columns
  sed -E '/^PINS/,/^END PINS/{/^    - load_tdata\[0\] /,/PLACED/s/PLACED \( [0-9]+ /PLACED ( 170004 /}' \
    "$placed" > "$work/fde4_load_east.def"
  expect_fail fde4 fde4_load_east pin-spans

  # turn a line buffer memory by 90 degrees
  sed -E 's/(g_line\\\[0\\\]\.line_memory\.memory fakeram_256x64 \+ FIXED \( [0-9]+ [0-9]+ \)) N/\1 E/' \
    "$placed" > "$work/fde4_macro_turned.def"
  expect_fail fde4 fde4_macro_turned macro-orientation

  # place the first bank unmirrored, its pins facing north
  sed -E 's/(u_fde\.g_bank\\\[0\\\]\.u_bank fde_bank \+ FIXED \( [0-9]+ [0-9]+ \)) FS/\1 N/' \
    "$placed" > "$work/fde4_bank_north.def"
  expect_fail fde4 fde4_bank_north bank-facing

  # move the first standard cell into the keep-out
  cell='^(    - \S+ \S+_ASAP7_75t_\S+ \+ PLACED \( )[0-9]+ [0-9]+'
  sed -E "0,/$cell/s/$cell/\\1220000 140000/" "$placed" > "$work/fde4_cell_keepout.def"
  if cmp -s "$placed" "$work/fde4_cell_keepout.def"; then
    echo "FAIL: no placed standard cell found to move into the keep-out"
    exit 1
  fi
  expect_fail fde4 fde4_cell_keepout keepout-empty

  # open the keep-out on M3
  sed '/^BLOCKAGES/,/^END BLOCKAGES/{/LAYER M3 RECT/d}' "$placed" > "$work/fde4_keepout_m3.def"
  expect_fail fde4 fde4_keepout_m3 keepout-M3

  # drop the scan connection of one flop
  sed -E '0,/ \( [^ ]+ SI \)/s/ \( [^ ]+ SI \)//' "$placed" > "$work/fde4_chain_cut.def"
  expect_fail fde4 fde4_chain_cut scan-chains

  # swap the scan inputs of the first two banks
  sed -E 's/\( (u_fde\.g_bank\\\[)0(\\\]\.u_bank scan_in) \)/( \1SWAP\2 )/; s/\( (u_fde\.g_bank\\\[)1(\\\]\.u_bank scan_in) \)/( \10\2 )/;
    s/\( (u_fde\.g_bank\\\[)SWAP(\\\]\.u_bank scan_in) \)/( \11\2 )/' "$placed" > "$work/fde4_banks_swapped.def"
  expect_fail fde4 fde4_banks_swapped scan-chain-banks

  # splice chain 5 onto the end of chain 4, which grows past the chains through the banks
  python3 - "$placed" "$work/fde4_chain_long.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()

def statement(connection):
    return re.search(r"^    - \S+ [^;]*?" + re.escape(connection) + r"[^;]*;", text, re.M).group(0)

start = statement("( PIN scan_in[5] )")
first = re.search(r"\( (\S+) SI \)", start).group(1)
end4 = statement("( port_buffer_scan_out_4_ A )")
end5 = statement("( port_buffer_scan_out_5_ A )")
edits = {
    start: start.replace(f"( {first} SI )", "( port_buffer_scan_out_5_ A )"),
    end4: end4.replace("( port_buffer_scan_out_4_ A )", f"( {first} SI )"),
    end5: end5.replace("( port_buffer_scan_out_5_ A )", "( port_buffer_scan_out_4_ A )"),
}
for old, new in edits.items():
    text = text.replace(old, new, 1)
open(sys.argv[2], "w").write(text)
PY
  expect_fail fde4 fde4_chain_long scan-chain-lengths

  echo "FLOORPLAN CHECK TESTS PASS (fde4)"
  exit 0
fi

placed=build/flow/fde_bank/place.def
check_placed fde_bank

# move the first signal pin to the south edge
python3 - "$placed" "$work/pin_south.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("\nPINS")
match = re.compile(r"(- (?!VDD|VSS)\S+ \+ NET [^;]*?\+ PLACED \( )(-?\d+) (-?\d+)( \) )(\S+)", re.S).search(text, start)
text = text[:match.start()] + match.group(1) + match.group(2) + " 0" + match.group(4) + "N" + text[match.end():]
open(sys.argv[2], "w").write(text)
PY
expect_fail fde_bank pin_south pin-edges

# turn the entry store by 90 degrees
sed -E 's/(u_entry_store\.u_macro fakeram_256x128 \+ FIXED \( [0-9]+ [0-9]+ \)) FN/\1 E/' "$placed" > "$work/macro_turned.def"
expect_fail fde_bank macro_turned macro-orientation

# drop the scan connection of one flop
sed -E '0,/ \( [^ ]+ SI \)/s/ \( [^ ]+ SI \)//' "$placed" > "$work/chain_cut.def"
expect_fail fde_bank chain_cut scan-chains

top_placed=build/flow/fde/place.def
check_placed fde

# widen the top's die by one placement site
widen_die "$top_placed" "$work/die_wide.def"
expect_fail fde die_wide outline-fixed

# move the east pair 0.054 um east, to 9.166 um from the core's edge
move_components "$top_placed" "$work/pair_east.def" 'u_front_end\.g_lane\\\[[67]\\\]\S*' 54
expect_fail fde pair_east channel-lane7

echo "FLOORPLAN CHECK TESTS PASS"
