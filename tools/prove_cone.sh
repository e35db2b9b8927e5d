#!/usr/bin/env bash
# Equivalence of two combinational cones
# Arguments: work folder, golden netlist, candidate netlist, top module of both, time limit in seconds. Each netlist is
# one module with the same ports and no registers. The script prints "cone: equal" and exits 0 when the two are proved
# equal, prints "cone: differs NAME" for each output found to differ, then the inputs of the first difference as
# "cone: witness x0=1 ...", and exits 1, and exits 2 with a reason on any other end.
set -uo pipefail

work=$1
golden=$2
candidate=$3
top=$4
seconds=${5:-120}

# Run in the real folder, with the inputs one folder below it
# The checker refuses paths through a symbolic link and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/checker.log"
mkdir -p "$work/in"
cp "$golden" "$work/in/golden.v" && cp "$candidate" "$work/in/candidate.v" || {
  echo "cone: no answer, the netlists could not be copied"
  exit 2
}

# Write the job
# The cones have no registers, so the strict mode compares the outputs alone, from the first frame.
cat > "$work/job.yaml" <<EOF
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
mode: strict
no_guess: true
budget_wall_s: $seconds
threads: 1
max_reported_differences: 64
report_json: 'report.json'
log_file: 'checker.log'
EOF

# Prove; only exit 0 is a pass
# The report must also show every output of both sides compared, so that a cone whose ports the checker did not pair
# is never taken for equal.
(cd "$work" && eqcheck --config job.yaml) > "$work/run.log" 2>&1
status=$?
python3 - "$work/report.json" "$status" "$work/run.log" <<'EOF'
import json
import sys

report_path, status, log_path = sys.argv[1], int(sys.argv[2]), sys.argv[3]
log = " ".join(line.split("] ", 2)[-1] for line in open(log_path).read().splitlines() if "generated-by" not in line)
try:
    report = json.load(open(report_path))
except (OSError, ValueError):
    print(f"cone: no answer, exit {status} and no report: {log[:300]}")
    sys.exit(2)
comparison = report.get("comparison", {})
points = [design["compare_points"] for design in report.get("designs", [])]
paired = len(points) == 2 and all(item["one_sided"] == 0 and item["common"] == item["collected"] for item in points)
compared = comparison.get("compare_points_compared", 0)
if status == 0 and report.get("verdict") == "EQUIVALENT" and paired and compared \
        and compared == comparison.get("compare_points_comparable"):
    print(f"cone: equal, {compared} outputs")
    sys.exit(0)
differences = comparison.get("differences", [])
names = [item["golden"] for item in differences]
if status == 1 and report.get("verdict") == "NOT-EQUIVALENT" and names:
    for name in names:
        print(f"cone: differs {name}")
    witness = differences[0].get("witness") or {}
    if witness:
        print("cone: witness " + " ".join(f"{name}={level}" for name, level in sorted(witness.items())))
    sys.exit(1)
print(f"cone: no answer, exit {status}, verdict {report.get('verdict')}: {report.get('why') or log[:300]}")
sys.exit(2)
EOF
