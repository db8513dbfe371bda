#!/usr/bin/env python3
"""Operations and groups per 1,000 cycles by lane count, from make lane-count's logs"""
import re
import sys
from pathlib import Path

LANES = (6, 7, 8)
TESTS = ("workload", "cracked")
WINDOW = re.compile(r"^window: (\d+) operations, (\d+) groups, (\d+) cycles$", re.M)


def main():
    folder = Path(sys.argv[1])
    seeds = [int(seed) for seed in sys.argv[2:]]
    totals = {}
    failed = False

    # Per run
    print(f"{'lanes':>5} {'test':<9} {'seed':>4} {'operations':>10} {'groups':>7} {'cycles':>7}")
    for lanes in LANES:
        for test in TESTS:
            sums = [0, 0, 0]
            for seed in seeds:
                log = folder / f"{lanes}.{test}.{seed}.log"
                found = WINDOW.findall(log.read_text()) if log.exists() else []
                if len(found) != 1:
                    print(f"FAIL: no measurement window in {log}")
                    failed = True
                    continue
                values = [int(value) for value in found[0]]
                print(f"{lanes:>5} {test:<9} {seed:>4} {values[0]:>10} {values[1]:>7} {values[2]:>7}")
                sums = [total + value for total, value in zip(sums, values)]
            totals[lanes, test] = sums
    if failed:
        return 1

    # Over all seeds
    print()
    print("| Lanes | Workload ops/kcycle | Workload groups/kcycle | Cracked ops/kcycle "
          "| Cracked groups/kcycle | Cracked ops/group |")
    print("|---|---|---|---|---|---|")
    for lanes in LANES:
        cells = []
        for test in TESTS:
            operations, groups, cycles = totals[lanes, test]
            cells += [f"{1000 * operations / cycles:.0f}", f"{1000 * groups / cycles:.0f}"]
        operations, groups, _ = totals[lanes, "cracked"]
        cells.append(f"{operations / groups:.2f}")
        print(f"| {lanes} | " + " | ".join(cells) + " |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
