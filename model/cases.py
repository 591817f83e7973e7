"""Generator of the error-list test cases in tests/cases/."""

import argparse
import os
import sys
from multiprocessing import Pool

import numpy as np

import component
import figures
import patterns
import window

SIZE = 512
FIRST = 0x0100
TERMINATOR = "FFFFFFFFFF"

# the specification's threshold workload, a rate of the model's bisection grid
WORKLOAD_RATE = 0.004418
WORKLOAD_BOUNDARIES = 24
WORKLOAD_TAIL = 5
# The scan starts at seed 21, the first passing seed from 1 under the
# oldest-first steps, so that the workload case stays the one that the
# block period is measured on. Seeds 3, 8, 11 and others below it pass too.
WORKLOAD_SEEDS = range(21, 70)
WORKLOAD_CASES = ("workload", "workload_b", "workload_c")
FLUSH_BOUNDARIES = 12
FLUSH_SEEDS = range(1, 50)
THRESHOLD_STEPS = 2
LIGHT_RATE = 0.001
# The peak load for IR: the first rate of the threshold bisection at which the
# sweep control's order (rule 5, two phases during the carry-in) leaves a block
# with errors, and of seeds 1001 to 1100 at that rate the draw whose units and
# update queues are busiest in the RTL (make peak-screen)
PEAK_RATE = 0.0045
PEAK_SEED = 1090
LIGHT_SEED = 11
LIGHT_BOUNDARIES = 12
LIGHT_TAIL = 2
THREE_FLIPS_SEED = 21
THREE_FLIPS_BOUNDARIES = 16
DIAGONAL_SEED = 31
DIAGONAL_BOUNDARIES = 12
DIAGONAL_GROUP = 8
QUEUE_DEPTH = 16
BETWEEN_RATE = 0.0035
BETWEEN_SEEDS = range(1, 50)
WRONG_TRIPLE_SEED = 41
WRONG_TRIPLE_BOUNDARIES = 8
HELD_SEED = 51
HELD_BOUNDARIES = 8
FULL_RECORDS_SEED = 61
FULL_RECORDS_BOUNDARIES = 10
GRID_ROWS = 4
GRID_COLUMNS = 3
# free columns kept back, so that wrong triples inside them are still found quickly
GRID_SPARE = 200

MARGINS = (None, (0, 0), (4, 1), "final")
COMMAND = "make cases"

# The seeds and comments of every case but flush_chain were found under release 1.2's flush rule, so their
# runs keep that rule. Each case is also checked to be corrected under the current rule.
RELEASE_FLUSH = {"flush_sweeps_all": False}

# The relay chain that the testbench's generator drew at seed 3 in run threshold_flush, added to flush_tail's
# errors: rows A and B of block 010A, and what their columns of block 010B hold besides (row, first column,
# count), at columns first + 100 j mod 512.
CHAIN_BLOCK = FIRST + 10
CHAIN_ROWS = ((4, (211, 228, 131, 165)), (273, (228, 37, 105, 107)))
CHAIN_EXTRA = ((228, 423, 2), (131, 388, 3), (165, 272, 3), (37, 432, 3), (105, 419, 3), (107, 80, 3))
CHAIN_STEP = 100
CHAIN_CARRY_PHASES = 2


def workload_errors(seed):
    blocks = WORKLOAD_BOUNDARIES - WORKLOAD_TAIL
    return patterns.random_errors(patterns.uniforms(seed, blocks), WORKLOAD_RATE, FIRST)


def peak_errors(seed):
    blocks = WORKLOAD_BOUNDARIES - WORKLOAD_TAIL
    return patterns.random_errors(patterns.uniforms(seed, blocks), PEAK_RATE, FIRST)


def light_errors():
    blocks = LIGHT_BOUNDARIES - LIGHT_TAIL
    return patterns.random_errors(patterns.uniforms(LIGHT_SEED, blocks), LIGHT_RATE, FIRST)


def three_flip_errors():
    """Three errors in every row and column of every other block, so every word starts with three."""
    generator = np.random.default_rng(THREE_FLIPS_SEED)
    errors = {}
    for offset in range(0, THREE_FLIPS_BOUNDARIES - 1, 2):
        errors[FIRST + offset] = patterns.permutation_errors(generator, 3)
    return errors


