# Flat timing of the top with its slices

import argparse
import hashlib
import os
import re
import shlex
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
FLAVOURS = ("R", "L", "SL")
MEMORIES = ("fakeram7_64x256", "fakeram7_64x28", "fakeregfile_128x64")
LAYOUT_FILES = (".odb", ".def", ".lef", ".lib", ".v", ".spef", ".gds")
PRINTING = threading.Lock()


def say(text):
    with PRINTING:
        sys.stdout.write(text + "\n")
        sys.stdout.flush()


def kit_libraries(kit, corner):
    folder = os.path.join(kit, "lib", "NLDM")
    names = []
    for flavour in FLAVOURS:
        names += [f"asap7sc7p5t_AO_{flavour}VT_{corner}_nldm_211120.lib.gz",
                  f"asap7sc7p5t_INVBUF_{flavour}VT_{corner}_nldm_220122.lib.gz",
                  f"asap7sc7p5t_OA_{flavour}VT_{corner}_nldm_211120.lib.gz",
                  f"asap7sc7p5t_SIMPLE_{flavour}VT_{corner}_nldm_211120.lib.gz",
                  f"asap7sc7p5t_SEQ_{flavour}VT_{corner}_nldm_220123.lib"]
    # The memories have a typical view only, which serves every corner
    names += [f"{memory}.lib" for memory in MEMORIES]
    return [os.path.join(folder, name) for name in names]


def session_environment(args, corner, work):
    spefs = []
    for pair in args.spef:
        instance, path = pair.split("=", 1)
        spefs += [instance, os.path.abspath(path)]
    environment = dict(os.environ)
    environment.update({
        "FLAT_THREADS": "1",
        "FLAT_CORNER": corner,
        "FLAT_LIBS": " ".join(kit_libraries(args.kit, corner)),
        "FLAT_TOP": args.top,
        "FLAT_NETLISTS": " ".join(os.path.abspath(path) for path in args.block_netlist + [args.top_netlist]),
        "FLAT_TOP_SPEF": os.path.abspath(args.top_spef),
        "FLAT_INSTANCE_SPEFS": " ".join(spefs),
        "FLAT_OUT": work,
    })
    return environment


def missing_inputs(args):
    paths = [args.top_netlist, args.top_spef] + args.block_netlist
    paths += [pair.split("=", 1)[1] for pair in args.spef]
    paths += [os.path.join(args.constraints, f"{args.level}_{mode}.sdc") for mode in args.modes]
    for corner in args.corners:
        paths += kit_libraries(args.kit, corner)
    return [path for path in paths if not os.path.isfile(path)]


def run_session(args, mode, corner):
    work = os.path.join(args.out, f"{mode}_{corner}")
    os.makedirs(work, exist_ok=True)
    for stale in ("summary.tsv", "levels.tsv", "crossing_setup.txt", "crossing_hold.txt"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))
    environment = session_environment(args, corner, work)
    environment["FLAT_MODE"] = mode
    environment["FLAT_SDC"] = os.path.abspath(os.path.join(args.constraints, f"{args.level}_{mode}.sdc"))
    environment["FLAT_MARGIN"] = str(args.margin)
    command = shlex.split(args.timer) + [os.path.join(HERE, "timing.tcl")]
    say(f"flat_timing: {mode} {corner} started")
    started = time.time()
    with open(os.path.join(work, "timing.log"), "w") as log:
        try:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        except OSError as error:
            status = f"not started ({error})"
    seconds = time.time() - started
    say(f"flat_timing: {mode} {corner} ended with status {status} after {seconds:.0f} s")
    repeat_failures(os.path.join(work, "timing.log"), f"flat_timing: {mode} {corner}:")
    return mode, corner, status, seconds, work


def repeat_failures(path, prefix):
    with open(path, errors="replace") as log:
        for line in log:
            if re.match(r"(flat|measure): FAIL|Error", line):
                say(f"{prefix} {line.rstrip()}")


def fingerprints(paths):
    found = {}
    for path in paths:
        digest = hashlib.sha256()
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 22), b""):
                digest.update(block)
        found[path] = digest.hexdigest()
    return found


# List the layout files that changed since the flow stamped a stage with them. Scripts and
# settings listed in a stamp are left out, since editing them does not change a layout.
def stale_stamps(stamps):
    stale = []
    for stamp in stamps:
        if not os.path.isfile(stamp):
            stale.append(f"missing stamp {stamp}")
            continue
        with open(stamp) as lines:
            listed = [line.split(None, 1) for line in lines if re.match(r"[0-9a-f]{64}\s", line)]
        listed = [(digest, path.strip()) for digest, path in listed if path.strip().endswith(LAYOUT_FILES)]
        if not listed:
            stale.append(f"no layout file listed in {stamp}")
        for digest, path in listed:
            if not os.path.isfile(path) or fingerprints([path])[path] != digest:
                stale.append(f"{path} changed since {stamp} was written")
    return stale


def read_rows(work):
    rows = {}
    path = os.path.join(work, "summary.tsv")
    if not os.path.isfile(path):
        return rows
    with open(path) as summary:
        for line in summary:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError(f"unparsed line in {path}: {line!r}")
            mode, corner, check, worst, total, violators = fields
            rows[check] = (float(worst), float(total), int(violators))
    return rows


