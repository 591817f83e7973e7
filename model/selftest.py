"""Self-tests of the reference model; every check is also run once on a bad input and must fail there."""

import sys
import traceback
from collections import Counter

import numpy as np

import cases
import component
import gf
import patterns
import timing
import window

RESULTS = []


def test(function):
    RESULTS.append(function)
    return function


def expect_failure(check, *arguments, **options):
    try:
        check(*arguments, **options)
    except AssertionError:
        return
    raise AssertionError(f"{check.__name__} passed on a bad input")


# component decoder

def decode_set(positions, record=(), zero_start=False, component_number=0, carried=False, spill_free=False,
               rule=component.RULE_SPILL):
    word = component.pack_word(*component.syndrome_of(positions), list(record))
    return component.decode_word(word, zero_start, component_number, carried, spill_free, rule)


def record_of(entries):
    return component.pack_word(0, 0, 0, 0, entries) >> 32


def check_decodes(decoder, sets):
    for positions in sets:
        result = decoder(positions)
        assert result["commit"], f"{positions} not committed"
        got = result["flip_position"][:result["flip_count"]]
        assert got == sorted(positions), f"{positions} decoded as {got}"


def check_rejects(decoder, sets):
    for positions in sets:
        result = decoder(positions)
        assert result["decoded"] and result["reject"] and not result["commit"], f"{positions} not rejected"
        assert result["reason"] == component.REJECT_NO_SOLUTION


def broken_decoder(positions):
    """Decoder whose field has the wrong parity handling: drops position 1023."""
    return decode_set([position for position in positions if position != 1023] or [0])


@test
def field_tables():
    assert gf.EXP[gf.ORDER] == 1 and gf.EXP[1] == 2 and gf.EXP[10] == 0b1001
    assert int(gf.multiply(gf.EXP[700], gf.EXP[400])) == gf.EXP[(700 + 400) % gf.ORDER]


@test
def every_single_error():
    sets = [[position] for position in range(1024)]
    check_decodes(decode_set, sets)
    for position in range(1024):
        result = decode_set([position])
        assert result["record"] == (1 << 30) | position, f"record of {position}"
    expect_failure(check_decodes, broken_decoder, [[1023]])


@test
def single_errors_with_zero_start():
    for position in range(1024):
        result = decode_set([position], zero_start=True)
        if position < 512:
            assert result["reject"] and result["reason"] == component.REJECT_ZERO_START
        else:
            assert result["commit"]


@test
def random_doubles_and_triples():
    generator = np.random.default_rng(101)
    sets = []
    for size in (2, 3):
        sets += [sorted(int(p) for p in generator.choice(1024, size, replace=False)) for _ in range(1500)]
        sets += [sorted([1023] + [int(p) for p in generator.choice(1023, size - 1, replace=False)]) for _ in range(500)]
    sets += [[0, 1023], [1022, 1023], [0, 1, 2], [1021, 1022, 1023], [511, 512, 1023]]
    check_decodes(decode_set, sets)
    expect_failure(check_decodes, broken_decoder, [[5, 1023]])


@test
def four_errors_rejected():
    generator = np.random.default_rng(102)
    sets = [sorted(int(p) for p in generator.choice(1024, 4, replace=False)) for _ in range(2000)]
    sets += [sorted([1023] + [int(p) for p in generator.choice(1023, 3, replace=False)]) for _ in range(500)]
    check_rejects(decode_set, sets)
    expect_failure(check_rejects, decode_set, [[1, 2, 3]])


