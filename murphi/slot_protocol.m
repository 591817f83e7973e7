-- Window store slot protocol: crossing updates and carry-in entries as messages

const
  COMPONENTS: 2;
  SLOTS: 3;
  BLOCKS: 4;
  DECODES: 2;
  MESSAGES: 3;
  CORRECTABLE: 2;
  RECORD_ENTRIES: 1;
  SPILL_ENTRIES: 1;
  BLOCK_ERRORS: 1;

  -- Setting a switch to false takes its rule out, to show the
  -- counterexample that the rule prevents.
  PHASE_RULE: true;
  DRAIN_BEFORE_CARRY: true;
  FREE_WHEN_QUIET: true;
  FIRST_BOUNDARY_HIGH_ONLY: true;
  HELD_NOT_SPILLED: true;
  UNIT_HELD_FOR_SPILL: true;
  SPILL_BEFORE_END: true;
  RESET_CLEARS_SPILLS: true;

  -- Eager spills of entries below COMPONENTS are left out to keep the run
  -- short. Such a spill loads the register with a lower entry, as every
  -- mandatory spill of this model does.
  EAGER_LOW_SPILLS: false;

  PATTERNS: 16;

type
  slot_t: scalarset(SLOTS);
  component_t: 0..COMPONENTS-1;
  position_t: 0..2*COMPONENTS-1;
  block_t: scalarset(BLOCKS);
  parity_t: 0..1;
  walk_t: 0..COMPONENTS;
  pattern_t: 0..PATTERNS-1;
  decode_t: scalarset(DECODES);
  message_t: scalarset(MESSAGES);

  state_t: enum {EMPTY, INGEST, CARRY, ACTIVE, DRAIN, RETIRE};
  positions_t: array [position_t] of boolean;
  grid_t: array [component_t] of array [component_t] of boolean;

  word_t: record
    syndrome: positions_t;
    entries: positions_t;
  end;

  slot_record: record
    state: state_t;
    parity: parity_t;
    first: boolean;
    zero_start: boolean;
    carried: boolean;
    lower: block_t;
    upper: block_t;
    carry_walk: walk_t;
    words: array [component_t] of word_t;
  end;

  -- Frame buffer view of one block. It is ghost state: the design never
  -- sees raw errors, and the checks compare the decoder against them.
  block_record: record
    raw: grid_t;
    fixed: grid_t;
    flipped: grid_t;
    sent: grid_t;
    final: boolean;
    outside: boolean;
  end;

  decode_record: record
    slot: slot_t;
    component: component_t;
    block: block_t;
    errors: positions_t;
    touched: boolean;
  end;

  message_record: record
    slot: slot_t;
    component: component_t;
    position: position_t;
    block: block_t;
    source: slot_t;
    carry: boolean;
  end;

  -- One entry of a unit's spill register. The block is ghost state, kept
  -- to check the block that the retire port computes for the entry.
  spill_record: record
    slot: slot_t;
    component: component_t;
    position: position_t;
    block: block_t;
  end;

var
  slots: array [slot_t] of slot_record;
  blocks: array [block_t] of block_record;
  decodes: array [decode_t] of decode_record;
  messages: array [message_t] of message_record;
  spill: spill_record;
  phase: parity_t;
  running: boolean;
  flushing: boolean;
  last: block_t;
  last_parity: parity_t;

-- Block bits and word positions

function pattern_bit(pattern: pattern_t; row: component_t; column: component_t): boolean;
var rest: pattern_t;
begin
  rest := pattern;
  for i := 1 to row * COMPONENTS + column do rest := rest / 2; end;
  return rest % 2 = 1;
end;

function pattern_weight(pattern: pattern_t): 0..COMPONENTS*COMPONENTS;
var weight: 0..COMPONENTS*COMPONENTS;
begin
  weight := 0;
  for row: component_t do
    for column: component_t do
      if pattern_bit(pattern, row, column) then weight := weight + 1; end;
    end;
  end;
  return weight;
end;

function position_block(s: slot_t; p: position_t): block_t;
begin
  if p < COMPONENTS then return slots[s].lower; end;
  return slots[s].upper;
end;

function bit_row(r: component_t; p: position_t): component_t;
begin
  if p < COMPONENTS then return p; end;
  return r;
end;

