#!/bin/bash
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
dest=${1:-$root/build/eco/source}

# FRESH COPY
# A folder that apply.sh did not make is never cleared, to avoid removing work given by mistake.
if [ -e "$dest" ] && [ ! -e "$dest/.eco_source" ]; then
  echo "eco/apply.sh: $dest exists and was not made by eco/apply.sh" >&2
  exit 1
fi
rm -rf "$dest"
mkdir -p "$dest"
touch "$dest/.eco_source"

# The copy is the committed tree, so a change in the working tree never reaches the patched copy unseen.
git -C "$root" archive --format=tar HEAD | tar -x -C "$dest"

# PATCHES
# GNU patch runs with no fuzz, so a hunk whose context has moved fails rather than landing elsewhere.
shopt -s nullglob
patches=("$root"/eco/patches/*.patch)
if [ ${#patches[@]} -eq 0 ]; then
  echo "eco/apply.sh: no patches in $root/eco/patches" >&2
  exit 1
fi
for file in "${patches[@]}"; do
  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d "$dest" \
      -i "$file" > "$dest/.patch.log" 2>&1; then
    cat "$dest/.patch.log" >&2
    echo "eco/apply.sh: $(basename "$file") does not apply" >&2
    exit 1
  fi
  echo "applied $(basename "$file")"
done
rm -f "$dest/.patch.log"