def table_decoder():
    """Independent decoder: every pair of positions below 1023 indexed by (S1, S3)."""
    first, second = np.triu_indices(gf.ORDER, 1)
    s1 = gf.locator_power(first, 1) ^ gf.locator_power(second, 1)
    s3 = gf.locator_power(first, 3) ^ gf.locator_power(second, 3)
    table = np.full(1 << 20, -1, dtype=np.int64)
    keys = (s1 << 10) | s3
    if np.unique(keys).size != keys.size:
        raise AssertionError("pairs are not unique in (S1, S3)")
    table[keys] = np.arange(keys.size)
    every = np.arange(gf.ORDER)

    def solve(s1_value, s3_value, s5_value):
        """All sets of at most three positions below 1023 with these syndromes."""
        found = set()
        if s1_value == 0 and s3_value == 0 and s5_value == 0:
            found.add(())
        if s1_value and gf.power(s1_value, 3) == s3_value and gf.power(s1_value, 5) == s5_value:
            found.add((int(gf.LOG[s1_value]),))
        index = table[(s1_value << 10) | s3_value]
        if index >= 0:
            pair = (int(first[index]), int(second[index]))
            if gf.locator_power(pair[0], 5) ^ gf.locator_power(pair[1], 5) == s5_value:
                found.add(pair)
        rest1 = s1_value ^ gf.locator_power(every, 1)
        rest3 = s3_value ^ gf.locator_power(every, 3)
        candidates = table[(rest1 << 10) | rest3]
        for position in np.flatnonzero(candidates >= 0):
            index = candidates[position]
            triple = tuple(sorted((int(position), int(first[index]), int(second[index]))))
            if len(set(triple)) == 3:
                s5_sum = np.bitwise_xor.reduce(gf.locator_power(np.array(triple), 5))
                if s5_sum == s5_value:
                    found.add(triple)
        return found
    return solve


@test
def independent_table_decoder():
    solve = table_decoder()
    generator = np.random.default_rng(103)
    syndromes = [tuple(int(v) for v in generator.integers(0, 1024, 3)) + (int(generator.integers(2)),) for _ in range(1500)]
    for size in (1, 2, 3, 4, 5):
        for _ in range(150):
            positions = [int(p) for p in generator.choice(1024, size, replace=False)]
            syndromes.append(component.syndrome_of(positions))
    for s1, s3, s5, parity in syndromes:
        below = solve(s1, s3, s5)
        expected = set()
        for found in below:
            if len(found) & 1 == parity:
                expected.add(found)
            elif len(found) < 3:
                expected.add(found + (1023,))
        assert len(expected) <= 1, "more than one solution within distance three"
        positions, count = component.solve([s1], [s3], [s5], [parity])
        got = set() if count[0] < 0 else {tuple(int(p) for p in positions[0][:count[0]])}
        assert got == expected, f"syndrome {(s1, s3, s5, parity)}: {got} against {expected}"


@test
def merge_rules():
    # a flip that undoes an entry removes it, the others keep their order
    result = decode_set([5, 700, 1022], record=[700, 9])
    assert result["commit"]
    assert result["record"] == component.pack_word(0, 0, 0, 0, [9, 5, 1022]) >> 32
    # new positions follow in ascending order
    result = decode_set([900, 30], record=[600])
    assert result["record"] == component.pack_word(0, 0, 0, 0, [600, 30, 900]) >> 32
    # old order is kept even when it is not ascending
    result = decode_set([40], record=[800, 20])
    assert result["record"] == component.pack_word(0, 0, 0, 0, [800, 20, 40]) >> 32
    # a full record of the study rule rejects a fourth entry and leaves the word
    word = component.pack_word(*component.syndrome_of([77]), [1, 2, 3])
    result = component.decode_word(word, False, 0, rule=component.RULE_THREE_ENTRIES)
    assert result["reject"] and result["reason"] == component.REJECT_RECORD_FULL
    assert result["record"] == word >> 32 and result["flip_count"] == 0
    # a full record accepts an undo
    result = decode_set([2], record=[1, 2, 3])
    assert result["commit"] and result["record"] == component.pack_word(0, 0, 0, 0, [1, 3]) >> 32
    # undo and add at once within three entries
    result = decode_set([3, 4], record=[1, 2, 3])
    assert result["commit"] and result["record"] == component.pack_word(0, 0, 0, 0, [1, 2, 4]) >> 32
    # undo of every entry empties the record
    result = decode_set([1, 2, 3], record=[3, 1, 2])
    assert result["commit"] and result["record"] == 0


