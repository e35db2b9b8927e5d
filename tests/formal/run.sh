#!/usr/bin/env bash
# Formal proofs for mutants that no port observes
#
# Usage: tests/formal/run.sh [--build DIR] [-j N] [PATTERN]
#   Runs every check of the table below whose name contains PATTERN, at most
#   N at a time (default 4), each in DIR/NAME (default build/formal).
#   A proof or cover passes when the solver says so, and a bad-input run only
#   when the solver finds the failure. Anything else fails the run.
#   --one NAME runs one check in a DIR that the script has prepared; the
#   script uses it for its parallel runs.

set -u
cd "$(dirname "$0")/../.."
root=$(pwd)

build=build/formal
jobs=4
pattern=""
one=""
while [ $# -gt 0 ]; do
  case "$1" in
    --build) build="$2"; shift ;;
    -j) jobs="$2"; shift ;;
    --one) one="$2"; shift ;;
    *) pattern="$1" ;;
  esac
  shift
done
mkdir -p "$build"
build=$(cd "$build" && pwd)
src=$build/src

# Checks: name, SBY file, task, expected result
checks="
clock_gate_prove      clock_gate.sby prove             pass
clock_gate_bad        clock_gate.sby bad               fail
bank_view_prove       bank.sby       view_prove        pass
bank_view_cover       bank.sby       view_cover        pass
bank_view_bad         bank.sby       view_bad          fail
bank_slot_prove       bank.sby       slot_prove        pass
bank_slot_cover       bank.sby       slot_cover        pass
bank_slot_bad         bank.sby       slot_bad          fail
bank_busy_prove       bank.sby       busy_prove        pass
bank_busy_cover       bank.sby       busy_cover        pass
bank_busy_bad         bank.sby       busy_bad          fail
bank_claim_clock_prove bank.sby      claim_clock_prove pass
bank_claim_clock_cover bank.sby      claim_clock_cover pass
bank_claim_clock_bad  bank.sby       claim_clock_bad   fail
crossbar_tag_prove    crossbar.sby   tag_prove         pass
crossbar_tag_cover    crossbar.sby   tag_cover         pass
crossbar_tag_bad      crossbar.sby   tag_bad           fail
crossbar_idle_prove   crossbar.sby   idle_prove        pass
crossbar_idle_bad     crossbar.sby   idle_bad          fail
swath_busy_prove      swath.sby      prove             pass
swath_busy_cover      swath.sby      cover             pass
swath_busy_bad        swath.sby      bad               fail
csr_refused_prove     csr.sby        prove             pass
csr_refused_cover     csr.sby        cover             pass
csr_refused_bad       csr.sby        bad               fail
"

# Run one check and judge it by the solver's status
run_one() {
  local name=$1 sby=$2 task=$3 expect=$4
  local dir=$build/$name
  local start status detail
  start=$(date +%s)
  rm -rf "$dir"
  (cd "$src" && sby -d "$dir" -f "$sby" "$task") > "$build/$name.log" 2>&1
  status=$(cut -d' ' -f1 "$dir/status" 2>/dev/null || echo "ERROR")
  detail=$(grep -m 1 -o 'failed assertion.*' "$build/$name.log" | sed -E 's/failed assertion [^ ]+ at ([^ ]+)/failed assertion at \1/')
  local seconds=$(( $(date +%s) - start ))
  if [ "$expect" = pass ] && [ "$status" = PASS ]; then
    echo "PASS $name ($seconds s)"
  elif [ "$expect" = fail ] && [ "$status" = FAIL ]; then
    echo "PASS $name ($seconds s): fails as it must, $detail"
  else
    echo "FAIL $name ($seconds s): solver says $status where $expect is needed ${detail:+($detail)}, see $build/$name.log"
    return 1
  fi
}

if [ -n "$one" ]; then
  line=$(echo "$checks" | awk -v n="$one" '$1 == n')
  # shellcheck disable=SC2086
  run_one $line
  exit $?
fi

# Check the tools
for tool in sby yosys yosys-abc yosys-smtbmc yices-smt2; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool is not installed, so the proofs cannot run"
    exit 1
  fi
