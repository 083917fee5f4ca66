#!/bin/bash
# Static timing session with laypnr

set -euo pipefail

if [ $# -ne 1 ] || [ ! -f "$1" ]; then
    echo "timer: give one Tcl script" >&2
    exit 5
fi

# The script reads only Liberty and netlists, so laypnr's warning that no LEF was read is expected
exec laypnr -exit "$1"