def check_held_rule(decoder):
    """Rule 2 counts held entries only, and a spill takes free entries in merged order."""
    cases = [
        # (flips, record, carried, register empty) -> (commit, spilled, record after)
        (([900], [600, 700, 800], False, True), (False, [], [600, 700, 800])),
        (([900], [600, 700, 800], True, True), (True, [600, 700, 800], [900])),
        (([900], [600, 700, 800], True, False), (True, [600], [700, 800, 900])),
        (([10, 800], [5, 600, 700], False, True), (True, [5, 10], [600, 700, 800])),
        (([10, 800], [5, 600, 700], False, False), (True, [5, 10], [600, 700, 800])),
        (([800], [600, 700, 5], False, False), (True, [5], [600, 700, 800])),
        (([700, 900], [600, 700, 800], False, True), (True, [], [600, 800, 900])),
        (([5, 900], [600, 700, 800], False, True), (False, [], [600, 700, 800])),
        (([5, 900], [600, 700, 800], True, True), (True, [600, 700, 800], [5, 900])),
        (([20, 30], [10, 40, 600], False, True), (True, [10, 40, 20], [600, 30])),
        (([20, 30], [10, 40, 600], False, False), (True, [10, 40], [600, 20, 30])),
        (([20, 30, 1023], [10, 40, 600], False, False), (True, [10, 40, 20], [600, 30, 1023])),
        (([1, 2, 3], [], False, True), (True, [1, 2, 3], [])),
        (([513, 514], [], False, True), (True, [], [513, 514])),
    ]
    for (flips, record, carried, empty), (commit, spilled, after) in cases:
        result = decoder(flips, record, carried, empty)
        got = (result["commit"], result["spill_position"][:result["spill_count"]])
        assert got == (commit, spilled), f"{flips} on {record}, carried {carried}: {got}"
        expected = record_of(after) if commit else component.pack_word(0, 0, 0, 0, record) >> 32
        assert result["record"] == expected, f"{flips} on {record}, carried {carried}: record"
        if not commit:
            assert result["reason"] == component.REJECT_RECORD_FULL


@test
def held_entries_rule():
    def spill_rule(flips, record, carried, empty):
        return decode_set(flips, record, carried=carried, spill_free=empty)

    def three_entries(flips, record, carried, empty):
        return decode_set(flips, record, carried=carried, spill_free=empty, rule=component.RULE_THREE_ENTRIES)

    def all_entries_held(flips, record, carried, empty):
        return decode_set(flips, record, carried=False, spill_free=empty)
    check_held_rule(spill_rule)
    expect_failure(check_held_rule, three_entries)
    expect_failure(check_held_rule, all_entries_held)

    # no held entry is ever spilled, on random words
    generator = np.random.default_rng(104)
    for _ in range(3000):
        record = sorted(int(p) for p in generator.choice(1024, int(generator.integers(4)), replace=False))
        flips = [int(p) for p in generator.choice(1024, int(generator.integers(1, 4)), replace=False)]
        carried = bool(generator.integers(2))
        result = decode_set(flips, record, carried=carried, spill_free=bool(generator.integers(2)))
        spilled = result["spill_position"][:result["spill_count"]]
        assert carried or all(position < 512 for position in spilled), f"held entry spilled from {record}"
        assert (result["record"] >> 30) <= 3

    # a spill that would keep four entries is refused by the model itself
    try:
        component.decode(*([value] for value in component.syndrome_of([900])), [[600, 700, 800]], [3], [False],
                         [False], component.RULE_UNLIMITED, [True])
    except AssertionError:
        pass
    else:
        raise AssertionError("a record of four held entries was written")


@test
def word_fields():
    assert component.update_word(1023) == 0x40000000
    assert component.update_word(0) == 0x40100401
    result = component.decode_word(0, False, 7)
    assert not result["decoded"] and not result["commit"] and not result["reject"]
    result = component.decode_word(1 << 31, False, 7)
    assert not result["decoded"], "bit 31 is reserved"
    result = decode_set([3], component_number=200)
    assert result["update_previous"] == component.update_word(712)
    assert result["update_next"] == component.update_word(200)
    result = decode_set([1023])
    assert result["commit"] and result["flip_position"] == [1023, 0, 0]


# window