function bit_column(r: component_t; p: position_t): component_t;
begin
  if p < COMPONENTS then return r; end;
  return p - COMPONENTS;
end;

function residual(b: block_t; row: component_t; column: component_t): boolean;
begin
  return blocks[b].raw[row][column] != (blocks[b].fixed[row][column] != blocks[b].flipped[row][column]);
end;

-- What the word must hold once the updates in flight have landed.
function expected(s: slot_t; r: component_t; p: position_t): boolean;
var b: block_t;
begin
  b := position_block(s, p);
  return blocks[b].raw[bit_row(r, p)][bit_column(r, p)] != blocks[b].flipped[bit_row(r, p)][bit_column(r, p)];
end;

-- Window

function resident(s: slot_t): boolean;
begin
  return slots[s].state != EMPTY;
end;

function precedes(t: slot_t; s: slot_t): boolean;
begin
  return t != s & resident(t) & resident(s) & !slots[s].first & slots[t].upper = slots[s].lower;
end;

function has_predecessor(s: slot_t): boolean;
begin
  return exists t: slot_t do precedes(t, s) end;
end;

function has_successor(s: slot_t): boolean;
begin
  return exists t: slot_t do precedes(s, t) end;
end;

function predecessor(s: slot_t): slot_t;
begin
  for t: slot_t do
    if precedes(t, s) then return t; end;
  end;
  error "boundary has no predecessor";
end;

function successor(s: slot_t): slot_t;
begin
  for t: slot_t do
    if precedes(s, t) then return t; end;
  end;
  error "boundary has no successor";
end;

function is_newest(s: slot_t): boolean;
begin
  return resident(s) & slots[s].state != RETIRE & !has_successor(s);
end;

function window_full(): boolean;
begin
  return forall s: slot_t do resident(s) end;
end;

function carry_running(): boolean;
begin
  return exists s: slot_t do slots[s].state = INGEST | slots[s].state = CARRY end;
end;

function in_flight(s: slot_t; r: component_t): boolean;
begin
  return exists d: decode_t do !isundefined(decodes[d].slot) & decodes[d].slot = s & decodes[d].component = r end;
end;

function drained(s: slot_t): boolean;
begin
  return (forall d: decode_t do isundefined(decodes[d].slot) | decodes[d].slot != s end)
       & (forall m: message_t do isundefined(messages[m].slot) | messages[m].carry | messages[m].source != s end);
end;

function free_messages(): 0..MESSAGES;
var count: 0..MESSAGES;
begin
  count := 0;
  for m: message_t do
    if isundefined(messages[m].slot) then count := count + 1; end;
  end;
  return count;
end;

function spill_waiting(): boolean;
begin
  return !isundefined(spill.slot);
end;

function spill_of(s: slot_t): boolean;
begin
  return !isundefined(spill.slot) & spill.slot = s;
end;

function held(s: slot_t; p: position_t): boolean;
begin
  return p >= COMPONENTS & !slots[s].carried;
end;

-- Entries of the merged record: the old ones that stay, then the new ones
function merged(s: slot_t; r: component_t; errors: positions_t; p: position_t): boolean;
begin
  return slots[s].words[r].entries[p] != errors[p];
end;

function merged_count(s: slot_t; r: component_t; errors: positions_t): 0..2*COMPONENTS;
var count: 0..2*COMPONENTS;
begin
  count := 0;
  for p: position_t do
    if merged(s, r, errors, p) then count := count + 1; end;
  end;
  return count;
end;

function mandatory_spills(s: slot_t; r: component_t; errors: positions_t): 0..2*COMPONENTS;
begin
  if merged_count(s, r, errors) > RECORD_ENTRIES then
    return merged_count(s, r, errors) - RECORD_ENTRIES;
  end;
  return 0;
end;

function free_block(): block_t;
begin
  for b: block_t do
    if isundefined(blocks[b].final) then return b; end;
  end;
  error "no free block in the ghost pool";
end;

function pending(s: slot_t; r: component_t; p: position_t): boolean;
var odd: boolean;
begin
  odd := false;
  for m: message_t do
    if !isundefined(messages[m].slot) then
      if messages[m].slot = s & messages[m].component = r & messages[m].position = p & !messages[m].carry then
        if messages[m].block = position_block(s, p) then odd := !odd; end;
      end;
    end;
  end;
  return odd;
