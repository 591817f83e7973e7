#!/usr/bin/env python3
"""Table and summary of a workload sample run by make sample."""

import argparse
import csv
import json
import re
import statistics
import sys
from pathlib import Path

LIMIT = 2560
TRUNCATED = 40
FAILED = re.compile(r"BENCH FAIL|%Error|ERROR")
STEADY = re.compile(r"^NOTE steady block period ([0-9.]+) cycles on average, (\d+) to (\d+), over boundaries")
LEFT = re.compile(r"^MISS \d+ ns: block ([0-9a-fA-F]{4}) is final with (\d+) positions")
RESULT = re.compile(r"^RESULT test=\S+ misses=(\d+) cycles=(\d+)")
FIGURES = ("block_cycles_worst", "ing_ready_low_longest", "ingest_stall_worst", "cut_sweeps")


def seed_range(text):
    first, _, last = text.partition("-")
    return range(int(first), int(last or first) + 1)


def figure(lines, name):
    found = [line.split()[2] for line in lines if line.startswith(f"FIGURE {name} ")]
    if len(found) != 1:
        raise ValueError(f"{len(found)} FIGURE {name} lines")
    return int(found[0])


# Same rule as the bench targets: the last line is BENCH PASS and nothing
# reported an error. Verilator's closing statistics lines start with "- ".
def verdict(lines, status):
    closing = [line for line in lines if not line.startswith("- ")]
    last = closing[-1] if closing else ""
    if status == 124:
        return "TIMEOUT"
    if "BENCH PASS" not in closing and "BENCH FAIL" not in closing:
        return f"CRASH ({status})"
    if last == "BENCH PASS" and not any(FAILED.search(line) for line in lines):
        return "PASS"
    return "FAIL"


def read_run(folder, seed):
    log = folder / "logs" / f"sample_{seed}.log"
    status, milliseconds = (folder / "logs" / f"sample_{seed}.status").read_text().split()
    lines = log.read_text(errors="replace").splitlines()
    row = {"seed": seed, "verdict": verdict(lines, int(status)), "seconds": f"{int(milliseconds) / 1000:.1f}"}
    return row, lines


def read_figures(row, lines, model):
    steady = [STEADY.match(line) for line in lines if STEADY.match(line)]
    if len(steady) != 1:
        raise ValueError(f"{len(steady)} steady block period lines")
    row["block_period"] = float(steady[0].group(1))
    for name in FIGURES:
        row[name] = figure(lines, name)
    if row["block_cycles_worst"] != int(steady[0].group(3)):
        raise ValueError("block_cycles_worst differs from the steady block period line")

    results = [RESULT.match(line) for line in lines if RESULT.match(line)]
    if len(results) != 1:
        raise ValueError(f"{len(results)} RESULT test= lines")
    row["misses"] = int(results[0].group(1))
    left = sorted(set(match.group(1).upper() for match in map(LEFT.match, lines) if match))
    row["rtl_left_with_errors"] = " ".join(left)
    other = [line for line in lines if (line.startswith("MISS ") and not LEFT.match(line)) or line.startswith("ERROR")]
    row["first_other_miss"] = other[0] if other else ""
    if row["misses"] > TRUNCATED and not left:
        raise ValueError(f"{row['misses']} misses, more than the bench shows, and none names a block")
    row["rtl_decodes"] = "yes" if not left else "no"

    for name, blocks in model.items():
        row[f"model_{name}"] = " ".join(blocks)


def summary(label, values):
    ordered = sorted(values)
    tenth = statistics.quantiles(ordered, n=10, method="inclusive")[-1] if len(ordered) > 1 else ordered[0]
    return (f"{label}: mean {statistics.mean(ordered):.1f}, median {statistics.median(ordered):.1f}, "
            f"90th percentile {tenth:.1f}, worst {ordered[-1]:g}, above {LIMIT:,} in {sum(v > LIMIT for v in ordered)} "
            f"of {len(ordered)} draws")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--seeds", required=True, type=seed_range)
    options = parser.parse_args()

    model = json.loads((options.folder / "model.json").read_text())
    schedules = sorted(model["schedules"])
    rows = []
    broken = []
    done = []
    for seed in options.seeds:
        row = {"seed": seed, "verdict": "UNREAD"}
        rows.append(row)
        try:
            row, lines = read_run(options.folder, seed)
            rows[-1] = row
            read_figures(row, lines, model["left_with_errors"][str(seed)])
            done.append(row)
        except (OSError, ValueError, KeyError) as error:
            rows[-1] = {"seed": seed, "verdict": row["verdict"], "seconds": row.get("seconds", ""), "problem": str(error)}
            broken.append(f"seed {seed} ({row['verdict']}): {error}")

    # Runs that could not be read keep their row, so that no seed drops out
    fields = ["seed", "verdict", "seconds", "block_period", *FIGURES, "misses", "rtl_left_with_errors",
              "rtl_decodes", *[f"model_{name}" for name in schedules], "first_other_miss", "problem"]
    with open(options.folder / "table.csv", "w", newline="") as output:
        writer = csv.DictWriter(output, fieldnames=fields, restval="")
        writer.writeheader()
        writer.writerows(rows)

    print(f"{options.folder / 'table.csv'}: {len(rows)} seeds, {len(done)} read")
    if done:
        print(summary("mean block period", [row["block_period"] for row in done]))
        print(summary("worst block", [row["block_cycles_worst"] for row in done]))
        seconds = [float(row["seconds"]) for row in done]
        print(f"wall time per run: mean {statistics.mean(seconds):.1f} s, longest {max(seconds):.1f} s")
        for row in sorted(done, key=lambda row: -row["block_period"])[:3]:
            print(f"slowest: seed {row['seed']} mean {row['block_period']}, worst block {row['block_cycles_worst']}")
        print(f"RTL decodes {sum(row['rtl_decodes'] == 'yes' for row in done)} of {len(done)} draws")
        for name in schedules:
            print(f"model {name} decodes {sum(not row[f'model_{name}'] for row in done)} of {len(done)} draws")
        for row in done:
            if row["verdict"] != "PASS":
                models = ", ".join(f"model {name} [{row[f'model_{name}']}]" for name in schedules)
                print(f"{row['verdict']} seed {row['seed']}: RTL left [{row['rtl_left_with_errors']}], {models}"
                      + (f", {row['first_other_miss']}" if row["first_other_miss"] else ""))
    for text in broken:
        print(f"ERROR {text}", file=sys.stderr)
    return 1 if broken else 0


if __name__ == "__main__":
    sys.exit(main())
