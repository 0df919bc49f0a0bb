#!/bin/bash
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: level_digest.sh LEVEL_FOLDER DIGEST" >&2
  exit 2
fi
folder=$1
digest=$2

for file in 6_final.v 6_final.def; do
  if [ ! -f "$folder/$file" ] || [ ! -s "$folder/$file" ]; then
    echo "level_digest: $folder/$file is missing or empty" >&2
    exit 1
  fi
done

# keep folders and dates out of the file, because sign-off compares its committed copy with a fresh one
mkdir -p "$(dirname "$digest")"
temporary=$(mktemp "$digest.XXXXXX")
trap 'rm -f "$temporary"' EXIT
{
  echo "# written by scripts/level_digest.sh for make digests, and copied to release/digests by make commit-digests"
  (cd "$folder" && sha256sum 6_final.v 6_final.def)
} > "$temporary"
chmod 644 "$temporary"
mv "$temporary" "$digest"
