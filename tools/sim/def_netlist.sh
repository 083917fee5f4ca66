#!/bin/bash
# Verilog netlist of a placed or routed DEF, written by laypnr

set -euo pipefail
here=$(dirname "$(realpath "$0")")

if [ $# -lt 3 ]; then
    echo "def_netlist: give DEF, output netlist and LEF files" >&2
    exit 5
fi
def=$1
netlist=$2
shift 2
for file in "$def" "$@"; do
    [ -f "$file" ] || { echo "def_netlist: missing $file" >&2; exit 5; }
done

# Write it as equivalence checking does, without the cells that hold no logic
mkdir -p "$(dirname "$netlist")"
if ! EQUIV_DEF=$def EQUIV_LEFS="$*" EQUIV_NETLIST=$netlist \
        laypnr -exit "$here/../equiv/def_netlist.tcl" > "$netlist.log" 2>&1; then
    tail -n 20 "$netlist.log" >&2
    echo "def_netlist: the DEF could not be read (log $netlist.log)" >&2
    exit 4
fi
[ -s "$netlist" ] || { echo "def_netlist: no netlist written" >&2; exit 4; }
echo "def_netlist: $(grep -c ';' "$netlist") statements in $netlist"