def small_stream(rate, seed, blocks, tail, zero_block=True, **options):
    errors = patterns.random_errors(patterns.uniforms(seed, blocks), rate, cases.FIRST)
    return errors, window.run_stream(errors, cases.FIRST, blocks + tail, zero_block=zero_block, **options)


@test
def syndromes_follow_errors():
    errors, result = small_stream(0.002, 7, 8, 2, check=True)
    for block in range(cases.FIRST, cases.FIRST + 10):
        assert not result.residual(block).any(), f"block {block:#x} left with errors"
    broken = window.Window(errors, check=False)
    broken.offer(cases.FIRST, True)
    broken.s1[broken.slot_of[cases.FIRST], 17] ^= 1
    try:
        broken.check_syndromes()
    except AssertionError:
        pass
    else:
        raise AssertionError("a corrupted word passed the syndrome check")


@test
def zero_block_start():
    errors = patterns.random_errors(patterns.uniforms(8, 6), 0.003, cases.FIRST)
    result = window.run_stream(errors, cases.FIRST, 8, zero_block=True)
    assert cases.FIRST - 1 not in result.retired, "flip below 512 in the first boundary"
    errors[cases.FIRST - 1] = patterns.uniforms(9, 1)[0] < 0.0005
    result = window.run_stream(errors, cases.FIRST, 8, zero_block=False, check=True)
    assert cases.FIRST - 1 in result.retired and result.retired[cases.FIRST - 1].any()
    assert not result.residual(cases.FIRST - 1).any(), "sparse errors of the block before the stream"
    try:
        window.run_stream(errors, cases.FIRST, 8, zero_block=True)
    except ValueError:
        pass
    else:
        raise AssertionError("zero-block flag accepted on a boundary whose previous block has errors")


def stream_outcome(window_run):
    """Decodes, rejects and the flips per block of a run, which the spill timing must not change."""
    keys = ("decodes", "commits", "flips", "reject_no_solution", "reject_record_full", "reject_zero_start")
    counts = {key: window_run.statistics[key] for key in keys}
    retired = {block: np.flatnonzero(bits).tolist() for block, bits in window_run.retired.items() if bits.any()}
    committed = {block: np.flatnonzero(bits).tolist() for block, bits in window_run.committed.items() if bits.any()}
    return counts, retired, committed


def check_spill_timing(errors, count, rule):
    outcomes = []
    for spill, seed in (("keep", 0), ("eager", 0), ("mandatory", 0), ("random", 1), ("random", 2)):
        result = window.run_stream(errors, cases.FIRST, count, rule=rule, spill=spill, spill_seed=seed, check=True)
        result.check_output_order()
        outcomes.append(stream_outcome(result))
    for outcome in outcomes[1:]:
        assert outcome == outcomes[0], "decodes or flips depend on when entries are spilled"
    return outcomes[0]


@test
def spill_timing_changes_nothing():
    # one of the few short streams in which rule 2 rejects a decode
    errors = patterns.random_errors(patterns.uniforms(21, 8), 0.0044, cases.FIRST)
    counts, _, _ = check_spill_timing(errors, 11, component.RULE_SPILL)
    assert counts["reject_record_full"] > 0, "the run has no decode that rule 2 rejects"
    expect_failure(check_spill_timing, errors, 11, component.RULE_THREE_ENTRIES)


@test
def output_order():
    errors, result = small_stream(0.003, 14, 8, 2)
    result.check_output_order()
    assert any(event[0] == "flip" for event in result.output)
    end = next(index for index, event in enumerate(result.output) if event[0] == "end")
    boundary = result.output[end][1]
    late = ("flip", boundary - 1, np.array([3]), np.array([4]))
    result.output.insert(end + 1, late)
    try:
        result.check_output_order()
    except AssertionError:
        pass
    else:
        raise AssertionError("a flip after the end record that made its block final passed")


@test
def flush_and_numbering_break():
    errors = patterns.random_errors(patterns.uniforms(10, 12), 0.0015, cases.FIRST)
    run = window.Window(errors, check=True)
    for boundary in range(cases.FIRST, cases.FIRST + 4):
        run.offer(boundary, boundary == cases.FIRST)
    carried = run.statistics["carry_entries"]
    run.offer(cases.FIRST + 6, False)
    assert run.resident == [cases.FIRST + 6], "a numbering break must flush"
    assert run.statistics["carry_entries"] == carried, "no carry-in into a new stream"
    assert run.statistics["retired_boundaries"] == 4
    run.flush()
    assert not run.resident and run.statistics["retired_boundaries"] == 5


