"""Figures of the reference model: threshold, full records, queue occupancy and epoch timelines."""

import argparse
import os
import time
from collections import Counter
from multiprocessing import Pool

import numpy as np

import component
import patterns
import window

FIRST = 0x0100
BLOCKS = 30
TAIL = 5
SEEDS = (1, 2, 3)
BISECTION = (1.0e-3, 8.0e-3, 9)
RULE_NAMES = {
    component.RULE_SPILL: "spill rule (as built)",
    component.RULE_THREE_ENTRIES: "three-entry record (study only)",
    component.RULE_UNLIMITED: "record without limit (study only)",
}


def uncorrected(draws, rate, rule=component.RULE_SPILL, **options):
    """Blocks left with errors after a run of the stream."""
    errors = patterns.random_errors(draws, rate, FIRST)
    result = window.run_stream(errors, FIRST, draws.shape[0] + TAIL, rule=rule, **options)
    blocks = [block for block in range(FIRST, FIRST + draws.shape[0] + TAIL) if result.residual(block).any()]
    return blocks, result


def _job(arguments):
    seed, rate, rule, options = arguments
    blocks, result = uncorrected(patterns.uniforms(seed, BLOCKS), rate, rule, **options)
    return seed, rate, rule, blocks, dict(result.statistics)


def bisect(pool, rule, low, high, steps, options=None):
    """Highest rate on a grid between low and high at which every seed corrects every block."""
    history = []
    for _ in range(steps):
        rate = round((low + high) / 2, 7)
        outcomes = pool.map(_job, [(seed, rate, rule, options or {}) for seed in SEEDS])
        passed = all(not blocks for _, _, _, blocks, _ in outcomes)
        history.append((rate, passed, [len(blocks) for _, _, _, blocks, _ in outcomes]))
        if passed:
            low = rate
        else:
            high = rate
    return low, high, history


def threshold(pool, rule=component.RULE_SPILL, steps=BISECTION[2], **options):
    """(highest passing rate, lowest failing rate, history) of the bisection."""
    low, high, _ = BISECTION
    return bisect(pool, rule, low, high, steps, options)


# epoch steps compared with the source-first steps
SCHEDULE_STUDIES = (
    ("oldest boundary's final sweeps first, alone (study)", {"schedule": "oldest_first"}),
    ("one phase of the others while the carry-in runs (study)", {"carry_phases": 1}),
    ("two phases of the others while the carry-in runs (study)", {"carry_phases": 2}),
    ("three phases of the others while the carry-in runs (study)", {"carry_phases": 3}),
    ("a phase during the ingest, the source owing no sweep after its carry-in (study)",
     {"ingest_phase": True, "source_owes_one": False}),
    ("rule 5, two phases of the others while the carry-in runs (study)",
     {"target_phase_pair": True, "carry_phases": 2}),
    ("rule 5, no phase while the carry-in runs (study)", {"target_phase_pair": True}),
)
AS_BUILT = {"ingest_phase": True}


def threshold_figures(pool, steps):
    print("Threshold, {} blocks of errors and {} zero blocks, seeds {}, two sweeps per epoch, "
          "six slots".format(BLOCKS, TAIL, ", ".join(str(seed) for seed in SEEDS)))
    results = {}

    def run(label, rule, options):
        started = time.monotonic()
        low, high, history = threshold(pool, rule, steps, **options)
        print(f"  {label}: corrects every block at {low:.7f}, fails at {high:.7f}"
              f" ({time.monotonic() - started:.0f} s)")
        for rate, passed, counts in history:
            print(f"    rate {rate:.7f}  {'pass' if passed else 'fail'}  uncorrected blocks per seed {counts}")
        return low

    print(" source-first epoch steps, the default")
    for rule in component.RULES:
        results[rule] = run(RULE_NAMES[rule], rule, {})
    spill, unlimited = results[component.RULE_SPILL], results[component.RULE_UNLIMITED]
    print(f"  spill rule against the record without limit: {100 * (spill / unlimited - 1):+.1f}%")
    print(" order of the sweep control as built: a phase of the newest's parity while the ingest runs, the source"
          " swept again before its carry-in and once after it")
    built = {rule: run(RULE_NAMES[rule], rule, AS_BUILT) for rule in (component.RULE_SPILL, component.RULE_UNLIMITED)}
    results["as built"] = built[component.RULE_SPILL]
    print(f"    spill rule against the record without limit of the source-first steps:"
          f" {100 * (built[component.RULE_SPILL] / unlimited - 1):+.1f}%, of the same order:"
          f" {100 * (built[component.RULE_SPILL] / built[component.RULE_UNLIMITED] - 1):+.1f}%")
    print(" other epoch steps, spill rule and record without limit")
    for label, options in SCHEDULE_STUDIES:
        study = {rule: run(f"{label}, {RULE_NAMES[rule]}", rule, options)
                 for rule in (component.RULE_SPILL, component.RULE_UNLIMITED)}
        print(f"    spill rule against the source-first steps: {100 * (study[component.RULE_SPILL] / spill - 1):+.1f}%,"
              f" against the record without limit of the same steps:"
              f" {100 * (study[component.RULE_SPILL] / study[component.RULE_UNLIMITED] - 1):+.1f}%")
    return results


