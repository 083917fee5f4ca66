# Shift patterns and the values a traced chain must give

import re

SNAPSHOTS = 12
MARGIN = 160


def cycles_for(chains):
    return max(len(chain["stages"]) for chain in chains) + MARGIN


def sequence(seed, length):
    """Maximal-length sequence of x^11 + x^9 + 1, from a non-zero state."""
    state = seed % 2047 or 1
    bits = []
    for _ in range(length):
        bits.append(state & 1)
        feedback = (state ^ (state >> 2)) & 1
        state = (state >> 1) | (feedback << 10)
    return bits


def patterns(chains, cycles):
    # Start each chain at its own phase, so that crossed chains show up
    return {chain["index"]: sequence(131 * chain["index"] + 7, cycles) for chain in chains}


def parities(chain):
    """Inversion a_k of each flop's state against the pattern, and of the scan output."""
    before = {}
    for block in chain.get("blocks", []):
        before[block["position"]] = before.get(block["position"], 0) + block["before"]
    states = []
    running = 0
    for position, stage in enumerate(chain["stages"]):
        running ^= (stage["before"] + before.get(position, 0)) & 1
        states.append(running ^ (position & 1))
    count = len(chain["stages"])
    output = (sum(stage["before"] for stage in chain["stages"]) + chain["tail"]
              + sum(block["before"] for block in chain.get("blocks", [])) + count) & 1
    return states, output


def expected_state(pattern, parity, position, cycle):
    """QN of the flop at position (0 first) in the given cycle, or None before it is loaded."""
    index = cycle - position - 1
    if index < 0:
        return None
    return pattern[index] ^ parity ^ 1


def expected_output(pattern, output_parity, length, cycle):
    index = cycle - length
    return None if index < 0 else pattern[index] ^ output_parity


def verilog_name(name):
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name):
        return name
    return "\\" + name + " "


def buses(ports):
    """Group scalar port names into buses, {base: (direction, width or 0)}."""
    grouped = {}
    for name, direction in ports.items():
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        known = grouped.get(base, (direction, 0))
        grouped[base] = (direction, max(known[1], bit + 1) if bit is not None else 0)
    return grouped
