#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# input_hash.sh
# Stage stamp that changes only with input content
# -----------------------------------------------------------------------------
# A fresh checkout gives every source a new date, so stages depend on this
# stamp instead of the sources themselves. The stamp is rewritten only when the
# names or contents of its inputs change.
set -euo pipefail

stamp="$1"
shift

digest=$(for file in "$@"; do
  printf '%s ' "$file"
  sha256sum < "$file"
done | sha256sum | cut -d' ' -f1)

if [[ -f "$stamp" && "$(cat "$stamp")" == "$digest" ]]; then
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
printf '%s\n' "$digest" > "$stamp"
