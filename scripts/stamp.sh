#!/bin/sh
# Usage: scripts/stamp.sh STAMP [NAME=VALUE ...] [--] FILE_OR_FOLDER ...
# Rewrites STAMP only when the hash of the values and of the files' contents
# changes, so that make redoes a step on a change of content, not of date.
set -eu

stamp=$1
shift

summary=$(
  for item in "$@"; do
    case $item in
      --) ;;
      *=*) printf 'value %s\n' "$item" ;;
      *)
        if [ -d "$item" ]; then
          find "$item" -type f | LC_ALL=C sort | while read -r file; do
            printf 'file %s %s\n' "$file" "$(sha256sum < "$file" | cut -c1-64)"
          done
        elif [ -f "$item" ]; then
          printf 'file %s %s\n' "$item" "$(sha256sum < "$item" | cut -c1-64)"
        else
          echo "stamp: no file $item" >&2
          exit 1
        fi
        ;;
    esac
  done
)
hash=$(printf '%s\n' "$summary" | sha256sum | cut -c1-64)

mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  printf '%s\n' "$hash" > "$stamp.tmp"
  mv "$stamp.tmp" "$stamp"
  echo "stamp: $stamp changed"
fi