end;

-- Decoder, with every position of a word visible in its syndrome

-- Rule 2 counts only held entries of the merged record
function decode_commits(s: slot_t; r: component_t): boolean;
var weight: 0..2*COMPONENTS;
    held_entries: 0..2*COMPONENTS;
begin
  weight := 0;
  held_entries := 0;
  for p: position_t do
    if slots[s].words[r].syndrome[p] then
      weight := weight + 1;
      if p < COMPONENTS & slots[s].first & (FIRST_BOUNDARY_HIGH_ONLY | slots[s].zero_start) then
        return false;
      end;
    end;
    if slots[s].words[r].syndrome[p] != slots[s].words[r].entries[p] & held(s, p) then
      held_entries := held_entries + 1;
    end;
  end;
  return weight > 0 & weight <= CORRECTABLE & held_entries <= RECORD_ENTRIES;
end;

procedure post(target: slot_t; r: component_t; p: position_t; b: block_t; source: slot_t; carry: boolean);
var done: boolean;
begin
  done := false;
  for m: message_t do
    if !done & isundefined(messages[m].slot) then
      messages[m].slot := target;
      messages[m].component := r;
      messages[m].position := p;
      messages[m].block := b;
      messages[m].source := source;
      messages[m].carry := carry;
      done := true;
    end;
  end;
  assert done "message pool overflow";
end;

procedure new_block(b: block_t; pattern: pattern_t; outside: boolean);
begin
  for row: component_t do
    for column: component_t do
      blocks[b].raw[row][column] := pattern_bit(pattern, row, column);
      blocks[b].fixed[row][column] := false;
      blocks[b].flipped[row][column] := false;
      blocks[b].sent[row][column] := false;
    end;
  end;
  blocks[b].final := false;
  blocks[b].outside := outside;
end;

procedure finalize(b: block_t; complete: boolean);
begin
  for row: component_t do
    for column: component_t do
      assert blocks[b].sent[row][column] = blocks[b].flipped[row][column] "committed flip not retired exactly once";
      if complete then
        assert blocks[b].sent[row][column] = blocks[b].raw[row][column] "retired flips differ from the block errors";
      end;
    end;
  end;
  blocks[b].final := true;
end;

-- One flip record into the frame buffer
procedure send(b: block_t; row: component_t; column: component_t);
begin
  assert !isundefined(blocks[b].final) "flip sent for a block that is already final";
  assert !blocks[b].final "flip sent for a block that is already final";
  blocks[b].sent[row][column] := !blocks[b].sent[row][column];
end;

procedure open_slot(s: slot_t; lower: block_t; upper: block_t; parity: parity_t; first: boolean; zero_start: boolean);
begin
  undefine slots[s];
  slots[s].state := INGEST;
  slots[s].parity := parity;
  slots[s].first := first;
  slots[s].carried := false;
  if first then slots[s].zero_start := zero_start; end;
  slots[s].lower := lower;
  slots[s].upper := upper;
end;

startstate "reset"
begin
  for s: slot_t do
    undefine slots[s];
    slots[s].state := EMPTY;
  end;
  undefine blocks;
  undefine decodes;
  undefine messages;
  undefine spill;
  phase := 0;
  running := false;
  flushing := false;
  undefine last;
  undefine last_parity;
end;

-- Reset keeps only what the frame buffer has received. The model then
-- starts over, so a reset adds no state unless the spill survives it.
rule "reset"
  running
==>
begin
  for s: slot_t do
    undefine slots[s];
    slots[s].state := EMPTY;
  end;
  undefine blocks;
  undefine decodes;
  undefine messages;
  if RESET_CLEARS_SPILLS then undefine spill; end;
  phase := 0;
  running := false;
  flushing := false;
  undefine last;
  undefine last_parity;
end;

-- Ingest port