@test
def full_window_retires_oldest():
    for flush_sweeps_all in (True, False):
        errors, result = small_stream(0.001, 12, 9, 3, flush_sweeps_all=flush_sweeps_all)
        assert result.statistics["retired_boundaries"] == 12
        assert result.statistics["final_sweeps"] == 2 * 12, "every boundary gets two final sweeps, at a flush too"
    _, result = small_stream(0.001, 12, 9, 3, schedule="oldest_first")
    assert result.statistics["retired_boundaries"] == 12
    assert result.statistics["phases_oldest"] == 2 * (12 - 5)


# epoch steps

def check_epoch_sweeps(events):
    """In every epoch the newest boundary is swept once after its carry-in and every other boundary twice."""
    epochs = []
    for event in events:
        if event[0] in ("header", "flush"):
            epochs.append((event, Counter(), set()))
        elif event[0] == "carry":
            epochs[-1][2].add(event[2])
        elif event[0] == "sweep":
            epochs[-1][1][event[1]] += 1
    for (kind, boundary), sweeps, carried in epochs:
        if kind != "header":
            continue
        for swept, count in sweeps.items():
            wanted = 1 if swept in carried else 2
            assert count == wanted, f"epoch {boundary:#x}: boundary {swept:#x} swept {count} times, not {wanted}"


def check_flush_alternation(events):
    """From a flush on, neighbours are swept in turn, unchanged sweeps included, until one of them retires."""
    for index, event in enumerate(events):
        if event[0] != "flush":
            continue
        tail = []
        for later in events[index + 1:]:
            if later[0] == "header":
                break
            tail.append(later)
        retired = [later[1] for later in tail if later[0] == "retire"]
        for boundary in retired:
            if boundary + 1 not in retired:
                continue
            last = None
            for later in tail:
                if later[0] == "retire" and later[1] in (boundary, boundary + 1):
                    break
                if later[0] == "sweep" and later[1] in (boundary, boundary + 1):
                    if later[1] == last:
                        raise AssertionError(f"flush of {event[1]:#x}: {last:#x} swept twice in a row against its "
                                             f"neighbour {boundary + boundary + 1 - last:#x}")
                    last = later[1]


def flush_stream(**options):
    """Twelve boundaries at the workload rate with errors up to the last block but one, as in flush_tail."""
    errors = patterns.random_errors(patterns.uniforms(1, 11), cases.WORKLOAD_RATE, cases.FIRST)
    return errors, window.run_stream(errors, cases.FIRST, 12, check=True, **options)


@test
def epoch_order():
    errors, result = flush_stream()
    result.check_pair_order()
    check_epoch_sweeps(result.events)
    check_flush_alternation(result.events)
    assert result.statistics["skipped_sweeps"] > 0
    assert not any(result.residual(block).any() for block in errors)

    # release 1.2's flush sweeps the final boundary without its successor
    errors, release = flush_stream(flush_sweeps_all=False)
    release.check_pair_order()
    check_epoch_sweeps(release.events)
    assert not any(release.residual(block).any() for block in errors)
    expect_failure(check_flush_alternation, release.events)

    # the order as built keeps the carry-in's pair order, but the source's sweep after its carry-in
    # changes j+1, which the next phase 1 decodes again without j in between
    _, built = flush_stream(ingest_phase=True)
    built.check_pair_order(alternate=False)
    expect_failure(built.check_pair_order)

    # the deferred sweep dropped at the flush, the others swept while the carry-in runs, the source not
    # owing a sweep after its carry-in, the old steps
    expect_failure(flush_stream(flush_deferred=False)[1].check_pair_order)
    expect_failure(flush_stream(flush_deferred=False, flush_sweeps_all=False)[1].check_pair_order)
    expect_failure(flush_stream(ingest_phase=True, source_owes_one=False)[1].check_pair_order, False)
    expect_failure(flush_stream(carry_phases=2)[1].check_pair_order)
    _, old = flush_stream(schedule="oldest_first")
    expect_failure(old.check_pair_order)
    expect_failure(check_epoch_sweeps, old.events)


