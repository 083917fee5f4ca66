# Scan shift results against the traced chains

import argparse
import json
import re
import sys

import shift

OUT_LINE = re.compile(r"^out (\d+) ([01xzXZ]+)$")
STATE_LINE = re.compile(r"^state (\d+) (\d+) ([01xzXZ]+)$")


def measured_length(outputs, pattern, cycles):
    """Delay and inversion at which the scan output repeats the pattern, or None."""
    for delay in range(0, cycles - 64):
        for inversion in (0, 1):
            if all(outputs.get(cycle) == pattern[cycle - delay] ^ inversion for cycle in range(delay, cycles)):
                return delay, inversion
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("log")
    args = parser.parse_args()

    chains = json.load(open(args.chains))["chains"]
    cycles = shift.cycles_for(chains)
    patterns = shift.patterns(chains, cycles)

    # Read the simulator's lines
    outputs = {}
    states = {}
    done = False
    for line in open(args.log):
        line = line.strip()
        if match := OUT_LINE.match(line):
            cycle = int(match.group(1))
            bits = match.group(2).lower()
            for chain in chains:
                value = bits[len(bits) - 1 - chain["index"]]
                outputs.setdefault(chain["index"], {})[cycle] = int(value) if value in "01" else value
        elif match := STATE_LINE.match(line):
            states[(int(match.group(1)), int(match.group(2)))] = match.group(3).lower()
        elif line == "bench: done":
            done = True
        elif line and not line.startswith("bench: "):
            print(f"compare: FAIL, unexpected line in the simulation log: {line[:120]}")
            return 2
    if not done or len(outputs.get(chains[0]["index"], {})) != cycles:
        print(f"compare: FAIL, the simulation did not run all {cycles} cycles")
        return 2

    failures = 0
    for chain in chains:
        index = chain["index"]
        length = len(chain["stages"])
        state_parities, output_parity = shift.parities(chain)
        pattern = patterns[index]
        seen = outputs[index]

        # Compare the scan output cycle by cycle
        wrong = [cycle for cycle in range(length, cycles)
                 if seen[cycle] != shift.expected_output(pattern, output_parity, length, cycle)]
        unknown = sum(1 for cycle in range(length, cycles) if seen[cycle] not in (0, 1))
        found = measured_length(seen, pattern, cycles)
        if found is None:
            shifted = "no shift seen"
        else:
            shifted = f"shifts {found[0]} cycles, {'inverting' if found[1] else 'non-inverting'}"

        # Compare every flop in the last cycles
        bad_flops = []
        if length:
            for cycle in range(cycles - shift.SNAPSHOTS, cycles):
                bits = states.get((cycle, index))
                if bits is None or len(bits) != length:
                    print(f"compare: FAIL, no state of chain {index} in cycle {cycle}")
                    return 2
                for position, stage in enumerate(chain["stages"]):
                    want = shift.expected_state(pattern, state_parities[position], position, cycle)
                    if bits[position] != str(want) and stage["flop"] not in bad_flops:
                        bad_flops.append(stage["flop"])

        verdict = "pass" if not wrong and not bad_flops else "FAIL"
        print(f"  chain {index:2d}: {verdict}, {length} flops traced, {shifted}, "
              f"{len(wrong)} wrong and {unknown} unknown output cycles, {len(bad_flops)} flops out of place")
        if wrong:
            first = wrong[0]
            print(f"    first wrong cycle {first}: got {seen[first]}, "
                  f"expected {shift.expected_output(pattern, output_parity, length, first)}")
        for flop in bad_flops[:4]:
            position = next(k for k, stage in enumerate(chain["stages"]) if stage["flop"] == flop)
            print(f"    {flop} (position {position}) does not hold its pattern bits")
        failures += verdict != "pass"

    if failures:
        print(f"compare: FAIL, {failures} of {len(chains)} chains")
        return 1
    print(f"compare: pass, {len(chains)} chains over {cycles} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
