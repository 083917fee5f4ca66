#!/bin/sh
# Stage input stamp
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
{
    printf '%s\n' "$STAMP_SETTINGS"
    for file in "$@"; do
        sha256sum "$file"
    done
} > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
    rm -f "$stamp.new"
else
    mv "$stamp.new" "$stamp"
    echo "stamp: inputs of $(basename "$stamp" .inputs) changed"
fi
