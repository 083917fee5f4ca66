#!/usr/bin/env python3
# Netlist copy for the equivalence check

import argparse
import re
import sys


def fail(message):
    sys.exit(f"equiv: {message}")


def module_span(text, top):
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*\(", text, re.M)
    if not start:
        fail(f"no module {top} in the netlist")
    end = re.compile(r"^\s*endmodule\b", re.M).search(text, start.end())
    if not end:
        fail(f"module {top} has no endmodule")
    return start.start(), start.end(), end.start()


def remove_ports(text, top, names):
    begin, open_paren, finish = module_span(text, top)
    close = text.index(");", open_paren)
    header = text[open_paren:close]
    ports = [port.strip() for port in header.split(",")]
    if any(re.match(r"(input|output|inout)\b", port) for port in ports):
        fail(f"module {top} declares its ports in the header, which this copy does not handle")

    # Drop the ports from the header
    for name in names:
        if name not in ports:
            fail(f"module {top} has no port {name}")
    kept = [port for port in ports if port not in names]
    body = text[close:finish]

    # Turn each output declaration into a wire, so that its drivers stay
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        body, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{name};", body, count=1)
        if count != 1:
            fail(f"no output declaration of {name} in module {top}")
        print(f"equiv: port {name} taken off the netlist copy")

    return text[:open_paren] + ", ".join(kept) + body + text[finish:]


def swap_first_cell(text, top, old, new):
    begin, open_paren, finish = module_span(text, top)
    instance = re.compile(r"^(\s*)" + re.escape(old) + r"(_ASAP7_75t_[A-Z]+)(\s+)(\S+)", re.M)
    match = instance.search(text, open_paren, finish)
    if not match:
        fail(f"no {old} cell in module {top} to swap")
    print(f"equiv: fault injected, {match.group(4)} changed from {old}{match.group(2)} to {new}{match.group(2)}")
    replaced = f"{match.group(1)}{new}{match.group(2)}{match.group(3)}{match.group(4)}"
    return text[:match.start()] + replaced + text[match.end():]


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--top", required=True)
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--swap", nargs=2, metavar=("CELL", "OTHER"))
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

if args.remove_port:
    text = remove_ports(text, args.top, args.remove_port)
if args.swap:
    text = swap_first_cell(text, args.top, *args.swap)

with open(args.copy, "w") as copy:
    copy.write(text)
print(f"equiv: netlist copy written to {args.copy}")
