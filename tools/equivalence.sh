#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
# Arguments: work folder, top module, netlist, then the RTL files. The environment gives the rest:
#   EQUIV_LIBS       Liberty views of macros and hardened blocks, which both sides keep as boxes
#   EQUIV_REMOVE     outputs that the layout rewired (scan), taken off both sides
#   EQUIV_CONSTANTS  inputs held during the proof, as name=value
#   EQUIV_CLOCKS     clock ports
#   EQUIV_RESETS     reset ports at their active level, as name=value, and EQUIV_RESET_CYCLES
#   EQUIV_HINTS      the synthesis stages of the level
#   EQUIV_RTL_X      any, where an x of the RTL may take any value; by default the netlist must agree for every value
#   EQUIV_THREADS, EQUIV_BUDGET_S
set -uo pipefail

work=$1
top=$2
netlist=$3
shift 3
root=$(pwd)
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-3600}

# Run in the real folder, with every input one folder below it
# The checker refuses paths through a symbolic link and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/checker.log"
mkdir -p "$work/in"

# Kit cells at the slow corner, the three thresholds
cell_libs=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    cell_libs+=("$(ls "$kit"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz | head -1)")
  done
  cell_libs+=("$kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
box_libs=()
for lib in ${EQUIV_LIBS:-}; do
  box_libs+=("$(realpath "$lib")")
done

# Write the reference from the RTL
# The clock gate cell of the RTL comes from the sequential library, and macros and blocks from their views.
ref_options=(--top "$top" --lib "$kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")
for lib in "${box_libs[@]}"; do
  ref_options+=(--lib "$lib")
done
for port in ${EQUIV_REMOVE:-}; do
  ref_options+=(--remove-port "$port")
done
echo "equivalence: $top, reference from ${#@} RTL files"
if ! gatesyn ref "${ref_options[@]}" --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@" \
    > "$work/reference.log" 2>&1; then
  tail -5 "$work/reference.log"
  echo "equivalence: $top FAIL, the reference was not written"
  exit 2
fi
grep -E '^(x|undriven|latch|full_case|parallel_case) ' "$work/in/findings.txt" | sed 's/^/equivalence:   reference finding: /'

# Copy the netlist without fill, tap and decap cells and with the rewired outputs made internal
remove=()
for port in ${EQUIV_REMOVE:-}; do
  remove+=(--remove-port "$port")
done
python3 "$root/scripts/netlist.py" "$netlist" "$work/in/net.v" "${remove[@]}" | sed 's/^/equivalence:   /' || exit 2
if [ -n "${EQUIV_HINTS:-}" ]; then
  cp -r "$EQUIV_HINTS" "$work/in/stages"
fi

# Write the job
quoted() {
  local first=1
  for item in "$@"; do
    [ $first = 1 ] || printf ", "
    printf "'%s'" "$item"
    first=0
  done
}
mapped() {
  local first=1
  for item in "$@"; do
    [ $first = 1 ] || printf ", "
    printf "%s: %s" "${item%%=*}" "${item#*=}"
    first=0
  done
}
clocks=(${EQUIV_CLOCKS:-clk})
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(quoted "${cell_libs[@]}" "${box_libs[@]}")]"
  echo "mode: replace"
  if [ "${EQUIV_RTL_X:-}" = any ]; then
    echo "golden_x: dont_care"
  else
    echo "golden_x: free"
  fi
  echo "coarse_cells: true"
  echo "clock: [$(quoted "${clocks[@]}")]"
  if [ ${#clocks[@]} -gt 1 ]; then
    echo "control_rule: off"
  fi
  if [ -n "${EQUIV_RESETS:-}" ]; then
    echo "reset: {$(mapped ${EQUIV_RESETS})}"
    echo "reset_cycles: ${EQUIV_RESET_CYCLES:-8}"
  fi
  if [ -n "${EQUIV_CONSTANTS:-}" ]; then
    echo "constants: {$(mapped ${EQUIV_CONSTANTS})}"
  fi
  if [ -n "${EQUIV_HINTS:-}" ]; then
    echo "hints: ['in/stages']"
  fi
  echo "budget_wall_s: $budget"
  echo "threads: $threads"
  echo "report_json: 'report.json'"
  echo "log_file: 'checker.log'"
} > "$work/job.yaml"

# Prove; only exit 0 is a pass
# The checker's exit 1 is a difference, and any other is no answer or a refused input: this script exits 0, 1 or 2.
start=$SECONDS
(cd "$work" && eqcheck --config job.yaml) > "$work/run.log" 2>&1
status=$?
elapsed=$((SECONDS - start))
grep -h 'Verdict' "$work/run.log" | sed 's/^.*Verdict: /equivalence:   /' | cut -c1-400
case $status in
  0)
    echo "equivalence: $top pass in $elapsed s"
    exit 0
    ;;
  1)
    echo "equivalence: $top FAIL, the netlist differs ($elapsed s)"
    exit 1
    ;;
  *)
    echo "equivalence: $top FAIL, no answer or a refused input, exit $status after $elapsed s"
    exit 2
    ;;
esac
