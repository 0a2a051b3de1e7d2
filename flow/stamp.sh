#!/usr/bin/env bash
# Rewrite a stage stamp only when the content of its inputs or settings changes
set -euo pipefail

stamp=${1:?usage: stamp.sh STAMP SETTINGS FILE...}
settings=${2-}
shift 2

new=$(
  echo "settings $settings"
  for file in "$@"; do
    [ -f "$file" ] || { echo "stamp: missing input $file" >&2; exit 1; }
    echo "$(sha256sum < "$file" | cut -d' ' -f1) $file"
  done
)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$new" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$new" > "$stamp"
echo "stamp: $(basename "$stamp") inputs changed"