def check_target_phase(events):
    """Rule 5: the target's phase after a carry-in sweeps only the target and the source's predecessor, and
    every other boundary of that parity still owing a sweep joins the next phase unless a neighbour is in it."""
    epochs = []
    resident = []
    for event in events:
        if event[0] in ("header", "flush"):
            if event[0] == "header":
                resident.append(event[1])
            epochs.append((event, list(resident), None, []))
        elif event[0] == "retire":
            resident.remove(event[1])
        elif event[0] == "carry":
            epochs[-1] = epochs[-1][:2] + (event, [])
        elif event[0] == "phase" and epochs and epochs[-1][2] is not None:
            epochs[-1][3].append(set(event[2]))
    for _, present, carry, swept in epochs:
        if carry is None:
            continue
        _, source, target = carry
        entered = next((index for index, members in enumerate(swept) if target in members), None)
        if entered is None or entered + 1 == len(swept):
            continue
        target_phase, following = swept[entered], swept[entered + 1]
        assert target_phase <= {target, source - 1}, \
            f"epoch {target:#x}: the target's phase sweeps {sorted(target_phase)}"
        for boundary in present:
            if (boundary - target) % 2 or boundary in target_phase or boundary - 1 in following \
                    or boundary + 1 in following:
                continue
            later = any(boundary in members for members in swept[entered + 1:])
            assert not later or boundary in following, f"epoch {target:#x}: {boundary:#x} did not join the next phase"


def check_corrected(errors, count, **options):
    result = window.run_stream(errors, cases.FIRST, count, check=True, **options)
    left = [block for block in sorted(errors) if result.residual(block).any()]
    assert not left, "blocks " + ", ".join(f"{block:04X}" for block in left) + " left with errors"


@test
def flush_chain_corrected():
    # the relay chain of flush_chain needs sweeps of 010A and 010B in turn after the flush has started
    seed, _ = cases.flush_seed()
    errors = cases.flush_chain_errors(seed)
    check_corrected(errors, cases.FLUSH_BOUNDARIES)
    check_corrected(errors, cases.FLUSH_BOUNDARIES, carry_phases=cases.CHAIN_CARRY_PHASES)
    expect_failure(check_corrected, errors, cases.FLUSH_BOUNDARIES, flush_sweeps_all=False)
    expect_failure(check_corrected, errors, cases.FLUSH_BOUNDARIES, flush_sweeps_all=False,
                   carry_phases=cases.CHAIN_CARRY_PHASES)


@test
def rule_five_order():
    # with two phases of the others during each carry-in, rule 5 moves the boundary three before the source from
    # the target's phase to the next one and changes no decode
    errors, result = flush_stream(target_phase_pair=True, carry_phases=2)
    check_target_phase(result.events)
    check_epoch_sweeps(result.events)
    phases = [event[2] for event in result.events if event[0] == "phase"]
    assert any(len({boundary & 1 for boundary in members}) == 2 for members in phases), \
        "no boundary joined the source's phase"
    _, release = flush_stream(carry_phases=2)
    assert stream_outcome(result) == stream_outcome(release), "rule 5 changed a decode"
    expect_failure(check_target_phase, release.events)
    run = NoJoin(errors, check=True, target_phase_pair=True, carry_phases=2)
    for boundary in range(cases.FIRST, cases.FIRST + 12):
        run.offer(boundary, boundary == cases.FIRST)
    expect_failure(check_target_phase, run.events)


class NoJoin(window.Window):
    """A window whose boundaries left out of the target's phase wait for their own parity."""

    def _epoch_phase(self, *arguments, only=None, join=False):
        return super()._epoch_phase(*arguments, only=only, join=False)


class LostChange(window.Window):
    """A window that forgets every change after each phase, so it skips sweeps that would decode."""

    def _sweep(self, members, accepting, limit, kind):
        result = super()._sweep(members, accepting, limit, kind)
        self.changed.clear()
        return result


