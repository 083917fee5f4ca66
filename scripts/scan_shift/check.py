# Scan shift check of one level

import argparse
import os
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))


def run(step, command):
    print(f"scan_shift: {step}", flush=True)
    started = time.time()
    try:
        status = subprocess.run(command).returncode
    except OSError as error:
        print(f"scan_shift: {step} could not start: {error}")
        return 5
    print(f"scan_shift: {step} ended with status {status} after {time.time() - started:.1f} s", flush=True)
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--reference", help="DEF whose chain order must be kept; the DEF itself if not given")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--clocks", default="")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist-command", required=True)
    parser.add_argument("--simulate", required=True)
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    python = sys.executable
    lefs = [item for lef in args.lef for item in ("--lef", lef)]
    blocks = [item for block in args.block for item in ("--block", block)]
    chains = os.path.join(args.work, "chains.json")
    print(f"scan_shift: {args.level} from {args.def_path}")

    # Trace the chains of the DEF under test
    results = {}
    results["trace"] = run("trace the chains", [python, f"{HERE}/trace.py", args.def_path, *lefs, *blocks,
                                               "--clocks", args.clocks, "--out", chains])
    if not os.path.isfile(chains):
        print("scan_shift: FAIL, no trace to simulate against")
        return 2

    # Trace the reference order
    expected = chains
    if args.reference:
        expected = os.path.join(args.work, "reference.json")
        results["reference"] = run("trace the reference order", [python, f"{HERE}/trace.py", args.reference, *lefs,
                                                                 *blocks, "--clocks", args.clocks, "--out", expected])
        if results["reference"]:
            print("scan_shift: FAIL, the reference does not trace cleanly")
            return 2

    # Write the cell models and the netlist
    cells = os.path.join(args.work, "cells")
    netlist = os.path.join(args.work, "netlist.v")
    for step, command in (
        ("write the cell models", [python, f"{HERE}/cell_models.py", "--out", cells]),
        ("write the netlist", [*shlex.split(args.netlist_command), args.def_path, netlist, *args.lef]),
        ("write the testbench", [python, f"{HERE}/bench.py", expected, "--ports", chains, "--out", args.work]),
    ):
        results[step] = run(step, command)
        if results[step]:
            print(f"scan_shift: FAIL, cannot {step}")
            return 2

    # Shift through every chain and compare
    log = os.path.join(args.work, "simulation.log")
    results["simulate"] = run("simulate the shift", [
        *shlex.split(args.simulate), "--top", "scan_shift_bench", "--work", args.work, "--log", log,
        os.path.join(cells, "cells.f"), netlist, *args.model, os.path.join(args.work, "scan_shift_bench.sv")])
    if results["simulate"]:
        print("scan_shift: FAIL, the simulation did not run")
        return 2
    results["compare"] = run("compare the scan outputs and flops", [python, f"{HERE}/compare.py", expected, log])

    failed = [step for step, status in results.items() if status]
    elapsed = time.time() - started
    if failed:
        print(f"scan_shift: {args.level} FAIL in {', '.join(failed)} ({elapsed:.0f} s)")
        return 1 if all(results[step] == 1 for step in failed) else 2
    print(f"scan_shift: {args.level} pass ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