def record_figures(pool, rates):
    print("Decodes rejected by rule 2 and blocks left with errors, summed over seeds {}".format(
        ", ".join(str(seed) for seed in SEEDS)))
    print("  rate      rejected (spill)  (three entries)  decodes  uncorrected (spill)  (three entries)  (no limit)")
    for rate in rates:
        jobs = [(seed, rate, rule, {}) for rule in component.RULES for seed in SEEDS]
        outcomes = pool.map(_job, jobs)
        by_rule = {rule: outcomes[index * len(SEEDS):(index + 1) * len(SEEDS)]
                   for index, rule in enumerate(component.RULES)}

        def total(rule, key):
            return sum(statistics[key] for *_, statistics in by_rule[rule])

        def bad(rule):
            return sum(len(blocks) for _, _, _, blocks, _ in by_rule[rule])
        print(f"  {rate:.5f}  {total(component.RULE_SPILL, 'reject_record_full'):16d}"
              f"  {total(component.RULE_THREE_ENTRIES, 'reject_record_full'):15d}"
              f"  {total(component.RULE_SPILL, 'decodes'):7d}"
              f"  {bad(component.RULE_SPILL):19d}  {bad(component.RULE_THREE_ENTRIES):15d}"
              f"  {bad(component.RULE_UNLIMITED):10d}")
        print(f"    spill rule, eager: {total(component.RULE_SPILL, 'spilled_entries')} entries spilled,"
              f" {total(component.RULE_SPILL, 'retired_entries')} left for the retire walk,"
              f" {total(component.RULE_SPILL, 'mandatory_spills')} commits with more than three entries merged;"
              f" sweeps counted as unchanged {total(component.RULE_SPILL, 'skipped_sweeps')}"
              f" of {total(component.RULE_SPILL, 'skipped_sweeps') + total(component.RULE_SPILL, 'decoded_sweeps')},"
              f" their rejects counted again {total(component.RULE_SPILL, 'repeated_rejects')}")


ORDER_STUDIES = (
    ("source first", {}),
    ("without the deferred sweep at the flush", {"flush_deferred": False}),
    ("one phase during the carry-in", {"carry_phases": 1}),
    ("two phases during the carry-in", {"carry_phases": 2}),
    ("as built, a phase during the ingest and the source swept after its carry-in", AS_BUILT),
    ("a phase during the ingest, the source not swept after its carry-in", {"ingest_phase": True,
                                                                          "source_owes_one": False}),
    ("rule 5, two phases during the carry-in", {"target_phase_pair": True, "carry_phases": 2}),
)
CASE_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def _case_job(arguments):
    import cases
    name, options = arguments
    with open(os.path.join(CASE_DIRECTORY, name + ".err")) as handle:
        first, boundaries, errors = cases.parse_case(handle.read())
    result = window.run_stream(errors, first, boundaries, **options)
    return [block for block in range(first, first + boundaries) if result.residual(block).any()]


