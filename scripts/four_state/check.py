# Four-state reset check of one level

import argparse
import os
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))


def run(step, command):
    print(f"four_state: {step}", flush=True)
    started = time.time()
    try:
        status = subprocess.run(command).returncode
    except OSError as error:
        print(f"four_state: {step} could not start: {error}")
        return 5
    print(f"four_state: {step} ended with status {status} after {time.time() - started:.1f} s", flush=True)
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="Verilog netlist, or a DEF to write one from")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--block", action="append", default=[], help="netlist or DEF of a hard block inside")
    parser.add_argument("--block-lef", action="append", default=[])
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--reset", action="append", required=True)
    parser.add_argument("--high", action="append", default=[])
    parser.add_argument("--control", required=True)
    parser.add_argument("--cycles", type=int, default=400)
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist-command", required=True)
    parser.add_argument("--simulate", required=True)
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    python = sys.executable
    print(f"four_state: {args.level} from {args.netlist}")

    # Write a netlist of each DEF
    netlists = []
    for number, (source, lefs) in enumerate([(args.netlist, args.lef)] + [(block, args.block_lef) for block in args.block]):
        if not os.path.isfile(source):
            print(f"four_state: FAIL, missing {source}")
            return 2
        if source.endswith(".def"):
            target = os.path.join(args.work, f"netlist_{number}.v")
            if run(f"write the netlist of {source}", [*shlex.split(args.netlist_command), source, target, *lefs]):
                print(f"four_state: FAIL, cannot write the netlist of {source}")
                return 2
            netlists.append(target)
        else:
            netlists.append(source)

    # Write the cell models and the testbench
    cells = os.path.join(args.work, "cells")
    bench = [python, f"{HERE}/bench.py", netlists[0], "--top", args.top, "--control", args.control,
             "--cycles", str(args.cycles), "--out", args.work]
    bench += [item for clock in args.clock for item in ("--clock", clock)]
    bench += [item for reset in args.reset for item in ("--reset", reset)]
    bench += [item for high in args.high for item in ("--high", high)]
    for step, command in (
        ("write the cell models", [python, f"{HERE}/../scan_shift/cell_models.py", "--out", cells]),
        ("write the testbench", bench),
    ):
        if run(step, command):
            print(f"four_state: FAIL, cannot {step}")
            return 2

    # Simulate from all-X and judge the control outputs
    log = os.path.join(args.work, "simulation.log")
    if run("simulate reset and idle cycles", [
            *shlex.split(args.simulate), "--top", "four_state_bench", "--work", args.work, "--log", log,
            os.path.join(cells, "cells.f"), *netlists, *args.model, os.path.join(args.work, "four_state_bench.sv")]):
        print("four_state: FAIL, the simulation did not run")
        return 2
    status = run("check the control outputs", [python, f"{HERE}/verdict.py", log, "--cycles", str(args.cycles)])
    elapsed = time.time() - started
    print(f"four_state: {args.level} {'pass' if status == 0 else 'FAIL'} ({elapsed:.0f} s)")
    return status


if __name__ == "__main__":
    sys.exit(main())
