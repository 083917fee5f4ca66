#!/usr/bin/env python3
# Hand-off view check

import argparse
import os
import re
import sys


def lef_pins(path, top):
    pins = set()
    inside = False
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["MACRO", top]:
                inside = True
            elif words[:2] == ["END", top]:
                return pins
            elif inside and words[:1] == ["PIN"] and len(words) > 1:
                pin = words[1]
                pins.add(pin)

            # Supply pins have no timing view
            elif pin and words[:1] == ["USE"] and len(words) > 1 and words[1] in ("POWER", "GROUND"):
                pins.discard(pin)
    return None


def liberty_pins(path, top):
    with open(path) as handle:
        text = handle.read()
    cell = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(top), text)
    if not cell:
        return None
    body = text[cell.end():]
    pins = set(re.findall(r"\bpin\s*\(\s*\"?([^\s\"()]+)\"?\s*\)", body))
    pins |= set(re.findall(r"\bbus\s*\(\s*\"?([^\s\"()]+)\"?\s*\)", body))
    return pins


def base_names(pins):
    return {re.sub(r"\[\d+\]$", "", pin) for pin in pins}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", required=True)
    args = parser.parse_args()

    faults = []
    lef = os.path.join(args.folder, f"{args.top}.lef")
    reference = None
    print(f"views: {args.top} in {args.folder}")

    # Read the LEF
    if not os.path.isfile(lef) or os.path.getsize(lef) == 0:
        faults.append(f"{lef} is missing or empty")
    else:
        reference = lef_pins(lef, args.top)
        if not reference:
            faults.append(f"{lef} has no macro {args.top} with pins")
            reference = None
        else:
            print(f"views: {os.path.basename(lef)} has {len(reference)} pins")

    # Read each corner's Liberty and match its pins to the LEF
    for corner in args.corners.split():
        lib = os.path.join(args.folder, f"{args.top}_{corner}.lib")
        if not os.path.isfile(lib) or os.path.getsize(lib) == 0:
            faults.append(f"{lib} is missing or empty")
            continue
        pins = liberty_pins(lib, args.top)
        if not pins:
            faults.append(f"{lib} has no cell {args.top} with pins")
            continue
        if reference is not None:
            missing = sorted(base_names(reference) - base_names(pins))
            extra = sorted(base_names(pins) - base_names(reference))
            if missing or extra:
                faults.append(f"{lib} differs from the LEF in ports (missing {missing[:5]}, extra {extra[:5]})")
                continue
        print(f"views: {os.path.basename(lib)} has the LEF's ports")

    for fault in faults:
        print(f"views: FAIL, {fault}")
    if faults:
        return 1
    print(f"views: pass, LEF and {len(args.corners.split())} Liberty views of {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
