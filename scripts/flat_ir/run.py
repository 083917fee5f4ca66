#!/usr/bin/env python3
"""Flat static drop of the top with the slices' own cells and grids.

The sign-off command judges each level's drop alone: a slice fed over its M6 supply
pins, and the top with each slice as one block instance that draws the slice's whole
power. This check solves the two levels as one network, with every cell of the top and
of each slice drawing its own power (the instance powers of each level's own sign-off
run, whose report must list the layout given here), fed at the top's feed points. It
then judges, for each supply net:

- the whole drop at every instance pin, against the requirements' limit for a rail
  (--total-pct, 3%);
- the top's share: at the top's own instances their whole drop, and at each slice
  instance its flat drop less its drop in the slice alone, fed over its supply pins by
  the same solver; against the top's part of the drop (--top-pct, 1.5%).

Memories and regfiles draw their power along their M4 supply rails: each is drawn as its
rails, where a via of the grid lands on them, with a small tap every --tap-pitch um
along each pair of rails, and its power is shared equally among its taps. With
--lumped-macros each draws it as one instance instead, at one node, as the sign-off
command solves them. Their figures are given apart from the standard cells'.

Exit status: 0 when every figure is within its limit, 1 when one is not, 2 when an
input is missing, a solve fails or a line can't be read, and 2 for a diagnosis with
--scale, which gives figures but no verdict.
"""
import argparse
import csv
import hashlib
import json
import os
import subprocess
import sys
import tomllib
from pathlib import Path

HERE = Path(__file__).resolve().parent
MACRO_PREFIXES = ("fakeram", "fakeregfile", "FLAT_IR_TAP")


def fail(msg):
    print(f"flat_ir: ERROR, {msg}")
    sys.exit(2)


def masters_of(def_path):
    """Instance name -> master, from a DEF's COMPONENTS, with DEF escapes taken off."""
    masters = {}
    inside = False
    with open(def_path) as f:
        for line in f:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                fields = line.split()
                if fields and fields[0] == "-":
                    masters[fields[1].replace("\\", "")] = fields[2]
    if not masters:
        fail(f"no components in {def_path}")
    return masters


def check_run(run, layout):
    """The sign-off run in the folder run must have read this layout: its report lists each input's hash."""
    report = Path(run) / "report.json"
    if not report.is_file():
        fail(f"no sign-off report {report}")
    try:
        inputs = json.loads(report.read_text())["inputs"]
    except (ValueError, KeyError):
        fail(f"unparsed sign-off report {report}")
    digest = hashlib.sha256(Path(layout).read_bytes()).hexdigest()
    if digest not in inputs.values():
        fail(f"the sign-off run in {run} did not read {layout}")


def read_voltages(path):
    """Instance -> voltage of its supply pin, from the solver's voltage file."""
    if not path.exists():
        fail(f"the solver wrote no {path}")
    volts = {}
    with open(path) as f:
        reader = csv.reader(f)
        head = next(reader, None)
        if head != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"unexpected header in {path}: {head}")
        for row in reader:
            if len(row) != 6:
                fail(f"unparsed line in {path}: {row}")
            try:
                volts[row[0].replace("\\", "")] = (float(row[5]), float(row[3]), float(row[4]))
            except ValueError:
                fail(f"unparsed line in {path}: {row}")
    if not volts:
        fail(f"no instance in {path}")
    return volts


