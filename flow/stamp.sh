#!/usr/bin/env bash
# Usage: stamp.sh STAMP FILE... [-- SETTING...]
# Rewrites STAMP only when the content of the files or the settings changed, so that make follows content, not dates.
set -euo pipefail
stamp=$1
shift
fresh=$(mktemp)
trap 'rm -f "$fresh"' EXIT

while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    if [ ! -f "$1" ]; then
        echo "stamp.sh: missing input $1" >&2
        exit 1
    fi
    printf '%s %s\n' "$(sha256sum < "$1" | cut -d' ' -f1)" "$1" >> "$fresh"
    shift
done
if [ $# -gt 0 ]; then
    shift
    printf '%s\n' "$@" >> "$fresh"
fi

mkdir -p "$(dirname "$stamp")"
if ! cmp -s "$fresh" "$stamp"; then
    cp "$fresh" "$stamp"
fi
