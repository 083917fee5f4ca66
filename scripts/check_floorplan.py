# Floorplan and scan targets of a placed level
#
# Run in OpenROAD's Python: openroad -python -exit scripts/check_floorplan.py LEVEL DEF [FLOORPLAN_DEF]

import os
import re
import sys

import odb

LEVEL = sys.argv[1]
PLACED = sys.argv[2]
FLOORPLAN = sys.argv[3] if len(sys.argv) > 3 else None
PLATFORM = os.path.expandvars("$FLOW_HOME/platforms/asap7")

failures = []
passes = 0


def check(condition, text):
    global passes
    if condition:
        passes += 1
        print(f"  pass: {text}")
    else:
        failures.append(text)
        print(f"  FAIL: {text}")


def settings(path):
    found = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if match:
            found[match.group(1)] = match.group(2).strip("{}")
    return found


def load(def_path, block_lefs):
    db = odb.dbDatabase.create()
    odb.read_lef(db, f"{PLATFORM}/lef/asap7_tech_1x_201209.lef")
    for flavour in ("R", "L", "SL"):
        odb.read_lef(db, f"{PLATFORM}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef")
    for memory in ("fakeram7_64x256", "fakeram7_64x28", "fakeregfile_128x64"):
        odb.read_lef(db, f"{PLATFORM}/lef/{memory}.lef")
    for lef in block_lefs:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), def_path)
    return db.getChip().getBlock()


def um(value):
    return value / 1000.0


