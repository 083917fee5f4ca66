#!/usr/bin/env python3
"""Write a flat supply view of the top for the flat static drop analysis.

The view holds the top's die, the placed cells and macros of the top and of each
slice (the slices' cells renamed u_sliceN/NAME and moved to the slice's place), and
the supply nets VDD and VSS with the wires of both levels. Fill and tap cells, which
draw no current, signal nets, pins, rows and tracks are left out. Slices may be placed
in orientation N or FS (flipped north to south); the slice's vias are taken as
symmetric about their origin, as the flow's are. Any other orientation is an error.

With --spread TAP.lef, each memory and regfile is drawn as its supply rails (the M4
pins of its LEF, written as wires of the nets) with small tap cells along them, so that
its current enters the grid along every rail, as a memory's array draws it, and not at
one node. The tap cell's LEF is written to TAP.lef, and OUT.def.taps lists each
macro's taps (its name and their number) for the solver, which shares the macro's power
among them equally. With --alone, the slice is written alone, with no top.

Usage: make_def.py TOP.def SLICE.def SLICE_MASTER OUT.def [LEF ...] [--spread TAP.lef]
       [--tap-pitch UM] [--alone]
The LEFs give the heights of the slice's cells, which a flipped slice needs, and the
macros' supply rails.
"""
import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)")
SKIPPED_MASTERS = ("FILLER", "TAPCELL", "DECAP")


def sections(path):
    """Yield (name, header line, body lines) for each DEF section, and the header lines first."""
    head = []
    with open(path) as f:
        name, first, body = None, None, []
        for line in f:
            word = line.split(None, 1)[0] if line.strip() else ""
            if name is None:
                if word in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS", "PINS", "BLOCKAGES",
                            "REGIONS", "GROUPS", "NONDEFAULTRULES"):
                    if head:
                        yield ("HEAD", None, head)
                        head = []
                    name, first, body = word, line, []
                else:
                    head.append(line)
            elif word == "END" and line.split()[1:2] == [name]:
                yield (name, first, body)
                name = None
            else:
                body.append(line)
    if name is not None:
        raise SystemExit(f"make_def: {path}: section {name} has no END")
    if head:
        yield ("HEAD", None, head)


def statements(body):
    """Join a section's lines into statements that end with ';'."""
    text = []
    for line in body:
        text.append(line.rstrip("\n"))
        if line.rstrip().endswith(";"):
            yield " ".join(t.strip() for t in text)
            text = []
    if text:
        raise SystemExit("make_def: a statement has no ';'")


def shift(text, dx, dy, flip_height=None):
    """Move every point by (dx, dy); with flip_height, turn y into flip_height - y first."""
    def move(m):
        x, y = m.group(1), m.group(2)
        x = x if x == "*" else str(int(x) + dx)
        if y != "*":
            y = str((flip_height - int(y) if flip_height is not None else int(y)) + dy)
        return f"( {x} {y}"
    return POINT.sub(move, text)


