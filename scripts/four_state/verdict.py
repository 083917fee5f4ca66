# Known control outputs after reset

import argparse
import re
import sys

SAMPLE = re.compile(r"^sample (\d+) ([01]) ([01xzXZ]+) ([01xzXZ]*)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--cycles", type=int, required=True)
    args = parser.parse_args()

    controls = data = start = None
    released = None
    done = False
    samples = []
    for line in open(args.log):
        line = line.strip()
        if line.startswith("bench: control "):
            controls = line.split()[2:]
        elif line.startswith("bench: data "):
            data = line.split()[2:]
        elif line.startswith("bench: released in cycle "):
            released = int(line.split()[-1])
        elif line.startswith("start "):
            start = line.split()[1].lower()
        elif line == "bench: done":
            done = True
        elif match := SAMPLE.match(line):
            samples.append((int(match.group(1)), match.group(2) == "1", match.group(3).lower(),
                            match.group(4).lower()))
        elif line and not line.startswith("bench: "):
            print(f"verdict: FAIL, unexpected line in the simulation log: {line[:120]}")
            return 2
    after = [sample for sample in samples if sample[1]]
    if controls is None or released is None or not done or len(after) < args.cycles:
        print(f"verdict: FAIL, the simulation did not reach {args.cycles} cycles after reset "
              f"({len(after)} samples after release)")
        return 2
    if any(len(sample[2]) != len(controls) for sample in samples):
        print("verdict: FAIL, a sample line does not match the control outputs")
        return 2

    # Check every control output in every cycle after release
    failures = 0
    print(f"verdict: {len(samples)} cycles, resets released in cycle {released}, {len(after)} checked")
    print(f"  control outputs before the first clock edge: {start}")
    for position, name in enumerate(controls):
        unknown = [sample[0] for sample in after if sample[2][position] not in "01"]
        known_from = next((sample[0] for sample in samples
                           if all(later[2][position] in "01" for later in samples if later[0] >= sample[0])), None)
        values = sorted({sample[2][position] for sample in after})
        status = "FAIL" if unknown else "pass"
        known = f"known from cycle {known_from}" if known_from is not None else "never known"
        print(f"  {status}: {name:<14} {len(unknown):4d} unknown cycles after reset, {known}, "
              f"values {'/'.join(values)}")
        if unknown:
            print(f"    first unknown in cycle {unknown[0]}")
            failures += 1

    # Report the data outputs, which may stay unknown until written
    last = after[-1][3]
    if data:
        unknown_bits = sum(1 for bit in last if bit not in "01")
        print(f"  data outputs: {unknown_bits} of {len(last)} bits unknown in the last cycle (not checked)")

    if failures:
        print(f"verdict: FAIL, {failures} control outputs unknown after reset")
        return 1
    print(f"verdict: pass, {len(controls)} control outputs known in all {len(after)} cycles after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
