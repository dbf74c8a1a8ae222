#!/bin/bash
# Stage input stamp
#
# Usage: stamp.sh STAMP [NAME=VALUE ...] [--] FILE ...
# Rewrites STAMP only when the sha256 of the files and settings differs from
# the one it holds, so make redoes a stage on a change of content, never of date.

set -euo pipefail

stamp=$1
shift

# hash settings, then files, in the order given
digest=$(
  while [ $# -gt 0 ]; do
    case $1 in
      --) shift; break ;;
      *=*) echo "setting $1"; shift ;;
      *) break ;;
    esac
  done
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "stamp: missing input $file" >&2
      exit 1
    fi
    echo "file $file $(sha256sum < "$file" | cut -c1-64)"
  done
)
digest=$(printf '%s\n' "$digest" | sha256sum | cut -c1-64)

# keep the old stamp on equal content
mkdir -p "$(dirname "$stamp")"
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  exit 0
fi
echo "stamp: inputs of $(basename "$stamp") changed"
echo "$digest" > "$stamp"
