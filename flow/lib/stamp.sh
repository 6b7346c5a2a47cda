#!/bin/sh
# ============================================================================
# stamp.sh : rewrite a stamp only when its inputs' content changes
# ============================================================================

# Usage: stamp.sh STAMP INPUT...
# An INPUT is a file, or FILE#Title for only the ruled section of that title.
# The stamp keeps its old date while the hash of the inputs is unchanged, so
# make reruns a stage for real edits only.

set -e
stamp=$1
shift

section() {
  awk -v title="# $2" '
    /^# -+$/ { rule = 1; next }
    rule && /^# / { inside = ($0 == title); rule = 0; next }
    { rule = 0 }
    inside { print }
  ' "$1"
}

hash=$(for input in "$@"; do
  file=${input%%#*}
  if [ ! -f "$file" ]; then
    echo "stamp.sh: missing input $file" >&2
    exit 1
  fi
  printf '%s ' "$input"
  if [ "$file" = "$input" ]; then
    sha256sum < "$file"
  else
    section "$file" "${input#*#}" | sha256sum
  fi
done | sha256sum | cut -d ' ' -f 1)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp"
