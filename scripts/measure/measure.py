# Clock, threshold, utilization and channel measurements of both levels

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "flat_timing"))
from run import fingerprints, kit_libraries, repeat_failures, say, stale_stamps  # noqa: E402


class Failure(Exception):
    pass


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"missing LEF {path}")
        name = None
        kind = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if line.startswith(("MACRO ", "SITE ")) and len(words) > 1:
                    kind, name = words[0], words[1]
                    if kind == "MACRO":
                        masters[name] = {"class": "", "width": None, "height": None}
                elif name and words[0] == "CLASS" and kind == "MACRO":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if kind == "MACRO":
                        masters[name]["width"], masters[name]["height"] = size
                    else:
                        sites[name] = size
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters, sites


def read_def(path):
    if not os.path.isfile(path):
        raise Failure(f"missing DEF {path}")
    units = None
    rows = []
    components = []
    with open(path) as layout:
        in_components = False
        pending = ""
        for line in layout:
            if in_components:
                if line.startswith("END COMPONENTS"):
                    in_components = False
                    continue
                pending += line
                if ";" not in line:
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*?);", pending, re.S)
                pending = ""
                if not match:
                    raise Failure(f"unparsed component in {path}: {line.strip()}")
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
                components.append((match.group(1), match.group(2),
                                   (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None))
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9])))
            elif line.startswith("COMPONENTS "):
                in_components = True
    if units is None or not rows or not components:
        raise Failure(f"{path} lacks its units, rows or components")
    return units, rows, components


def level_figures(name, path, masters, sites):
    units, rows, components = read_def(path)
    flavours = {"R": 0, "L": 0, "SL": 0}
    cell_area = 0.0
    macro_area = 0.0
    blocks = []
    for instance, master, place in components:
        if master not in masters or masters[master]["width"] is None:
            raise Failure(f"{name}: no LEF size for {master} ({instance})")
        view = masters[master]
        area = view["width"] * view["height"]
        if view["class"].startswith("BLOCK"):
            macro_area += area
            blocks.append((instance, master, place))
            continue
        if view["class"] == "CORE SPACER":
            continue
        cell_area += area
        if view["class"] == "CORE WELLTAP":
            continue
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        if not match or match.group(1) not in flavours:
            raise Failure(f"{name}: no threshold flavour in cell {master} ({instance})")
        flavours[match.group(1)] += 1

    # Take the core from the rows
    if rows[0][0] not in sites:
        raise Failure(f"{name}: no LEF size for site {rows[0][0]}")
    site_width, site_height = sites[rows[0][0]]
    x0 = min(row[1] for row in rows) / units
    y0 = min(row[2] for row in rows) / units
    x1 = max(row[1] / units + row[3] * site_width for row in rows)
    y1 = max(row[2] / units + row[4] * site_height for row in rows)
    core = (x0, y0, x1, y1)
    core_area = (x1 - x0) * (y1 - y0)
    return {"units": units, "flavours": flavours, "cell_area": cell_area, "macro_area": macro_area,
            "core": core, "core_area": core_area, "blocks": blocks}


def channels(top, masters, block_master):
    units = top["units"]
    slices = []
    for instance, master, place in top["blocks"]:
        if master != block_master:
            continue
        if place is None:
            raise Failure(f"{instance} is not placed")
        width, height = masters[master]["width"], masters[master]["height"]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        slices.append((place[1] / units, place[1] / units + height, instance))
    if not slices:
        raise Failure(f"no instance of {block_master} in the top")
    slices.sort()
    x0, y0, x1, y1 = top["core"]
    gaps = [("south end", slices[0][2], slices[0][0] - y0)]
    for below, above in zip(slices, slices[1:]):
        gaps.append(("between", f"{below[2]} and {above[2]}", above[0] - below[1]))
    gaps.append(("north end", slices[-1][2], y1 - slices[-1][1]))
    return len(slices), gaps