ruleset upper_pattern: pattern_t do
  ruleset s: slot_t; n: slot_t do
  rule "header, next boundary of the stream"
    running & !flushing & !carry_running() & !resident(s) & is_newest(n)
    & pattern_weight(upper_pattern) <= BLOCK_ERRORS
  ==>
  var b: block_t;
  begin
    b := free_block();
    new_block(b, upper_pattern, false);
    open_slot(s, slots[n].upper, b, 1 - slots[n].parity, false, false);
  end;
  end;

  ruleset lower_pattern: pattern_t do
    ruleset zero_start: boolean; s: slot_t do
      rule "header, stream starts after an unknown block"
        !running & (forall t: slot_t do !resident(t) end)
        & pattern_weight(upper_pattern) <= BLOCK_ERRORS
        & pattern_weight(lower_pattern) <= BLOCK_ERRORS
        & (zero_start -> lower_pattern = 0)
      ==>
      var lower: block_t;
          upper: block_t;
      begin
        if !isundefined(last) then
          undefine blocks[last];
          undefine last;
          undefine last_parity;
        end;
        lower := free_block();
        new_block(lower, lower_pattern, true);
        upper := free_block();
        new_block(upper, upper_pattern, false);
        open_slot(s, lower, upper, 0, true, zero_start);
        running := true;
      end;
    end;
  end;

  ruleset s: slot_t do
  rule "header, stream restarts with the next number after a flush"
    !running & !isundefined(last) & (forall t: slot_t do !resident(t) end)
    & pattern_weight(upper_pattern) <= BLOCK_ERRORS
  ==>
  var upper: block_t;
  begin
    for row: component_t do
      for column: component_t do
        blocks[last].fixed[row][column] := blocks[last].fixed[row][column] != blocks[last].flipped[row][column];
        blocks[last].flipped[row][column] := false;
        blocks[last].sent[row][column] := false;
      end;
    end;
    blocks[last].outside := true;
    upper := free_block();
    new_block(upper, upper_pattern, false);
    open_slot(s, last, upper, 1 - last_parity, true, false);
    undefine last;
    undefine last_parity;
    running := true;
  end;
  end;
end;

-- The neighbour computes every syndrome from raw data, so flips that
-- the predecessor has already committed in the shared block are missing.
ruleset s: slot_t do
  rule "ingest ends"
    slots[s].state = INGEST
    & (slots[s].first | slots[predecessor(s)].state = ACTIVE)
  ==>
  var j: slot_t;
  begin
    for r: component_t do
      for p: position_t do
        slots[s].words[r].syndrome[p] := blocks[position_block(s, p)].raw[bit_row(r, p)][bit_column(r, p)];
        slots[s].words[r].entries[p] := false;
      end;
    end;
    if slots[s].first then
      slots[s].state := ACTIVE;
    else
      j := predecessor(s);
      slots[j].state := DRAIN;
      slots[s].state := CARRY;
      if !DRAIN_BEFORE_CARRY then slots[s].carry_walk := 0; end;
    end;
  end;
end;

rule "flush"
  running & !flushing & !carry_running()
==>
begin
  flushing := true;
end;

-- Carry-in

ruleset s: slot_t do
  rule "carry-in starts"
    slots[s].state = CARRY & isundefined(slots[s].carry_walk)
    & drained(predecessor(s))
  ==>
  begin
    slots[s].carry_walk := 0;
  end;

  rule "carry-in posts one record"
    slots[s].state = CARRY & !isundefined(slots[s].carry_walk)
    & slots[s].carry_walk < COMPONENTS
    & free_messages() >= RECORD_ENTRIES
  ==>
  var j: slot_t;
      r: component_t;
  begin
    j := predecessor(s);
    r := slots[s].carry_walk;
    for p: position_t do
      if p >= COMPONENTS & slots[j].words[r].entries[p] then
        post(s, p - COMPONENTS, r, slots[s].lower, j, true);
      end;
    end;
    slots[s].carry_walk := slots[s].carry_walk + 1;
  end;

  rule "carry-in ends"
    slots[s].state = CARRY & !isundefined(slots[s].carry_walk)
    & slots[s].carry_walk = COMPONENTS
    & (forall m: message_t do isundefined(messages[m].slot) | !messages[m].carry end)
  ==>
  var j: slot_t;
  begin
    j := predecessor(s);
    slots[j].state := ACTIVE;
    slots[j].carried := true;
    slots[s].state := ACTIVE;
    undefine slots[s].carry_walk;
  end;
end;

-- Sweeps

rule "next phase"
  PHASE_RULE
  & (forall d: decode_t do isundefined(decodes[d].slot) end)
  & (forall m: message_t do isundefined(messages[m].slot) | messages[m].carry end)
==>
begin
  phase := 1 - phase;
end;