@test
def unchanged_sweeps_decode_nothing():
    errors = patterns.random_errors(patterns.uniforms(21, 8), 0.0044, cases.FIRST)
    result = window.run_stream(errors, cases.FIRST, 11, check=True)
    assert result.statistics["skipped_sweeps"] > 0

    def lost_change():
        run = LostChange(errors, check=True)
        for boundary in range(cases.FIRST, cases.FIRST + 11):
            run.offer(boundary, boundary == cases.FIRST)
    expect_failure(lost_change)


@test
def uncontended_loop():
    work = {0: [(True, [(4, 9)])] + [(False, [])] * 255}
    cycles, issued, _ = timing.simulate_sweep({0: [(True, [(4, 9)])]}, 1, None)
    assert cycles == 16, f"crossing write of one decode lands at cycle {cycles - 1}, not 15"
    cycles, issued, _ = timing.simulate_sweep(work, 6, None)
    assert cycles == 256 + 1 + 10, f"one bank sweep with one commit took {cycles}"
    assert len(issued) == 256


@test
def queue_limit_stalls():
    entries = [(False, [(4, address), (4, address + 1), (4, address + 2)]) for address in range(0, 256, 3)]
    work = {0: entries + [(False, [])] * (256 - len(entries))}
    free, _, statistics = timing.simulate_sweep(work, 1, None)
    assert max(statistics["occupancy"]) > 8
    free_stalls = statistics["stall_cycles"]
    limited, _, statistics = timing.simulate_sweep(work, 1, 4)
    assert statistics["stall_cycles"] > free_stalls and max(statistics["occupancy"]) <= 4
    assert limited >= free


@test
def epoch_cap_cuts():
    # With the source-first steps the walk ends these epochs past 2,560 before a sweep is cut, so a lower cap is taken
    errors = cases.three_flip_errors()
    for schedule, cap in (("source_first", 2000), ("oldest_first", window.EPOCH_CAP)):
        result = window.run_stream(errors, cases.FIRST, cases.THREE_FLIPS_BOUNDARIES, timing_on=True, units=4,
                                   depth=cases.QUEUE_DEPTH, cap=cap, schedule=schedule)
        epochs = [step for step in result.timeline if "epoch" in step]
        assert result.statistics["cut_sweeps"] > 0, f"three flips per word at four units should hit a cap of {cap}"
        assert all(step["epoch"] <= max(cap, step.get("retire_end", 0)) for step in epochs)


@test
def epoch_timeline():
    errors = patterns.random_errors(patterns.uniforms(21, 8), 0.0044, cases.FIRST)
    result = window.run_stream(errors, cases.FIRST, 11, timing_on=True, units=4)
    full = [step for step in result.timeline if "retire_end" in step]
    assert full, "no epoch with a full window"
    for step in result.timeline:
        if "carry_start" in step:
            assert step["carry_start"] >= max(window.INGEST_CYCLES, step["phases"][0])
            assert step["carry_end"] > step["carry_start"]
    for step in full:
        assert step["retire_end"] >= step["oldest_end"] + window.SIZE + window.RETIRE_LATENCY
        assert step["epoch"] >= max(step["retire_end"], step["sweeps_end"])


@test
def case_files_parse():
    errors = {cases.FIRST: np.zeros((512, 512), dtype=bool)}
    errors[cases.FIRST][3, 4] = True
    errors[cases.FIRST][3, 2] = True
    text = cases.format_case(errors, 3, ["generated"])
    first, boundaries, parsed = cases.parse_case(text)
    assert first == cases.FIRST and boundaries == 3 and np.array_equal(parsed[cases.FIRST], errors[cases.FIRST])
    lines = text.splitlines()
    swapped = lines[:3] + [lines[4], lines[3]] + lines[5:]
    for bad in ("\n".join(swapped), text.replace("FFFFFFFFFF", ""), text.replace(lines[3], lines[3][1:])):
        try:
            cases.parse_case(bad)
        except ValueError:
            continue
        raise AssertionError("a malformed case file was accepted")


def main():
    passed = failed = 0
    for function in RESULTS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"PASS {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
