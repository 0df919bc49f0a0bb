#!/bin/bash
# Usage: metal_source.sh FOLDER
# Writes the sources of the metal ECO into FOLDER: the patches of release 1.2
# and then those of eco/metal, applied by eco_source.sh to one copy.
set -euo pipefail
folder=$1
shopt -s nullglob
release=(eco/*.patch)
metal=(eco/metal/*.patch)
[ ${#release[@]} -gt 0 ] || { echo "metal_source: no patch in eco" >&2; exit 1; }
[ ${#metal[@]} -gt 0 ] || { echo "metal_source: no patch in eco/metal" >&2; exit 1; }
scripts/eco_source.sh "$folder" "${release[@]}" "${metal[@]}"
