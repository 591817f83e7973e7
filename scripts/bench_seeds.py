#!/usr/bin/env python3
"""Runs the sign-off bench entries of design.json at other generator seeds.

    python3 scripts/bench_seeds.py --folder DIR --seeds 2-9 -- SIMULATION COMMAND
"""

import argparse
import csv
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FAILED = re.compile(r"BENCH FAIL|%Error|ERROR")
REPORTED = re.compile(r"^MISS |BENCH FAIL|%Error|ERROR")


def numbers(text):
    found = []
    for part in text.split(","):
        if "-" in part:
            low, high = part.split("-")
            found.extend(range(int(low), int(high) + 1))
        else:
            found.append(int(part))
    return found


def log_name(entry, seed):
    name = entry.replace(" ", "").replace("+", "").replace("=", "_").replace(",", "-")
    return f"{name}.seed{seed}.log"


# Same rule as the project's bench: the last line is BENCH PASS and nothing
# reported an error. Verilator's closing statistics lines start with "- ".
# A run that stopped early or exited with an error fails as well.
def judge(lines, note):
    closing = [line for line in lines if not line.startswith("- ")]
    last = closing[-1] if closing else ""
    passed = last == "BENCH PASS" and not any(FAILED.search(line) for line in lines) and not note
    if passed:
        return True, ""
    reported = [line for line in lines if REPORTED.search(line)]
    if reported and note:
        return False, f"{reported[0]} ({note})"
    if reported:
        return False, reported[0]
    if note:
        return False, note
    return False, f"no BENCH PASS, last line: {last or '(empty log)'}"


def figures(lines, name):
    prefix = f"FIGURE {name} "
    return [line[len(prefix):].strip() for line in lines if line.startswith(prefix)]


def run(command, entry, seed, plusargs, folder, timeout):
    log = folder / log_name(entry, seed)
    arguments = command + entry.split() + plusargs + [f"+seed={seed}"]
    start = time.monotonic()
    note = ""
    with open(log, "w") as output:
        output.write(f"# {shlex.join(arguments)}\n")
        output.flush()
        try:
            process = subprocess.Popen(arguments, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                       stdin=subprocess.DEVNULL, start_new_session=True)
        except OSError as error:
            process = None
            note = f"could not start: {error}"
        if process is not None:
            try:
                status = process.wait(timeout=timeout)
                if status != 0:
                    note = f"exit status {status}"
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                note = f"timed out after {timeout} s"
    seconds = time.monotonic() - start

    lines = [line.rstrip("\n") for line in log.read_text(errors="replace").splitlines()[1:]]
    passed, first_error = judge(lines, note)
    return {
        "entry": entry,
        "seed": seed,
        "result": "pass" if passed else "FAIL",
        "seconds": f"{seconds:.1f}",
        "block_cycles": " ".join(figures(lines, "block_cycles")),
        "first_error": first_error,
        "log": str(log),
    }


def write_csv(path, results):
    with open(path, "w", newline="") as output:
        writer = csv.DictWriter(output, fieldnames=list(results[0]))
        writer.writeheader()
        writer.writerows(results)


# Simple table, entries down and seeds across. A workload entry's block
# period goes on a continuation line under its verdicts.
def write_rst(path, entries, seeds, results):
    found = {(result["entry"], result["seed"]): result for result in results}
    rows = []
    for entry in entries:
        verdicts = [found[(entry, seed)]["result"] for seed in seeds]
        rows.append([entry] + verdicts)
        cycles = [found[(entry, seed)]["block_cycles"] for seed in seeds]
        if any(cycles):
            rows.append([""] + [f"{int(value):,}" if value.isdigit() else value for value in cycles])
    header = ["entry"] + [f"seed {seed}" for seed in seeds]
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    text = [rule, line(header), rule] + [line(row) for row in rows] + [rule]
    path.write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--seeds", default="2-9")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=120.0)
    parser.add_argument("--plusargs", default="+period_ns=1.0")
    parser.add_argument("--entry", action="append", help="in place of design.json's list")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    options = parser.parse_args()

    command = options.command[1:] if options.command[:1] == ["--"] else options.command
    if not command:
        parser.error("no simulation command after --")
    entries = options.entry or json.loads((ROOT / "design.json").read_text())["bench"]["plusargs"]
    seeds = numbers(options.seeds)
    if not entries or not seeds:
        parser.error("nothing to run")

    # The runs share the first JOBS processors this process may use, so that
    # a simulator's own helper threads stay inside that budget too.
    allowed = sorted(os.sched_getaffinity(0))
    os.sched_setaffinity(0, allowed[:options.jobs])

    options.folder.mkdir(parents=True, exist_ok=True)
    plusargs = options.plusargs.split()
    cases = [(entry, seed) for entry in entries for seed in seeds]
    start = time.monotonic()

    def one(case):
        result = run(command, case[0], case[1], plusargs, options.folder, options.timeout)
        print(f"{result['result']} {result['entry']} +seed={result['seed']} ({result['seconds']} s)"
              + (f": {result['first_error']}" if result["first_error"] else ""), flush=True)
        return result

    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(one, cases))
    wall = time.monotonic() - start

    write_csv(options.folder / "results.csv", results)
    write_rst(options.folder / "results.rst", entries, seeds, results)

    failed = [result for result in results if result["result"] != "pass"]
    print(f"wall time {wall:.1f} s on {min(options.jobs, len(allowed))} processors, "
          f"table in {options.folder / 'results.rst'}")
    for result in failed:
        print(f"FAIL {result['entry']} +seed={result['seed']}: {result['first_error']} ({result['log']})")
    print(f"bench-seeds: {len(results) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
