#!/usr/bin/env bash
# ============================================================================
# stamp.sh  Rewrite a stage stamp only when its inputs change
# ============================================================================
set -euo pipefail

stamp=$1
shift
if [ $# -eq 0 ]; then
    echo "stamp.sh: no inputs for $stamp" >&2
    exit 1
fi

digest=$(sha256sum -- "$@" | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
    echo "$digest" > "$stamp"
fi