def edge_of(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    gaps = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(gaps, key=gaps.get)


def is_macro(inst):
    return inst.getMaster().isBlock()


def std_cells(block):
    return [inst for inst in block.getInsts() if not is_macro(inst)]


def area_um2(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / 1e6


# Settings and outline
print(f"check_floorplan: {LEVEL} from {PLACED}")
flow = settings(f"flow/{LEVEL}.tcl")
block_lefs = [f"build/flow/slice/arborg_slice.lef"] if LEVEL == "top" else []
block = load(PLACED, block_lefs)
core = block.getCoreArea()
core_width = um(core.dx())
core_height = um(core.dy())
print(f"  core {core_width:.2f} x {core_height:.2f} um")

top_layer = {"slice": "M6", "top": "M7"}[LEVEL]
check(flow.get("routing_layers", "").endswith(top_layer), f"routing layers {flow.get('routing_layers')} end at {top_layer}")

macros = [inst for inst in block.getInsts() if is_macro(inst)]
for inst in macros:
    check(inst.getOrient() in ("R0", "MY", "MX", "R180"), f"{inst.getName()} orientation {inst.getOrient()} keeps its pins on M4 rows")

# Utilization at the floorplan: netlist cells and macros over the core
if FLOORPLAN and LEVEL == "slice":
    start = load(FLOORPLAN, block_lefs)
    start_core = start.getCoreArea().dx() * start.getCoreArea().dy() / 1e6
    used = sum(area_um2(inst) for inst in start.getInsts())
    utilization = used / start_core
    check(abs(utilization - 0.56) <= 0.01, f"starting utilization {100 * utilization:.1f}% is 56%")

placed_used = sum(area_um2(inst) for inst in block.getInsts() if not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP")))
print(f"  placed utilization {100 * placed_used / (core_width * core_height):.1f}%")

# Pin sides
if LEVEL == "slice":
    sides = [("hdr_", "west"), ("res_", "east"), ("cfg_", "north"), ("scan_", "south"), ("clk_core", "east"), ("rst_n", "east")]
    aspect = core_height / core_width
    check(abs(aspect - 1.5) <= 0.03, f"core aspect {aspect:.3f} is 1.5 (north-south over east-west)")
else:
    sides = [("hdr", "west"), ("res", "east"), ("ahb_", "north"), ("clk_fab", "north"), ("scan_", "south"),
             ("clk_core", "east"), ("rst_core_n", "east")]
wrong = {}
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for prefix, side in sides:
        if name.startswith(prefix):
            edge = edge_of(block, bterm)
            if edge != side:
                wrong.setdefault(prefix, []).append(f"{name} on {edge}")
            break
    else:
        wrong.setdefault("unlisted", []).append(name)
for prefix, side in sides:
    check(prefix not in wrong, f"{prefix}* pins on the {side} edge" + (f" ({', '.join(wrong[prefix][:3])})" if prefix in wrong else ""))
check("unlisted" not in wrong, "every signal pin has a planned edge" + (f" ({', '.join(wrong['unlisted'][:3])})" if "unlisted" in wrong else ""))

# Clock pin near the middle of the east edge
clock = block.findBTerm("clk_core")
die = block.getDieArea()
middle = (die.yMin() + die.yMax()) / 2
offset = um(clock.getBBox().yMin() - middle)
if LEVEL == "slice":
    check(abs(offset) <= 0.05 * um(die.dy()), f"clk_core {offset:+.1f} um from the middle of the east edge")
else:
    check(0 <= offset <= 0.1 * um(die.dy()), f"clk_core {offset:+.1f} um just north of the middle of the east edge")

# Memory columns of the slice
if LEVEL == "slice":
    centre_x = (core.xMin() + core.xMax()) / 2
    for inst in macros:
        name = inst.getName()
        x = inst.getBBox().xMin()
        if "u_address_table" in name:
            check(inst.getOrient() == "R0", f"{name} R0, pins facing west to the hash")
        elif x < centre_x:
            check(inst.getOrient() == "MY", f"{name} in column L is MY, pins facing east")
        else:
            check(inst.getOrient() == "R0", f"{name} in column R is R0, pins facing west")

# Slice column, channels, buffer column and statistics strip of the top
if LEVEL == "top":
    slices = sorted((inst for inst in macros if inst.getMaster().getName() == "arborg_slice"), key=lambda inst: -inst.getBBox().yMin())
    check([inst.getName() for inst in slices] == ["u_slice0", "u_slice1", "u_slice2", "u_slice3"], "slices stacked north to south, slice 0 north")
    for upper, lower in zip(slices, slices[1:]):
        gap = um(upper.getBBox().yMin() - lower.getBBox().yMax())
        check(0 < gap <= 12.0, f"channel {gap:.2f} um between {upper.getName()} and {lower.getName()} (at most 12)")
    west = min(inst.getBBox().xMin() for inst in slices)
    column = um(west - die.xMin())
    check(3.0 <= column <= 8.0, f"port buffer column {column:.2f} um west of the slices")
    regfiles = [inst for inst in macros if inst.getMaster().getName() == "fakeregfile_128x64"]
    check(len(regfiles) == 28, f"{len(regfiles)} regfiles of 28")
    for inst in regfiles:
        check(inst.getOrient() == "R0", f"{inst.getName()} R0, pins facing west")
    corridor = [box.getBBox() for box in block.getBlockages() if box.isSoft() or box.getMaxDensity() < 100]
    east = [box for box in corridor if abs(box.xMax() - core.xMax()) < 2000]
    widths = [um(box.xMax() - box.xMin()) for box in east]
    check(any(12.0 <= width <= 18.0 for width in widths), f"low-density corridor along the east edge ({', '.join(f'{w:.1f}' for w in widths) or 'none'} um wide)")

# Scan chains: trace each from its input port through SI pins to its output port
print("  tracing scan chains")
chain_count = 16
inputs = [f"scan_in[{k}]" for k in range(chain_count)] if LEVEL == "slice" else [f"scan_in[{k}]" for k in range(64, 80)]
scan_flops = {inst.getName() for inst in std_cells(block) if inst.getMaster().getName().startswith("SDF")}
seen = set()
lengths = []
domains_mixed = []


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        upstream = next((iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal() and not iterm.getMTerm().getSigType() in ("POWER", "GROUND")), None)
        net = upstream.getNet() if upstream else None
    return None


def next_step(net, target):
    """The next scan flop, or the output port, behind a net, through buffers and inverters."""
    frontier = [net]
    for _ in range(40):
        flops = []
        onward = []
        for current in frontier:
            if any(bterm.getName() == target for bterm in current.getBTerms()):
                return "port", None
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if iterm.getMTerm().getName() == "SI" and inst.getName() in scan_flops:
                    flops.append(inst)
                elif inst.getMaster().getName().startswith(("BUF", "INV", "HB")):
                    out = next(term for term in inst.getITerms() if term.isOutputSignal())
                    if out.getNet():
                        onward.append(out.getNet())
        if len(flops) == 1:
            return "flop", flops[0]
        if len(flops) > 1:
            return "fork", None
        frontier = onward
    return "lost", None


for index, port in enumerate(inputs):
    bterm = block.findBTerm(port)
    out_name = port.replace("scan_in", "scan_out")
    if bterm is None or bterm.getNet() is None:
        check(False, f"{port} is connected")
        continue
    net = bterm.getNet()
    length = 0
    roots = set()
    ending = "lost"
    while net is not None:
        kind, inst = next_step(net, out_name)
        if kind != "flop":
            ending = kind
            break
        if inst.getName() in seen:
            ending = "loop"
            break
        seen.add(inst.getName())
        roots.add(clock_root(inst))
        length += 1
        output = inst.findITerm("QN") or inst.findITerm("Q")
        net = output.getNet()
    check(ending == "port" and length > 0, f"chain {port} reaches {out_name} through {length} flops" + ("" if ending == "port" else f" (ends: {ending})"))
    check(len(roots) <= 1, f"chain {port} stays in one clock domain ({', '.join(sorted(str(r) for r in roots))})")
    lengths.append(length)

check(len(seen) == len(scan_flops), f"every scan flop is on a chain ({len(seen)} of {len(scan_flops)})")
if lengths and min(lengths) > 0:
    core_lengths = lengths[:15] if LEVEL == "top" else lengths
    check(max(core_lengths) - min(core_lengths) <= max(2, 0.02 * max(core_lengths)), f"core chains balanced, {min(core_lengths)} to {max(core_lengths)} flops")

print(f"check_floorplan: {LEVEL}: {passes} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
