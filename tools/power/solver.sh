#!/bin/bash
# Power grid solver session with laypnr, which takes OpenROAD's Tcl

set -euo pipefail

if [ $# -ne 1 ] || [ ! -f "$1" ]; then
    echo "solver: give one Tcl script" >&2
    exit 5
fi

exec laypnr -no_splash -exit "$1"
