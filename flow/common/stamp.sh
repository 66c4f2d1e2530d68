#!/usr/bin/env bash
# Content stamp of a flow stage
set -euo pipefail

stamp=$1
shift

# Hash each input file, then add the plain values after --
listing=$(mktemp)
trap 'rm -f "$listing"' EXIT
while [ $# -gt 0 ]; do
    if [ "$1" = "--" ]; then
        shift
        printf 'value %s\n' "$@" >> "$listing"
        break
    fi
    if [ ! -f "$1" ]; then
        echo "stamp: $(basename "$stamp"): input $1 is missing" >&2
        exit 1
    fi
    printf 'file %s %s\n' "$(sha256sum < "$1" | cut -c1-64)" "$1" >> "$listing"
    shift
done

# Replace the stamp only when its content changes, so that make sees a new date only then
mkdir -p "$(dirname "$stamp")"
if cmp -s "$listing" "$stamp"; then
    echo "stamp: $(basename "$stamp") inputs unchanged"
else
    if [ -f "$stamp" ]; then
        echo "stamp: $(basename "$stamp") inputs changed:"
        diff "$stamp" "$listing" | sed -n 's/^> /    /p' || true
    else
        echo "stamp: $(basename "$stamp") first build"
    fi
    cp "$listing" "$stamp"
fi
