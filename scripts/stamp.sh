#!/usr/bin/env bash
# Rewrite STAMP only when the content of its inputs changes: stamp.sh STAMP [-t TEXT | FILE]..
set -euo pipefail

stamp=$1
shift
lines=()
while [ $# -gt 0 ]; do
  if [ "$1" = "-t" ]; then
    lines+=("text ${2:?}")
    shift 2
  else
    [ -f "$1" ] || { echo "stamp.sh: $stamp: missing input $1" >&2; exit 1; }
    lines+=("file $1 $(sha256sum < "$1" | cut -d ' ' -f 1)")
    shift
  fi
done

hash=$(printf '%s\n' "${lines[@]}" | sha256sum | cut -d ' ' -f 1)
if [ -f "$stamp" ] && [ "$(head -n 1 "$stamp")" = "$hash" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
{ echo "$hash"; printf '%s\n' "${lines[@]}"; } > "$stamp.partial"
mv "$stamp.partial" "$stamp"
echo "stamp.sh: $stamp changed"
