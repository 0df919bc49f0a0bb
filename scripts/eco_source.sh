#!/bin/bash
# Usage: eco_source.sh FOLDER PATCH...
# Copies the RTL, model and testbench into FOLDER, applies the patches
# there, and writes FOLDER/rtl/files.f, which names the patched copy of each
# file that a patch changed and the original of every other.
set -euo pipefail
folder=$1
shift
rm -rf "$folder/rtl" "$folder/model" "$folder/tb"
mkdir -p "$folder"
cp -r rtl model tb "$folder/"
for patch in "$@"; do
  patch --quiet --forward --no-backup-if-mismatch -p1 -d "$folder" < "$patch"
done
find "$folder" -name '*.orig' -o -name '*.rej' | grep . && { echo "eco_source: a patch left rejects" >&2; exit 1; }
while read -r source; do
  if [ -n "$source" ] && ! cmp -s "$source" "$folder/$source"; then
    echo "$folder/$source"
  else
    echo "$source"
  fi
done < rtl/files.f > "$folder/rtl/files.f"
