# Copy of a DEF with one scan chain broken or reordered

import argparse
import json
import re
import sys


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("chains", help="trace of the DEF")
    parser.add_argument("--fault", choices=("cut", "reorder"), required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, default=200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chain = next((item for item in json.load(open(args.chains))["chains"] if item["index"] == args.chain), None)
    if chain is None or len(chain["stages"]) < args.position + 3 or args.position < 1:
        print(f"bad_def: chain {args.chain} has no flops at {args.position} to {args.position + 2}")
        return 2
    names = [stage["flop"] for stage in chain["stages"]]
    before, first, second, after = names[args.position - 1:args.position + 3]

    lines = open(args.def_path).read().split("\n")
    net_of = {}
    in_nets = False
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        elif in_nets and line.lstrip().startswith("- "):
            current = number
        if in_nets:
            for flop in (before, first, second):
                if f"( {escaped(flop)} QN )" in line:
                    net_of[flop] = current

    def move(flop, target):
        pin = f"( {escaped(flop)} SI )"
        for number, line in enumerate(lines):
            if pin in line:
                lines[number] = re.sub(r"\s*" + re.escape(pin), "", line)
                break
        else:
            raise SystemExit(f"bad_def: no SI connection of {flop}")
        if target is not None:
            head = lines[target].split(" ( ", 1)
            lines[target] = f"{head[0]} {pin} ( {head[1]}" if len(head) == 2 else f"{lines[target]} {pin}"

    if len(net_of) != 3:
        print("bad_def: QN nets of the chosen flops not found")
        return 2

    # Cut the scan input of one flop off its net
    if args.fault == "cut":
        move(second, None)
        print(f"bad_def: chain {args.chain}, SI of {second} (position {args.position + 1}) cut")

    # Swap two neighbouring flops in the chain order, keeping the chain whole
    else:
        move(first, net_of[second])
        move(second, net_of[before])
        move(after, net_of[first])
        print(f"bad_def: chain {args.chain}, {first} and {second} (positions {args.position} "
              f"and {args.position + 1}) swapped")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"bad_def: written {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
