# Copy a DEF with one placed instance moved

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("--instance", required=True)
    parser.add_argument("--north", type=float, required=True, help="um to move north, negative for south")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units = None
    moved = 0
    pattern = re.compile(r"^(\s*-\s+" + re.escape(args.instance) + r"\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*-?\d+\s+)(-?\d+)")
    with open(args.source) as source, open(args.out, "w") as target:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = pattern.match(line)
            if match and units:
                y = int(match.group(2)) + round(args.north * units)
                line = match.group(1) + str(y) + line[match.end():]
                moved += 1
            target.write(line)
    if moved != 1:
        print(f"move_block: FAIL, found {args.instance} placed {moved} times in {args.source}")
        return 2
    print(f"move_block: {args.instance} moved {args.north:+.3f} um north in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
