#!/usr/bin/env bash
# Cell models from the kit's Liberty files
# Usage: scripts/cell_models.sh OUTPUT.v
# The clock gates have no function in Liberty, so they are left out and modelled by the checks that use them.
set -euo pipefail

output=$1
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
if [ -s "$output" ]; then
  exit 0
fi
mkdir -p "$(dirname "$output")"

# Read every threshold of the typical corner
reads=""
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    reads="$reads read_liberty -ignore_miss_func $(ls "$kit"/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib.gz | head -1);"
  done
  reads="$reads read_liberty -ignore_miss_func $kit/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib;"
done

echo "cells: models from Liberty into $output"
if ! yosys -q -p "$reads delete ICG*; write_verilog -noattr $output.part" > "$output.log" 2>&1; then
  tail -5 "$output.log"
  echo "cells: FAIL"
  exit 1
fi
mv "$output.part" "$output"
echo "cells: $(grep -c '^module' "$output") cells"
