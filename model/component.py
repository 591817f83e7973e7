"""Component decoder of the extended triple-error-correcting BCH code, bit-exact to the bank word."""

import numpy as np

import gf

PARITY_POSITION = 1023
HALF = 512
RECORD_SIZE = 3

REJECT_NONE = 0
REJECT_NO_SOLUTION = 1
REJECT_RECORD_FULL = 2
REJECT_ZERO_START = 3

# rule 2 as built, and the two records of the threshold study
RULE_SPILL = "spill"
RULE_THREE_ENTRIES = "three_entries"
RULE_UNLIMITED = "unlimited"
RULES = (RULE_SPILL, RULE_THREE_ENTRIES, RULE_UNLIMITED)

_CHIEN_EXPONENTS = np.arange(gf.ORDER, dtype=np.int64)


def syndrome_of(positions):
    """(S1, S3, S5, P) of an error set given as positions 0 to 1023."""
    s1 = s3 = s5 = 0
    for position in positions:
        if position < PARITY_POSITION:
            s1 ^= int(gf.locator_power(position, 1))
            s3 ^= int(gf.locator_power(position, 3))
            s5 ^= int(gf.locator_power(position, 5))
    return s1, s3, s5, len(positions) & 1


def update_syndromes(position):
    """Arrays (S1, S3, S5) of a single error at each target position."""
    position = np.asarray(position, dtype=np.int64)
    below = position < PARITY_POSITION
    s1 = np.where(below, gf.locator_power(position, 1), 0)
    s3 = np.where(below, gf.locator_power(position, 3), 0)
    s5 = np.where(below, gf.locator_power(position, 5), 0)
    return s1, s3, s5


def update_word(position):
    """32-bit syndrome change {0, 1, alpha^5q, alpha^3q, alpha^q} of a single error at q."""
    s1, s3, s5 = (int(value) for value in update_syndromes(position))
    return (1 << 30) | (s5 << 20) | (s3 << 10) | s1


def pack_word(s1, s3, s5, parity, record):
    """64-bit bank word from syndromes and an ordered record of up to three positions."""
    if len(record) > RECORD_SIZE:
        raise ValueError("record holds at most three entries")
    word = s1 | (s3 << 10) | (s5 << 20) | (parity << 30)
    for index, position in enumerate(record):
        word |= position << (32 + 10 * index)
    word |= len(record) << 62
    return word


def unpack_word(word):
    """(S1, S3, S5, P, record) of a 64-bit bank word."""
    count = (word >> 62) & 3
    record = [(word >> (32 + 10 * index)) & 0x3FF for index in range(count)]
    return word & 0x3FF, (word >> 10) & 0x3FF, (word >> 20) & 0x3FF, (word >> 30) & 1, record


