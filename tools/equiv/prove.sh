#!/bin/bash
# Equivalence check of a netlist against the RTL

set -euo pipefail
here=$(dirname "$(realpath "$0")")

level=
top=
netlist=
work=
stages=
threads=4
budget=3600
fault=
clocks=()
boxes=()
cell_libs=()
macro_libs=()
lefs=()
removed=()
constants=()
while [ $# -gt 0 ]; do
    case $1 in
        --level) level=$2; shift 2 ;;
        --top) top=$2; shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --work) work=$2; shift 2 ;;
        --stages) stages=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --budget) budget=$2; shift 2 ;;
        --fault) fault=$2; shift 2 ;;
        --clock) clocks+=("$2"); shift 2 ;;
        --blackbox) boxes+=("$2"); shift 2 ;;
        --lib) cell_libs+=("$2"); shift 2 ;;
        --macro-lib) macro_libs+=("$2"); shift 2 ;;
        --lef) lefs+=("$2"); shift 2 ;;
        --remove-port) removed+=("$2"); shift 2 ;;
        --constant) constants+=("$2"); shift 2 ;;
        --) shift; break ;;
        -*) echo "equiv: unknown option $1" >&2; exit 5 ;;
        *) break ;;
    esac
done
sources=("$@")

# Refuse a run that lacks an input
for name in level top netlist work; do
    if [ -z "${!name}" ]; then echo "equiv: --$name is required" >&2; exit 5; fi
done
if [ ${#clocks[@]} -eq 0 ] || [ ${#sources[@]} -eq 0 ] || [ ${#cell_libs[@]} -eq 0 ]; then
    echo "equiv: clocks, libraries and RTL sources are required" >&2
    exit 5
fi
needed=("$netlist" "${sources[@]}" "${cell_libs[@]}" "${macro_libs[@]}")
if [[ $netlist == *.def ]]; then needed+=("${lefs[@]}"); fi
for file in "${needed[@]}"; do
    if [ ! -f "$file" ]; then echo "equiv: missing input $file" >&2; exit 5; fi
done
netlist=$(realpath "$netlist")

# Work in the real folder, since the checker refuses paths through a link and inputs beside its job
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/netlist" "$work"/{job.yaml,report.json,eqcheck.log,eqcheck.out,ref.log}
mkdir -p "$work/in" "$work/netlist"
echo "equiv $level: netlist $netlist"
echo "equiv $level: working in $work"

# Write the placed netlist out of a DEF
if [[ $netlist == *.def ]]; then
    echo "equiv $level: writing the netlist of $(basename "$netlist")"
    EQUIV_DEF=$netlist EQUIV_LEFS="${lefs[*]}" EQUIV_NETLIST=$work/netlist/from_def.v \
        laypnr -exit "$here/def_netlist.tcl" > "$work/netlist/from_def.log" 2>&1 \
        || { tail -20 "$work/netlist/from_def.log"; echo "equiv $level: FAIL, the DEF could not be read"; exit 5; }
    netlist=$work/netlist/from_def.v
fi

# Copy the netlist without the removed ports, and with the fault if one is asked for
copy_options=()
for port in "${removed[@]}"; do copy_options+=(--remove-port "$port"); done
if [ -n "$fault" ]; then copy_options+=(--swap $fault); fi
python3 "$here/netlist.py" "$netlist" "$work/in/net.v" --top "$top" "${copy_options[@]}"

# Write the reference from the RTL
echo "equiv $level: writing the reference from ${#sources[@]} RTL files"
ref_options=()
for box in "${boxes[@]}"; do ref_options+=(--blackbox "$box"); done
for lib in "${macro_libs[@]}"; do ref_options+=(--lib "$lib"); done
for port in "${removed[@]}"; do ref_options+=(--remove-port "$port"); done
gatesyn ref --top "$top" --threads "$threads" "${ref_options[@]}" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; echo "equiv $level: FAIL, no reference was written"; exit 4; }

# Let an x of the RTL take any value where the RTL leaves one, as the simulator may
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case|z) ' "$work/in/findings.txt"; then
    golden_x=dont_care
fi
echo "equiv $level: golden_x $golden_x"

# Copy the synthesis stages as hints
hints=
if [ -n "$stages" ]; then
    if [ ! -f "$stages/hints.lec" ]; then echo "equiv $level: FAIL, no stages in $stages" >&2; exit 5; fi
    cp -r "$(realpath "$stages")" "$work/in/stages"
    hints="hints: ['in/stages']"
    echo "equiv $level: hints from $stages"
fi

# Write the job
quote() { local item list=; for item in "$@"; do list+="${list:+, }'$item'"; done; echo "[$list]"; }
constant_map=
for pair in "${constants[@]}"; do constant_map+="${constant_map:+, }${pair%%=*}: ${pair#*=}"; done
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: $(quote "${cell_libs[@]}" "${macro_libs[@]}")"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: $(quote "${clocks[@]}")"
    if [ ${#clocks[@]} -gt 1 ]; then echo "control_rule: off"; fi
    if [ -n "$constant_map" ]; then echo "constants: {$constant_map}"; fi
    if [ -n "$hints" ]; then echo "$hints"; fi
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# Run the check, with a hard stop in case the budget is not kept
echo "equiv $level: checking, budget ${budget} s on $threads threads"
status=0
(cd "$work" && timeout --kill-after=60 $((budget + 120)) eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
grep -h 'Verdict:' "$work/eqcheck.out" | sed 's/^.*\] //' | cut -c1-300 || true
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
    echo "equiv $level: FAIL, the check was stopped after $((budget + 120)) s"
    exit 2
fi

expect=equivalent
if [ -n "$fault" ]; then expect=different; fi
python3 "$here/verdict.py" "$work/report.json" --level "$level" --exit-code $status --expect $expect