def diagonal_errors():
    """Errors near the diagonal, alternately one and two per row and column."""
    generator = np.random.default_rng(DIAGONAL_SEED)
    errors = {}
    for offset in range(DIAGONAL_BOUNDARIES - 2):
        errors[FIRST + offset] = patterns.diagonal_errors(generator, 1 + (offset & 1), DIAGONAL_GROUP)
    return errors


def uncorrected(errors, boundaries, **options):
    result = window.run_stream(errors, FIRST, boundaries, **options)
    result.check_output_order()
    if not any(options.get(name) for name in ("skip", "timing_on", "carry_phases")) \
            and options.get("schedule", "source_first") == "source_first" and options.get("flush_deferred", True) \
            and options.get("source_owes_one", True):
        result.check_pair_order(alternate=not options.get("ingest_phase"))
    return [block for block in range(FIRST, FIRST + boundaries) if result.residual(block).any()]


def corrected(errors, boundaries, **options):
    return not uncorrected(errors, boundaries, **options)


def with_margins(errors, boundaries, **options):
    return all(corrected(errors, boundaries, skip=margin, **options) for margin in MARGINS)


def workload_seeds(count=len(WORKLOAD_CASES)):
    """First seeds whose streams the model corrects in full, also with one sweep less per boundary."""
    seeds = []
    for seed in WORKLOAD_SEEDS:
        if with_margins(workload_errors(seed), WORKLOAD_BOUNDARIES, **RELEASE_FLUSH):
            seeds.append(seed)
            if len(seeds) == count:
                return seeds
    raise RuntimeError(f"fewer than {count} workload seeds pass every margin run")


def workload_seed():
    return workload_seeds(1)[0]


def between_errors(seed):
    blocks = WORKLOAD_BOUNDARIES - WORKLOAD_TAIL
    return patterns.random_errors(patterns.uniforms(seed, blocks), BETWEEN_RATE, FIRST)


def between_seed():
    """First seed that the three-entry record leaves with errors and the spill rule corrects with margins."""
    for seed in BETWEEN_SEEDS:
        errors = between_errors(seed)
        left = uncorrected(errors, WORKLOAD_BOUNDARIES, rule=component.RULE_THREE_ENTRIES, **RELEASE_FLUSH)
        if left and with_margins(errors, WORKLOAD_BOUNDARIES, **RELEASE_FLUSH):
            return seed, left
    raise RuntimeError(f"no seed at {BETWEEN_RATE} separates the two rules")


def flush_errors(seed):
    """Errors on every block but the last, so that the newest blocks still hold errors at the flush."""
    return patterns.random_errors(patterns.uniforms(seed, FLUSH_BOUNDARIES - 1), WORKLOAD_RATE, FIRST)


def flush_seed():
    """First seed that the model corrects in full and leaves with errors without the deferred sweep at the flush."""
    for seed in FLUSH_SEEDS:
        errors = flush_errors(seed)
        if corrected(errors, FLUSH_BOUNDARIES, **RELEASE_FLUSH):
            left = uncorrected(errors, FLUSH_BOUNDARIES, flush_deferred=False, **RELEASE_FLUSH)
            if left:
                return seed, left
    return None, []


def flush_chain_errors(seed):
    """flush_tail's errors of this seed with the relay chain of threshold_flush in blocks 010A and 010B."""
    errors = {block: bits.copy() for block, bits in flush_errors(seed).items()}
    block = errors[CHAIN_BLOCK]
    after = errors.setdefault(CHAIN_BLOCK + 1, np.zeros((SIZE, SIZE), dtype=bool))

    # the generator draws rows and columns that hold no error of the case
    rows = [row for row, _ in CHAIN_ROWS]
    columns = sorted(set(column for _, chain in CHAIN_ROWS for column in chain))
    if block[rows].any() or errors[CHAIN_BLOCK - 1][:, rows].any() or block[:, columns].any() or after[columns].any():
        raise RuntimeError(f"the chain meets errors of seed {seed}, so it is not the testbench's chain")
    for row, chain in CHAIN_ROWS:
        block[row, list(chain)] = True
    for row, first, count in CHAIN_EXTRA:
        after[row, [(first + CHAIN_STEP * index) % SIZE for index in range(count)]] = True
    return errors


