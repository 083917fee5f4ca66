#!/usr/bin/env python3
# Verdict of an eqcheck run

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--level", required=True)
parser.add_argument("--exit-code", type=int, required=True)
parser.add_argument("--expect", choices=["equivalent", "different"], default="equivalent")
args = parser.parse_args()

# Read the report, which must agree with the exit code
try:
    with open(args.report) as source:
        report = json.load(source)
    verdict = report["verdict"]
    code = report["exit_code"]
except (OSError, ValueError, KeyError) as error:
    print(f"equiv {args.level}: FAIL, no readable report ({error}), eqcheck exit {args.exit_code}")
    sys.exit(args.exit_code or 6)
if code != args.exit_code:
    print(f"equiv {args.level}: FAIL, the report says exit {code} but eqcheck exited {args.exit_code}")
    sys.exit(args.exit_code or 6)

# Summarize what was compared
counted = report.get("counted", {})
comparison = report.get("comparison", {})
resources = report.get("resources", {})
stores = counted.get("stores", ["?", "?"])
print(f"equiv {args.level}: verdict {verdict} (eqcheck exit {code}) after {resources.get('wall_s', 0):.0f} s, "
      f"peak {resources.get('peak_rss_mb', '?')} MB")
print(f"equiv {args.level}: {counted.get('outputs_compared', '?')} outputs and "
      f"{counted.get('box_pins_compared', '?')} macro pins compared, "
      f"registers {stores[0]} in the RTL and {stores[1]} in the netlist")
for assumption in report.get("assumes", []):
    print(f"equiv {args.level}: assumed {assumption}")
if report.get("why"):
    print(f"equiv {args.level}: {report['why']}")
for reason in report.get("reasons", []):
    print(f"equiv {args.level}: reason {reason}")
differences = comparison.get("differences", [])
for difference in differences[:8]:
    print(f"equiv {args.level}: difference {json.dumps(difference)[:400]}")
if comparison.get("differences_truncated"):
    print(f"equiv {args.level}: more differences in the log")

# Only exit 0 with EQUIVALENT passes; a fault run passes only on a proved difference
if args.expect == "equivalent":
    if code == 0 and verdict == "EQUIVALENT" and report.get("end") == "pass":
        print(f"equiv {args.level}: PASS, {report.get('claim', '')}")
        sys.exit(0)
    print(f"equiv {args.level}: FAIL")
    sys.exit(code or 6)

if code == 1 and differences:
    print(f"equiv {args.level}: PASS, the injected fault was found")
    sys.exit(0)
print(f"equiv {args.level}: FAIL, the injected fault was not found")
sys.exit(6)