def solve(s1, s3, s5, parity):
    """Error sets of at most three positions matching the syndromes.

    Returns (positions, count): positions is N x 3, ascending and padded with
    -1, and count is -1 where no such set exists. Peterson's solution gives the
    locator polynomial, a Chien search over all 1023 locators finds its roots,
    and every candidate is checked by recomputing its syndromes.
    """
    s1 = np.atleast_1d(np.asarray(s1, dtype=np.int64))
    s3 = np.atleast_1d(np.asarray(s3, dtype=np.int64))
    s5 = np.atleast_1d(np.asarray(s5, dtype=np.int64))
    parity = np.atleast_1d(np.asarray(parity, dtype=np.int64))
    total = s1.size
    positions = np.full((total, RECORD_SIZE), -1, dtype=np.int64)
    count = np.full(total, -1, dtype=np.int64)

    # Peterson, binary t = 3
    determinant = gf.power(s1, 3) ^ s3
    sigma2 = gf.divide(gf.multiply(gf.power(s1, 2), s3) ^ s5, determinant)
    sigma3 = determinant ^ gf.multiply(s1, sigma2)

    # two or three errors: roots of z^3 + S1 z^2 + sigma2 z + sigma3
    several = np.flatnonzero(determinant != 0)
    if several.size:
        z3 = gf.EXP[(3 * _CHIEN_EXPONENTS) % gf.ORDER][None, :]
        log_s1 = gf.LOG[s1[several]][:, None]
        log_sigma2 = gf.LOG[sigma2[several]][:, None]
        term2 = np.where(log_s1 >= 0, gf.EXP[(log_s1 + 2 * _CHIEN_EXPONENTS) % gf.ORDER], 0)
        term1 = np.where(log_sigma2 >= 0, gf.EXP[(log_sigma2 + _CHIEN_EXPONENTS) % gf.ORDER], 0)
        value = z3 ^ term2 ^ term1 ^ sigma3[several][:, None]
        roots = value == 0
        root_count = roots.sum(axis=1)
        wanted = np.where(sigma3[several] != 0, 3, 2)
        found = root_count == wanted
        for row in np.flatnonzero(found):
            located = np.flatnonzero(roots[row])
            positions[several[row], :located.size] = located
            count[several[row]] = located.size

    # one error
    single = np.flatnonzero((determinant == 0) & (s1 != 0))
    positions[single, 0] = gf.LOG[s1[single]]
    count[single] = 1

    # no error below the parity position
    empty = np.flatnonzero((s1 == 0) & (s3 == 0) & (s5 == 0))
    count[empty] = 0

    # syndromes of every candidate must match exactly
    valid = positions >= 0
    clipped = np.where(valid, positions, 0)
    check1 = np.bitwise_xor.reduce(np.where(valid, gf.locator_power(clipped, 1), 0), axis=1)
    check3 = np.bitwise_xor.reduce(np.where(valid, gf.locator_power(clipped, 3), 0), axis=1)
    check5 = np.bitwise_xor.reduce(np.where(valid, gf.locator_power(clipped, 5), 0), axis=1)
    mismatch = (check1 != s1) | (check3 != s3) | (check5 != s5)
    count[(count >= 0) & mismatch] = -1
    positions[count < 0] = -1

    # parity bit, which only position 1023 can fix
    odd = (count >= 0) & ((count & 1) != parity)
    extend = odd & (count < RECORD_SIZE)
    positions[extend, np.clip(count[extend], 0, RECORD_SIZE - 1)] = PARITY_POSITION
    count[extend] += 1
    failed = odd & ~extend
    count[failed] = -1
    positions[failed] = -1
    return positions, count


def merge_records(record, record_count, flips, flip_count):
    """Toggle the flips into each record.

    Entries that stay keep their order and come first, new positions follow
    in ascending order. Returns (merged entries padded with -1, merged count).
    """
    rows, width = record.shape
    merged = np.full((rows, width + RECORD_SIZE), -1, dtype=np.int64)
    merged_count = np.zeros(rows, dtype=np.int64)
    old_valid = np.arange(width)[None, :] < record_count[:, None]
    new_valid = np.arange(RECORD_SIZE)[None, :] < flip_count[:, None]
    old_in_new = (record[:, :, None] == flips[:, None, :]) & old_valid[:, :, None] & new_valid[:, None, :]
    new_in_old = old_in_new.any(axis=1)
    keep_old = old_valid & ~old_in_new.any(axis=2)
    add_new = new_valid & ~new_in_old
    for column in range(width):
        take = keep_old[:, column]
        merged[take, merged_count[take]] = record[take, column]
        merged_count[take] += 1
    for column in range(RECORD_SIZE):
        take = add_new[:, column]
        merged[take, merged_count[take]] = flips[take, column]
        merged_count[take] += 1
    return merged, merged_count


def _compact(entries, keep):
    """Entries where keep is set, moved to the front in their order and padded with -1."""
    order = np.argsort(~keep, axis=1, kind="stable")
    compacted = np.take_along_axis(entries, order, axis=1)
    count = keep.sum(axis=1)
    compacted[np.arange(entries.shape[1])[None, :] >= count[:, None]] = -1
    return compacted, count


