#!/bin/sh
# ============================================================================
# apply.sh : B0 source tree from the frozen tree and eco patches
# ============================================================================

# Usage: eco/apply.sh DESTINATION
# The tree is built beside DESTINATION and moved into place only when every
# patch has applied, so a failed run leaves no tree at DESTINATION.

set -eu

if [ $# -ne 1 ] || [ -z "$1" ]; then
  echo "usage: eco/apply.sh DESTINATION" >&2
  exit 2
fi

checkout=$(cd "$(dirname "$0")/.." && pwd)
destination=${1%/}
marker=.eco_applied
folders="rtl tb model tests sim constraints designs"

# ----------------------------------------------------------------------------
# Patches
# ----------------------------------------------------------------------------

patches=$(find "$checkout/eco" -maxdepth 1 -type f -name '*.patch' | LC_ALL=C sort)
if [ -z "$patches" ]; then
  echo "apply.sh: no patch in $checkout/eco" >&2
  exit 1
fi

# ----------------------------------------------------------------------------
# Old tree
# ----------------------------------------------------------------------------

# Only a tree that this script made is replaced
if [ -e "$destination" ]; then
  if [ ! -f "$destination/$marker" ]; then
    echo "apply.sh: $destination exists and was not made by apply.sh" >&2
    exit 1
  fi
  rm -rf "$destination"
fi

# ----------------------------------------------------------------------------
# Frozen tree
# ----------------------------------------------------------------------------

mkdir -p "$(dirname "$destination")"
work=$(mktemp -d "$destination.partial.XXXXXX")
trap 'rm -rf "$work"' EXIT
trap 'exit 1' INT TERM HUP

for folder in $folders; do
  if [ ! -d "$checkout/$folder" ]; then
    echo "apply.sh: frozen folder $folder missing in $checkout" >&2
    exit 1
  fi
  cp -R "$checkout/$folder" "$work/$folder"
done

# ----------------------------------------------------------------------------
# Apply in name order
# ----------------------------------------------------------------------------

# No fuzz, so that a hunk whose context has moved fails instead of landing on
# the wrong lines
applied=
for file in $patches; do
  name=$(basename "$file")
  if ! patch -d "$work" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch \
       --reject-file=- < "$file" > "$work/patch.log" 2>&1; then
    sed 's/^/  /' "$work/patch.log" >&2
    echo "apply.sh: FAIL $name does not apply, no tree written at $destination" >&2
    exit 1
  fi
  echo "applied $name"
  applied="$applied$name
"
done
rm -f "$work/patch.log"

leftovers=$(find "$work" -name '*.rej' -o -name '*.orig')
if [ -n "$leftovers" ]; then
  echo "apply.sh: FAIL patch left $leftovers" >&2
  exit 1
fi

printf '%s' "$applied" > "$work/$marker"
mv "$work" "$destination"
trap - EXIT
echo "B0 tree in $destination"