FLIPPED = {"N": "FS", "FS": "N", "S": "FN", "FN": "S"}
PLACE = re.compile(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")


def cell_heights(lefs):
    """Master -> height in DEF units (1000 a micron), from LEF SIZE lines."""
    heights = {}
    for lef in lefs:
        macro = None
        with open(lef) as f:
            for line in f:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif fields[:1] == ["SIZE"] and macro:
                    heights[macro] = round(float(fields[3]) * 1000)
    return heights


def place_flipped(st, dx, dy, slice_height, heights):
    """A slice component placed in a slice flipped north to south, then moved."""
    master = st.split()[2]
    m = PLACE.search(st)
    if not m:
        raise SystemExit(f"make_def: unplaced slice component: {st}")
    if master not in heights:
        raise SystemExit(f"make_def: no LEF height of {master}")
    if m.group(4) not in FLIPPED:
        raise SystemExit(f"make_def: slice component in orientation {m.group(4)}: {st}")
    x = int(m.group(2)) + dx
    y = slice_height - int(m.group(3)) - heights[master] + dy
    return f"{st[:m.start()]}+ {m.group(1)} ( {x} {y} ) {FLIPPED[m.group(4)]}{st[m.end():]}"


SPREAD_PREFIXES = ("fakeram", "fakeregfile")
TAP_MASTER = "FLAT_IR_TAP"
TAP_WIDTH = 96      # DEF units
TAP_HEIGHT = 480
TAP_VDD_Y = 384     # the VDD rail of a pair lies 0.384 um above its VSS rail


def macro_rails(lefs):
    """Master -> (width, height, {net: [(x0, y0, x1, y1), ...]}) of its M4 supply pins, in DEF units."""
    rails = {}
    for lef in lefs:
        macro, pin, layer, size = None, None, None, None
        with open(lef) as f:
            for line in f:
                fields = line.replace(";", " ").split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro, pin, size = fields[1], None, None
                elif fields[0] == "SIZE" and macro:
                    size = (round(float(fields[1]) * 1000), round(float(fields[3]) * 1000))
                elif fields[0] == "PIN" and macro:
                    pin = fields[1] if fields[1] in ("VDD", "VSS") else None
                elif fields[0] == "LAYER":
                    layer = fields[1]
                elif fields[0] == "RECT" and macro and pin and layer == "M4" \
                        and macro.startswith(SPREAD_PREFIXES):
                    box = tuple(round(float(v) * 1000) for v in fields[1:5])
                    entry = rails.setdefault(macro, [None, None, {"VDD": [], "VSS": []}])
                    entry[2][pin].append(box)
                if fields[0] == "END" and len(fields) > 1 and fields[1] == macro and macro in rails:
                    rails[macro][0], rails[macro][1] = size
    for macro, (w, h, nets) in rails.items():
        if w is None or not nets["VDD"] or not nets["VSS"]:
            raise SystemExit(f"make_def: {macro} has no size or no M4 supply rails in its LEF")
    return rails


def place_box(box, x, y, orient, w, h):
    """A master's box placed at (x, y) in an orientation, in the DEF's coordinates."""
    x0, y0, x1, y1 = box
    if orient in ("FN", "S"):
        x0, x1 = w - x1, w - x0
    if orient in ("FS", "S"):
        y0, y1 = h - y1, h - y0
    return (x + x0, y + y0, x + x1, y + y1)


def m4_via_points(via_statements, wiring):
    """{net: {y: [x, ...]}} of the vias between M4 and M5 in each net's wiring."""
    names = set()
    for st in via_statements:
        layers = set(re.findall(r"\b(M\d)\b", st))
        if {"M4", "M5"} <= layers:
            names.add(st.split()[1])
    points = {}
    for net, text in wiring.items():
        found = points.setdefault(net, {})
        for x, y, via in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
            if via in names:
                found.setdefault(int(y), []).append(int(x))
    return points


def joined(box, points):
    """Whether a via of the net lands on a rail box."""
    x0, y0, x1, y1 = box
    return any(x0 <= x <= x1 for y in range(y0, y1 + 1) for x in points.get(y, ()))


def spread_macro(inst, master, x, y, orient, rails, pitch, vias):
    """Rail wires {net: [box]} and tap components (name, x, y, orient) of one placed macro.

    A macro's rails of one net are joined inside it; here only the rails on which a via of the
    grid lands are drawn, with taps on each pair of such rails."""
    w, h, nets = rails[master]
    if orient not in ("N", "FN", "S", "FS"):
        raise SystemExit(f"make_def: macro {inst} in orientation {orient}")
    wires = {net: [place_box(b, x, y, orient, w, h) for b in boxes] for net, boxes in nets.items()}
    wires = {net: [b for b in boxes if joined(b, vias.get(net, {}))] for net, boxes in wires.items()}
    for net, boxes in wires.items():
        if not boxes:
            raise SystemExit(f"make_def: no via of {net} lands on a rail of macro {inst}")
    taps = []
    for vss in nets["VSS"]:
        vdd = (vss[0], vss[1] + TAP_VDD_Y, vss[2], vss[3] + TAP_VDD_Y)
        if vdd not in nets["VDD"]:
            continue
        if place_box(vss, x, y, orient, w, h) not in wires["VSS"] or place_box(vdd, x, y, orient, w, h) not in wires["VDD"]:
            continue
        px0, py0, px1, py1 = place_box((vss[0], vss[1], vss[2], vss[1] + TAP_HEIGHT), x, y, orient, w, h)
        count = max(1, (px1 - px0 - TAP_WIDTH) // pitch + 1)
        step = (px1 - px0 - TAP_WIDTH) / max(1, count - 1) if count > 1 else 0
        # In a flipped macro the VDD rail lies below the VSS rail, and so does the tap's
        tap_orient = "FS" if orient in ("FS", "S") else "N"
        for i in range(count):
            taps.append((f"{inst}__tap{len(taps)}", round(px0 + i * step), py0, tap_orient))
    if not taps:
        raise SystemExit(f"make_def: macro {inst} has no pair of VSS and VDD rails {TAP_VDD_Y} apart")
    return wires, taps


def tap_lef(path):
    """The tap cell: a VSS and a VDD pin on M4, one rail pair's height apart."""
    w, h = TAP_WIDTH / 1000, TAP_HEIGHT / 1000
    with open(path, "w") as f:
        f.write("# Tap cell of the flat static drop view; generated by scripts/flat_ir/make_def.py\n")
        f.write(f"VERSION 5.8 ;\nMACRO {TAP_MASTER}\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE {w:.3f} BY {h:.3f} ;\n")
        for net, use, y0 in (("VSS", "GROUND", 0), ("VDD", "POWER", TAP_VDD_Y / 1000)):
            f.write(f"  PIN {net}\n    DIRECTION INOUT ;\n    USE {use} ;\n    PORT\n      LAYER M4 ;\n"
                    f"      RECT 0.000 {y0:.3f} {w:.3f} {y0 + 0.096:.3f} ;\n    END\n  END {net}\n")
        f.write(f"END {TAP_MASTER}\nEND LIBRARY\n")


def spread_components(statements_, rails, pitch, spread, vias):
    """Components with each macro replaced by its taps when spread; and the macros' rail wires and taps."""
    kept, wires, tap_counts = [], {"VDD": [], "VSS": []}, {}
    for st in statements_:
        fields = st.split()
        master = fields[2]
        if not spread or not master.startswith(SPREAD_PREFIXES):
            kept.append(st)
            continue
        m = PLACE.search(st)
        if not m:
            raise SystemExit(f"make_def: unplaced macro: {st}")
        if master not in rails:
            raise SystemExit(f"make_def: no LEF rails of {master}")
        macro_wires, taps = spread_macro(fields[1], master, int(m.group(2)), int(m.group(3)), m.group(4),
                                         rails, pitch, vias)
        for net in wires:
            wires[net] += macro_wires[net]
        for name, x, y, orient in taps:
            kept.append(f"- {name} {TAP_MASTER} + PLACED ( {x} {y} ) {orient} ;")
        tap_counts[fields[1].replace("\\", "")] = len(taps)
    return kept, wires, tap_counts


def rail_wiring(boxes):
    """Rail boxes as M4 wires along their long side."""
    out = []
    for x0, y0, x1, y1 in boxes:
        if x1 - x0 >= y1 - y0:
            width, yc = y1 - y0, (y0 + y1) // 2
            out.append(f"M4 {width} + SHAPE STRIPE ( {x0 + width // 2} {yc} ) ( {x1 - width // 2} {yc} )")
        else:
            width, xc = x1 - x0, (x0 + x1) // 2
            out.append(f"M4 {width} + SHAPE STRIPE ( {xc} {y0 + width // 2} ) ( {xc} {y1 - width // 2} )")
    return out


def lines(wiring):
    """One wire or via a line, as the DEF was written."""
    return wiring.replace(" NEW ", "\n      NEW ")


def main():
    p = argparse.ArgumentParser(description="Flat supply view for the static drop analysis")
    p.add_argument("top_def")
    p.add_argument("slice_def")
    p.add_argument("slice_master")
    p.add_argument("out")
    p.add_argument("lefs", nargs="*")
    p.add_argument("--spread", metavar="TAP.lef", help="draw macros as rails and taps; write the tap's LEF here")
    p.add_argument("--tap-pitch", type=float, default=1.35, help="um between taps along a rail")
    p.add_argument("--alone", action="store_true", help="write the slice alone, with no top")
    args = p.parse_args()
    top_def, slice_def, slice_master, out = args.top_def, args.slice_def, args.slice_master, args.out
    heights = cell_heights(args.lefs)
    spread = args.spread is not None
    rails = macro_rails(args.lefs) if spread else {}
    pitch = round(args.tap_pitch * 1000)
    if spread:
        tap_lef(args.spread)
        heights[TAP_MASTER] = TAP_HEIGHT

    top = {}
    if not args.alone:
        for name, first, body in sections(top_def):
            if name == "HEAD":
                top.setdefault("HEAD", body)
            else:
                top[name] = body
        for need in ("HEAD", "VIAS", "COMPONENTS", "SPECIALNETS"):
            if need not in top:
                raise SystemExit(f"make_def: {top_def} has no {need}")

    # Slices and the top's own cells
    slices = []
    top_cells = []
    for st in statements(top.get("COMPONENTS", [])):
        fields = st.split()
        if fields[0] != "-":
            raise SystemExit(f"make_def: unparsed component: {st}")
        inst, master = fields[1], fields[2]
        if master == slice_master:
            m = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", st)
            if not m:
                raise SystemExit(f"make_def: unplaced slice: {st}")
            if m.group(3) not in ("N", "FS"):
                raise SystemExit(f"make_def: slice {inst} in orientation {m.group(3)}, only N and FS are handled")
            slices.append((inst, int(m.group(1)), int(m.group(2)), m.group(3) == "FS"))
        elif not master.startswith(SKIPPED_MASTERS):
            top_cells.append(st)
    if args.alone:
        slices = [("", 0, 0, False)]
    elif not slices:
        raise SystemExit(f"make_def: no instance of {slice_master} in {top_def}")

    sl = {}
    slice_head = []
    slice_height = None
    for name, first, body in sections(slice_def):
        if name != "HEAD":
            sl[name] = body
        else:
            slice_head = slice_head or body
            for line in body:
                m = re.match(r"DIEAREA \( 0 0 \) \( \d+ (\d+) \)", line)
                if m:
                    slice_height = int(m.group(1))
    if slice_height is None:
        raise SystemExit(f"make_def: {slice_def} has no die from (0, 0)")
    for need in ("VIAS", "COMPONENTS", "SPECIALNETS"):
        if need not in sl:
            raise SystemExit(f"make_def: {slice_def} has no {need}")
    if args.alone:
        top = {"HEAD": slice_head, "VIAS": [], "SPECIALNETS": []}

    # The slice's generated vias, renamed so that they can't clash with the top's
    slice_vias = list(statements(sl["VIAS"]))
    renamed = {}
    for st in slice_vias:
        renamed[st.split()[1]] = "slice_" + st.split()[1]

    def rename_vias(text):
        return " ".join(renamed.get(tok, tok) for tok in text.split())

    slice_cells = []
    for st in statements(sl["COMPONENTS"]):
        fields = st.split()
        if fields[0] != "-":
            raise SystemExit(f"make_def: unparsed slice component: {st}")
        if not fields[2].startswith(SKIPPED_MASTERS):
            slice_cells.append(st)

    def nets(body, path):
        found = {}
        for st in statements(body):
            m = re.match(r"- (\S+) (.*?)(\+ ROUTED .*)?;$", st)
            if not m or not m.group(3):
                raise SystemExit(f"make_def: {path}: unparsed special net: {st[:120]}")
            found[m.group(1)] = m.group(3)[len("+ ROUTED "):].strip()
        return found

    slice_nets = nets(sl["SPECIALNETS"], slice_def)
    top_nets = slice_nets if args.alone else nets(top["SPECIALNETS"], top_def)
    for net in ("VDD", "VSS"):
        if net not in top_nets or net not in slice_nets:
            raise SystemExit(f"make_def: {net} is missing from a special net section")
    slice_cells, slice_rails, slice_taps = spread_components(
        slice_cells, rails, pitch, spread, m4_via_points(slice_vias, slice_nets) if spread else {})
    top_cells, top_rails, top_taps = spread_components(
        top_cells, rails, pitch, spread,
        m4_via_points(list(statements(top["VIAS"])), top_nets) if spread and not args.alone else {})
    if args.alone:
        slice_vias, renamed = [], {}
    slice_wiring = {net: slice_nets[net] + "".join(f" NEW {w}" for w in rail_wiring(slice_rails[net]))
                    if spread else slice_nets[net] for net in ("VDD", "VSS")}

    with open(out, "w") as f:
        f.write("# Flat supply view for the static drop analysis; generated by scripts/flat_ir/make_def.py, not a layout\n")
        for line in top["HEAD"]:
            if line.split()[:1] in (["ROW"], ["TRACKS"], ["GCELLGRID"]):
                continue
            f.write(line)
        vias = list(statements(top["VIAS"] if not args.alone else sl["VIAS"]))
        f.write(f"VIAS {len(vias) + len(slice_vias)} ;\n")
        for st in vias:
            f.write(f"    {st}\n")
        for st in slice_vias:
            f.write(f"    {rename_vias(st)}\n")
        f.write("END VIAS\n")
        placed = [] if args.alone else top_cells
        f.write(f"COMPONENTS {len(placed) + len(slices) * len(slice_cells)} ;\n")
        for st in placed:
            f.write(f"    {st}\n")
        for inst, dx, dy, flipped in slices:
            prefix = f"{inst}/" if inst else ""
            for st in slice_cells:
                if flipped:
                    st = place_flipped(st, dx, dy, slice_height, heights)
                    fields = st.split(None, 2)
                    f.write(f"    - {prefix}{fields[1]} {fields[2]}\n")
                else:
                    fields = st.split(None, 2)
                    f.write(f"    - {prefix}{fields[1]} {shift(fields[2], dx, dy)}\n")
        f.write("END COMPONENTS\n")
        f.write("SPECIALNETS 2 ;\n")
        for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            if args.alone:
                f.write(f"    - {net} ( * {net} ) + USE {use}\n      + ROUTED {lines(slice_wiring[net])}\n")
            else:
                own = top_nets[net] + ("".join(f" NEW {w}" for w in rail_wiring(top_rails[net])) if spread else "")
                f.write(f"    - {net} ( * {net} ) + USE {use}\n      + ROUTED {lines(own)}\n")
                for inst, dx, dy, flipped in slices:
                    wiring = shift(slice_wiring[net], dx, dy, slice_height if flipped else None)
                    f.write(f"      NEW {lines(rename_vias(wiring))}\n")
            f.write("      ;\n")
        f.write("END SPECIALNETS\nEND DESIGN\n")

    # The taps of each macro, for the solver: the macro's name as its power list gives it, and their number
    taps = {} if args.alone else dict(top_taps)
    for inst, dx, dy, flipped in slices:
        for name, count in slice_taps.items():
            taps[f"{inst}/{name}" if inst else name] = count
    if spread:
        with open(out + ".taps", "w") as f:
            f.write("# Taps of each macro in the flat supply view; generated by scripts/flat_ir/make_def.py\n")
            for name, count in taps.items():
                f.write(f"{name} {count}\n")
    where = "the slice alone" if args.alone else f"{len(top_cells)} top cells, {len(slices)} slices"
    print(f"make_def: {where} of {len(slice_cells)} cells, {len(renamed)} slice vias, "
          f"{sum(taps.values())} taps of {len(taps)} macros; written {out}")

if __name__ == "__main__":
    main()
