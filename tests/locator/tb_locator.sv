// Unit testbench of the error locator, self-checking
module tb_locator;

  localparam int LATENCY = 8;

  logic             clk;
  logic             rst;
  logic             advance;
  logic             in_valid;
  logic [2:0]       in_slot;
  logic [8:0]       in_component;
  logic             in_zero_start;
  logic             in_carried;
  logic [63:0]      in_word;
  logic             in_spill_free;
  logic             out_valid;
  logic [2:0]       out_slot;
  logic [8:0]       out_component;
  logic             out_decoded;
  logic             out_commit;
  logic             out_reject;
  logic [31:0]      out_record;
  logic [1:0]       out_flip_count;
  logic [2:0][9:0]  out_flip_position;
  logic [1:0]       out_spill_count;
  logic [2:0][9:0]  out_spill_position;
  logic [31:0]      out_update_previous;
  logic [31:0]      out_update_next;

  uaru_locator dut (.*);

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Field by repeated multiplication by alpha, reducing x^10 to x^3 + 1

  logic [9:0] power_of_alpha [1023];

  initial begin
    logic [9:0] x;
    x = 10'd1;
    for (int p = 0; p < 1023; p++) begin
      power_of_alpha[p] = x;
      x = {x[8:0], 1'b0} ^ (x[9] ? 10'b00_0000_1001 : 10'd0);
    end
  end

  function automatic logic [30:0] syndrome_of(input int positions [$]);
    logic [9:0] s1;
    logic [9:0] s3;
    logic [9:0] s5;
    logic parity;
    s1 = '0;
    s3 = '0;
    s5 = '0;
    parity = 1'b0;
    foreach (positions[i]) begin
      parity = ~parity;
      if (positions[i] != 1023) begin
        s1 = s1 ^ power_of_alpha[positions[i]];
        s3 = s3 ^ power_of_alpha[(3 * positions[i]) % 1023];
        s5 = s5 ^ power_of_alpha[(5 * positions[i]) % 1023];
      end
    end
    return {parity, s5, s3, s1};
  endfunction

  function automatic logic [31:0] update_word(input int position);
    if (position == 1023) begin
      return {2'b01, 30'd0};
    end
    return {2'b01, power_of_alpha[(5 * position) % 1023], power_of_alpha[(3 * position) % 1023], power_of_alpha[position]};
  endfunction

  // Deterministic generator, the same in every simulator

  logic [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return int'(random_state[47:16] % limit);
  endfunction

  function automatic void sort_ascending(ref int values [$]);
    int swap;
    for (int i = 0; i < values.size(); i++) begin
      for (int j = i + 1; j < values.size(); j++) begin
        if (values[j] < values[i]) begin
          swap = values[i];
          values[i] = values[j];
          values[j] = swap;
        end
      end
    end
  endfunction

  function automatic bit contains(input int values [$], input int value);
    foreach (values[i]) begin
      if (values[i] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void distinct_positions(input int count, input int lowest, ref int values [$]);
    int candidate;
    bit fresh;
    values = {};
    while (values.size() < count) begin
      candidate = lowest + int'(random_below(1024 - lowest));
      fresh = 1'b1;
      foreach (values[i]) begin
        if (values[i] == candidate) begin
          fresh = 1'b0;
        end
      end
      if (fresh) begin
        values.push_back(candidate);
      end
    end
  endfunction

  function automatic bit same_positions(input int a [$], input int b [$]);
    if (a.size() != b.size()) begin
      return 1'b0;
    end
    foreach (a[i]) begin
      if (a[i] != b[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [31:0] pack_record(input int entries [$]);
    logic [31:0] packed_record;
    packed_record = '0;
    foreach (entries[i]) begin
      packed_record[10*i +: 10] = 10'(entries[i]);
    end
    packed_record[31:30] = 2'(entries.size());
    return packed_record;
  endfunction

  // Record merge as written in the decoding rule
  function automatic void merge(input logic [31:0] old_record, input int flips [$], ref int merged [$]);
    int sorted_flips [$];
    bit found;
    merged = {};
    sorted_flips = flips;
    sort_ascending(sorted_flips);
    for (int j = 0; j < int'(old_record[31:30]); j++) begin
      found = 1'b0;
      foreach (sorted_flips[i]) begin
        if (sorted_flips[i] == int'(old_record[10*j +: 10])) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        merged.push_back(int'(old_record[10*j +: 10]));
      end
    end
    foreach (sorted_flips[i]) begin
      found = 1'b0;
      for (int j = 0; j < int'(old_record[31:30]); j++) begin
        if (sorted_flips[i] == int'(old_record[10*j +: 10])) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        merged.push_back(sorted_flips[i]);
      end
    end
  endfunction

  // Rule 2 and the spill: entries of 512 and above are held while the
  // boundary is not carried. Free entries leave in M's order, up to three
  // when the spill register is free, else only as many as keep three.
  function automatic int held_in(input int merged [$], input bit carried);
    int count;
    count = 0;
    foreach (merged[i]) begin
      if (merged[i] >= 512 && !carried) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void split_spill(input int merged [$], input bit carried, input bit spill_free,
                                      ref int kept [$], ref int spilled [$]);
    int limit;
    kept = {};
    spilled = {};
    limit = spill_free ? 3 : ((merged.size() > 3) ? merged.size() - 3 : 0);
    foreach (merged[i]) begin
      if (spilled.size() < limit && !(merged[i] >= 512 && !carried)) begin
        spilled.push_back(merged[i]);
      end else begin
        kept.push_back(merged[i]);
      end
    end
  endfunction

  // Items and what is expected of them

  typedef enum int {KNOWN_SET, NO_SET, ANY} kind_t;

  typedef struct {
    logic [2:0]  slot;
    logic [8:0]  component;
    logic        zero_start;
    logic        carried;
    logic        spill_free;
    logic [63:0] word;
    kind_t       kind;
    int          flips [$];
    string       label;
  } item_t;

  item_t items [$];

  function automatic void add_item(input string label, input kind_t kind, input int flips [$],
                                   input logic [30:0] syndrome, input logic [31:0] old_record, input logic zero_start,
                                   input logic carried = 1'b0);
    item_t item;
    item.slot = 3'(random_below(6));
    item.component = 9'(random_below(512));
    item.zero_start = zero_start;
    item.carried = carried;
    item.spill_free = 1'b0;
    item.word = {old_record, 1'b0, syndrome};
    item.kind = kind;
    item.flips = flips;
    item.label = label;
    items.push_back(item);
  endfunction

  function automatic logic [31:0] random_record(input int count);
    int entries [$];
    distinct_positions(count, 0, entries);
    return pack_record(entries);
  endfunction

  int errors = 0;
  int dropped = 0;
  int checked = 0;
  int commits = 0;
  int random_commits = 0;

  // Cases that must each occur at least once
  int seen_toggle = 0;
  int seen_emptied = 0;
  int seen_overflow = 0;
  int seen_zero_start_reject = 0;
  int seen_zero_start_commit = 0;
  int seen_parity_position = 0;
  int seen_four_reject = 0;
  int seen_eager = 0;
  int seen_mandatory = 0;
  int seen_six = 0;
  int seen_spill_commit = 0;
  int seen_carried_commit = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %s", message);
    end
  endtask

  task automatic check_output(input item_t item);
    int expected_flips [$];
    int merged [$];
    int kept [$];
    int spilled [$];
    int got_flips [$];
    bit expect_commit;
    logic decoded;
    string label;
    label = $sformatf("%s component %0d word %h", item.label, item.component, item.word);
    checked++;
    decoded = |item.word[30:0];

    if (out_slot !== item.slot || out_component !== item.component) begin
      fail($sformatf("%s: carried slot %0d component %0d", label, out_slot, out_component));
    end
    if (out_update_next !== update_word(int'(item.component))) begin
      fail($sformatf("%s: update_next %h", label, out_update_next));
    end
    if (out_update_previous !== update_word(512 + int'(item.component))) begin
      fail($sformatf("%s: update_previous %h", label, out_update_previous));
    end
    if (out_decoded !== decoded) begin
      fail($sformatf("%s: decoded %b", label, out_decoded));
    end
    if (out_reject !== (decoded && !out_commit)) begin
      fail($sformatf("%s: reject %b commit %b", label, out_reject, out_commit));
    end

    // What a commit must satisfy whatever the item
    if (out_commit === 1'b1) begin
      commits++;
      for (int i = 0; i < int'(out_flip_count); i++) begin
        got_flips.push_back(int'(out_flip_position[i]));
        if (i > 0 && out_flip_position[i] <= out_flip_position[i-1]) begin
          fail($sformatf("%s: positions not ascending", label));
        end
        if (item.zero_start && out_flip_position[i] < 10'd512) begin
          fail($sformatf("%s: flip below 512 on a zero start", label));
        end
      end
      for (int i = int'(out_flip_count); i < 3; i++) begin
        if (out_flip_position[i] !== 10'd0) begin
          fail($sformatf("%s: unused position not zero", label));
        end
      end
      if (out_flip_count == 2'd0) begin
        fail($sformatf("%s: commit of an empty set", label));
      end
      if (syndrome_of(got_flips) !== item.word[30:0]) begin
        fail($sformatf("%s: committed set does not give the syndrome", label));
      end
      merge(item.word[63:32], got_flips, merged);
      if (held_in(merged, item.carried) > 3) begin
        fail($sformatf("%s: committed with %0d held entries", label, held_in(merged, item.carried)));
      end
      split_spill(merged, item.carried, item.spill_free, kept, spilled);
      if (out_record !== pack_record(kept)) begin
        fail($sformatf("%s: record %h, expected %h", label, out_record, pack_record(kept)));
      end
      if (int'(out_spill_count) != spilled.size()) begin
        fail($sformatf("%s: %0d entries spilled, expected %p", label, out_spill_count, spilled));
      end
      for (int i = 0; i < 3; i++) begin
        if (out_spill_position[i] !== ((i < spilled.size()) ? 10'(spilled[i]) : 10'd0)) begin
          fail($sformatf("%s: spilled entry %0d is %0d, expected %p", label, i, out_spill_position[i], spilled));
        end
      end
      if (spilled.size() > 0 && item.spill_free) begin
        seen_eager++;
      end
      if (spilled.size() > 0 && !item.spill_free) begin
        seen_mandatory++;
      end
      if (merged.size() == 6) begin
        seen_six++;
      end
    end else if (out_commit === 1'b0) begin
      if (out_record !== item.word[63:32] || out_flip_count !== 2'd0 || out_flip_position !== '0
          || out_spill_count !== 2'd0 || out_spill_position !== '0) begin
        fail($sformatf("%s: rejected word changed or spilled", label));
      end
    end else begin
      fail($sformatf("%s: commit unknown", label));
    end

    // Exact outcome where the set is known
    expect_commit = 1'b0;
    if (item.kind == KNOWN_SET && decoded) begin
      merge(item.word[63:32], item.flips, merged);
      expect_commit = held_in(merged, item.carried) <= 3;
      foreach (item.flips[i]) begin
        if (item.zero_start && item.flips[i] < 512) begin
          expect_commit = 1'b0;
        end
      end
      expected_flips = item.flips;
      sort_ascending(expected_flips);
      if (merged.size() < int'(item.word[63:62]) + item.flips.size() && out_commit === 1'b1) begin
        seen_toggle++;
      end
      if (merged.size() == 0 && out_commit === 1'b1) begin
        seen_emptied++;
      end
      if (held_in(merged, item.carried) > 3 && out_commit === 1'b0) begin
        seen_overflow++;
      end
      if (merged.size() > 3 && held_in(merged, item.carried) <= 3 && out_commit === 1'b1) begin
        seen_spill_commit++;
      end
      if (item.carried && merged.size() > 3 && held_in(merged, 1'b0) > 3 && out_commit === 1'b1) begin
        seen_carried_commit++;
      end
      if (item.zero_start && held_in(merged, item.carried) <= 3) begin
        if (expect_commit && out_commit === 1'b1) begin
          seen_zero_start_commit++;
        end else if (!expect_commit && out_commit === 1'b0) begin
          seen_zero_start_reject++;
        end
      end
      if (contains(item.flips, 1023) && item.flips.size() > 1 && out_commit === 1'b1) begin
        seen_parity_position++;
      end
      if (expect_commit && !same_positions(got_flips, expected_flips)) begin
        fail($sformatf("%s: flips %p, expected %p", label, got_flips, expected_flips));
      end
    end
    if (item.kind != ANY && out_commit !== expect_commit) begin
      fail($sformatf("%s: commit %b, expected %b", label, out_commit, expect_commit));
    end
    if (item.kind == ANY && out_commit === 1'b1) begin
      random_commits++;
    end
    if (item.kind == NO_SET && out_reject === 1'b1) begin
      seen_four_reject++;
    end
  endtask

  // Driver: one item per moving cycle when offered, checks on the moving
  // edge, and holds checked while advance is low

  int in_flight [$];
  int moves [$];
  int next_item = 0;
  int stall_percent = 0;
  int gap_percent = 0;

  logic [31:0]     held_record;
  logic [2:0][9:0] held_position;
  logic [1:0]      held_spill_count;
  logic [2:0][9:0] held_spill_position;
  logic [31:0]     held_update_previous;
  logic [31:0]     held_update_next;
  logic [17:0]     held_flags;

  task automatic hold_snapshot();
    held_record = out_record;
    held_position = out_flip_position;
    held_spill_count = out_spill_count;
    held_spill_position = out_spill_position;
    held_update_previous = out_update_previous;
    held_update_next = out_update_next;
    held_flags = {out_valid, out_slot, out_component, out_decoded, out_commit, out_reject, out_flip_count};
  endtask

  task automatic run_items(input int last_item, input bit drain = 1'b1);
    while (next_item < last_item || (drain && in_flight.size() > 0)) begin
      @(negedge clk);
      if (!advance && !rst) begin
        if (out_record !== held_record || out_flip_position !== held_position
            || out_spill_count !== held_spill_count || out_spill_position !== held_spill_position
            || out_update_previous !== held_update_previous || out_update_next !== held_update_next
            || {out_valid, out_slot, out_component, out_decoded, out_commit, out_reject, out_flip_count} !== held_flags) begin
          fail("outputs moved while advance was low");
        end
      end
      hold_snapshot();
      rst = 1'b0;
      advance = random_below(100) >= stall_percent;
      in_spill_free = 1'(random_below(2));
      in_valid = 1'b0;
      if (next_item < last_item && random_below(100) >= gap_percent) begin
        in_valid = 1'b1;
        in_slot = items[next_item].slot;
        in_component = items[next_item].component;
        in_zero_start = items[next_item].zero_start;
        in_carried = items[next_item].carried;
        in_word = items[next_item].word;
      end else begin
        in_slot = 3'(random_below(8));
        in_component = 9'(random_below(512));
        in_zero_start = 1'(random_below(2));
        in_carried = 1'(random_below(2));
        in_word[63:32] = random_below(32'hffff_ffff);
        in_word[31:0] = random_below(32'hffff_ffff);
      end
      if (advance) begin
        if (out_valid === 1'b1) begin
          if (in_flight.size() == 0) begin
            fail("output without an item");
          end else begin
            check_output(items[in_flight.pop_front()]);
            void'(moves.pop_front());
          end
        end else if (out_valid !== 1'b0) begin
          fail("out_valid unknown");
        end

        // The output stage takes in_spill_free with the item's eighth move
        foreach (moves[i]) begin
          moves[i]++;
          if (moves[i] == LATENCY) begin
            items[in_flight[i]].spill_free = in_spill_free;
          end
        end
        if (in_valid) begin
          in_flight.push_back(next_item);
          moves.push_back(1);
          next_item++;
        end
      end
    end
  endtask

  // Reset in mid-stream drops every item in flight. The driver offers the
  // next item in the first cycle after reset, and an item that survived
  // the reset would come out ahead of it and fail its check.
  task automatic reset_midstream(input int cycles);
    @(negedge clk);
    hold_snapshot();
    rst = 1'b1;
    advance = 1'(random_below(2));
    in_valid = 1'b1;
    repeat (cycles - 1) @(negedge clk);
    dropped += in_flight.size();
    in_flight = {};
    moves = {};
  endtask

  // Watchdog, well above the 30,000 cycles that the run takes
  initial begin
    repeat (200000) @(posedge clk);
    $fatal(1, "locator test FAILED: time-out with %0d items in flight", in_flight.size());
  end

  // Stimulus

  initial begin
    int flips [$];
    int entries [$];
    int old_entries [$];
    logic [31:0] old_record;
    logic zero_start;
    int phase_end;

    rst = 1'b1;
    advance = 1'b0;
    in_valid = 1'b0;
    in_slot = '0;
    in_component = '0;
    in_zero_start = 1'b0;
    in_carried = 1'b0;
    in_word = '0;
    in_spill_free = 1'b0;
    #1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    hold_snapshot();

    // Every single error, then the zero word and zero syndrome with records
    for (int p = 0; p < 1024; p++) begin
      flips = {p};
      add_item("single", KNOWN_SET, flips, syndrome_of(flips), 32'd0, 1'b0);
    end
    flips = {};
    add_item("zero word", KNOWN_SET, flips, 31'd0, 32'd0, 1'b0);
    add_item("zero syndrome", KNOWN_SET, flips, 31'd0, random_record(2), 1'b1);
    stall_percent = 0;
    gap_percent = 0;
    run_items(items.size());
    $display("singles done, %0d checked", checked);

    // Two and three errors, with 1023 among them, under random stalls
    for (int n = 0; n < 3000; n++) begin
      if (n % 10 == 0) begin
        do begin
          distinct_positions(1 + n % 2, 0, flips);
        end while (contains(flips, 1023));
        flips.push_back(1023);
      end else begin
        distinct_positions(2 + n % 2, 0, flips);
      end
      add_item(flips.size() == 2 ? "double" : "triple", KNOWN_SET, flips, syndrome_of(flips), 32'd0, 1'b0);
    end
    // Four errors are detected, never corrected
    for (int n = 0; n < 500; n++) begin
      distinct_positions(4, 0, flips);
      add_item("four", NO_SET, flips, syndrome_of(flips), 32'd0, 1'b0);
    end
    stall_percent = 30;
    gap_percent = 20;
    run_items(items.size());
    $display("multiple errors done, %0d checked", checked);

    // Reset with items in flight, then the next items at once
    phase_end = items.size();
    for (int n = 0; n < 40; n++) begin
      distinct_positions(1 + n % 3, 0, flips);
      add_item("around reset", KNOWN_SET, flips, syndrome_of(flips), 32'd0, 1'b0);
    end
    stall_percent = 0;
    gap_percent = 0;
    run_items(phase_end + 5, 1'b0);
    reset_midstream(1);
    run_items(phase_end + 25, 1'b0);
    reset_midstream(3);
    run_items(items.size());
    $display("reset done, %0d checked", checked);

    // Random syndromes and records: any commit must reproduce the syndrome
    // Half of them with an empty record and no zero start, so that most
    // decodable syndromes also commit
    for (int n = 0; n < 4000; n++) begin
      logic [30:0] syndrome;
      syndrome = 31'(random_below(32'h8000_0000));
      old_record = n % 2 == 0 ? 32'd0 : random_record(int'(random_below(4)));
      zero_start = n % 2 == 0 ? 1'b0 : 1'(random_below(2));
      add_item("random", ANY, flips, syndrome, old_record, zero_start, 1'(random_below(2)));
    end
    stall_percent = 20;
    gap_percent = 10;
    run_items(items.size());
    $display("random syndromes done, %0d checked, %0d committed", checked, random_commits);

    // Merges with the record: toggles, overflow and order, and zero starts
    for (int n = 0; n < 3000; n++) begin
      distinct_positions(1 + int'(random_below(3)), 0, flips);
      distinct_positions(int'(random_below(4)), 0, old_entries);
      // Often reuse entries of the old record so that they toggle off
      foreach (flips[i]) begin
        if (old_entries.size() > 0 && random_below(2) == 0) begin
          flips[i] = old_entries[random_below(old_entries.size())];
        end
      end
      entries = {};
      foreach (flips[i]) begin
        if (!contains(entries, flips[i])) begin
          entries.push_back(flips[i]);
        end
      end
      if (n % 3 == 0) begin
        distinct_positions(entries.size(), 512, entries);
      end
      old_record = pack_record(old_entries);
      zero_start = 1'(random_below(2));
      add_item(n % 3 == 0 ? "merge high" : "merge", KNOWN_SET, entries, syndrome_of(entries), old_record, zero_start,
               1'(random_below(2)));
    end
    stall_percent = 25;
    gap_percent = 10;
    run_items(items.size());
    $display("merges done, %0d checked", checked);

    // Held and free entries: records and sets drawn from one half each, so
    // that merges of up to six entries hold anything from none to six
    // entries of 512 and above, carried or not
    // One draw per statement, since argument order is up to the simulator
    for (int n = 0; n < 3000; n++) begin
      int count;
      int lowest;
      count = int'(random_below(4));
      lowest = 512 * int'(random_below(2));
      distinct_positions(count, lowest, old_entries);
      do begin
        count = 1 + int'(random_below(3));
        lowest = 512 * int'(random_below(2));
        distinct_positions(count, lowest, flips);
      end while (contains(flips, 1023) && flips.size() == 1);
      old_record = pack_record(old_entries);
      add_item("held", KNOWN_SET, flips, syndrome_of(flips), old_record, 1'b0, 1'(random_below(2)));
    end
    stall_percent = 25;
    gap_percent = 10;
    run_items(items.size());
    $display("held and free entries done, %0d checked", checked);

    // Records that hold position 1023, which is also the sort key of an
    // absent root, with sets of one or two other positions
    for (int n = 0; n < 1000; n++) begin
      int count;
      count = int'(random_below(3));
      do begin
        distinct_positions(count, 0, old_entries);
      end while (contains(old_entries, 1023));
      old_entries.push_back(1023);
      count = 1 + int'(random_below(2));
      do begin
        distinct_positions(count, 0, flips);
      end while (contains(flips, 1023));
      old_record = pack_record(old_entries);
      add_item("parity entry", KNOWN_SET, flips, syndrome_of(flips), old_record, 1'b0, 1'(random_below(2)));
    end
    stall_percent = 10;
    gap_percent = 10;
    run_items(items.size());
    $display("records with position 1023 done, %0d checked", checked);

    $display("seen: %0d toggles, %0d emptied records, %0d held overflows, %0d zero-start rejects, %0d zero-start commits, %0d sets with 1023, %0d four-error rejects",
             seen_toggle, seen_emptied, seen_overflow, seen_zero_start_reject, seen_zero_start_commit, seen_parity_position, seen_four_reject);
    $display("seen: %0d eager spills, %0d mandatory spills, %0d merges of six, %0d commits over three entries, %0d of them carried",
             seen_eager, seen_mandatory, seen_six, seen_spill_commit, seen_carried_commit);
    if (seen_toggle == 0 || seen_emptied == 0 || seen_overflow == 0 || seen_zero_start_reject == 0
        || seen_zero_start_commit == 0 || seen_parity_position == 0 || seen_four_reject == 0 || random_commits == 0
        || seen_eager == 0 || seen_mandatory == 0 || seen_six == 0 || seen_spill_commit == 0 || seen_carried_commit == 0) begin
      fail("a required case never occurred");
    end
    if (checked + dropped != items.size()) begin
      fail($sformatf("%0d items checked and %0d dropped of %0d", checked, dropped, items.size()));
    end
    $display("%0d items checked, %0d dropped by reset, %0d commits, %0d errors", checked, dropped, commits, errors);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $error("locator test: %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
