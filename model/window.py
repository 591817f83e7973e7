"""Transaction-level model of the six-slot window: ingest, carry-in, sweeps, retire, flush and epochs."""

from collections import Counter

import numpy as np

import component
import gf
import timing

SLOTS = 6
SIZE = 512
INGEST_CYCLES = 257
RETIRE_LATENCY = 3
EPOCH_CAP = 2560
EMPTY_PHASE_CYCLES = 4
SPILL_POLICIES = ("eager", "mandatory", "random", "keep")
SCHEDULES = ("source_first", "oldest_first")


def raw_syndromes(previous_block, block):
    """Syndromes of one boundary from the error maps of its two blocks (None for a zero block)."""
    s1 = np.zeros(SIZE, dtype=np.int64)
    s3 = np.zeros(SIZE, dtype=np.int64)
    s5 = np.zeros(SIZE, dtype=np.int64)
    parity = np.zeros(SIZE, dtype=np.int64)
    if previous_block is not None:
        rows, columns = np.nonzero(previous_block)
        _accumulate(s1, s3, s5, parity, columns, rows)
    if block is not None:
        rows, columns = np.nonzero(block)
        _accumulate(s1, s3, s5, parity, rows, columns + SIZE)
    return s1, s3, s5, parity


def _accumulate(s1, s3, s5, parity, components, positions):
    delta1, delta3, delta5 = component.update_syndromes(positions)
    np.bitwise_xor.at(s1, components, delta1)
    np.bitwise_xor.at(s3, components, delta3)
    np.bitwise_xor.at(s5, components, delta5)
    np.bitwise_xor.at(parity, components, 1)


