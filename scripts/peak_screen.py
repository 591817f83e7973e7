#!/usr/bin/env python3
"""Table of the peak-rate draws by the activity of their busiest windows, busiest first.

Above the threshold the testbench may find a block left with errors. Such a draw is ranked
and marked, and only a run without the activity figure fails the table.
"""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="folder with logs/peak_SEED.log")
    parser.add_argument("--first", type=int, required=True)
    parser.add_argument("--last", type=int, required=True)
    arguments = parser.parse_args()

    rows = []
    misses = []
    for seed in range(arguments.first, arguments.last + 1):
        path = os.path.join(arguments.folder, "logs", f"peak_{seed}.log")
        try:
            with open(path) as handle:
                lines = [line.rstrip("\n") for line in handle if not line.startswith("- ")]
        except OSError as error:
            misses.append(f"seed {seed}: {error}")
            continue
        text = "\n".join(lines)
        busiest = re.search(r"^FIGURE activity_busiest_sum (\d+)$", text, re.M)
        block = re.search(r"^FIGURE block_cycles (\d+)$", text, re.M)
        passed = bool(lines) and lines[-1] == "BENCH PASS" and not re.search(r"BENCH FAIL|%Error|ERROR", text)
        if not busiest or not block:
            misses.append(f"seed {seed}: no activity or block figure")
            continue
        rows.append((int(busiest.group(1)), seed, int(block.group(1)), passed))

    rows.sort(reverse=True)
    with open(os.path.join(arguments.folder, "table.csv"), "w") as handle:
        handle.write("seed,activity_busiest_sum,block_cycles,bench_passed\n")
        for busiest, seed, block, passed in rows:
            handle.write(f"{seed},{busiest},{block},{int(passed)}\n")
    for busiest, seed, block, passed in rows[:5]:
        print(f"seed {seed}: busiest-window sum {busiest}, block period {block} cycles, "
              f"{'every block corrected' if passed else 'a block left with errors'}")
    if rows:
        values = sorted(row[0] for row in rows)
        print(f"{len(rows)} draws, busiest-window sum {values[0]} to {values[-1]}, median {values[len(values) // 2]}, "
              f"{sum(not row[3] for row in rows)} with a block left with errors")
        print(f"BUSIEST seed {rows[0][1]}")
    for miss in misses:
        print(f"FAIL {miss}")
    return 1 if misses or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
