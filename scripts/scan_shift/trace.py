# Scan chain trace of a DEF

import argparse
import json
import re
import sys
from collections import defaultdict

from design import Design, DesignError, read_directions

SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")


def parse_clocks(text):
    """'clk_core=64-78 clk_fab=79' into {chain: clock}."""
    clocks = {}
    for item in text.split():
        clock, ranges = item.split("=")
        for part in ranges.split(","):
            first, _, last = part.partition("-")
            for index in range(int(first), int(last or first) + 1):
                clocks[index] = clock
    return clocks


class Tracer:
    def __init__(self, design, blocks):
        self.design = design
        self.blocks = set(blocks)
        self.failures = []

    def fail(self, text):
        self.failures.append(text)
        print(f"  FAIL: {text}")

    def endpoint(self, inst, pin):
        if inst == "PIN":
            match = SCAN_OUT.match(pin)
            return ("port", int(match.group(1))) if match else None
        if self.design.kind(inst) == "scan_flop" and pin == "SI":
            return ("flop", inst)
        if self.design.masters[inst] in self.blocks and SCAN_IN.match(pin):
            return ("block", inst, int(SCAN_IN.match(pin).group(1)))
        return None

    def chain(self, index, limit):
        design = self.design
        net = design.port_net.get(f"scan_in[{index}]")
        chain = {"index": index, "stages": [], "blocks": [], "out": None, "tail": 0}
        if net is None:
            self.fail(f"chain {index}: scan_in[{index}] has no net")
            return chain
        visited = set()
        where = f"scan_in[{index}]"
        while True:
            found = design.forward(net, self.endpoint)
            if len(found) != 1:
                names = ", ".join(str(item[0][1]) for item in found[:4])
                what = "reaches no scan input or output" if not found else f"forks to {names}"
                self.fail(f"chain {index}: {where} {what} after {len(chain['stages'])} flops")
                return chain
            target, inversions, _ = found[0]
            if target[0] == "port":
                chain["out"] = target[1]
                chain["tail"] = inversions
                return chain
            if target[0] == "block":
                inst, pin_index = target[1], target[2]
                chain["blocks"].append({"instance": inst, "pin": pin_index, "before": inversions,
                                        "position": len(chain["stages"])})
                net = design.output_net(inst, f"scan_out[{pin_index}]")
                where = f"{inst}/scan_out[{pin_index}]"
                if net is None:
                    self.fail(f"chain {index}: {where} has no net")
                    return chain
                continue
            flop = target[1]
            if flop in visited:
                self.fail(f"chain {index}: loops back to {flop}")
                return chain
            visited.add(flop)
            chain["stages"].append({"flop": flop, "before": inversions})
            if len(chain["stages"]) > limit:
                self.fail(f"chain {index}: longer than the {limit} scan flops of the design")
                return chain
            net = design.output_net(flop, "QN")
            where = flop
            if net is None:
                self.fail(f"chain {index}: {flop} has no QN net")
                return chain


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--block", action="append", default=[], help="hard block passed by connectivity")
    parser.add_argument("--clocks", default="", help="expected clock per chain, e.g. 'clk_core=0-15'")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"trace: reading {args.def_path}")
    try:
        design = Design(args.def_path, read_directions(args.lef))
    except (OSError, DesignError) as error:
        print(f"trace: FAIL, cannot read the design: {error}")
        return 2
    flops = sorted(inst for inst in design.masters if design.kind(inst) == "scan_flop")
    inputs = sorted(int(SCAN_IN.match(port).group(1)) for port in design.ports if SCAN_IN.match(port))
    outputs = sorted(int(SCAN_OUT.match(port).group(1)) for port in design.ports if SCAN_OUT.match(port))
    print(f"trace: {design.name}, {len(design.masters)} cells, {len(flops)} scan flops, "
          f"{len(inputs)} scan inputs")
    if not flops or not inputs:
        print("trace: FAIL, no scan flops or no scan inputs")
        return 1
    tracer = Tracer(design, args.block)

    # Follow every chain from its scan input
    chains = [tracer.chain(index, len(flops)) for index in inputs]

    # Check each chain's ends
    for chain in chains:
        if chain["out"] is not None and chain["out"] != chain["index"]:
            tracer.fail(f"chain {chain['index']}: ends at scan_out[{chain['out']}]")
    reached = sorted(chain["out"] for chain in chains if chain["out"] is not None)
    if reached != outputs:
        missing = sorted(set(outputs) - set(reached))
        tracer.fail(f"scan outputs reached by no chain: {missing[:8]}")

    # Check that each hard block takes one group of scan bits, in bit order
    group_owner = {}
    group_width = {}
    for chain in chains:
        for block in chain["blocks"]:
            width = sum(1 for pin in design.directions[design.masters[block["instance"]]] if SCAN_IN.match(pin))
            group = chain["index"] // width
            group_width[group] = width
            if block["pin"] != chain["index"] % width:
                tracer.fail(f"chain {chain['index']}: enters {block['instance']} at scan_in[{block['pin']}]")
            if group_owner.setdefault(group, block["instance"]) != block["instance"]:
                tracer.fail(f"chain {chain['index']}: enters {block['instance']}, "
                            f"but its group enters {group_owner[group]}")
    if len(set(group_owner.values())) != len(group_owner):
        tracer.fail(f"a block takes more than one group of scan bits: {group_owner}")
    for group, instance in sorted(group_owner.items()):
        width = group_width[group]
        print(f"  scan bits {width * group + width - 1}:{width * group} pass through {instance}")

    # Check that every scan flop is on one chain
    owner = {}
    for chain in chains:
        for stage in chain["stages"]:
            owner.setdefault(stage["flop"], []).append(chain["index"])
    orphans = [flop for flop in flops if flop not in owner]
    shared = [flop for flop, owners in owner.items() if len(owners) > 1]
    if orphans:
        tracer.fail(f"{len(orphans)} scan flops on no chain, first {orphans[0]}")
    if shared:
        tracer.fail(f"{len(shared)} scan flops on more than one chain, first {shared[0]}")

    # Check shift enables and clocks
    enable_faults = []
    for flop in flops:
        source, inversions = design.source(design.output_net(flop, "SE") or "")
        if source != ("PIN", "scan_en") or inversions % 2:
            enable_faults.append(flop)
    if enable_faults:
        tracer.fail(f"{len(enable_faults)} scan flops without scan_en on SE, first {enable_faults[0]}")
    expected_clocks = parse_clocks(args.clocks)
    for chain in chains:
        clocks = defaultdict(int)
        for stage in chain["stages"]:
            source, _ = design.source(design.output_net(stage["flop"], "CLK") or "")
            clocks[source[1] if source and source[0] == "PIN" else "none"] += 1
        chain["clock"] = ",".join(sorted(clocks)) if clocks else "-"
        wanted = expected_clocks.get(chain["index"])
        if chain["stages"] and len(clocks) != 1:
            tracer.fail(f"chain {chain['index']}: flops on several clocks ({dict(clocks)})")
        elif wanted and chain["stages"] and chain["clock"] != wanted:
            tracer.fail(f"chain {chain['index']}: clock {chain['clock']}, expected {wanted}")

    # Check that each clock's chains share its flops evenly, as the stitcher deals them
    lengths = defaultdict(list)
    for chain in chains:
        if chain["stages"]:
            lengths[chain["clock"]].append(len(chain["stages"]))
    for clock, values in sorted(lengths.items()):
        if max(values) - min(values) > 1:
            tracer.fail(f"chains on {clock} range from {min(values)} to {max(values)} flops")

    # Report and keep the chains
    for chain in chains:
        through = " through " + ", ".join(f"{block['instance']}/scan_in[{block['pin']}]"
                                          for block in chain["blocks"]) if chain["blocks"] else ""
        inverters = sum(stage["before"] for stage in chain["stages"]) + chain["tail"] + \
            sum(block["before"] for block in chain["blocks"])
        chain["inversions"] = len(chain["stages"]) + inverters
        print(f"  chain {chain['index']:2d}: {len(chain['stages']):4d} flops on {chain['clock']:<8} "
              f"{inverters} inverters, {'inverting' if chain['inversions'] % 2 else 'non-inverting'}{through}")
    with open(args.out, "w") as handle:
        blocks = {master: design.directions[master] for master in args.block if master in design.directions}
        json.dump({"design": design.name, "def": args.def_path, "ports": design.ports,
                   "clocks": sorted({chain["clock"] for chain in chains if chain["stages"]}),
                   "blocks": blocks, "chains": chains}, handle, indent=1)
    print(f"trace: {len(chains)} chains, {sum(len(c['stages']) for c in chains)} flops written to {args.out}")
    if tracer.failures:
        print(f"trace: FAIL, {len(tracer.failures)} faults")
        return 1
    print("trace: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