def clock_session(args, corner):
    work = os.path.join(args.out, f"clock_{corner}")
    os.makedirs(work, exist_ok=True)
    table = os.path.join(work, "latency.tsv")
    if os.path.exists(table):
        os.remove(table)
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
        "FLAT_SDC": os.path.abspath(args.sdc),
        "FLAT_OUT": work,
        "MEASURE_CLOCK": args.clock,
    })
    say(f"measure: clock latency at {corner} started")
    started = time.time()
    with open(os.path.join(work, "clock.log"), "w") as log:
        try:
            status = subprocess.run(shlex.split(args.timer) + [os.path.join(HERE, "clock.tcl")], env=environment,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        except OSError as error:
            status = f"not started ({error})"
    say(f"measure: clock latency at {corner} ended with status {status} after {time.time() - started:.0f} s")
    repeat_failures(os.path.join(work, "clock.log"), f"measure: {corner}:")
    if status != 0 or not os.path.isfile(table):
        raise Failure(f"no clock latencies at {corner} (status {status}, see {work}/clock.log)")
    latencies = {}
    with open(table) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise Failure(f"unparsed line in {table}: {line!r}")
            latencies[fields[0]] = float(fields[3])
    if not latencies:
        raise Failure(f"no flop on {args.clock} at {corner}")
    block_pins = []
    with open(os.path.join(work, "clock.log"), errors="replace") as log:
        for line in log:
            match = re.match(r"measure: \S+: (\S+) at (-?[\d.]+) ps", line)
            if match:
                block_pins.append((match.group(1), float(match.group(2))))
    if len(block_pins) != len(args.spef):
        raise Failure(f"found {len(block_pins)} block clock pins at {corner}, not {len(args.spef)}")
    return corner, latencies, block_pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timer", required=True, help="command that runs a timing Tcl script")
    parser.add_argument("--kit", required=True)
    parser.add_argument("--top", default="arborg_top")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--block-netlist", action="append", default=[])
    parser.add_argument("--spef", action="append", default=[], help="INSTANCE=SPEF of a block instance")
    parser.add_argument("--sdc", required=True, help="functional constraints of the top")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--block-master", default="arborg_slice")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--max-insertion", type=float, default=650.0, help="ps, at SS")
    parser.add_argument("--max-skew", type=float, default=120.0, help="ps, at SS")
    parser.add_argument("--max-slvt", type=float, default=28.0, help="percent of cells")
    parser.add_argument("--max-channel", type=float, default=12.0, help="um")
    parser.add_argument("--stamp", action="append", default=[], help="stage stamp of the flow that must still hold")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    started = time.time()
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    say(f"measure: {args.top} from {args.top_def} and {args.block_def}")
    broken = []
    missed = []

    # Refuse to start on a missing input or a stale layout
    missing = [path for path in [args.top_netlist, args.top_spef, args.sdc, args.top_def, args.block_def] + args.block_netlist
               + [pair.split("=", 1)[1] for pair in args.spef] if not os.path.isfile(path)]
    for corner in args.corners:
        missing += [path for path in kit_libraries(args.kit, corner) if not os.path.isfile(path)]
    if missing:
        for path in missing:
            say(f"measure: FAIL, missing {path}")
        return 2
    stale = stale_stamps(args.stamp)
    if stale:
        for text in stale:
            say(f"measure: FAIL, {text}")
        return 2
    inputs = sorted(set([args.top_netlist, args.top_spef, args.top_def, args.block_def] + args.block_netlist
                        + [pair.split("=", 1)[1] for pair in args.spef]))
    before = fingerprints(inputs)
    for path in inputs:
        say(f"measure: input {before[path][:12]} {path}")

    # Start the clock sessions while the layouts are read
    pool = ThreadPoolExecutor(max_workers=len(args.corners))
    clock_runs = [pool.submit(clock_session, args, corner) for corner in args.corners]

    # Read both layouts
    layout = {}
    try:
        masters, sites = read_lefs(args.lef)
        for name, path in (("slice", args.block_def), ("top", args.top_def)):
            say(f"measure: reading {path}")
            layout[name] = level_figures(name, path, masters, sites)
            say(f"measure: {name}: {sum(layout[name]['flavours'].values())} cells")
    except Failure as error:
        broken.append(str(error))

    # Threshold flavours, with the slice counted once for each of its instances
    if len(layout) == 2:
        try:
            count, gaps = channels(layout["top"], masters, args.block_master)
        except Failure as error:
            broken.append(str(error))
            count, gaps = 0, []
        total = {flavour: layout["top"]["flavours"][flavour] + count * layout["slice"]["flavours"][flavour]
                 for flavour in ("R", "L", "SL")}
        say(f"measure: {'level':16} {'cells':>9} {'RVT':>9} {'LVT':>9} {'SLVT':>9} {'SLVT %':>7}  limit {args.max_slvt:.1f}%")
        for name, flavours in (("slice", layout["slice"]["flavours"]), ("top", layout["top"]["flavours"]),
                               (f"all ({count} slices)", total)):
            cells = sum(flavours.values())
            share = 100.0 * flavours["SL"] / cells if cells else float("nan")
            say(f"measure: {name:16} {cells:9d} {flavours['R']:9d} {flavours['L']:9d} {flavours['SL']:9d} {share:7.2f}")
            if not cells:
                broken.append(f"no cells counted in {name}")
            elif share > args.max_slvt:
                missed.append(f"SLVT share of {name} {share:.2f}% over {args.max_slvt:.1f}%")

        # Utilization of each level
        for name in ("slice", "top"):
            figures = layout[name]
            used = figures["cell_area"] + figures["macro_area"]
            x0, y0, x1, y1 = figures["core"]
            say(f"measure: {name} utilization {100.0 * used / figures['core_area']:.2f}%: cells {figures['cell_area']:.1f} um2 "
                  f"and macros {figures['macro_area']:.1f} um2 in a core of {x1 - x0:.2f} by {y1 - y0:.2f} um, "
                  "fill and decap left out")

        # Channels of the slice column
        for kind, where, width in gaps:
            say(f"measure: channel {kind:9} {where:22} {width:7.3f} um")
            if width > args.max_channel:
                missed.append(f"channel {where} {width:.3f} um over {args.max_channel:.1f} um")
            if width < 0:
                missed.append(f"{where} overlap by {-width:.3f} um")

    # Clock insertion and skew, with the limits at SS
    pool.shutdown(wait=True)
    say(f"measure: {'corner':6} {'flops':>7} {'insertion min (ps)':>19} {'max (ps)':>9} {'skew (ps)':>10}  latest flop")
    for run in clock_runs:
        try:
            corner, latencies, block_pins = run.result()
        except Failure as error:
            broken.append(str(error))
            continue
        latest = max(latencies, key=latencies.get)
        earliest = min(latencies.values())
        insertion = latencies[latest]
        skew = insertion - earliest
        say(f"measure: {corner:6} {len(latencies):7d} {earliest:19.2f} {insertion:9.2f} {skew:10.2f}  {latest}")
        instances = tuple(pair.split("=", 1)[0] + "/" for pair in args.spef)
        inside = [value for pin, value in latencies.items() if pin.startswith(instances)]
        outside = [value for pin, value in latencies.items() if not pin.startswith(instances)]
        for name, values in (("in the slices", inside), ("in the top", outside)):
            if values:
                say(f"measure: {corner:6} {len(values):7d} flops {name}, from {min(values):.2f} to {max(values):.2f} ps")
        pins = ", ".join(f"{value:.2f}" for _, value in block_pins)
        if block_pins:
            say(f"measure: {corner:6} block clock pins {' '.join(pin for pin, _ in block_pins)} at {pins} ps")
        if corner == "SS":
            if insertion > args.max_insertion:
                missed.append(f"insertion {insertion:.2f} ps at SS over {args.max_insertion:.1f} ps")
            if skew > args.max_skew:
                missed.append(f"skew {skew:.2f} ps at SS over {args.max_skew:.1f} ps")
    if fingerprints(inputs) != before:
        broken.append("the layouts, netlists or parasitics changed during the run")
    if "SS" not in args.corners:
        broken.append("the clock limits hold at SS, which was not measured")

    elapsed = time.time() - started
    if broken:
        for text in broken:
            say(f"measure: FAIL, {text}")
        say(f"measure: FAIL, could not measure everything ({elapsed:.0f} s)")
        return 2
    if missed:
        for text in missed:
            say(f"measure: FAIL, {text}")
        say(f"measure: FAIL, {len(missed)} limits missed ({elapsed:.0f} s)")
        return 1
    say(f"measure: pass ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