def left_at_flush(errors, boundaries):
    """Errors per block not yet committed when the flush starts."""
    run = window.Window(errors)
    for boundary in range(FIRST, FIRST + boundaries):
        run.offer(boundary, boundary == FIRST)
    left = {}
    for block, error in errors.items():
        remaining = error ^ run.committed[block] if block in run.committed else error
        if remaining.any():
            left[block] = int(remaining.sum())
    return left


# Stall grids
#
# A grid is GRID_ROWS rows of one block with errors in the same GRID_COLUMNS
# columns. Each row has two more errors, chosen so that its five errors
# decode to a wrong triple in the row's own block. The row components commit
# the triples while their boundary is the newest. After its carry-in, the
# next boundary undoes the triples and fixes the two extra errors, and each
# row is left with the grid's three errors on top of its three entries. The
# column components see four errors and wait for the rows, so the grid is
# corrected only if a row may commit six merged entries.

def wrong_triple(generator, grid, free, tries=4000, rounds=25):
    """(extra columns, triple columns) of one row, every column taken from free, or None."""
    pool = np.array(sorted(free), dtype=np.int64)
    for _ in range(rounds):
        first = generator.integers(0, pool.size, tries)
        second = generator.integers(0, pool.size - 1, tries)
        second += second >= first
        pairs = np.stack([pool[first], pool[second]], axis=1)
        positions = component.HALF + np.concatenate([np.broadcast_to(grid, (tries, len(grid))), pairs], axis=1)
        delta1, delta3, delta5 = component.update_syndromes(positions)
        s1 = np.bitwise_xor.reduce(delta1, axis=1)
        s3 = np.bitwise_xor.reduce(delta3, axis=1)
        s5 = np.bitwise_xor.reduce(delta5, axis=1)
        found, count = component.solve(s1, s3, s5, np.ones(tries, dtype=np.int64))
        for index in np.flatnonzero(count == 3):
            triple = found[index] - component.HALF
            if (triple < 0).any():
                continue
            columns = set(int(column) for column in triple)
            extra = set(int(column) for column in pairs[index])
            if columns <= free - extra:
                return sorted(extra), sorted(columns)
    return None


def stall_grid(generator, block, rows, columns, attempts=10):
    """Place one grid in block, taking its indices out of the sets rows and columns."""
    for _ in range(attempts):
        grid_rows = sorted(int(row) for row in generator.choice(sorted(rows), GRID_ROWS, replace=False))
        grid = sorted(int(column) for column in generator.choice(sorted(columns), GRID_COLUMNS, replace=False))
        free = columns - set(grid)
        layout = []
        for row in grid_rows:
            found = wrong_triple(generator, np.array(grid), free)
            if found is None:
                break
            extra, triple = found
            free -= set(extra) | set(triple)
            layout.append((row, grid, extra, triple))
        else:
            for row, _, extra, _ in layout:
                block[row, grid + extra] = True
            rows -= set(grid_rows)
            columns.intersection_update(free)
            return layout
    raise RuntimeError("no stall grid found")


def check_grid_row(events, grid, triple):
    """A grid row commits its wrong triple before the carry-in and the grid after it, spilling the triple."""
    high = [component.HALF + column for column in triple]
    columns = [component.HALF + column for column in grid]
    wanted = [(False, high, [], high), (True, columns, high, columns)]
    got = [(event["carried"], event["flips"], sorted(event["spill"]), event["record"]) for event in events]
    if got != wanted:
        raise RuntimeError(f"grid row commits {got}, expected {wanted}")


def watched_run(errors, boundaries, watch):
    result = window.run_stream(errors, FIRST, boundaries, watch=watch, **RELEASE_FLUSH)
    events = {}
    for event in result.watched:
        events.setdefault((event["boundary"], event["component"]), []).append(event)
    return events


def wrong_triple_errors():
    """One stall grid in the third block."""
    generator = np.random.default_rng(WRONG_TRIPLE_SEED)
    block = np.zeros((SIZE, SIZE), dtype=bool)
    layout = stall_grid(generator, block, set(range(SIZE)), set(range(SIZE)))
    return {FIRST + 2: block}, layout