class Window:
    """One stream of boundaries through the window.

    errors maps a block number to its 512 x 512 boolean error map; absent
    blocks are zero. With timing on, every sweep phase and carry-in runs in
    the cycle model and the epoch cap can cut sweeps. spill says when a
    unit's spill register is taken as empty: always (eager), never
    (mandatory), at random, or not at all (keep, every entry stays in an
    unbounded record). Decodes and the flips per block must not depend on it.

    schedule picks the epoch steps: source_first (the default) or oldest_first
    (the steps before it, for study). The switches below apply to
    source_first. ingest_phase gives the order of the sweep control as built:
    a phase of the newest boundary's parity runs during the ingest, and the
    source is swept again before its carry-in. source_owes_one leaves the
    source exactly one sweep after its carry-in, as the sweep control does,
    and changes nothing in the default steps. For study, carry_phases runs
    phases of the other boundaries while the carry-in runs, flush_deferred
    drops the newest boundary's deferred sweep at a flush, and
    source_owes_one=False with ingest_phase gives the sweep control's order
    before that rule.

    flush_sweeps_all sweeps every resident boundary in each flush phase of
    its parity (the default). False gives release 1.2's flush, which sweeps
    only the final boundary and those that still owe sweeps.

    target_phase_pair keeps the first phase after a carry-in to the target,
    the source's predecessor and the final boundary (rule 5 of the epoch
    rules). The others of that parity that owe a sweep join the next phase
    when neither neighbour is swept there, and wait for a later phase of
    their parity otherwise. The default False is release 1.3's order. The
    rule needs carry_phases=2, as the sweep control runs it. Without phases
    during the carry-in the boundary three before the source can never join,
    and its two sweeps of the epoch come with no neighbour swept between.
    """

    def __init__(self, errors, units=6, depth=None, cap=None, sweeps=2, timing_on=False,
                 skip=None, check=False, rule=component.RULE_SPILL, spill=None, spill_seed=0, watch=(),
                 schedule="source_first", carry_phases=0, ingest_phase=False, flush_deferred=True,
                 source_owes_one=True, flush_sweeps_all=True, target_phase_pair=False):
        if schedule not in SCHEDULES:
            raise ValueError(f"unknown schedule {schedule!r}")
        self.schedule = schedule
        self.carry_phases = carry_phases
        self.ingest_phase = ingest_phase
        self.flush_deferred = flush_deferred
        self.source_owes_one = source_owes_one
        self.flush_sweeps_all = flush_sweeps_all
        self.target_phase_pair = target_phase_pair
        self.errors = errors
        self.units = units
        self.depth = depth
        self.cap = cap
        self.sweeps = sweeps
        self.timing_on = timing_on
        self.skip = skip
        self.check = check
        self.rule = rule
        if spill is None:
            spill = "eager" if rule == component.RULE_SPILL else "keep"
        if spill not in SPILL_POLICIES:
            raise ValueError(f"unknown spill policy {spill!r}")
        self.spill = spill
        self.spill_random = np.random.default_rng(spill_seed)
        self.watch = set(watch)
        self.watched = []
        self.s1 = np.zeros((SLOTS, SIZE), dtype=np.int64)
        self.s3 = np.zeros((SLOTS, SIZE), dtype=np.int64)
        self.s5 = np.zeros((SLOTS, SIZE), dtype=np.int64)
        self.parity = np.zeros((SLOTS, SIZE), dtype=np.int64)
        self.record = np.zeros((SLOTS, SIZE, component.RECORD_SIZE), dtype=np.int64)
        self.count = np.zeros((SLOTS, SIZE), dtype=np.int64)
        self.carried = np.zeros(SLOTS, dtype=bool)
        self.slot_of = {}
        self.resident = []
        self.zero_start = set()
        self.committed = {}
        self.retired = {}
        self.statistics = Counter()
        self.occupancy = Counter()
        self.carry_occupancy = Counter()
        self.peak = Counter()
        self.timeline = []
        self.output = []
        self.events = []
        self.changed = set()
        self.last_rejected = {}
        self.deferred = None
        self.next_parity = 0

    # block maps

    def _block(self, number):
        return self.errors.get(number)

    def _toggle(self, table, block, rows, columns):
        if block not in table:
            table[block] = np.zeros((SIZE, SIZE), dtype=bool)
        np.logical_xor.at(table[block], (rows, columns), True)

    def _flip_bits(self, boundary, components, positions):
        """Block, row and column of record entries (component r, position p) of a boundary."""
        components = np.asarray(components)
        positions = np.asarray(positions)
        low = positions < SIZE
        result = []
        if low.any():
            result.append((boundary - 1, positions[low], components[low]))
        if (~low).any():
            result.append((boundary, components[~low], positions[~low] - SIZE))
        return result

    # stream control

    def start_stream(self):
        self.flush()

    def offer(self, boundary, zero_block):
        """Accept the header of a boundary and run its epoch."""
        if self.resident and boundary != self.resident[-1] + 1:
            self.flush()
        if not self.resident:
            self.stream_first = boundary
            if zero_block:
                self.zero_start.add(boundary)
        if self.schedule == "oldest_first":
            return self._epoch_oldest_first(boundary)
        return self._epoch(boundary)

    def flush(self):
        if self.schedule == "oldest_first":
            cycles = 0
            while self.resident:
                cycles += self._retire(self.resident[0])
        else:
            cycles = self._flush()
        if self.timing_on and cycles:
            self.timeline.append({"flush": cycles})
        return cycles

    def _ingest(self, newest):
        """Write the new boundary into the lowest free slot; returns the carry-in source or None."""
        slot = min(set(range(SLOTS)) - set(self.slot_of.values()))
        self.slot_of[newest] = slot
        previous = newest - 1 if self.resident and self.resident[-1] == newest - 1 else None
        self.resident.append(newest)
        zero_previous = newest in self.zero_start
        if zero_previous and self._block(newest - 1) is not None and self._block(newest - 1).any():
            raise ValueError("zero-block flag on a boundary whose previous block has errors")
        syndromes = raw_syndromes(None if zero_previous else self._block(newest - 1), self._block(newest))
        self.s1[slot], self.s3[slot], self.s5[slot], self.parity[slot] = syndromes
        self.record[slot] = 0
        self.count[slot] = 0
        self.carried[slot] = False
        self.changed.add(newest)
        self.last_rejected[newest] = 0
        self.events.append(("header", newest))
        return previous

    # epoch, source first

    def _epoch(self, newest):
        step = {"header": newest}
        spilled_before = self.statistics["spilled_entries"]
        previous = self._ingest(newest)
        final = self.resident[0] if len(self.resident) == SLOTS else None
        owed = {boundary: self.sweeps for boundary in self.resident}
        taken = Counter()
        deadline = self.cap if self.timing_on and self.cap else None
        clock = {"now": 0, "cut": 0, "walk_free": 0, "phases": []}

        # the source's phase, then the carry-in
        if previous is None:
            accepting = set(self.resident)
            parity = newest & 1
        else:
            accepting = set(self.resident) - {newest}
            parity = previous & 1
            self._epoch_phase(parity, owed, taken, accepting, final, newest, set(), deadline, clock, step)
            parity ^= 1
            if self.ingest_phase:
                for _ in range(2):
                    self._epoch_phase(parity, owed, taken, accepting, final, newest, {newest}, deadline, clock,
                                      step)
                    parity ^= 1
            self.deferred = None
            carry_start = max(INGEST_CYCLES, clock["now"])
            carry_cycles, entries = self._carry_in(previous, newest)
            step["carry_entries"] = entries
            step["carry_start"] = carry_start
            step["carry_end"] = carry_start + carry_cycles

            # other boundaries while the carry-in runs (study)
            clock["now"] = carry_start
            for _ in range(self.carry_phases):
                if not any(owed[boundary] for boundary in owed if boundary not in (previous, newest)):
                    break
                self._epoch_phase(parity, owed, taken, accepting, final, newest, {previous, newest}, deadline,
                                  clock, step)
                parity ^= 1
            clock["now"] = max(clock["now"], step["carry_end"])

            # the target owes one sweep, its second opens the next epoch
            accepting.add(newest)
            owed[newest] = self.sweeps - 1
            self.deferred = newest

            # the source owes one sweep after the target's
            if self.source_owes_one and previous in owed:
                owed[previous] = 1
            parity = newest & 1

        # phases alternate until every sweep owed is done
        after_carry = 0 if previous is None or not self.target_phase_pair else 2
        while any(owed.values()):
            only = {newest, previous - 1, final} if after_carry == 2 else None
            self._epoch_phase(parity, owed, taken, accepting, final, newest, set(), deadline, clock, step,
                              only=only, join=after_carry == 1)
            after_carry = max(after_carry - 1, 0)
            parity ^= 1
        self.next_parity = parity

        step["phases"] = clock["phases"]
        step["spilled"] = self.statistics["spilled_entries"] - spilled_before
        step["sweeps_end"] = clock["now"]
        step["cut_sweeps"] = clock["cut"]
        self.statistics["cut_sweeps"] += clock["cut"]
        if self.timing_on:
            end = max(clock["now"], step.get("retire_end", 0))
            if deadline is not None and clock["cut"]:
                end = max(deadline, step.get("retire_end", 0))
            step["epoch"] = end
            self.timeline.append(step)

        if self.check:
            self.check_syndromes()
        return step

    def _epoch_phase(self, parity, owed, taken, accepting, final, newest, excluded, deadline, clock, step,
                     only=None, join=False):
        """One phase of an epoch: every boundary of the parity that owes a sweep, the final one included.

        only limits the phase to those boundaries. With join, a boundary of the other parity that owes a sweep
        is swept too when neither of its neighbours is.
        """
        members = [boundary for boundary in self.resident
                   if boundary & 1 == parity and owed.get(boundary) and boundary not in excluded]
        if only is not None:
            members = [boundary for boundary in members if boundary in only]
        if join:
            members = [boundary for boundary in self.resident
                       if boundary in members or (boundary & 1 != parity and owed.get(boundary)
                                                  and boundary not in excluded and boundary - 1 not in members
                                                  and boundary + 1 not in members)]
        if deadline is not None and clock["now"] >= deadline:
            # the cap: only the final boundary's sweeps go on, since its retire frees the next slot
            for boundary in members:
                if boundary != final:
                    clock["cut"] += owed[boundary]
                    owed[boundary] = 0
            members = [boundary for boundary in members if boundary == final]
        swept = []
        if final in members:
            self.statistics["final_sweeps"] += 1
        for boundary in members:
            index = taken[boundary]
            taken[boundary] += 1
            owed[boundary] -= 1
            margin = (boundary == final and self.skip == "final") or self._skipped(boundary, newest, index)
            if not margin:
                swept.append(boundary)
        limit = None
        if deadline is not None and final not in swept:
            limit = deadline - clock["now"]
        cycles, cut = self._sweep(swept, accepting, limit, "epoch")
        clock["cut"] += len(cut)
        clock["phases"].append(cycles)
        clock["now"] += cycles
        if final in members and not owed[final]:
            step["oldest_end"] = clock["now"]
            step["retire_records"] = int(self.count[self.slot_of[final]].sum()) + 1
            accepting.discard(final)
            start = max(clock["now"], clock["walk_free"])
            clock["walk_free"] = start + self._retire(final)
            step["retire_end"] = clock["walk_free"]
            del owed[final]

    def _flush(self):
        """Phases alternate while the oldest is made final, swept twice and retired, then the next, and so on.

        Each phase sweeps every resident boundary of its parity, or with
        release 1.2's rule the final one and those that still owe sweeps.
        """
        if not self.resident:
            return 0
        self.events.append(("flush", self.resident[-1]))
        owed = {boundary: 0 for boundary in self.resident}
        deferred = self.deferred if self.deferred in owed else None
        if deferred is not None and self.flush_deferred:
            owed[deferred] += 1
        self.deferred = None
        parity = self.next_parity

        # Sweeping every boundary, the flush opens with the newest boundary's parity, so its deferred sweep comes
        # first. In the source-first steps the others of that parity are then unchanged and every pair keeps
        # alternating.
        if self.flush_sweeps_all and deferred is not None:
            parity = deferred & 1
        now = walk_free = 0
        final = self.resident[0]
        final_sweeps = 0
        while self.resident:
            members = [boundary for boundary in self.resident
                       if boundary & 1 == parity and (owed[boundary] or boundary == final or self.flush_sweeps_all)]

            # without the deferred sweep, the newest sits out the first flush phase of its parity
            if deferred is not None and deferred & 1 == parity:
                if not self.flush_deferred and deferred != final and deferred in members:
                    members.remove(deferred)
                deferred = None
            swept = [boundary for boundary in members if not (boundary == final and self.skip == "final")]
            for boundary in members:
                owed[boundary] = max(owed[boundary] - 1, 0)
            cycles, _ = self._sweep(swept, set(self.resident), None, "flush")
            now += cycles
            if final in members:
                self.statistics["final_sweeps"] += 1
                final_sweeps += 1
                if final_sweeps == self.sweeps:
                    start = max(now, walk_free)
                    walk_free = start + self._retire(final)
                    final = self.resident[0] if self.resident else None
                    final_sweeps = 0
            parity ^= 1
        self.next_parity = 0
        return max(now, walk_free)

    def _sweep(self, members, accepting, limit, kind):
        """Sweep members in one phase; a boundary unchanged since its last sweep is counted without decoding."""
        self.events.append(("phase", kind, tuple(members)))
        real = [boundary for boundary in members if boundary in self.changed]
        unchanged = [boundary for boundary in members if boundary not in self.changed]
        if unchanged and self.check:
            self._check_unchanged(unchanged)
        for boundary in unchanged:
            self.statistics["skipped_sweeps"] += 1
            self.statistics["repeated_rejects"] += self.last_rejected[boundary]
            self.events.append(("sweep", boundary, False))
        if not real:
            self.statistics["phases_" + kind] += 1
            return (EMPTY_PHASE_CYCLES if self.timing_on else 0), []
        self.changed.difference_update(real)
        cycles, cut = self._phase(real, accepting, limit, kind)
        self.changed.update(cut)
        return cycles, cut

    def _check_unchanged(self, members):
        """A skipped sweep must commit nothing and reject what the last real sweep rejected."""
        slots = [self.slot_of[boundary] for boundary in members]
        for boundary, slot in zip(members, slots):
            words = np.flatnonzero((self.s1[slot] | self.s3[slot] | self.s5[slot] | self.parity[slot]) != 0)
            result = component.decode(self.s1[slot][words], self.s3[slot][words], self.s5[slot][words],
                                      self.parity[slot][words], self.record[slot][words], self.count[slot][words],
                                      boundary in self.zero_start, self.carried[slot], self.rule,
                                      None if self.spill == "keep" else np.ones(words.size, dtype=bool))
            if result["commit"].any() or int(result["reject"].sum()) != self.last_rejected[boundary]:
                raise AssertionError(f"boundary {boundary}: a sweep counted as unchanged would decode differently")

    # epoch, oldest first (study)

    def _epoch_oldest_first(self, newest):
        step = {"header": newest}
        spilled_before = self.statistics["spilled_entries"]
        previous = self._ingest(newest)

        retiring = self.resident[0] if len(self.resident) == SLOTS else None
        accepting = set(self.resident) - {retiring}

        # carry-in after the ingest
        carry_cycles = 0
        if previous is not None:
            carry_cycles, entries = self._carry_in(previous, newest)
            step["carry_entries"] = entries
        step["carry_end"] = INGEST_CYCLES + carry_cycles

        # oldest boundary first, alone
        oldest_end = 0
        if retiring is not None:
            sweeps = 0 if self.skip == "final" else self.sweeps
            for sweep in range(sweeps):
                before = self.statistics["commits"]
                cycles, _ = self._phase([retiring], accepting, None, "oldest")
                self.statistics["final_sweeps"] += 1
                if sweep:
                    self.statistics["oldest_repeat_commits"] += self.statistics["commits"] - before
                oldest_end += cycles
            step["oldest_end"] = oldest_end
            step["retire_records"] = int(self.count[self.slot_of[retiring]].sum()) + 1
            retire_cycles = self._retire(retiring)
            step["retire_end"] = oldest_end + retire_cycles
        retire_end = step.get("retire_end", 0)

        # the other boundaries, phases alternating
        rest = [boundary for boundary in self.resident]
        start = max(step["carry_end"], oldest_end)
        deadline = None
        if self.timing_on and self.cap:
            deadline = max(self.cap, retire_end)
        now = start
        cut = 0
        phases = []
        for sweep in range(self.sweeps):
            for parity in (newest & 1, 1 - (newest & 1)):
                members = [boundary for boundary in rest
                           if boundary & 1 == parity and not self._skipped(boundary, newest, sweep)]
                if not members:
                    continue
                if deadline is not None and now >= deadline:
                    cut += len(members)
                    continue
                limit = None if deadline is None else deadline - now
                cycles, cut_here = self._phase(members, accepting, limit, "rest")
                cut += len(cut_here)
                phases.append(cycles)
                now += cycles
        step["phases"] = phases
        step["spilled"] = self.statistics["spilled_entries"] - spilled_before
        step["sweeps_end"] = now
        step["cut_sweeps"] = cut
        self.statistics["cut_sweeps"] += cut
        if self.timing_on:
            end = max(now, retire_end)
            if deadline is not None and cut:
                end = max(deadline, retire_end)
            step["epoch"] = end
            self.timeline.append(step)

        if self.check:
            self.check_syndromes()
        return step

    def _skipped(self, boundary, newest, sweep):
        if self.skip is None or self.skip == "final":
            return False
        offset, index = self.skip
        return newest - boundary == offset and sweep == index

    # carry-in

    def _carry_in(self, previous, newest):
        source = self.slot_of[previous]
        target = self.slot_of[newest]
        valid = np.arange(self.record.shape[2])[None, :] < self.count[source][:, None]
        upper = valid & (self.record[source] >= SIZE)
        components, columns = np.nonzero(upper)
        positions = self.record[source][components, columns]
        targets = positions - SIZE
        delta1, delta3, delta5 = component.update_syndromes(components)
        np.bitwise_xor.at(self.s1[target], targets, delta1)
        np.bitwise_xor.at(self.s3[target], targets, delta3)
        np.bitwise_xor.at(self.s5[target], targets, delta5)
        np.bitwise_xor.at(self.parity[target], targets, 1)
        self.carried[source] = True
        self.changed.add(previous)
        self.events.append(("carry", previous, newest))
        self.statistics["carry_entries"] += len(targets)
        if not self.timing_on:
            return 0, len(targets)
        walk = [[] for _ in range(SIZE // 2)]
        for source_component, target_component in zip(components, targets):
            bank = 2 * target + (int(target_component) & 1)
            walk[int(source_component) >> 1].append((bank, int(target_component) >> 1))
        cycles, statistics = timing.simulate_carry_in(walk, self.depth)
        self.carry_occupancy.update(statistics["occupancy"])
        self.statistics["carry_stall_cycles"] += statistics["stall_cycles"]
        return cycles, len(targets)

    # sweep phase

    def _phase(self, members, accepting, limit, kind):
        slots = [self.slot_of[boundary] for boundary in members]
        s1 = self.s1[slots].reshape(-1)
        s3 = self.s3[slots].reshape(-1)
        s5 = self.s5[slots].reshape(-1)
        parity = self.parity[slots].reshape(-1)
        record = self.record[slots].reshape(-1, self.record.shape[2])
        count = self.count[slots].reshape(-1)
        zero_start = np.repeat([boundary in self.zero_start for boundary in members], SIZE)
        carried = np.repeat(self.carried[slots], SIZE)
        boundary_of = np.repeat(members, SIZE)
        component_of = np.tile(np.arange(SIZE), len(members))

        # decode every nonzero word; the others do nothing
        words = np.flatnonzero((s1 | s3 | s5 | parity) != 0)
        if self.spill == "keep":
            spill_free = None
        elif self.spill == "eager":
            spill_free = np.ones(words.size, dtype=bool)
        elif self.spill == "mandatory":
            spill_free = np.zeros(words.size, dtype=bool)
        else:
            spill_free = self.spill_random.random(words.size) < 0.5
        result = component.decode(s1[words], s3[words], s5[words], parity[words], record[words], count[words],
                                  zero_start[words], carried[words], self.rule, spill_free)

        # crossing updates of committed decodes
        updates = []
        commit_rows = np.flatnonzero(result["commit"])
        for row in commit_rows:
            word = words[row]
            boundary = int(boundary_of[word])
            row_component = int(component_of[word])
            for position in result["flips"][row][:result["flip_count"][row]]:
                position = int(position)
                if position < SIZE:
                    updates.append((word, boundary - 1, position, SIZE + row_component))
                else:
                    updates.append((word, boundary + 1, position - SIZE, row_component))

        # cycles and the words issued before a cut
        cycles = 0
        issued_words = None
        if self.timing_on:
            work = {}
            committed = set(int(words[row]) for row in commit_rows)
            crossing = {}
            for word, target, target_component, _ in updates:
                if target in accepting and target in self.slot_of:
                    bank = 2 * self.slot_of[target] + (target_component & 1)
                    crossing.setdefault(word, []).append((bank, target_component >> 1))
            for index, boundary in enumerate(members):
                for bank_bit in range(2):
                    bank = 2 * slots[index] + bank_bit
                    entries = []
                    for address in range(SIZE // 2):
                        word = index * SIZE + 2 * address + bank_bit
                        entries.append((word in committed, crossing.get(word, [])))
                    work[bank] = entries
            cycles, issued, statistics = timing.simulate_sweep(work, self.units, self.depth, limit)
            self.occupancy.update(statistics["occupancy"])
            for bank, peak in statistics["peak"].items():
                self.peak[bank] = max(self.peak[bank], peak)
            self.statistics["stall_cycles"] += statistics["stall_cycles"]
            issued_words = np.zeros(len(members) * SIZE, dtype=bool)
            for bank, address in issued:
                index = slots.index(bank // 2)
                issued_words[index * SIZE + 2 * address + (bank & 1)] = True

        # statistics of issued decodes
        if issued_words is None:
            taken = np.ones(words.size, dtype=bool)
        else:
            taken = issued_words[words]
        self.statistics["decodes"] += int((result["decoded"] & taken).sum())
        self.statistics["commits"] += int((result["commit"] & taken).sum())
        self.statistics["flips"] += int((result["flip_count"] * taken).sum())
        self.statistics["spilled_entries"] += int((result["spill_count"] * taken).sum())
        self.statistics["mandatory_spills"] += int(((result["merged_count"] > component.RECORD_SIZE) & taken).sum())
        for reason, name in ((component.REJECT_NO_SOLUTION, "reject_no_solution"),
                             (component.REJECT_RECORD_FULL, "reject_record_full"),
                             (component.REJECT_ZERO_START, "reject_zero_start")):
            self.statistics[name] += int(((result["reason"] == reason) & taken).sum())
        self.statistics["phases_" + kind] += 1
        self.statistics["decoded_sweeps"] += len(members)
        rejected = np.bincount(words[result["reject"] & taken] // SIZE, minlength=len(members))
        for index, boundary in enumerate(members):
            self.last_rejected[boundary] = int(rejected[index])
            self.events.append(("sweep", boundary, True))

        # own writes and spills
        needed = int(result["record_count"].max(initial=0))
        if needed > self.record.shape[2]:
            self.record = np.concatenate(
                [self.record, np.zeros((SLOTS, SIZE, needed - self.record.shape[2]), dtype=np.int64)], axis=2)
        width = self.record.shape[2]
        for row in commit_rows[taken[commit_rows]]:
            word = words[row]
            index, row_component = divmod(int(word), SIZE)
            slot = slots[index]
            self.s1[slot, row_component] = 0
            self.s3[slot, row_component] = 0
            self.s5[slot, row_component] = 0
            self.parity[slot, row_component] = 0
            self.record[slot, row_component] = result["record"][row][:width]
            self.count[slot, row_component] = result["record_count"][row]
            boundary = members[index]
            flip_count = result["flip_count"][row]
            for block, rows, columns in self._flip_bits(boundary, [row_component] * flip_count,
                                                        result["flips"][row][:flip_count]):
                self._toggle(self.committed, block, rows, columns)
            spill_count = result["spill_count"][row]
            if spill_count:
                self._send(boundary, [row_component] * spill_count, result["spill"][row][:spill_count])
            if (boundary, row_component) in self.watch:
                self.watched.append({
                    "newest": self.resident[-1],
                    "boundary": boundary,
                    "component": row_component,
                    "carried": bool(self.carried[slot]),
                    "flips": [int(position) for position in result["flips"][row][:flip_count]],
                    "spill": [int(position) for position in result["spill"][row][:spill_count]],
                    "record": [int(position) for position in result["record"][row][:result["record_count"][row]]],
                })

        # crossing updates, dropped into an absent or retiring boundary
        for word, target, target_component, position in updates:
            if issued_words is not None and not issued_words[word]:
                continue
            if target not in accepting or target not in self.slot_of:
                self.statistics["updates_dropped"] += 1
                continue
            self.statistics["updates_applied"] += 1
            self.changed.add(target)
            slot = self.slot_of[target]
            delta1, delta3, delta5 = (int(value) for value in component.update_syndromes(position))
            self.s1[slot, target_component] ^= delta1
            self.s3[slot, target_component] ^= delta3
            self.s5[slot, target_component] ^= delta5
            self.parity[slot, target_component] ^= 1

        cut = []
        if issued_words is not None:
            for index, boundary in enumerate(members):
                if not issued_words[index * SIZE:(index + 1) * SIZE].all():
                    cut.append(boundary)
        return cycles, cut

    # retire

    def _send(self, boundary, components, positions):
        """Flip records on the retire port, into the frame buffer."""
        for block, rows, columns in self._flip_bits(boundary, components, positions):
            self._toggle(self.retired, block, rows, columns)
            self.output.append(("flip", block, rows, columns))
            self.statistics["flip_records"] += len(rows)

    def _retire(self, boundary):
        last = boundary == self.resident[-1]
        slot = self.slot_of.pop(boundary)
        self.resident.remove(boundary)
        self.zero_start.discard(boundary)
        valid = np.arange(self.record.shape[2])[None, :] < self.count[slot][:, None]
        components, columns = np.nonzero(valid)
        positions = self.record[slot][components, columns]
        self._send(boundary, components, positions)
        self.output.append(("end", boundary, last))
        self.events.append(("retire", boundary))
        self.changed.discard(boundary)
        self.statistics["retired_entries"] += len(positions)
        self.statistics["retired_boundaries"] += 1
        self.count[slot] = 0
        self.record[slot] = 0
        return max(len(positions) + 1, SIZE) + RETIRE_LATENCY

    # checks

    def check_syndromes(self):
        """Every resident word must hold the syndrome of its bits' remaining errors."""
        for boundary in self.resident:
            remaining = []
            for block in (boundary - 1, boundary):
                error = self._block(block)
                if block == boundary - 1 and boundary in self.zero_start:
                    error = None
                error = np.zeros((SIZE, SIZE), dtype=bool) if error is None else error.copy()
                if block in self.committed:
                    error ^= self.committed[block]
                remaining.append(error)
            expected = raw_syndromes(*remaining)
            slot = self.slot_of[boundary]
            stored = (self.s1[slot], self.s3[slot], self.s5[slot], self.parity[slot])
            for name, want, have in zip(("S1", "S3", "S5", "P"), expected, stored):
                if not np.array_equal(want, have):
                    raise AssertionError(f"boundary {boundary}: stored {name} differs from its remaining errors")

    def check_output_order(self):
        """No flip record of a block after the end record that makes it final."""
        final = set()
        for event in self.output:
            if event[0] == "end":
                _, boundary, last = event
                final.add(boundary - 1)
                if last:
                    final.add(boundary)
            elif event[1] in final and len(event[2]):
                raise AssertionError(f"flip record of block {event[1]:#x} after the end record that made it final")

    def check_pair_order(self, alternate=True):
        """Neighbours j and j+1 are decoded in the order j, carry-in, j+1, j, j+1, ... until j retires.

        No sweep of j-1 may decode between j's last sweep and the carry-in,
        which reads j's records. After the carry-in its epoch sweeps j+1 and
        then j, once each. From there, with alternate, a sweep of the boundary
        that was swept last is allowed only when it is counted as unchanged,
        since it then decodes nothing. The flush sweeps every boundary in each
        phase of its parity, so the order is checked through it for every
        pair. Release 1.2's flush sweeps the boundaries oldest first, and then
        only the newest pair is checked through it.
        """
        for index, event in enumerate(self.events):
            if event[0] != "carry":
                continue
            source, target = event[1], event[2]
            for earlier in reversed(self.events[:index]):
                if earlier[0] == "sweep" and earlier[1] == source:
                    break
                if earlier[0] == "sweep" and earlier[2] and earlier[1] == source - 1:
                    raise AssertionError(f"carry-in {source:#x} reads its source after a sweep of {source - 1:#x}")
            after = []
            for later in self.events[index + 1:]:
                if later[0] in ("header", "flush"):
                    break
                if later[0] == "sweep" and later[1] in (source, target):
                    after.append(later[1])
            if after != [target, source]:
                swept = " ".join(f"{boundary:#x}" for boundary in after) or "neither"
                raise AssertionError(f"epoch {target:#x} sweeps {swept} after the carry-in, not {target:#x} {source:#x}")
            if not alternate:
                continue
            last = source
            for later in self.events[index + 1:]:
                if later[0] == "retire" and later[1] in (source, target):
                    break
                if later[0] == "flush" and later[1] != target and not self.flush_sweeps_all:
                    break
                if later[0] == "sweep" and later[1] in (source, target):
                    if later[1] == last and later[2]:
                        other = source + target - last
                        raise AssertionError(f"boundary {last:#x} decoded twice in a row against {other:#x}")
                    last = later[1]

    def undo_pairs(self):
        """Flip records sent for a bit whose earlier flip record they undo."""
        net = sum(int(bits.sum()) for bits in self.retired.values())
        return (self.statistics["flip_records"] - net) // 2

    def residual(self, block):
        """Errors left in a block after every retired flip."""
        error = self._block(block)
        error = np.zeros((SIZE, SIZE), dtype=bool) if error is None else error.copy()
        if block in self.retired:
            error ^= self.retired[block]
        return error


def run_stream(errors, first, count, zero_block=True, **options):
    """Offer boundaries first to first + count - 1, then flush. Returns the window."""
    window = Window(errors, **options)
    for boundary in range(first, first + count):
        window.offer(boundary, zero_block and boundary == first)
    window.flush()
    return window
