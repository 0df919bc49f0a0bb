#!/bin/bash
# Usage: stage_hash.sh STAMP [@LIST] FILE... [=TEXT]
# Rewrites STAMP only when the hash of the named contents changes, so make
# reruns a stage on a change of content and never on a date alone.
set -euo pipefail
stamp=$1
shift
temporary=$(mktemp "$stamp.XXXXXX")
trap 'rm -f "$temporary"' EXIT
{
  for item in "$@"; do
    case $item in
      @*)
        list=${item#@}
        [ -f "$list" ] || { echo "stage_hash: missing $list" >&2; exit 1; }
        sha256sum "$list"
        directory=$(dirname "$list")
        sed -e 's#//.*##' -e 's/#.*//' "$list" | while read -r source; do
          [ -n "$source" ] || continue
          if [ -f "$source" ]; then
            sha256sum "$source"
          elif [ -f "$directory/$source" ]; then
            sha256sum "$directory/$source"
          else
            echo "stage_hash: $list names missing $source" >&2
            exit 1
          fi
        done
        ;;
      =*)
        echo "text ${item#=}"
        ;;
      *)
        [ -f "$item" ] || { echo "stage_hash: missing $item" >&2; exit 1; }
        sha256sum "$item"
        ;;
    esac
  done
} > "$temporary"
if ! cmp -s "$temporary" "$stamp"; then
  mv "$temporary" "$stamp"
  echo "stage_hash: $stamp changed"
fi