def decode(s1, s3, s5, parity, record, record_count, zero_start, carried=False, rule=RULE_SPILL,
           spill_free=None):
    """Decoding rule over N words given as arrays. Returns a dict of arrays.

    carried tells, per word, whether the boundary's carry-in into its
    successor has ended, and spill_free whether the unit's spill register is
    empty and not loading. With spill_free None the record keeps every
    entry and grows by up to three columns. Otherwise free entries are
    spilled as the unit does: up to three when its spill register is empty,
    and only as many as keep three in the record when it is not.
    """
    s1 = np.asarray(s1, dtype=np.int64)
    s3 = np.asarray(s3, dtype=np.int64)
    s5 = np.asarray(s5, dtype=np.int64)
    parity = np.asarray(parity, dtype=np.int64)
    record = np.asarray(record, dtype=np.int64)
    record = record.reshape(s1.size, record.shape[-1] if record.ndim > 1 else RECORD_SIZE)
    record_count = np.asarray(record_count, dtype=np.int64)
    zero_start = np.broadcast_to(np.asarray(zero_start, dtype=bool), s1.shape)
    carried = np.broadcast_to(np.asarray(carried, dtype=bool), s1.shape)
    if rule not in RULES:
        raise ValueError(f"unknown decoding rule {rule!r}")

    decoded = (s1 | s3 | s5 | parity) != 0
    flips, flip_count = solve(s1, s3, s5, parity)
    exists = flip_count >= 0
    merged, merged_count = merge_records(record, record_count, np.where(flips >= 0, flips, -1), np.maximum(flip_count, 0))
    valid = merged >= 0
    held = valid & (merged >= HALF) & ~carried[:, None]
    held_count = held.sum(axis=1)
    low_flip = ((flips >= 0) & (flips < HALF)).any(axis=1)
    zero_start_violation = exists & zero_start & low_flip
    if rule == RULE_SPILL:
        record_full = exists & (held_count > RECORD_SIZE)
    elif rule == RULE_THREE_ENTRIES:
        record_full = exists & (merged_count > RECORD_SIZE)
    else:
        record_full = np.zeros(s1.shape, dtype=bool)

    reason = np.full(s1.shape, REJECT_NONE, dtype=np.int64)
    reason[decoded & record_full] = REJECT_RECORD_FULL
    reason[decoded & zero_start_violation] = REJECT_ZERO_START
    reason[decoded & ~exists] = REJECT_NO_SOLUTION
    commit = decoded & (reason == REJECT_NONE)
    reject = decoded & ~commit

    # spill of free entries, in the merged order
    spilled = np.zeros(merged.shape, dtype=bool)
    if spill_free is not None:
        spill_free = np.broadcast_to(np.asarray(spill_free, dtype=bool), s1.shape)
        free = valid & ~held
        mandatory = np.maximum(merged_count - RECORD_SIZE, 0)
        wanted = np.where(spill_free, np.minimum(free.sum(axis=1), RECORD_SIZE), mandatory)
        spilled = free & (np.cumsum(free, axis=1) <= wanted[:, None]) & commit[:, None]
        if (merged_count - spilled.sum(axis=1) > RECORD_SIZE)[commit].any():
            raise AssertionError("a committed record keeps more than three entries after its spill")
    kept, kept_count = _compact(merged, valid & ~spilled)
    spill, spill_count = _compact(merged, spilled)

    width = merged.shape[1]
    padded = np.full((s1.size, width), -1, dtype=np.int64)
    padded[:, :record.shape[1]] = np.where(np.arange(record.shape[1])[None, :] < record_count[:, None], record, -1)
    return {
        "decoded": decoded,
        "commit": commit,
        "reject": reject,
        "reason": reason,
        "flips": np.where(commit[:, None], flips, -1),
        "flip_count": np.where(commit, flip_count, 0),
        "held_count": np.where(commit, held_count, 0),
        "merged_count": np.where(commit, merged_count, 0),
        "record": np.where(commit[:, None], kept, padded),
        "record_count": np.where(commit, kept_count, record_count),
        "spill": spill[:, :RECORD_SIZE],
        "spill_count": spill_count,
    }


def decode_word(word, zero_start, component, carried=False, spill_free=True, rule=RULE_SPILL):
    """Locator outputs for one bank word, as the unit interface names them."""
    s1, s3, s5, parity, record = unpack_word(word)
    padded = record + [0] * (RECORD_SIZE - len(record))
    result = decode([s1], [s3], [s5], [parity], [padded], [len(record)], [zero_start], [carried], rule,
                    [spill_free])
    commit = bool(result["commit"][0])
    flip_count = int(result["flip_count"][0])
    flips = [int(position) for position in result["flips"][0][:flip_count]]
    spill_count = int(result["spill_count"][0])
    spill = [int(position) for position in result["spill"][0][:spill_count]]
    if commit:
        entries = [int(position) for position in result["record"][0][:int(result["record_count"][0])]]
        out_record = pack_word(0, 0, 0, 0, entries) >> 32
    else:
        out_record = word >> 32
    return {
        "decoded": bool(result["decoded"][0]),
        "commit": commit,
        "reject": bool(result["reject"][0]),
        "reason": int(result["reason"][0]),
        "record": out_record,
        "flip_count": flip_count,
        "flip_position": flips + [0] * (RECORD_SIZE - flip_count),
        "spill_count": spill_count,
        "spill_position": spill + [0] * (RECORD_SIZE - spill_count),
        "update_previous": update_word(HALF + component),
        "update_next": update_word(component),
    }