def _flush_job(arguments):
    import cases
    seed, options = arguments
    return cases.uncorrected(cases.flush_errors(seed), cases.FLUSH_BOUNDARIES, **options)


FLUSH_RULES = (("flush sweeps every boundary", {"flush_sweeps_all": True}),
               ("release 1.2's flush", {"flush_sweeps_all": False}))


def order_figures(pool):
    import cases
    names = sorted(name[:-4] for name in os.listdir(CASE_DIRECTORY) if name.endswith(".err"))
    seeds = list(cases.FLUSH_SEEDS)
    for rule, flush in FLUSH_RULES:
        print(f"Committed cases under the orders of the sweep control, {rule}, blocks left with errors")
        for label, options in ORDER_STUDIES:
            left = pool.map(_case_job, [(name, {**options, **flush}) for name in names])
            named = ", ".join(f"{name} {' '.join(f'{block:04X}' for block in blocks)}"
                              for name, blocks in zip(names, left) if blocks)
            print(f"  {label}: {named or 'every case corrected'}")
        print(f"Streams of {cases.FLUSH_BOUNDARIES} boundaries at {cases.WORKLOAD_RATE} with errors up to the last"
              f" block but one, seeds {seeds[0]} to {seeds[-1]}, {rule}")
        for label, options in ORDER_STUDIES:
            left = pool.map(_flush_job, [(seed, {**options, **flush}) for seed in seeds])
            failing = {seed: blocks for seed, blocks in zip(seeds, left) if blocks}
            counts = [len(blocks) for blocks in failing.values()]
            print(f"  {label}: {len(failing)} seeds keep errors"
                  + (f", {min(counts)} to {max(counts)} blocks each" if failing else ""))
            for seed, blocks in failing.items():
                print(f"    seed {seed}: {' '.join(f'{block:04X}' for block in blocks)}")


def timeline_run(errors, count, units, depth, cap, **options):
    return window.run_stream(errors, FIRST, count, timing_on=True, units=units, depth=depth, cap=cap, **options)


def steady(result, skip_first=6):
    """Epochs with a full window, after the stream has filled it and before the flush."""
    return [step for step in result.timeline if "header" in step and "retire_end" in step][skip_first - 5:]


def describe_timeline(result, title):
    epochs = steady(result)
    if not epochs:
        raise RuntimeError("no steady-state epoch in the run")

    def mean(key):
        values = [step[key] for step in epochs if key in step]
        return (sum(values) / len(values), max(values)) if values else None
    rows = [
        ("ingest into the empty slot", (window.INGEST_CYCLES, window.INGEST_CYCLES)),
        ("source's phase ends, carry-in starts", mean("carry_start")),
        ("carry-in entries", mean("carry_entries")),
        ("carry-in ends", mean("carry_end")),
        ("oldest boundary's final sweeps end", mean("oldest_end")),
        ("entries spilled in the epoch", mean("spilled")),
        ("retire records, end record included", mean("retire_records")),
        ("port records, spills and retire", _port_mean(epochs)),
        ("retire end", mean("retire_end")),
        ("each phase", _phase_mean(epochs)),
        ("phases per epoch", _phase_count(epochs)),
        ("sweeps end", mean("sweeps_end")),
        ("next header accepted", mean("epoch")),
        ("cut sweeps per epoch", mean("cut_sweeps")),
    ]
    print(f"  {title}: {len(epochs)} epochs with a full window, mean and maximum cycles after the header")
    for label, figure in rows:
        if figure is not None:
            print(f"    {label:40s} {figure[0]:8.0f} {figure[1]:8.0f}")
    return rows


def _port_mean(epochs):
    values = [step["spilled"] + step["retire_records"] for step in epochs]
    return sum(values) / len(values), max(values)


def _phase_mean(epochs):
    values = [cycles for step in epochs for cycles in step["phases"]]
    return sum(values) / len(values), max(values)


def _phase_count(epochs):
    values = [len(step["phases"]) for step in epochs]
    return sum(values) / len(values), max(values)


