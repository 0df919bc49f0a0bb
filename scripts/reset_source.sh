#!/bin/bash
# Usage: reset_source.sh FOLDER
# Writes the sources of the reset repair into FOLDER: the patches of release
# 1.2, then those of eco/metal and then those of eco/reset, applied by
# eco_source.sh to one copy.
set -euo pipefail
folder=$1
shopt -s nullglob
release=(eco/*.patch)
metal=(eco/metal/*.patch)
repair=(eco/reset/*.patch)
[ ${#release[@]} -gt 0 ] || { echo "reset_source: no patch in eco" >&2; exit 1; }
[ ${#metal[@]} -gt 0 ] || { echo "reset_source: no patch in eco/metal" >&2; exit 1; }
[ ${#repair[@]} -gt 0 ] || { echo "reset_source: no patch in eco/reset" >&2; exit 1; }
scripts/eco_source.sh "$folder" "${release[@]}" "${metal[@]}" "${repair[@]}"
