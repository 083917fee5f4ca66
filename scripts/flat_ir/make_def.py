#!/usr/bin/env python3
"""Write a flat supply view of the top for the flat static drop analysis.

The view holds the top's die, the placed cells and macros of the top and of each
slice (the slices' cells renamed u_sliceN/NAME and moved to the slice's place), and
the supply nets VDD and VSS with the wires of both levels. Fill and tap cells, which
draw no current, signal nets, pins, rows and tracks are left out. Slices may be placed
in orientation N or FS (flipped north to south); the slice's vias are taken as
symmetric about their origin, as the flow's are. Any other orientation is an error.

Usage: make_def.py TOP.def SLICE.def SLICE_MASTER OUT.def [LEF ...]
The LEFs give the heights of the slice's cells, which a flipped slice needs.
"""
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)")
SKIPPED_MASTERS = ("FILLER", "TAPCELL")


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


def lines(wiring):
    """One wire or via a line, as the DEF was written."""
    return wiring.replace(" NEW ", "\n      NEW ")


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    top_def, slice_def, slice_master, out = sys.argv[1:5]
    heights = cell_heights(sys.argv[5:])

    top = {}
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
    for st in statements(top["COMPONENTS"]):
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
    if not slices:
        raise SystemExit(f"make_def: no instance of {slice_master} in {top_def}")

    sl = {}
    slice_height = None
    for name, first, body in sections(slice_def):
        if name != "HEAD":
            sl[name] = body
        else:
            for line in body:
                m = re.match(r"DIEAREA \( 0 0 \) \( \d+ (\d+) \)", line)
                if m:
                    slice_height = int(m.group(1))
    if slice_height is None:
        raise SystemExit(f"make_def: {slice_def} has no die from (0, 0)")
    for need in ("VIAS", "COMPONENTS", "SPECIALNETS"):
        if need not in sl:
            raise SystemExit(f"make_def: {slice_def} has no {need}")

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

    top_nets = nets(top["SPECIALNETS"], top_def)
    slice_nets = nets(sl["SPECIALNETS"], slice_def)
    for net in ("VDD", "VSS"):
        if net not in top_nets or net not in slice_nets:
            raise SystemExit(f"make_def: {net} is missing from a special net section")

    with open(out, "w") as f:
        f.write("# Flat supply view for the static drop analysis; generated by scripts/flat_ir/make_def.py, not a layout\n")
        for line in top["HEAD"]:
            if line.split()[:1] in (["ROW"], ["TRACKS"], ["GCELLGRID"]):
                continue
            f.write(line)
        f.write(f"VIAS {len(list(statements(top['VIAS']))) + len(slice_vias)} ;\n")
        for st in statements(top["VIAS"]):
            f.write(f"    {st}\n")
        for st in slice_vias:
            f.write(f"    {rename_vias(st)}\n")
        f.write("END VIAS\n")
        f.write(f"COMPONENTS {len(top_cells) + len(slices) * len(slice_cells)} ;\n")
        for st in top_cells:
            f.write(f"    {st}\n")
        for inst, dx, dy, flipped in slices:
            for st in slice_cells:
                if flipped:
                    st = place_flipped(st, dx, dy, slice_height, heights)
                    fields = st.split(None, 2)
                    f.write(f"    - {inst}/{fields[1]} {fields[2]}\n")
                else:
                    fields = st.split(None, 2)
                    f.write(f"    - {inst}/{fields[1]} {shift(fields[2], dx, dy)}\n")
        f.write("END COMPONENTS\n")
        f.write("SPECIALNETS 2 ;\n")
        for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            f.write(f"    - {net} ( * {net} ) + USE {use}\n      + ROUTED {lines(top_nets[net])}\n")
            for inst, dx, dy, flipped in slices:
                wiring = shift(slice_nets[net], dx, dy, slice_height if flipped else None)
                f.write(f"      NEW {lines(rename_vias(wiring))}\n")
            f.write("      ;\n")
        f.write("END SPECIALNETS\nEND DESIGN\n")
    print(f"make_def: {len(top_cells)} top cells, {len(slices)} slices of {len(slice_cells)} cells, "
          f"{len(renamed)} slice vias; written {out}")


if __name__ == "__main__":
    main()
