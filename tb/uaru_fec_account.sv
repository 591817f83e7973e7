// Cycle account of every epoch, bound into uaru_fec in the account builds.
// It reads the sweep control and the carry-in by name and drives nothing.
module uaru_fec_account #(
  parameter int LOCATORS = 4
) (
  input logic clk
);

  localparam int CLASSES = (LOCATORS >= 6) ? 6 : 2;
  localparam int FIRST_STEADY = 6;

  typedef enum byte {
    SPAN_NONE,
    SPAN_START,
    SPAN_READ,
    SPAN_REFUSED,
    SPAN_HELD_UPDATE,
    SPAN_HELD_SPILL,
    SPAN_BLOCKED,
    SPAN_RESPONSE,
    SPAN_BANK,
    SPAN_LOCATOR,
    SPAN_QUIET,
    SPAN_CLOSE,
    SPAN_EMPTY
  } span_t;

  localparam int SPANS = 13;
  localparam string SPAN_NAMES [SPANS] = '{"none", "start", "read", "refused", "held_update", "held_spill",
                                           "blocked", "response", "bank_wait", "locator", "quiet", "close",
                                           "empty"};

  typedef enum byte {
    CARRY_NONE,
    CARRY_READ,
    CARRY_BLOCKED,
    CARRY_BUFFER,
    CARRY_RESPONSE,
    CARRY_DRAIN
  } carry_span_t;

  localparam int CARRY_SPANS = 6;
  localparam string CARRY_NAMES [CARRY_SPANS] = '{"none", "read", "blocked", "buffer_full", "response", "drain"};

  // Unit states, summed over the units of a phase
  typedef enum byte {
    UNIT_TAKE,
    UNIT_REFUSED,
    UNIT_HELD_UPDATE,
    UNIT_HELD_SPILL,
    UNIT_BLOCKED,
    UNIT_LATENCY,
    UNIT_HALF_WAIT,
    UNIT_IDLE
  } unit_state_t;

  localparam int UNIT_STATES = 8;
  localparam string UNIT_NAMES [UNIT_STATES] = '{"take", "refused", "held_update", "held_spill", "blocked",
                                                 "latency", "half_wait", "idle"};

  // Why a bank refused a read
  localparam int CAUSES = 4;
  localparam string CAUSE_NAMES [CAUSES] = '{"rmw_read", "rmw_write", "ingest", "hit"};

  localparam int CHAIN_PARTS = 10;
  localparam string CHAIN_NAMES [CHAIN_PARTS] = '{"ingest", "admission_phase", "source_sweep", "carry_wait",
                                                  "carry_in", "phase_tail", "target_sweep", "between",
                                                  "source_after", "admission_wait"};

  localparam int WAIT_REASONS = 5;
  localparam string WAIT_NAMES [WAIT_REASONS] = '{"sweeps_owed", "filling", "slot_busy", "no_header", "other"};

  typedef struct {
    int    start;
    int    finish;
    bit    parity;
    bit [5:0] swept;
    bit [5:0] skipped;
    bit    stale;
    int    spans [SPANS];
    int    reads;
    int    units [UNIT_STATES];
    int    rewinds [3];
    int    causes [CAUSES];
  } phase_t;

  int cycle = 0;
  int errors = 0;

  function automatic void account_error(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR account %0d ns: %s", $time, text);
    end
  endfunction

  // Phases by number, kept while an open epoch may still need them
  phase_t phases [int];
  int phase_count = 0;
  int phase_now = -1;

  // Open epoch
  bit          epoch_open = 1'b0;
  int          epoch_index = -1;
  int          admit_at;
  int          boundary_now;
  int          source_slot;
  int          target_slot;
  int          final_slot;
  int          slot_boundary [6];
  int          ingest_end;
  int          source_ready;
  int          carry_from;
  int          carry_to;
  int          carry_spans [CARRY_SPANS];
  int          carry_reads;
  int          carry_refusals;
  int          carry_causes [CAUSES];
  int          carry_posts [2];
  int          carry_post_stalls;
  byte         span_at [$];
  int          phase_at [$];
  byte         wait_at [$];

  // Steady figures by epoch index
  int          epoch_boundary [int];
  int          epoch_length [int];
  int          figures [int][string];
  int          admissions [$];
  bit          chain_whole [int];
  string       figure_names [$];
  bit          figure_known [string];

  function automatic void put(int index, string name, int value);
    if (!figure_known.exists(name)) begin
      figure_known[name] = 1'b1;
      figure_names.push_back(name);
    end
    figures[index][name] = value;
  endfunction

  function automatic bit class_waiting(int unit);
    int class_index;
    class_index = (LOCATORS >= 6) ? (unit % 2) + 2 * ((unit / 2) % 3) : unit % 2;
    for (int b = 0; b < 12; b++) begin
      int bank_class_index;
      bank_class_index = (LOCATORS >= 6) ? (b % 2) + 2 * (b / 4) : b % 2;
      if (bank_class_index == class_index && u_sweep.pending[b] != 2'b00) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string slot_list(phase_t phase);
    string text;
    text = "";
    for (int s = 0; s < 6; s++) begin
      if (phase.swept[s]) begin
        string role;
        if (s == source_slot) begin
          role = "source";
        end else if (s == target_slot) begin
          role = "target";
        end else if (s == final_slot) begin
          role = "final";
        end else begin
          role = "other";
        end
        if (phase.skipped[s]) begin
          role = {role, ":unread"};
        end
        if (text != "") begin
          text = {text, " "};
        end
        text = {text, $sformatf("%0d=%h:%s", s, 16'(slot_boundary[s]), role)};
      end
    end
    if (text == "") begin
      text = "none";
    end
    return text;
  endfunction

  // Epochs before the window first fills are checked but not printed
  function automatic void show(string text);
    if (epoch_index >= FIRST_STEADY) begin
      $display("%s", text);
    end
  endfunction

  // Epoch close: phases, parallel activities and the chain
  function automatic void close_epoch(int now);
    int length;
    int tiled;
    int span_total [SPANS];
    int chain [CHAIN_PARTS];
    int waits [WAIT_REASONS];
    int chain_sum;
    int first_phase;
    int last_phase;
    int empty_phases;
    int tail_end;
    int target_end;
    int after_start;
    int after_end;
    bit whole;
    string tag;
    string text;
    string units;
    int unit_total [UNIT_STATES];
    int rewind_total [3];
    string causes;
    string note;

    length = now - admit_at;
    tag = $sformatf("ACCOUNT %h", 16'(boundary_now));
    span_total = '{default: 0};
    chain = '{default: 0};
    waits = '{default: 0};
    empty_phases = 0;
    unit_total = '{default: 0};
    rewind_total = '{default: 0};
    show($sformatf("%s epoch %0d: admitted at cycle %0d, next admission after %0d cycles", tag, epoch_index, admit_at, length));

    // Phases that overlap the epoch, clipped to it
    first_phase = phase_at[0];
    last_phase = phase_at[length - 1];
    tiled = 0;
    for (int p = first_phase; p <= last_phase; p++) begin
      phase_t phase;
      int from;
      int to;
      int counts [SPANS];
      if (p < 0) begin
        continue;
      end
      phase = phases[p];
      from = (phase.start < admit_at) ? admit_at : phase.start;
      to = (phase.finish < 0 || phase.finish >= now) ? now : phase.finish + 1;
      tiled += to - from;
      counts = '{default: 0};
      for (int c = from; c < to; c++) begin
        counts[span_at[c - admit_at]]++;
      end
      for (int k = 0; k < SPANS; k++) begin
        span_total[k] += counts[k];
      end
      if (counts[SPAN_EMPTY] != 0) begin
        empty_phases++;
      end
      if (phase.start >= admit_at && phase.finish >= 0 && phase.finish < now) begin
        for (int k = 0; k < UNIT_STATES; k++) begin
          unit_total[k] += phase.units[k];
        end
        for (int k = 0; k < 3; k++) begin
          rewind_total[k] += phase.rewinds[k];
        end
      end
      text = "";
      for (int k = 1; k < SPANS; k++) begin
        if (counts[k] != 0) begin
          text = {text, $sformatf(" %s %0d", SPAN_NAMES[k], counts[k])};
        end
      end
      units = "";
      for (int k = 0; k < UNIT_STATES; k++) begin
        units = {units, $sformatf(" %s %0d", UNIT_NAMES[k], phase.units[k])};
      end
      causes = "";
      for (int k = 0; k < CAUSES; k++) begin
        causes = {causes, $sformatf(" %s %0d", CAUSE_NAMES[k], phase.causes[k])};
      end
      note = "";
      if (phase.start < admit_at) begin
        note = {note, $sformatf(", started at %0d", phase.start - admit_at)};
      end
      if (phase.finish < 0 || phase.finish >= now) begin
        note = {note, ", runs on"};
      end
      if (phase.stale) begin
        note = {note, ", stale"};
      end
      show($sformatf("%s phase %0d: %0d to %0d (%0d cycles%s), parity %0d, slots %s, cycles%s; %0d components taken, rewinds %0d refused, %0d held for updates and %0d held for the spill, refusals by cause%s; unit cycles%s",
               tag, p, from - admit_at, to - admit_at, to - from, note, phase.parity, slot_list(phase), text,
               phase.reads, phase.rewinds[0], phase.rewinds[1], phase.rewinds[2], causes, units));
    end
    for (int c = 0; c < length; c++) begin
      if (phase_at[c] < 0) begin
        tiled++;
      end
    end
    if (tiled != length) begin
      account_error($sformatf("epoch of %h: phases cover %0d of its %0d cycles", 16'(boundary_now), tiled, length));
    end

    // Ingest and carry-in
    text = "";
    for (int k = 1; k < CARRY_SPANS; k++) begin
      text = {text, $sformatf(" %s %0d", CARRY_NAMES[k], carry_spans[k])};
    end
    causes = "";
    for (int k = 0; k < CAUSES; k++) begin
      causes = {causes, $sformatf(" %s %0d", CAUSE_NAMES[k], carry_causes[k])};
    end
    show($sformatf("%s ingest 0 to %0d, source swept by %0d, carry-in %0d to %0d (%0d cycles, %0d after the ingest end; cycles%s), %0d record reads, %0d rewinds, refusals by cause%s, posts %0d and %0d, %0d cycles with a post port stalled",
             tag, ingest_end, source_ready, carry_from, carry_to, carry_to - carry_from,
             carry_from - ingest_end, text, carry_reads, carry_refusals, causes, carry_posts[0], carry_posts[1],
             carry_post_stalls));

    // Critical chain
    whole = (ingest_end > 0) && (source_ready > 0) && (carry_from > 0) && (carry_to > carry_from)
            && (carry_to <= length);
    if (whole) begin
      int ready;
      int phase_of_ready;
      ready = (source_ready > ingest_end) ? source_ready : ingest_end;
      if (source_ready > ingest_end) begin
        int sweep_from;
        phase_of_ready = phase_at[source_ready - 1];
        sweep_from = phases[phase_of_ready].start - admit_at;
        sweep_from = (sweep_from < 0) ? 0 : sweep_from;
        chain[1] = sweep_from;
        chain[2] = source_ready - sweep_from;
      end else begin
        chain[0] = ingest_end;
      end
      chain[3] = carry_from - ready;
      chain[4] = carry_to - carry_from;

      // The phase running when the carry-in ends, then the target's
      tail_end = phases[phase_at[carry_to - 1]].finish + 1 - admit_at;
      whole = (phases[phase_at[carry_to - 1]].finish >= 0) && (tail_end <= length);
      if (whole) begin
        chain[5] = tail_end - carry_to;
        target_end = tail_end;
        if (tail_end < length && phases[phase_at[tail_end]].swept[target_slot]) begin
          target_end = phases[phase_at[tail_end]].finish + 1 - admit_at;
          whole = (phases[phase_at[tail_end]].finish >= 0) && (target_end <= length);
        end else begin
          whole = 1'b0;
        end
      end

      // Phases up to the source's sweep after the target's
      if (whole) begin
        chain[6] = target_end - tail_end;
        after_start = -1;
        after_end = -1;
        for (int c = target_end; c < length && after_start < 0; c++) begin
          if (phase_at[c] >= 0 && phases[phase_at[c]].start - admit_at == c && phases[phase_at[c]].swept[source_slot]) begin
            after_start = c;
            after_end = (phases[phase_at[c]].finish < 0) ? length : phases[phase_at[c]].finish + 1 - admit_at;
          end
        end
        whole = (after_start >= 0) && (after_end <= length);
        if (whole) begin
          chain[7] = after_start - target_end;
          chain[8] = after_end - after_start;
          chain[9] = length - after_end;
          for (int c = after_end; c < length; c++) begin
            waits[wait_at[c]]++;
          end
        end
      end
    end
    chain_whole[epoch_index] = whole;

    chain_sum = 0;
    for (int k = 0; k < CHAIN_PARTS; k++) begin
      chain_sum += chain[k];
    end
    if (whole) begin
      text = "";
      for (int k = 0; k < CHAIN_PARTS; k++) begin
        if (chain[k] != 0 && text != "") begin
          text = {text, " + "};
        end
        if (chain[k] != 0) begin
          text = {text, $sformatf("%s %0d", CHAIN_NAMES[k], chain[k])};
        end
      end
      show($sformatf("%s chain: %s = %0d", tag, text, chain_sum));
      show($sformatf("%s admission wait: %s %0d, %s %0d, %s %0d, %s %0d, %s %0d", tag, WAIT_NAMES[0], waits[0],
               WAIT_NAMES[1], waits[1], WAIT_NAMES[2], waits[2], WAIT_NAMES[3], waits[3], WAIT_NAMES[4], waits[4]));
      if (chain_sum != length) begin
        account_error($sformatf("epoch of %h: chain adds up to %0d, the epoch has %0d cycles", 16'(boundary_now),
                                chain_sum, length));
      end
    end else begin
      show($sformatf("%s chain: not resolved (ingest end %0d, source swept %0d, carry-in %0d to %0d)", tag, ingest_end,
               source_ready, carry_from, carry_to));
    end

    text = "";
    for (int k = 1; k < SPANS; k++) begin
      text = {text, $sformatf(" %s %0d", SPAN_NAMES[k], span_total[k])};
    end
    show($sformatf("%s cycles:%s, %0d empty phases", tag, text, empty_phases));

    // Figures for the run's means
    epoch_boundary[epoch_index] = boundary_now;
    epoch_length[epoch_index] = length;
    put(epoch_index, "epoch", length);
    for (int k = 1; k < SPANS; k++) begin
      put(epoch_index, {"cycles_", SPAN_NAMES[k]}, span_total[k]);
    end
    put(epoch_index, "empty_phases", empty_phases);
    for (int k = 0; k < UNIT_STATES; k++) begin
      put(epoch_index, {"unit_", UNIT_NAMES[k]}, unit_total[k]);
    end
    put(epoch_index, "rewinds_refused", rewind_total[0]);
    put(epoch_index, "rewinds_held_update", rewind_total[1]);
    put(epoch_index, "rewinds_held_spill", rewind_total[2]);
    for (int k = 0; k < CHAIN_PARTS; k++) begin
      put(epoch_index, {"chain_", CHAIN_NAMES[k]}, chain[k]);
    end
    for (int k = 0; k < WAIT_REASONS; k++) begin
      put(epoch_index, {"wait_", WAIT_NAMES[k]}, waits[k]);
    end
    put(epoch_index, "ingest_end", ingest_end);
    put(epoch_index, "source_swept", source_ready);
    put(epoch_index, "carry_start", carry_from);
    put(epoch_index, "carry_end", carry_to);
    put(epoch_index, "carry_length", carry_to - carry_from);
    put(epoch_index, "carry_after_ingest", carry_from - ingest_end);
    for (int k = 1; k < CARRY_SPANS; k++) begin
      put(epoch_index, {"carry_", CARRY_NAMES[k]}, carry_spans[k]);
    end
    put(epoch_index, "carry_posts", carry_posts[0] + carry_posts[1]);

    // Phases that end before the next epoch are no longer needed
    for (int p = first_phase; p < last_phase; p++) begin
      if (p >= 0 && phases.exists(p)) begin
        phases.delete(p);
      end
    end
  endfunction

  function automatic void open_epoch(int now);
    epoch_open = 1'b1;
    epoch_index++;
    admit_at = now;
    boundary_now = int'(u_sweep.header_boundary);
    source_slot = int'(u_sweep.newest_slot);
    target_slot = int'(u_sweep.next_free);
    final_slot = -1;
    slot_boundary[target_slot] = boundary_now;
    ingest_end = -1;
    source_ready = -1;
    carry_from = -1;
    carry_to = -1;
    carry_spans = '{default: 0};
    carry_reads = 0;
    carry_refusals = 0;
    carry_causes = '{default: 0};
    carry_posts = '{default: 0};
    carry_post_stalls = 0;
    span_at.delete();
    phase_at.delete();
    wait_at.delete();
    admissions.push_back(now);
  endfunction

  // Reader and bank signals by index
  logic [LOCATORS-1:0]     unit_take;
  logic [LOCATORS-1:0]     unit_rewind;
  logic [LOCATORS-1:0]     unit_refused;
  logic [11:0][CAUSES-1:0] unit_cause;
  logic [11:0][CAUSES-1:0] carry_cause;
  byte                     recovering [LOCATORS] = '{default: 0};

  for (genvar u = 0; u < LOCATORS; u++) begin : g_unit_view
    assign unit_take[u] = u_sweep.g_unit[u].u_reader.take;
    assign unit_rewind[u] = u_sweep.g_unit[u].u_reader.rewind;
    assign unit_refused[u] = u_sweep.g_unit[u].u_reader.response_refused;
  end

  // A read refused at the grant, by the access that took the port
  for (genvar b = 0; b < 12; b++) begin : g_bank_view
    logic [CAUSES-1:0] cause;

    always_comb begin
      cause = '0;
      if (g_bank[b].u_bank.request_valid && !g_bank[b].u_bank.request_write && !g_bank[b].u_bank.grant_read
          && !g_bank[b].u_bank.bist_active) begin
        if (g_bank[b].u_bank.grant_rmw_write) begin
          cause[1] = 1'b1;
        end else if (g_bank[b].u_bank.grant_ingest) begin
          cause[2] = 1'b1;
        end else if (g_bank[b].u_bank.grant_rmw_read) begin
          cause[0] = 1'b1;
        end else begin
          cause[3] = 1'b1;
        end
      end
    end

    assign unit_cause[b] = (int'(g_bank[b].u_bank.request_source) < LOCATORS) ? cause : '0;
    assign carry_cause[b] = (int'(g_bank[b].u_bank.request_source) == LOCATORS) ? cause : '0;
  end

  always @(posedge clk) begin
    cycle++;
    if (u_sweep.rst !== 1'b0) begin
      epoch_open = 1'b0;
      phase_now = -1;
    end else begin
      int relative;
      span_t span;
      byte wait_reason;
      unit_state_t unit_state [LOCATORS];

      if (u_sweep.admit_now) begin
        if (epoch_open) begin
          close_epoch(cycle);
        end
        open_epoch(cycle);
      end

      // Phase bookkeeping
      if (u_sweep.phase_state == 2'd0) begin
        phase_t phase;
        phase.start = cycle;
        phase.finish = -1;
        phase.parity = u_sweep.phase_parity;
        phase.swept = u_sweep.sweep_mask;
        phase.skipped = u_sweep.sweep_mask & ~u_sweep.changed;
        phase.stale = 1'b0;
        phase.spans = '{default: 0};
        phase.reads = 0;
        phase.units = '{default: 0};
        phase.rewinds = '{default: 0};
        phase.causes = '{default: 0};
        phase_now = phase_count;
        phases[phase_now] = phase;
        phase_count++;
      end
      if (phase_now >= 0 && u_sweep.admit_now && u_sweep.phase_state != 2'd0) begin
        phases[phase_now].stale = 1'b1;
      end

      // What the units and the running phase do in this cycle
      for (int u = 0; u < LOCATORS; u++) begin
        if (!u_sweep.reader_busy[u]) begin
          unit_state[u] = (u_sweep.tasks_left && !u_sweep.grant[u] && class_waiting(u)) ? UNIT_HALF_WAIT : UNIT_IDLE;
        end else if (unit_take[u]) begin
          unit_state[u] = UNIT_TAKE;
        end else if (unit_rewind[u] ? unit_refused[u] : recovering[u] == 1) begin
          unit_state[u] = UNIT_REFUSED;
        end else if (unit_rewind[u] ? !u_sweep.unit_held[u] : recovering[u] == 2) begin
          unit_state[u] = UNIT_HELD_UPDATE;
        end else if (unit_rewind[u] || recovering[u] == 3) begin
          unit_state[u] = UNIT_HELD_SPILL;
        end else if (u_sweep.unit_request_valid[u] && u_sweep.unit_request_blocked[u]) begin
          unit_state[u] = UNIT_BLOCKED;
        end else begin
          unit_state[u] = UNIT_LATENCY;
        end
      end
      if (phase_now < 0) begin
        span = SPAN_NONE;
      end else if ((phases[phase_now].swept & ~phases[phase_now].skipped) == '0) begin
        span = SPAN_EMPTY;
      end else if (u_sweep.phase_state != 2'd2) begin
        span = SPAN_START;
      end else if (unit_take != '0) begin
        span = SPAN_READ;
      end else if (u_sweep.units_reading) begin
        span = SPAN_RESPONSE;
        for (int u = LOCATORS - 1; u >= 0; u--) begin
          if (unit_state[u] == UNIT_BLOCKED && span == SPAN_RESPONSE) begin
            span = SPAN_BLOCKED;
          end
        end
        for (int u = 0; u < LOCATORS; u++) begin
          if (unit_state[u] == UNIT_HELD_SPILL && span != SPAN_REFUSED && span != SPAN_HELD_UPDATE) begin
            span = SPAN_HELD_SPILL;
          end
          if (unit_state[u] == UNIT_HELD_UPDATE && span != SPAN_REFUSED) begin
            span = SPAN_HELD_UPDATE;
          end
          if (unit_state[u] == UNIT_REFUSED) begin
            span = SPAN_REFUSED;
          end
        end
      end else if (u_sweep.tasks_left) begin
        span = SPAN_BANK;
      end else if (!u_sweep.units_idle) begin
        span = SPAN_LOCATOR;
      end else if (!(&u_sweep.quiet_mask)) begin
        span = SPAN_QUIET;
      end else begin
        span = SPAN_CLOSE;
      end
      if (phase_now >= 0) begin
        for (int u = 0; u < LOCATORS; u++) begin
          phases[phase_now].reads += int'(unit_take[u]);
          phases[phase_now].units[unit_state[u]]++;
          if (unit_rewind[u]) begin
            phases[phase_now].rewinds[unit_refused[u] ? 0 : u_sweep.unit_held[u] ? 2 : 1]++;
          end
        end
        for (int b = 0; b < 12; b++) begin
          for (int k = 0; k < CAUSES; k++) begin
            phases[phase_now].causes[k] += int'(unit_cause[b][k]);
          end
        end
      end
      for (int u = 0; u < LOCATORS; u++) begin
        if (!u_sweep.reader_busy[u] || unit_take[u]) begin
          recovering[u] = 0;
        end else if (unit_rewind[u]) begin
          recovering[u] = unit_refused[u] ? 1 : u_sweep.unit_held[u] ? 3 : 2;
        end
      end

      // Why the next header is not admitted
      if (!(u_sweep.sweeps_done | u_sweep.cap_expired)) begin
        wait_reason = 0;
      end else if (|u_sweep.is_filling) begin
        wait_reason = 1;
      end else if (!u_sweep.is_empty[u_sweep.next_free]) begin
        wait_reason = 2;
      end else if (!u_sweep.header_pending) begin
        wait_reason = 3;
      end else begin
        wait_reason = 4;
      end

      if (epoch_open) begin
        relative = cycle - admit_at;
        span_at.push_back(span);
        phase_at.push_back(phase_now);
        wait_at.push_back(wait_reason);

        if (u_sweep.designate && final_slot < 0) begin
          final_slot = int'(u_sweep.final_slot);
        end
        if (u_sweep.ingest_done && ingest_end < 0) begin
          ingest_end = relative + 1;
        end

        // The carry-in may start once the source has its sweep
        if (relative > 0 && source_ready < 0 && carry_from < 0 && int'(u_sweep.source_slot) == source_slot
            && (u_sweep.swept[u_sweep.source_slot] ? u_sweep.source_done & ~u_sweep.phase_stale
                                                   : u_sweep.source_swept & ~u_sweep.changed[u_sweep.source_slot])) begin
          source_ready = relative;
        end
        if (u_sweep.start_carry && carry_from < 0) begin
          carry_from = relative;
        end
        if (carry_from >= 0 && carry_to < 0) begin
          carry_span_t carry_span;
          if (u_carry.request_valid && !u_carry.request_blocked) begin
            carry_span = CARRY_READ;
          end else if (u_carry.request_valid) begin
            carry_span = CARRY_BLOCKED;
          end else if (u_carry.u_reader.busy && u_carry.u_reader.pause) begin
            carry_span = CARRY_BUFFER;
          end else if (u_carry.u_reader.busy) begin
            carry_span = CARRY_RESPONSE;
          end else begin
            carry_span = CARRY_DRAIN;
          end
          carry_spans[carry_span]++;
          carry_reads += int'(u_carry.request_valid & ~u_carry.request_blocked);
          carry_refusals += int'(u_carry.u_reader.rewind);
          for (int b = 0; b < 12; b++) begin
            for (int k = 0; k < CAUSES; k++) begin
              carry_causes[k] += int'(carry_cause[b][k]);
            end
          end
          for (int e = 0; e < 2; e++) begin
            carry_posts[e] += int'(u_carry.post_valid[e] & u_carry.post_room[e]);
          end
          carry_post_stalls += int'(|(u_carry.post_valid & ~u_carry.post_room));
        end
        if (u_sweep.carry_end && carry_to < 0) begin
          carry_to = relative + 1;
        end
      end

      if (phase_now >= 0 && u_sweep.phase_end) begin
        phases[phase_now].finish = cycle;
      end
    end
  end

  // Means over the steady epochs, and the epoch lengths against the bench's
  // admission cycles
  always @(uaru_fec_tb.report_due) begin
    int from;
    int last;
    int count;
    int bench_count;

    from = FIRST_STEADY;
    last = epoch_index;
    if (uaru_fec_tb.current_plan != null && uaru_fec_tb.current_plan.errors.size() != 0) begin
      int plan_last;
      plan_last = int'(uaru_fec_tb.current_plan.errors[uaru_fec_tb.current_plan.errors.size() - 1][33:18]) + 1
                  - uaru_fec_tb.current_plan.first;
      last = (plan_last < last) ? plan_last : last;
    end

    bench_count = uaru_fec_tb.admit_cycles.size();
    if (bench_count != admissions.size()) begin
      account_error($sformatf("%0d admissions seen, the bench counts %0d", admissions.size(), bench_count));
    end
    count = 0;
    for (int i = from; i < last; i++) begin
      int bench_length;
      if (!epoch_length.exists(i)) begin
        account_error($sformatf("steady epoch %0d was not accounted", i));
        continue;
      end
      if (!chain_whole[i]) begin
        account_error($sformatf("steady epoch %0d of %h has no whole chain", i, 16'(epoch_boundary[i])));
      end
      if (i + 1 < bench_count) begin
        bench_length = uaru_fec_tb.admit_cycles[i + 1] - uaru_fec_tb.admit_cycles[i];
        if (bench_length != epoch_length[i]) begin
          account_error($sformatf("epoch of %h: %0d cycles accounted, %0d between the bench's admissions",
                                  16'(epoch_boundary[i]), epoch_length[i], bench_length));
        end
      end
      count++;
    end
    if (count == 0) begin
      account_error("no steady epoch to average");
    end else begin
      $display("ACCOUNT mean over %0d steady epochs, %h to %h", count, 16'(epoch_boundary[from]),
               16'(epoch_boundary[last - 1]));
      foreach (figure_names[n]) begin
        real total;
        int least;
        int most;
        total = 0.0;
        least = 1 << 30;
        most = -(1 << 30);
        for (int i = from; i < last; i++) begin
          int value;
          value = figures[i][figure_names[n]];
          total += real'(value);
          least = (value < least) ? value : least;
          most = (value > most) ? value : most;
        end
        $display("ACCOUNT mean %s %.1f (%0d to %0d)", figure_names[n], total / real'(count), least, most);
      end
    end
    $display("ACCOUNT %0d errors", errors);
  end

endmodule

bind uaru_fec uaru_fec_account #(.LOCATORS(LOCATORS)) u_account (.clk(clk));