-- A word with a zero syndrome or a decode that would be rejected changes
-- nothing, so only reads that lead to a commit are explored.
ruleset s: slot_t; r: component_t; d: decode_t do
  rule "sweep reads a component"
    slots[s].state = ACTIVE
    & (!PHASE_RULE | slots[s].parity = phase)
    & isundefined(decodes[d].slot) & !in_flight(s, r)
    & decode_commits(s, r)
  ==>
  begin
    decodes[d].slot := s;
    decodes[d].component := r;
    decodes[d].block := slots[s].upper;
    decodes[d].errors := slots[s].words[r].syndrome;
    decodes[d].touched := false;
  end;
end;

-- The two decodes in flight share one spill register. A decode whose
-- merged record needs a mandatory spill is held while the register is
-- loaded, and one that finds it empty spills eagerly.
ruleset d: decode_t do
  rule "decode commits"
    !isundefined(decodes[d].slot)
    & free_messages() >= CORRECTABLE
    & (!UNIT_HELD_FOR_SPILL | !spill_waiting()
       | mandatory_spills(decodes[d].slot, decodes[d].component, decodes[d].errors) = 0)
  ==>
  var s: slot_t;
      r: component_t;
      b: block_t;
      row: component_t;
      column: component_t;
      taken: boolean;
      keep: positions_t;
  begin
    s := decodes[d].slot;
    r := decodes[d].component;
    assert resident(s) & slots[s].upper = decodes[d].block "own write reaches a slot that holds another boundary";
    assert !decodes[d].touched "update applied between the read and the own write";

    -- spill free entries, old ones first, then new ones ascending
    assert mandatory_spills(s, r, decodes[d].errors) <= SPILL_ENTRIES "mandatory spill larger than the register";
    for p: position_t do
      keep[p] := merged(s, r, decodes[d].errors, p);
    end;
    taken := false;
    for round: 0..1 do
      for p: position_t do
        if !taken & keep[p] & (round = 0) = slots[s].words[r].entries[p]
           & (!HELD_NOT_SPILLED | !held(s, p))
           & (mandatory_spills(s, r, decodes[d].errors) > 0
              | (!spill_waiting() & (EAGER_LOW_SPILLS | p >= COMPONENTS))) then
          spill.slot := s;
          spill.component := r;
          spill.position := p;
          spill.block := position_block(s, p);
          keep[p] := false;
          taken := true;
        end;
      end;
    end;

    for p: position_t do
      slots[s].words[r].syndrome[p] := false;
      slots[s].words[r].entries[p] := keep[p];
      if decodes[d].errors[p] then
        b := position_block(s, p);
        row := bit_row(r, p);
        column := bit_column(r, p);
        assert residual(b, row, column) "flip of a bit that is already correct";
        blocks[b].flipped[row][column] := !blocks[b].flipped[row][column];
        if p < COMPONENTS then
          if has_predecessor(s) then post(predecessor(s), p, COMPONENTS + r, b, s, false); end;
        else
          if has_successor(s) then post(successor(s), p - COMPONENTS, r, b, s, false); end;
        end;
      end;
    end;
    undefine decodes[d];
  end;
end;

-- Banks apply or drop what arrives

ruleset m: message_t do
  rule "update reaches its bank"
    !isundefined(messages[m].slot)
  ==>
  var t: slot_t;
      accept: boolean;
  begin
    t := messages[m].slot;
    accept := false;
    if slots[t].state = EMPTY | slots[t].state = RETIRE then
      accept := false;
    elsif slots[t].state = INGEST then
      if messages[m].carry then error "carry-in entry reaches a slot in ingest"; end;
    elsif slots[t].state = CARRY then
      if messages[m].carry then
        if isundefined(slots[t].carry_walk) then error "carry-in entry before the carry-in started"; end;
        accept := true;
      elsif !isundefined(slots[t].carry_walk) then
        if DRAIN_BEFORE_CARRY then error "crossing update reaches a slot during its carry-in"; end;
        accept := true;
      end;
    else
      if messages[m].carry then error "carry-in entry reaches an active slot"; end;
      accept := true;
    end;
    if accept then
      assert position_block(t, messages[m].position) = messages[m].block "update reaches a slot that holds another boundary";
      slots[t].words[messages[m].component].syndrome[messages[m].position] :=
        !slots[t].words[messages[m].component].syndrome[messages[m].position];
      for d: decode_t do
        if !isundefined(decodes[d].slot) then
          if decodes[d].slot = t & decodes[d].component = messages[m].component then
            decodes[d].touched := true;
          end;
        end;
      end;
    end;
    undefine messages[m];
  end;