def occupancy_figures(result, title):
    histogram = result.occupancy
    total = sum(histogram.values())
    busy = sum(count for value, count in histogram.items() if value > 0)
    ordered = sorted(histogram.items())

    def percentile(fraction):
        running = 0
        for value, count in ordered:
            running += count
            if running >= fraction * total:
                return value
        return ordered[-1][0]
    print(f"  {title}: over {total} bank-cycles of update targets in sweeps, {busy} with an update waiting;"
          f" 99th percentile {percentile(0.99)}, 99.9th {percentile(0.999)}, maximum {ordered[-1][0]};"
          f" stall cycles {result.statistics['stall_cycles']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--steps", type=int, default=9)
    parser.add_argument("--workers", type=int, default=2)
    parser.add_argument("--only", choices=("threshold", "records", "orders", "timing"), action="append")
    arguments = parser.parse_args()
    parts = arguments.only or ["threshold", "records", "orders", "timing"]
    with Pool(arguments.workers) as pool:
        if "threshold" in parts:
            threshold_figures(pool, arguments.steps)
        if "records" in parts:
            record_figures(pool, RECORD_RATES)
        if "orders" in parts:
            order_figures(pool)
    if "timing" in parts:
        timing_figures()


PLAN_RATE = 1200 / (512 * 512)
RECORD_RATES = (0.00239, 0.00300, 0.00350, 0.00400, 0.00420, 0.00440, 0.00460)


def timing_figures():
    import cases
    seed = cases.workload_seed()
    draws = patterns.uniforms(seed, BLOCKS)
    count = BLOCKS + TAIL
    for rate, title in ((cases.WORKLOAD_RATE, "threshold rate"), (round(PLAN_RATE, 5), "about 1,200 errors per block")):
        errors = patterns.random_errors(draws, rate, FIRST)
        print(f"Epoch timeline at the {title}, rate {rate}, seed {seed}, cap off, queues unbounded")
        for units in (4, 6, 8):
            result = timeline_run(errors, count, units, None, None)
            describe_timeline(result, f"{units} units")
            occupancy_figures(result, f"{units} units")
        pairs = result.undo_pairs()
        old = timeline_run(errors, count, 4, None, None, schedule="oldest_first")
        describe_timeline(old, "4 units, oldest boundary's final sweeps first (study)")
        kept = window.run_stream(errors, FIRST, count, timing_on=True, units=4, spill="keep")
        walks = [step["retire_records"] - 1 for step in steady(kept)]
        print(f"  flip records sent {result.statistics['flip_records']}, of which {2 * pairs} form {pairs} pairs of"
              f" a flip and its undo, over {BLOCKS} blocks; with the record kept whole {kept.undo_pairs()} pairs,"
              f" and the final walk sends {sum(walks) / len(walks):.0f} entries on average, {max(walks)} at most")

    errors = patterns.random_errors(draws, cases.WORKLOAD_RATE, FIRST)
    for units in (4, 6):
        print(f"Queue depth against epoch length at the threshold rate, {units} units, cap off")
        for depth in (2, 4, 8, 12, 16, 24, 32, None):
            result = timeline_run(errors, count, units, depth, None)
            epochs = steady(result)
            lengths = [step["epoch"] for step in epochs]
            print(f"  depth {str(depth):>9s}: mean epoch {sum(lengths) / len(lengths):7.0f}, maximum {max(lengths):6d},"
                  f" stall cycles {result.statistics['stall_cycles']},"
                  f" carry-in stall cycles {result.statistics['carry_stall_cycles']}")

    three = cases.three_flip_errors()
    count = cases.THREE_FLIPS_BOUNDARIES
    print(f"Epoch timeline with three errors in every word (three_flips case), queue depth {cases.QUEUE_DEPTH}")
    for units in (4, 6, 8):
        for cap in (None, window.EPOCH_CAP):
            result = timeline_run(three, count, units, cases.QUEUE_DEPTH, cap)
            describe_timeline(result, f"{units} units, cap {cap or 'off'}")
            left = sum(int(result.residual(block).sum()) for block in range(FIRST - 1, FIRST + count))
            print(f"    errors left {left}, cut sweeps {result.statistics['cut_sweeps']}")


if __name__ == "__main__":
    os.environ.setdefault("OMP_NUM_THREADS", "1")
    main()