done

# Copy the sources
rm -rf "$src"
mkdir -p "$src"
cp rtl/fde_pkg.sv rtl/fde_clock_gate.sv rtl/fde_sram_256x128.sv rtl/fde_regfile_32x46.sv rtl/fde_bank.sv \
  rtl/fde_crossbar.sv rtl/fde_swath_control.sv rtl/fde_csr.sv rtl/fde_csr_registers.sv rtl/fde_csr_handshake.sv \
  models/fakeregfile_32x46.sv models/ICGx1_ASAP7_75t_R.sv \
  tests/formal/*.sv tests/formal/*.v tests/formal/*.sby tests/formal/*.f "$src/" || exit 1

# Derive a changed copy: output, input, sed script, text that the copy must
# then hold, and how many lines the script must change
derive() {
  local output=$1 input=$2 script=$3 mark=$4 lines=$5
  sed -e "$script" "$src/$input" > "$src/$output"
  if ! grep -qF -- "$mark" "$src/$output" \
      || [ "$(diff "$src/$input" "$src/$output" | grep -c '^>')" != "$lines" ]; then
    echo "FAIL: the change for $output did not apply to $input as planned"
    exit 1
  fi
}

echo "deriving the changed copies in $src"

# the clock gate model of the proofs under its own name, and a bad copy on
# the falling edge
derive clock_gate_edge_named.sv clock_gate_edge.sv \
  's/^module ICGx1_ASAP7_75t_R (/module clock_gate_edge (/' "module clock_gate_edge (" 1
derive clock_gate_edge_bad.sv clock_gate_edge_named.sv 's/always_ff @(posedge CLK)/always_ff @(negedge CLK)/' \
  "always_ff @(negedge CLK)" 1

# claim value bit 0 of the stage D home view stuck at 1
derive fde_bank_view.sv fde_bank.sv \
  's/^module fde_bank$/module fde_bank_changed/
   s/d_view_home_q <= apply_hit(d_view_home_q, new_hit\[2\]\[0\], new_mask, new_value);/d_view_home_q <= new_hit[2][0] ? ((d_view_home_q \& ~new_mask) | (new_mask \& {{(SLOTS-1){new_value}}, 1'"'"'b1})) : d_view_home_q;/' \
  "(new_mask & {{(SLOTS-1){new_value}}, 1'b1})" 2

# the bank itself, fed other data in empty slots
derive fde_bank_slot.sv fde_bank.sv 's/^module fde_bank$/module fde_bank_changed/' "module fde_bank_changed" 1

# busy without its input and queue term
derive fde_bank_busy.sv fde_bank.sv \
  's/^module fde_bank$/module fde_bank_changed/
   s/busy_q <= (in_valid_q != 2'"'"'b00) || (queue_count_q != 3'"'"'d0)$/busy_q <= 1'"'"'b0/' \
  "busy_q <= 1'b0" 2

# bad input: busy also without its outcome term
derive fde_bank_busy_bad.sv fde_bank_busy.sv 's/ || d_valid_q || oc_valid_q$/ || d_valid_q/' \
  "|| c_valid_q || d_valid_q" 1

# claim store write gate clocked on the falling edge
derive fde_regfile_32x46_changed.sv fde_regfile_32x46.sv \
  's/^module fde_regfile_32x46 (/module fde_regfile_32x46_changed (/
   /u_write_gate (/,/);/s/\.clk(clk)/.clk(!clk)/' \
  ".clk(!clk)" 2
derive fde_bank_claim_clock.sv fde_bank.sv \
  's/^module fde_bank$/module fde_bank_changed/
   s/^  fde_regfile_32x46 u_claim_store (/  fde_regfile_32x46_changed u_claim_store (/' \
  "fde_regfile_32x46_changed u_claim_store" 2

# crossbar: tag bit 1 of feature 0 stuck at 0 on slot 1 of bank 9, which
# takes feature 0 only while the slot is empty
derive fde_crossbar_tag.sv fde_crossbar.sv \
  's/^module fde_crossbar$/module fde_crossbar_changed/
   s/lookup\.tag = root_tag_q\[f\];/lookup.tag = root_tag_q[f] \& ~((k == 9 \&\& s == 1 \&\& !f) ? 5'"'"'b00010 : 5'"'"'b00000);/' \
  "(k == 9 && s == 1 && !f)" 2

# bad input: the same bit on the feature that the slot holds
derive fde_crossbar_tag_bad.sv fde_crossbar.sv \
  's/^module fde_crossbar$/module fde_crossbar_changed/
   s/lookup\.tag = root_tag_q\[f\];/lookup.tag = root_tag_q[f] \& ~((k == 9 \&\& s == 1 \&\& f) ? 5'"'"'b00010 : 5'"'"'b00000);/' \
  "(k == 9 && s == 1 && f)" 2

# the crossbar itself, and a bad copy whose idle flag misses the taps
derive fde_crossbar_same.sv fde_crossbar.sv 's/^module fde_crossbar$/module fde_crossbar_changed/' \
  "module fde_crossbar_changed" 1
derive fde_crossbar_idle_bad.sv fde_crossbar_same.sv \
  's/xbar_idle_q <= (root_first_q == '"'"'0) \&\& (root_second_q == '"'"'0) \&\& (tap_valid_q == '"'"'0);/xbar_idle_q <= (root_first_q == '"'"'0) \&\& (root_second_q == '"'"'0);/' \
  "xbar_idle_q <= (root_first_q == '0) && (root_second_q == '0);" 1

# swath control copy, fed the changed busy
derive fde_swath_control_changed.sv fde_swath_control.sv \
  's/^module fde_swath_control$/module fde_swath_control_changed/' "module fde_swath_control_changed" 1

# handshake: rule_refused keeps its value through a clk reset
derive fde_csr_handshake_changed.sv fde_csr_handshake.sv \
  's/^module fde_csr_handshake (/module fde_csr_handshake_changed (/
   /if (!reset_q) begin/,/end else begin/s/rule_refused <= 1'"'"'b0;/rule_refused <= (!rule_busy \&\& bus_ready \&\& rule_pending) ? (swath_active || (load_closing \&\& rule_refused)) : rule_refused;/' \
  "(swath_active || (load_closing && rule_refused))" 2
derive fde_csr_changed.sv fde_csr.sv \
  's/^module fde_csr$/module fde_csr_changed/
   s/^  fde_csr_handshake u_handshake (/  fde_csr_handshake_changed u_handshake (/' \
  "fde_csr_handshake_changed u_handshake" 2

# bad input: rule_refused also kept when an access starts
derive fde_csr_handshake_bad.sv fde_csr_handshake_changed.sv \
  's/^module fde_csr_handshake_changed (/module fde_csr_handshake_bad (/
   /rule_req <= 1'"'"'b1;/,/bus_lost <= 1'"'"'b0;/s/rule_refused <= 1'"'"'b0;/rule_refused <= rule_refused;/' \
  "rule_refused <= rule_refused;" 2
derive fde_csr_bad.sv fde_csr_changed.sv \
  's/^  fde_csr_handshake_changed u_handshake (/  fde_csr_handshake_bad u_handshake (/' \
  "fde_csr_handshake_bad u_handshake" 1

# Run the checks
selected=$(echo "$checks" | awk -v p="$pattern" 'NF == 4 && index($1, p) > 0 {print $1}')
if [ -z "$selected" ]; then
  echo "FAIL: no check matches '$pattern'"
  exit 1
fi
count=$(echo "$selected" | wc -l)
echo "running $count checks, $jobs at a time, in $build"
start=$(date +%s)
echo "$selected" | xargs -P "$jobs" -I {} "$root/tests/formal/run.sh" --build "$build" --one {} \
  | tee "$build/summary.txt"
failures=$(grep -c '^FAIL' "$build/summary.txt")
passes=$(grep -c '^PASS' "$build/summary.txt")
echo "$count checks, $passes passed, $failures failed, $(( $(date +%s) - start )) s in all"
[ "$passes" = "$count" ]
