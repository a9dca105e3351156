#!/bin/bash
# Rewrites the stamp only when the inputs' content differs, so make
# redoes a stage on content and never on dates.
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
next=$(mktemp)
{
  for file in "$@"; do
    printf '%s %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file"
  done
  printf '%s\n' "${STAMP_EXTRA:-}"
} > "$next"
if cmp -s "$next" "$stamp"; then
  rm -f "$next"
else
  mv "$next" "$stamp"
fi
