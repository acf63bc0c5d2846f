#!/bin/sh
# rewrites the stamp only when the inputs' content changed, so make reruns a stage by content, not by date
stamp=$1
shift
new=$(cat "$@" | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$new" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$new" > "$stamp"