def held_errors():
    """Entries held through the carry-in of the third boundary, then spilled after it.

    Row q of the second block has one error in each of four columns r, and
    row r of the third block has two more, so component r of the third
    boundary commits one free and two held entries in its first epoch. A
    wrong triple in another row of the third block is held until the
    carry-in and spilled after it, when that row decodes the grid columns
    whose components in the fourth boundary see four errors until then.
    """
    generator = np.random.default_rng(HELD_SEED)
    lower = np.zeros((SIZE, SIZE), dtype=bool)
    middle = np.zeros((SIZE, SIZE), dtype=bool)
    upper = np.zeros((SIZE, SIZE), dtype=bool)
    indices = [int(index) for index in generator.permutation(SIZE)]
    row_q = indices.pop()
    mixed = [indices.pop() for _ in range(4)]
    for row in mixed:
        lower[row_q, row] = True
        for _ in range(2):
            middle[row, indices.pop()] = True
    row = indices.pop()
    grid = sorted(indices.pop() for _ in range(GRID_COLUMNS))
    free = set(indices)
    found = wrong_triple(generator, np.array(grid), free)
    if found is None:
        raise RuntimeError("no wrong triple found for the held-entry case")
    extra, triple = found
    free -= set(extra) | set(triple)
    for column in grid + extra:
        middle[row, column] = True
    for column in grid:
        spread = [int(index) for index in generator.choice(sorted(free), 3, replace=False)]
        free -= set(spread)
        upper[column, spread] = True
    layout = {"row_q": row_q, "mixed": mixed, "row": row, "grid": grid, "extra": extra, "triple": triple}
    return {FIRST + 1: lower, FIRST + 2: middle, FIRST + 3: upper}, layout


def full_records_errors():
    """As many stall grids as fit in every other block, so that rows spill three entries each at once."""
    generator = np.random.default_rng(FULL_RECORDS_SEED)
    errors = {}
    grids = {}
    for offset in range(1, FULL_RECORDS_BOUNDARIES - 2, 2):
        block = np.zeros((SIZE, SIZE), dtype=bool)
        columns = set(range(SIZE))
        rows = set(range(SIZE))
        count = 0
        while len(columns) >= GRID_COLUMNS + GRID_ROWS * 5 + GRID_SPARE:
            stall_grid(generator, block, rows, columns)
            count += 1
        errors[FIRST + offset] = block
        grids[FIRST + offset] = count
    return errors, grids


def format_case(errors, boundaries, comments):
    lines = ["// " + comment for comment in comments]
    lines.append(f"{FIRST:04X}")
    lines.append(f"{boundaries:04X}")
    for block in sorted(errors):
        if not FIRST <= block < FIRST + boundaries:
            raise ValueError("errors outside the blocks of the stream")
        rows, columns = np.nonzero(errors[block])
        for row, column in zip(rows, columns):
            lines.append(f"{(block << 18) | (int(row) << 9) | int(column):010X}")
    lines.append(TERMINATOR)
    return "\n".join(lines) + "\n"


def parse_case(text):
    """(first, boundaries, errors) of a case file; raises ValueError on any malformed line."""
    lines = [line.strip() for line in text.splitlines()]
    while lines and lines[0].startswith("//"):
        lines.pop(0)
    if len(lines) < 3 or lines[-1] != TERMINATOR:
        raise ValueError("missing header or terminator")
    first = int(lines[0], 16)
    boundaries = int(lines[1], 16)
    if first >= 1 << 16 or boundaries < 2:
        raise ValueError("bad first boundary or count")
    errors = {}
    previous = -1
    for line in lines[2:-1]:
        if len(line) != 10:
            raise ValueError(f"bad error word {line!r}")
        value = int(line, 16)
        if value >> 34:
            raise ValueError(f"nonzero upper bits in {line}")
        if value <= previous:
            raise ValueError(f"error words not sorted or repeated at {line}")
        previous = value
        block, row, column = value >> 18, (value >> 9) & 511, value & 511
        if not first <= block < first + boundaries:
            raise ValueError(f"block {block:#x} outside the stream's blocks")
        errors.setdefault(block, np.zeros((512, 512), dtype=bool))[row, column] = True
    return first, boundaries, errors


def listed(values):
    return ", ".join(str(value) for value in values)


def spoken(values):
    values = [str(value) for value in values]
    return values[0] if len(values) == 1 else ", ".join(values[:-1]) + " and " + values[-1]


