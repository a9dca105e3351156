#!/bin/bash
# GDS of a routed level: DEF plus the kit's cell layouts, merged by KLayout
set -euo pipefail
design=$1
def=$2
gds=$3
log=$4
kit=${KIT:-build/kit/asap7}
work=$(dirname "$gds")/stream
mkdir -p "$work"

# technology file whose LEF paths count from the DEF's folder
"${PYTHON_EXE:-python3}" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt" \
  --output "$work/klayout.lyt" \
  --lef-files "$kit/lef/asap7_tech_1x_201209.lef" $kit/lef/asap7sc7p5t_28_*_1x_220121a.lef $kit/lef/fakeram*.lef ${EXTRA_LEF:-} \
  --reference-dir "$(dirname "$def")" > "$log" 2>&1

GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name="$design" -rd in_def="$def" \
  -rd in_files="$(ls $kit/gds/asap7sc7p5t_28_*_220121a.gds | tr '\n' ' ') ${EXTRA_GDS:-}" \
  -rd seal_file="" -rd out_file="$gds" -rd tech_file="$work/klayout.lyt" -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py" >> "$log" 2>&1 || { tail -20 "$log"; exit 1; }
grep -E 'ERROR|WARNING' "$log" | sort | uniq -c | head -20 || true
ls -l "$gds"
