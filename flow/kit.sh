#!/bin/bash
# Run-time copy of the ASAP7 platform without the withdrawn SRAM shape.
set -euo pipefail

withdrawn=fakeram_256x128
source_dir=$FLOW_HOME/platforms/asap7
kit_dir=${1:-build/kit}/asap7

# fresh copy
rm -rf "$kit_dir"
mkdir -p "$(dirname "$kit_dir")"
cp -r "$source_dir" "$kit_dir"
chmod -R u+w "$kit_dir"

# remove every view of the withdrawn shape
find "$kit_dir" -name "*${withdrawn}*" -print -exec rm -rf {} +

# Liberty unpacked, since ABC reads no compressed files
find "$kit_dir/lib" -name '*.lib.gz' -exec gunzip -f {} +

# nothing may be left that names it
if find "$kit_dir" -name "*${withdrawn}*" | grep -q . || grep -rlI "$withdrawn" "$kit_dir"; then
  echo "kit: $withdrawn is still referenced in $kit_dir" >&2
  exit 1
fi
echo "kit: $kit_dir without $withdrawn"
