#!/bin/sh
# Write a stage's input stamp, touching it only when the content changes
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
