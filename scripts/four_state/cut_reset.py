# Copy of a DEF with the reset of one flop cut

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan_shift"))
from design import Design, DesignError, read_directions  # noqa: E402


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def reset_pin(design, flop, reset, depth):
    """Nearest cell input in the D cone of flop whose net comes from the reset port."""
    frontier = [design.output_net(flop, "D")]
    seen = set()
    for _ in range(depth):
        following = []
        for net in frontier:
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in design.drivers(net):
                if inst == "PIN":
                    continue
                for other_pin in design.inst_pins.get(inst, []):
                    if design.direction(inst, other_pin) != "INPUT":
                        continue
                    other_net = design.pin_net[(inst, other_pin)]
                    source, _ = design.source(other_net)
                    if source == ("PIN", reset):
                        return inst, other_pin, other_net
                    following.append(other_net)
        frontier = following
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--flop", required=True, help="instance name of the flop")
    parser.add_argument("--reset", required=True, help="reset port")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        design = Design(args.def_path, read_directions(args.lef))
    except (OSError, DesignError) as error:
        print(f"cut_reset: cannot read the design: {error}")
        return 2
    if args.flop not in design.masters:
        print(f"cut_reset: no instance {args.flop}")
        return 2
    found = reset_pin(design, args.flop, args.reset, 3)
    if found is None:
        print(f"cut_reset: no reset input near {args.flop}")
        return 2
    inst, pin, net = found
    print(f"cut_reset: {inst}/{pin} on net {net} feeds {args.flop}")

    # Drop the pin from its net, which leaves the cell input floating
    pattern = re.compile(r"\s*" + re.escape(f"( {escaped(inst)} {pin} )"))
    text = open(args.def_path).read()
    text, count = pattern.subn("", text, count=1)
    if count != 1:
        print(f"cut_reset: connection of {inst}/{pin} not found in the DEF text")
        return 2
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"cut_reset: written {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
