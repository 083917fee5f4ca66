#!/bin/bash
# Gate-level simulation with poppy

set -euo pipefail

top=
work=
log=
threads=4
while [ $# -gt 0 ]; do
    case $1 in
        --top) top=$2; shift 2 ;;
        --work) work=$2; shift 2 ;;
        --log) log=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --) shift; break ;;
        -*) echo "simulate: unknown option $1" >&2; exit 5 ;;
        *) break ;;
    esac
done
if [ -z "$top" ] || [ -z "$work" ] || [ -z "$log" ] || [ $# -eq 0 ]; then
    echo "simulate: give --top, --work, --log and the source files" >&2
    exit 5
fi

# Resolve every source before moving into the work folder
sources=()
for file in "$@"; do
    if [[ $file == *.f ]]; then
        [ -f "$file" ] || { echo "simulate: missing $file" >&2; exit 5; }
        sources+=(-f "$(realpath "$file")")
    else
        [ -f "$file" ] || { echo "simulate: missing $file" >&2; exit 5; }
        sources+=("$(realpath "$file")")
    fi
done
mkdir -p "$work"
log=$(realpath -m "$log")

# Run four-state, with the cells' timing left out, from the work folder that holds the bench's data
cd "$work"
status=0
poppy sim -nospecify --threads "$threads" --build-threads "$threads" --top "$top" "${sources[@]}" > "$log" 2>&1 || status=$?
if [ $status -ne 0 ]; then
    grep -m 10 -i "error" "$log" >&2 || tail -n 10 "$log" >&2
    echo "simulate: the simulator stopped with status $status (log $log)" >&2
    exit 4
fi