def solve(args, mode, net, layout, powers, out_stem, env_base, taps=None):
    env = dict(env_base)
    env.update({
        "FLAT_IR_TAPS": str(taps) if taps else "",
        "FLAT_IR_SCALE": " ".join(args.scale),
        "FLAT_IR_MODE": mode, "FLAT_IR_DEF": str(layout), "FLAT_IR_NET": net,
        "FLAT_IR_VOLTS": str(args.volts), "FLAT_IR_POWER": " ".join(powers),
        "FLAT_IR_SLICES": " ".join(args.instances), "FLAT_IR_OUT": str(out_stem),
        "FLAT_IR_SOURCES": str(out_stem.parent / f"sources.{net}.txt"),
    })
    log = out_stem.parent / f"{out_stem.name}.{net}.log"
    with open(log, "w") as f:
        status = subprocess.run([args.solver, str(HERE / "solve.tcl")], env=env, stdout=f,
                                stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    if status != 0 or "flat_ir: done" not in text:
        fail(f"the {mode} solve of {net} failed (status {status}); see {log}")
    return read_voltages(Path(f"{out_stem}.{net}.voltage.csv"))


def main():
    p = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    p.add_argument("--solver", required=True, help="command that runs one solver script")
    p.add_argument("--kit", required=True, help="the kit's platform folder")
    p.add_argument("--top-def", required=True)
    p.add_argument("--block-def", required=True)
    p.add_argument("--block-master", default="arborg_slice")
    p.add_argument("--instances", nargs="+", required=True)
    p.add_argument("--sources", required=True, help="TOML with [power] sources.NET")
    p.add_argument("--top-power", required=True, help="folder of the top's sign-off run")
    p.add_argument("--block-power", required=True, help="folder of the slice's sign-off run")
    p.add_argument("--volts", type=float, default=0.7)
    p.add_argument("--total-pct", type=float, default=3.0)
    p.add_argument("--top-pct", type=float, default=1.5)
    p.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    p.add_argument("--threads", default="4")
    p.add_argument("--scale", nargs=2, action="extend", default=[], metavar=("LAYER", "FACTOR"),
                   help="for diagnosis only: scale a layer's resistance (the verdict is then not the design's)")
    p.add_argument("--lumped-macros", action="store_true", help="each macro draws its power at one node")
    p.add_argument("--tap-pitch", type=float, default=1.35, help="um between a macro's taps along a rail")
    p.add_argument("--out", required=True)
    args = p.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in (args.top_def, args.block_def, args.sources):
        if not Path(path).is_file():
            fail(f"missing {path}")

    check_run(args.top_power, args.top_def)
    check_run(args.block_power, args.block_def)

    kit = Path(args.kit)
    env = dict(os.environ)
    env.update({
        "PLATFORM": str(kit), "TECH_LEF": str(kit / "lef/asap7_tech_1x_201209.lef"),
        "CELL_LEFS": " ".join(str(kit / f"lef/asap7sc7p5t_28_{v}_1x_220121a.lef") for v in ("R", "L", "SL")),
        "MACRO_LEFS": " ".join(str(kit / f"lef/{m}.lef") for m in ("fakeram7_64x256", "fakeram7_64x28", "fakeregfile_128x64")),
        "THREADS": args.threads,
    })

    # Flat view, the slice alone, and the feed points as lines
    flat_def = out / "flat.def"
    block_def = Path(args.block_def)
    flat_taps = block_taps = None
    lefs = env["CELL_LEFS"].split() + env["MACRO_LEFS"].split()
    view = [sys.executable, str(HERE / "make_def.py"), args.top_def, args.block_def, args.block_master]
    if args.lumped_macros:
        status = subprocess.run(view + [str(flat_def)] + lefs).returncode
    else:
        tap_lef = out / "tap.lef"
        spread = ["--spread", str(tap_lef), "--tap-pitch", str(args.tap_pitch)]
        block_def = out / "alone.def"
        status = subprocess.run(view + [str(flat_def)] + lefs + spread).returncode
        if status == 0:
            status = subprocess.run(view + [str(block_def)] + lefs + spread + ["--alone"]).returncode
        env["MACRO_LEFS"] += f" {tap_lef}"
        flat_taps, block_taps = Path(f"{flat_def}.taps"), Path(f"{block_def}.taps")
    if status != 0:
        fail("the flat view could not be written")
    with open(args.sources, "rb") as f:
        sources = tomllib.load(f).get("power", {}).get("sources", {})
    masters = masters_of(flat_def)

    rows = []
    over = []
    for net in args.nets:
        points = sources.get(net)
        if not points:
            fail(f"no feed points of {net} in {args.sources}")
        (out / f"sources.{net}.txt").write_text("".join(f"{l} {x} {y}\n" for l, x, y in points))
        top_power = Path(args.top_power) / "ir" / f"{net}.tcl"
        block_power = Path(args.block_power) / "ir" / f"{net}.tcl"
        for path in (top_power, block_power):
            if not path.is_file():
                fail(f"missing the instance powers {path}")

        flat = solve(args, "flat", net, flat_def, ["top", str(top_power), "slice", str(block_power)],
                     out / "flat", env, flat_taps)
        block = solve(args, "block", net, block_def, ["top", str(block_power)], out / "block", env, block_taps)

        ground = net in ("VSS", "GND")
        def drop(v):
            return (v if ground else args.volts - v) * 1000.0

        # Worst figures by kind: (mV, instance, x, y)
        worst = {}
        def keep(key, mv, name, x, y):
            if key not in worst or mv > worst[key][0]:
                worst[key] = (mv, name, x, y)

        for name, (v, x, y) in flat.items():
            master = masters.get(name)
            if master is None:
                fail(f"{name} of the voltage file is not in the flat view")
            kind = "macros" if master.startswith(MACRO_PREFIXES) else "cells"
            mv = drop(v)
            keep(f"total {kind}", mv, name, x, y)
            level, _, inner = name.partition("/")
            if inner and level in args.instances:
                if inner not in block:
                    fail(f"{inner} has no voltage in the slice alone")
                keep(f"top share at slice {kind}", mv - drop(block[inner][0]), name, x, y)
                keep(f"slice alone {kind}", drop(block[inner][0]), inner, x, y)
            else:
                keep(f"top share at top {kind}", mv, name, x, y)

        for key in sorted(worst):
            mv, name, x, y = worst[key]
            pct = mv / (args.volts * 1000.0) * 100.0
            limit = args.total_pct if key.startswith("total") else args.top_pct if key.startswith("top share") else None
            verdict = "" if limit is None else ("pass" if pct <= limit else "FAIL")
            if verdict == "FAIL":
                over.append(f"{net} {key}")
            rows.append((net, key, mv, pct, limit, verdict, name, x, y))

    model = "each at one node" if args.lumped_macros else f"along their rails, a tap every {args.tap_pitch} um"
    if args.scale:
        model += "; DIAGNOSIS ONLY, resistances scaled: " + " ".join(args.scale)
    lines = ["Flat static drop: worst figure of each kind, in mV and % of the supply",
             f"Memories and regfiles draw their power {model}",
             f"{'net':4} {'figure':30} {'mV':>7} {'%':>6} {'limit':>6}  verdict  instance (x, y um)"]
    for net, key, mv, pct, limit, verdict, name, x, y in rows:
        lim = f"{limit:.1f}" if limit is not None else "-"
        lines.append(f"{net:4} {key:30} {mv:7.2f} {pct:6.2f} {lim:>6}  {verdict or 'shown':7}  {name} ({x:.2f}, {y:.2f})")
    if args.scale:
        lines.append("flat_ir: DIAGNOSIS with scaled resistances, no verdict on the design")
    else:
        lines.append("flat_ir: " + ("FAIL, " + ", ".join(over) if over else "PASS"))
    report = "\n".join(lines) + "\n"
    (out / "flat_ir.rpt").write_text(report)
    print(report, end="")
    sys.exit(2 if args.scale else 1 if over else 0)


if __name__ == "__main__":
    main()
