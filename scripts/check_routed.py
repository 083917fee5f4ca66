#!/usr/bin/env python3
# Routed-layout gate of the flow
#
# Fails when a routed level has a router marker or a negative slack at either corner,
# unless signoff/pending lists that level's routing or slack item. Reads the final stage's
# log and the router's check of the filled layout.
#
#   python3 scripts/check_routed.py --pending signoff/pending slice=build/flow/slice top=build/flow/top

import argparse
import os
import re
import sys

SLACK = re.compile(r"^final: (slow|fast)\s+(setup|hold)\s+WNS\s+(-?[\d.]+) ps$")


def pending_items(path):
    items = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and not line.startswith("#"):
                items.add(fields[0])
    return items


def read_slacks(log):
    slacks = {}
    with open(log) as handle:
        for line in handle:
            match = SLACK.match(line.strip())
            if match:
                slacks[(match.group(1), match.group(2))] = float(match.group(3))
    return slacks


def count_markers(report):
    with open(report) as handle:
        text = handle.read()
    markers = len(re.findall(r"^\s*violation type:", text, re.MULTILINE))
    if text.strip() and markers == 0:
        raise ValueError(f"{report} is not empty but names no violation")
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("levels", nargs="+", help="LEVEL=RESULTS_DIR")
    args = parser.parse_args()

    listed = pending_items(args.pending)
    failures = []
    for entry in args.levels:
        level, results = entry.split("=", 1)
        print(f"check_routed: {level}")

        # Read slack at both corners
        log = os.path.join(results, "final.log")
        slacks = read_slacks(log) if os.path.exists(log) else {}
        for corner in ("slow", "fast"):
            for check in ("setup", "hold"):
                if (corner, check) not in slacks:
                    failures.append(f"{level}: no {corner} {check} slack in {log}")
                    continue
                slack = slacks[(corner, check)]
                item = f"{level}-final:slack"
                if slack < 0 and item not in listed:
                    failures.append(f"{level}: {corner} {check} WNS {slack:.2f} ps, and {item} is not pending")
                else:
                    note = " (pending)" if slack < 0 else ""
                    print(f"  {corner} {check} WNS {slack:.2f} ps{note}")

        # Count router markers on the filled layout
        report = os.path.join(results, "route_drc_final.rpt")
        if not os.path.exists(report):
            failures.append(f"{level}: no router check at {report}")
            continue
        try:
            markers = count_markers(report)
        except ValueError as error:
            failures.append(f"{level}: {error}")
            continue
        item = f"{level}-final:routing"
        if markers and item not in listed:
            failures.append(f"{level}: {markers} router markers, and {item} is not pending")
        else:
            print(f"  router markers {markers}")

    for failure in failures:
        print(f"check_routed: FAIL, {failure}")
    if failures:
        sys.exit(1)
    print("check_routed: pass")


if __name__ == "__main__":
    main()