end;

-- Drain, retire and free

ruleset s: slot_t do
  rule "oldest boundary drains"
    slots[s].state = ACTIVE & !has_predecessor(s)
    & (flushing | (window_full() & has_successor(s)))
  ==>
  begin
    slots[s].state := DRAIN;
  end;

  -- The walk's records go out in one step, since their order is free, and
  -- the end record with them. Spills of other slots may wait across it.
  rule "oldest boundary retires"
    slots[s].state = DRAIN & !has_predecessor(s) & drained(s)
    & (!has_successor(s) | slots[successor(s)].state != CARRY)
    & (!SPILL_BEFORE_END | !spill_of(s))
  ==>
  var b: block_t;
      row: component_t;
      column: component_t;
      clean: boolean;
  begin
    clean := true;
    for r: component_t do
      for p: position_t do
        if p < COMPONENTS & slots[s].words[r].syndrome[p] then clean := false; end;
        if slots[s].words[r].entries[p] then
          send(position_block(s, p), bit_row(r, p), bit_column(r, p));
        end;
      end;
    end;

    b := slots[s].lower;
    finalize(b, clean & !blocks[b].outside);
    undefine blocks[b];

    if flushing & !has_successor(s) then
      finalize(slots[s].upper, false);
      last := slots[s].upper;
      last_parity := slots[s].parity;
    end;
    slots[s].state := RETIRE;
  end;

  rule "retired slot is freed"
    slots[s].state = RETIRE
    & (!FREE_WHEN_QUIET | (forall m: message_t do isundefined(messages[m].slot) | messages[m].slot != s end))
  ==>
  begin
    undefine slots[s];
    slots[s].state := EMPTY;
    if flushing & (forall t: slot_t do !resident(t) end) then
      assert !spill_waiting() "spill left in a register after a flush";
      flushing := false;
      running := false;
    end;
  end;
end;

-- Retire port, spilled entry. It can go before, between or after walks.
-- The port names the block from the boundary resident in the entry's slot,
-- which the model takes from the slot itself.
rule "retire port sends the spilled entry"
  spill_waiting()
==>
var s: slot_t;
    r: component_t;
    p: position_t;
begin
  s := spill.slot;
  r := spill.component;
  p := spill.position;
  assert resident(s) & slots[s].state != RETIRE & position_block(s, p) = spill.block
    "spilled entry names the boundary that made it";
  send(position_block(s, p), bit_row(r, p), bit_column(r, p));
  undefine spill;
end;

-- Checks over every state

invariant "syndrome equals ingested value and every update, landed or in flight"
  forall s: slot_t do
    (slots[s].state = ACTIVE | slots[s].state = DRAIN) ->
    forall r: component_t do
      forall p: position_t do
        (slots[s].words[r].syndrome[p] != pending(s, r, p)) = expected(s, r, p)
      end
    end
  end;

invariant "decodes only of active or draining boundaries"
  forall d: decode_t do
    !isundefined(decodes[d].slot) ->
      (slots[decodes[d].slot].state = ACTIVE | slots[decodes[d].slot].state = DRAIN)
  end;

invariant "decodes in flight share no bit"
  forall d: decode_t do
    forall e: decode_t do
      (d != e & !isundefined(decodes[d].slot) & !isundefined(decodes[e].slot)) ->
        forall p: position_t do
          forall q: position_t do
            !(decodes[d].errors[p] & decodes[e].errors[q]
              & position_block(decodes[d].slot, p) = position_block(decodes[e].slot, q)
              & bit_row(decodes[d].component, p) = bit_row(decodes[e].component, q)
              & bit_column(decodes[d].component, p) = bit_column(decodes[e].component, q))
          end
        end
    end
  end;

liveness "updates drain, carry-in ends, the spill register empties and a slot is free"
  (forall d: decode_t do isundefined(decodes[d].slot) end)
  & (forall m: message_t do isundefined(messages[m].slot) end)
  & !spill_waiting() & !carry_running() & !window_full();