def read_levels(work):
    worst = {}
    path = os.path.join(work, "levels.tsv")
    if os.path.isfile(path):
        with open(path) as lines:
            for line in lines:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5:
                    raise ValueError(f"unparsed line in {path}: {line!r}")
                worst[(fields[2], fields[3])] = float(fields[4])
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timer", required=True, help="command that runs a timing Tcl script")
    parser.add_argument("--kit", required=True)
    parser.add_argument("--level", default="top")
    parser.add_argument("--top", default="arborg_top")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--block-netlist", action="append", default=[])
    parser.add_argument("--spef", action="append", default=[], help="INSTANCE=SPEF of a block instance")
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--margin", type=float, default=0.0, help="least slack that passes, in ps")
    parser.add_argument("--stamp", action="append", default=[], help="stage stamp of the flow that must still hold")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    started = time.time()
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    say(f"flat_timing: {args.top} from {args.top_netlist}, {len(args.spef)} block instances, "
          f"modes {' '.join(args.modes)}, corners {' '.join(args.corners)}, {args.jobs} sessions of one thread")

    # Refuse to start on a missing input
    missing = missing_inputs(args)
    if missing:
        for path in missing:
            say(f"flat_timing: FAIL, missing {path}")
        return 2

    # Refuse a layout whose stage inputs changed since, such as a top routed on an older slice
    stale = stale_stamps(args.stamp)
    if stale:
        for text in stale:
            say(f"flat_timing: FAIL, {text}")
        return 2
    inputs = sorted(set([args.top_netlist, args.top_spef] + args.block_netlist + [pair.split("=", 1)[1] for pair in args.spef]))
    before = fingerprints(inputs)
    for path in inputs:
        say(f"flat_timing: input {before[path][:12]} {path}")

    # Run one session for each mode and corner
    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda pair: run_session(args, *pair), sessions))

    # Collect the figures
    broken = []
    if fingerprints(inputs) != before:
        broken.append("the netlists or parasitics changed during the run")
    failing = []
    table = []
    crossing = []
    by_level = {}
    for mode, corner, status, seconds, work in results:
        try:
            rows = read_rows(work)
            by_level[(mode, corner)] = read_levels(work)
        except ValueError as error:
            broken.append(f"{mode} {corner}: {error}")
            continue
        for check in ("setup", "hold"):
            if check not in rows:
                broken.append(f"{mode} {corner}: no {check} figures (status {status}, see {work}/timing.log)")
                continue
            worst, total, violators = rows[check]
            table.append((mode, corner, check, worst, total, violators, seconds))
            if worst < args.margin:
                failing.append(f"{mode} {corner} {check} {worst:.2f} ps")
            path = os.path.join(work, f"crossing_{check}.txt")
            if args.spef and os.path.isfile(path):
                with open(path) as lines:
                    crossing += [f"{mode:8} {corner:3} {check:6} {line.rstrip()}" for line in lines][:3]
            elif args.spef:
                broken.append(f"{mode} {corner}: no list of {check} paths across a block boundary")
        if status not in (0, 1) and not any(text.startswith(f"{mode} {corner}:") for text in broken):
            broken.append(f"{mode} {corner}: ended with status {status}, see {work}/timing.log")

    # Print the figures before the verdict
    say("flat_timing: mode     corner check   worst (ps)    total (ps)  violators  time (s)")
    for mode, corner, check, worst, total, violators, seconds in table:
        say(f"flat_timing: {mode:8} {corner:6} {check:6} {worst:10.2f} {total:13.2f} {violators:10d} {seconds:9.0f}")
    levels = []
    for worst in by_level.values():
        for check, level in worst:
            if level not in levels:
                levels.append(level)
    if levels:
        say("flat_timing: worst slack by the level of the endpoint (ps)")
        say("flat_timing: mode     corner check  " + "".join(f"{level:>10}" for level in levels))
        for mode, corner, check, *_ in table:
            worst = by_level.get((mode, corner), {})
            cells = "".join(f"{worst[(check, level)]:10.2f}" if (check, level) in worst else f"{'-':>10}"
                            for level in levels)
            say(f"flat_timing: {mode:8} {corner:6} {check:6} {cells}")
    if crossing:
        say("flat_timing: worst paths across a slice boundary (slack in ps, start -> end):")
        for line in crossing:
            say(f"flat_timing:   {line}")
    with open(os.path.join(args.out, "summary.tsv"), "w") as summary:
        summary.write("mode\tcorner\tcheck\tworst_ps\ttotal_ps\tviolators\n")
        for mode, corner, check, worst, total, violators, _ in table:
            summary.write(f"{mode}\t{corner}\t{check}\t{worst:.2f}\t{total:.2f}\t{violators}\n")

    elapsed = time.time() - started
    if broken:
        for text in broken:
            say(f"flat_timing: FAIL, {text}")
        say(f"flat_timing: FAIL, could not time every mode and corner ({elapsed:.0f} s)")
        return 2
    if failing:
        say(f"flat_timing: FAIL, slack under {args.margin:.2f} ps: {', '.join(failing)} ({elapsed:.0f} s)")
        return 1
    say(f"flat_timing: pass, {len(sessions)} sessions, worst slack {min(row[3] for row in table):.2f} ps ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
