#!/bin/sh
# Rewrites a stage's stamp only when the content of its inputs changes, so that make follows content, not dates.
set -e
stamp=$1
shift
hash=$({ printf '%s\n' "$STAMP_TOOLS"; sha256sum "$@"; } | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    echo "$hash" > "$stamp"
fi