def left_with_errors(blocks):
    if not blocks:
        return "with the three-entry record (study) every block is corrected too"
    named = ", ".join(f"{block:04X}" for block in blocks)
    return f"with the three-entry record (study) block{'s' if len(blocks) > 1 else ''} {named} " \
           f"{'are' if len(blocks) > 1 else 'is'} left with errors"


def build(out, workers):
    os.makedirs(out, exist_ok=True)
    written = []

    with Pool(workers) as pool:
        low, high, _ = figures.threshold(pool)
    if abs(low - WORKLOAD_RATE) > THRESHOLD_STEPS * (high - low) * 1.01:
        raise RuntimeError(f"the spill rule's threshold is now {low}, more than {THRESHOLD_STEPS} grid steps "
                           f"from the workload rate {WORKLOAD_RATE}")
    seeds = workload_seeds()
    for name, seed in zip(WORKLOAD_CASES, seeds):
        written.append((name, workload_errors(seed), WORKLOAD_BOUNDARIES, [
            f"seed {seed}, rate {WORKLOAD_RATE}, the specification's threshold workload",
            f"errors on blocks {FIRST:04X} to {FIRST + WORKLOAD_BOUNDARIES - WORKLOAD_TAIL - 1:04X}, "
            f"the last {WORKLOAD_TAIL} blocks are zero",
            "the model corrects every block, also with one sweep less for every boundary",
        ]))

    errors = light_errors()
    if not corrected(errors, LIGHT_BOUNDARIES, **RELEASE_FLUSH):
        raise RuntimeError("light case is not corrected by the model")
    written.append(("light", errors, LIGHT_BOUNDARIES, [
        f"seed {LIGHT_SEED}, rate {LIGHT_RATE}",
        f"errors on blocks {FIRST:04X} to {FIRST + LIGHT_BOUNDARIES - LIGHT_TAIL - 1:04X}, "
        f"the last {LIGHT_TAIL} blocks are zero",
        "the model corrects every block",
    ]))

    errors = three_flip_errors()
    outcome = []
    for units in (4, 6, 8):
        for cap in (None, window.EPOCH_CAP):
            good = corrected(errors, THREE_FLIPS_BOUNDARIES, units=units, cap=cap, depth=QUEUE_DEPTH, timing_on=True,
                             **RELEASE_FLUSH)
            outcome.append(f"{units} units cap {cap or 'off'} {'corrected' if good else 'NOT corrected'}")
    written.append(("three_flips", errors, THREE_FLIPS_BOUNDARIES, [
        f"seed {THREE_FLIPS_SEED}, rate {sum(int(block.sum()) for block in errors.values()) / (512 * 512 * (THREE_FLIPS_BOUNDARIES - 1)):.5f} "
        "(three errors in every row and column of every other block)",
        "every word of every boundary starts with exactly three errors",
        "model: " + ", ".join(outcome),
    ]))

    errors = diagonal_errors()
    if not corrected(errors, DIAGONAL_BOUNDARIES, **RELEASE_FLUSH):
        raise RuntimeError("diagonal case is not corrected by the model")
    written.append(("diagonal", errors, DIAGONAL_BOUNDARIES, [
        f"seed {DIAGONAL_SEED}, rate {sum(int(block.sum()) for block in errors.values()) / (512 * 512 * (DIAGONAL_BOUNDARIES - 1)):.5f} "
        f"(alternately one and two errors per row and column, B[a][b] with a and b in one group of {DIAGONAL_GROUP})",
        "both crossing words of every error start with at most three errors, so either can decode it",
        "the model corrects every block",
    ]))

    seed, left = between_seed()
    errors = between_errors(seed)
    written.append(("threshold", errors, WORKLOAD_BOUNDARIES, [
        f"seed {seed}, rate {BETWEEN_RATE}",
        f"errors on blocks {FIRST:04X} to {FIRST + WORKLOAD_BOUNDARIES - WORKLOAD_TAIL - 1:04X}, "
        f"the last {WORKLOAD_TAIL} blocks are zero",
        "the model corrects every block, also with one sweep less for every boundary",
        left_with_errors(left),
    ]))

    seed, left = flush_seed()
    if seed is None:
        print(f"no seed in {FLUSH_SEEDS.start} to {FLUSH_SEEDS.stop - 1} needs the deferred sweep at the flush,"
              " so there is no flush_tail case", file=sys.stderr)
    else:
        errors = flush_errors(seed)
        at_flush = left_at_flush(errors, FLUSH_BOUNDARIES)
        margins = sorted(set(block for margin in MARGINS[1:]
                             for block in uncorrected(errors, FLUSH_BOUNDARIES, skip=margin, **RELEASE_FLUSH)))
        written.append(("flush_tail", errors, FLUSH_BOUNDARIES, [
            f"seed {seed}, rate {WORKLOAD_RATE}, errors on blocks {FIRST:04X} to "
            f"{FIRST + FLUSH_BOUNDARIES - 2:04X}, the last block is zero",
            "errors not yet corrected when the flush starts: "
            + ", ".join(f"{count} in block {block:04X}" for block, count in sorted(at_flush.items())),
            "the model corrects every block; without the newest boundary's deferred sweep at the flush (study) "
            + ("blocks " if len(left) > 1 else "block ") + ", ".join(f"{block:04X}" for block in left)
            + (" are" if len(left) > 1 else " is") + " left with errors",
            ("no margin: with one sweep less the model leaves blocks " + ", ".join(f"{block:04X}" for block in margins))
            if margins else "the model corrects every block, also with one sweep less for every boundary",
        ]))

        errors = flush_chain_errors(seed)
        if not corrected(errors, FLUSH_BOUNDARIES):
            raise RuntimeError("the model does not correct the chain of threshold_flush")
        release = uncorrected(errors, FLUSH_BOUNDARIES, **RELEASE_FLUSH)
        carry = uncorrected(errors, FLUSH_BOUNDARIES, carry_phases=CHAIN_CARRY_PHASES, **RELEASE_FLUSH)
        if not {CHAIN_BLOCK, CHAIN_BLOCK + 1} <= set(release) & set(carry):
            raise RuntimeError("release 1.2's flush rule corrects the chain of threshold_flush")
        margins = sorted(set(block for margin in MARGINS[1:]
                             for block in uncorrected(errors, FLUSH_BOUNDARIES, skip=margin)))
        (row_a, columns_a), (row_b, columns_b) = CHAIN_ROWS
        extra = "; ".join(f"row {row} columns {listed(sorted((first + CHAIN_STEP * index) % SIZE for index in range(count)))}"
                          for row, first, count in CHAIN_EXTRA)
        written.append(("flush_chain", errors, FLUSH_BOUNDARIES, [
            f"the errors of flush_tail (seed {seed}) and the relay chain that the testbench's generator drew at "
            "seed 3 in run threshold_flush",
            f"block {CHAIN_BLOCK:04X}: row A {row_a} with columns {spoken(columns_a)}, row B {row_b} with columns "
            f"{spoken(columns_b)}",
            f"block {CHAIN_BLOCK + 1:04X}: {extra}",
            "the model corrects every block; under release 1.2's flush rule (study) it leaves blocks "
            + spoken(f"{block:04X}" for block in release) + ", and blocks " + spoken(f"{block:04X}" for block in carry)
            + f" with {('one', 'two', 'three')[CHAIN_CARRY_PHASES - 1]} phases of the others during each carry-in",
            ("with one sweep less the model leaves blocks " + ", ".join(f"{block:04X}" for block in margins))
            if margins else "the model corrects every block, also with one sweep less for every boundary",
        ]))

    errors, layout = wrong_triple_errors()
    left = uncorrected(errors, WRONG_TRIPLE_BOUNDARIES, rule=component.RULE_THREE_ENTRIES, **RELEASE_FLUSH)
    if not with_margins(errors, WRONG_TRIPLE_BOUNDARIES, **RELEASE_FLUSH) or left != [FIRST + 2]:
        raise RuntimeError("wrong-triple case does not separate the two rules")
    events = watched_run(errors, WRONG_TRIPLE_BOUNDARIES, [(FIRST + 2, row) for row, *_ in layout])
    for row, grid, _, triple in layout:
        check_grid_row(events.get((FIRST + 2, row), []), grid, triple)
    rows = "; ".join(f"row {row}, extra columns {listed(extra)}, triple {listed(triple)}"
                     for row, _, extra, triple in layout)
    written.append(("s1_undo", errors, WRONG_TRIPLE_BOUNDARIES, [
        f"seed {WRONG_TRIPLE_SEED}, one grid in block {FIRST + 2:04X}, columns {listed(layout[0][1])}",
        f"the five errors of each grid row decode to a wrong triple in its own block: {rows}",
        "the model corrects every block, also with one sweep less for every boundary",
        left_with_errors(left),
    ]))

    errors, layout = held_errors()
    if not with_margins(errors, HELD_BOUNDARIES, **RELEASE_FLUSH):
        raise RuntimeError("held-entry case is not corrected by the model")
    events = watched_run(errors, HELD_BOUNDARIES, [(FIRST + 2, row) for row in layout["mixed"] + [layout["row"]]])
    check_grid_row(events.get((FIRST + 2, layout["row"]), []), layout["grid"], layout["triple"])
    for row in layout["mixed"]:
        got = [(event["carried"], event["spill"], len(event["record"])) for event in events.get((FIRST + 2, row), [])]
        if got != [(False, [layout["row_q"]], 2)]:
            raise RuntimeError(f"component {row} of the held-entry case commits {got}")
    written.append(("carry_hold", errors, HELD_BOUNDARIES, [
        f"seed {HELD_SEED}, block {FIRST + 1:04X} row {layout['row_q']} has errors in columns "
        f"{listed(layout['mixed'])}, and those rows of block {FIRST + 2:04X} have two more each",
        f"so components {listed(layout['mixed'])} of boundary {FIRST + 2:04X} commit one free and two held entries "
        "before its carry-in",
        f"block {FIRST + 2:04X} row {layout['row']} decodes to the wrong triple {listed(layout['triple'])}, held "
        f"until the carry-in and spilled after it, when the row decodes columns {listed(layout['grid'])}",
        "the model corrects every block, also with one sweep less for every boundary",
    ]))

    errors, grids = full_records_errors()
    left = uncorrected(errors, FULL_RECORDS_BOUNDARIES, rule=component.RULE_THREE_ENTRIES, **RELEASE_FLUSH)
    if not with_margins(errors, FULL_RECORDS_BOUNDARIES, **RELEASE_FLUSH):
        raise RuntimeError("full-records case is not corrected by the model")
    result = window.run_stream(errors, FIRST, FULL_RECORDS_BOUNDARIES, spill="mandatory", **RELEASE_FLUSH)
    written.append(("retire_stall", errors, FULL_RECORDS_BOUNDARIES, [
        f"seed {FULL_RECORDS_SEED}, " + ", ".join(f"{count} grids in block {block:04X}" for block, count in grids.items()),
        f"{result.statistics['mandatory_spills']} commits merge six entries and spill three, "
        f"{GRID_ROWS * sum(grids.values()) // len(grids)} of them in one phase of each boundary after its carry-in",
        "the model corrects every block, also with one sweep less for every boundary",
        left_with_errors(left),
    ]))

    for name, errors, boundaries, _ in written:
        if not corrected(errors, boundaries):
            raise RuntimeError(f"case {name} is not corrected under the current flush rule")

    # Above the threshold a block may be left with errors, so this case alone is not held to it
    seed = PEAK_SEED
    errors = peak_errors(seed)
    left = uncorrected(errors, WORKLOAD_BOUNDARIES)
    written.append(("peak", errors, WORKLOAD_BOUNDARIES, [
        f"seed {seed}, rate {PEAK_RATE}, just above the decoding threshold, for the peak power of IR",
        f"errors on blocks {FIRST:04X} to {FIRST + WORKLOAD_BOUNDARIES - WORKLOAD_TAIL - 1:04X}, "
        f"the last {WORKLOAD_TAIL} blocks are zero",
        "the model corrects every block" if not left else
        "the model leaves errors in " + ", ".join(f"{block:04X}" for block in left),
    ]))

    for name, errors, boundaries, comments in written:
        header = [f"generated by model/cases.py with '{COMMAND}', do not edit"] + comments
        text = format_case(errors, boundaries, header)
        path = os.path.join(out, name + ".err")
        with open(path, "w") as handle:
            handle.write(text)
        print(f"{path}: {len(text)} bytes, {sum(int(block.sum()) for block in errors.values())} errors")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--workers", type=int, default=3)
    arguments = parser.parse_args()
    build(arguments.out, arguments.workers)


if __name__ == "__main__":
    sys.exit(main())
