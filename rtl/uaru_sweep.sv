// Sweep and epoch control. It keeps the state of the six slots, runs the
// sweep phases (even slots, then odd slots, each phase ending only when all
// its decodes and updates are written), starts the carry-in, makes the
// oldest boundary final and hands it to retire, and admits the next syndrome
// packet when the epoch's sweeps are done or the epoch cap has expired. A
// phase sweeps only the slots that still owe sweeps, and its bank halves are
// handed to free units as the banks become free. The carry-in target owes
// one sweep in the epoch of its carry-in, the next one opens the following
// epoch, and a slot whose words have not changed since its last sweep is
// counted as swept without being read.
module uaru_sweep #(
  parameter int LOCATORS = 6
) (
  input  logic                          clk,
  input  logic                          rst,

  // Ingest
  input  logic                          header_pending,
  input  logic [15:0]                   header_boundary,
  input  logic                          header_zero,
  input  logic                          flush_request,
  input  logic                          ingest_done,
  input  logic                          ingest_abort,
  input  logic [15:0]                   epoch_cap,
  output logic                          admit,
  output logic [2:0]                    ingest_slot,
  output logic                          window_empty,

  // Units
  output logic [LOCATORS-1:0][2:0]      unit_slot,
  output logic [LOCATORS-1:0][3:0]      unit_bank,
  output logic [LOCATORS-1:0]           unit_request_valid,
  output logic [LOCATORS-1:0][7:0]      unit_request_address,
  output logic [LOCATORS-1:0]           unit_request_generation,
  input  logic [LOCATORS-1:0]           unit_request_blocked,
  input  logic [LOCATORS-1:0]           unit_response_valid,
  input  logic [LOCATORS-1:0]           unit_response_refused,
  input  logic [LOCATORS-1:0]           unit_response_generation,
  input  logic [LOCATORS-1:0]           advance,
  input  logic [LOCATORS-1:0]           out_valid,
  output logic [LOCATORS-1:0]           in_valid,
  output logic [LOCATORS-1:0][8:0]      in_component,
  output logic [LOCATORS-1:0]           in_zero_start,
  output logic [LOCATORS-1:0]           in_carried,
  input  logic [LOCATORS-1:0]           unit_held,
  input  logic [LOCATORS-1:0]           unit_reject,
  input  logic [LOCATORS-1:0][2:0]      unit_reject_slot,
  output logic [5:0]                    slot_carried,
  input  logic                          unit_posting_idle,
  input  logic [11:0]                   bank_quiet,
  input  logic [11:0]                   bank_update_push,
  input  logic [11:0]                   bank_update_carry,
  input  logic [11:0]                   bank_update_written,
  input  logic [11:0]                   bank_update_empty,

  // Carry-in
  output logic                          carry_start,
  output logic [2:0]                    carry_source,
  output logic [2:0]                    carry_target,
  input  logic                          carry_busy,

  // Retire
  output logic                          retire_start,
  output logic [2:0]                    retire_slot,
  output logic [15:0]                   retire_boundary,
  output logic                          retire_last,
  input  logic                          retire_done,
  output logic                          cut_valid,
  output logic [3:0]                    cut_count,
  output logic [10:0]                   repeat_rejected,

  // Crossbar
  output logic [5:0]                    keep_previous,
  output logic [5:0]                    keep_next,
  output logic [5:0]                    swept
);

  typedef enum logic [2:0] {
    EMPTY  = 3'd0,
    INGEST = 3'd1,
    CARRY  = 3'd2,
    ACTIVE = 3'd3,
    DRAIN  = 3'd4,
    RETIRE = 3'd5
  } slot_state_t;

  // Units share the banks of a phase by class. Below six units a class is a
  // bank parity, from six units on it is one bank of each phase, so a unit
  // then stays on one bank for the whole phase.
  localparam int CLASSES = (LOCATORS >= 6) ? 6 : 2;

  function automatic int unit_class(input int unit);
    return (LOCATORS >= 6) ? (unit % 2) + 2 * ((unit / 2) % 3) : unit % 2;
  endfunction

  function automatic int bank_class(input int bank);
    return (LOCATORS >= 6) ? (bank % 2) + 2 * (bank / 4) : bank % 2;
  endfunction

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    return (slot == 3'd5) ? 3'd0 : slot + 3'd1;
  endfunction

  function automatic logic [2:0] previous_slot(input logic [2:0] slot);
    return (slot == 3'd0) ? 3'd5 : slot - 3'd1;
  endfunction

  slot_state_t [5:0] state;
  logic [5:0][1:0]   epoch_sweeps;
  logic [5:0]        owe_one;
  logic [2:0]        next_free;
  logic [2:0]        newest_slot;
  logic [2:0]        oldest_slot;
  logic [2:0]        final_slot;
  logic              final_active;
  logic [1:0]        final_sweeps;
  logic              stream_active;
  logic              stream_zero;
  logic              ended_known;
  logic [15:0]       ended_boundary;
  logic              oldest_is_first;
  logic [15:0]       newest_boundary;
  logic [15:0]       oldest_boundary;
  logic [15:0]       admitted_boundary;
  logic              admitted_zero;
  logic [15:0]       epoch_timer;
  logic [5:0]        carried;
  logic              retire_busy;
  logic              designate;

  // Slot summaries

  logic [5:0] is_empty;
  logic [5:0] is_active;
  logic [5:0] is_filling;
  logic [5:0] is_resident;
  logic       sweeps_done;
  logic       cap_expired;
  logic [3:0] missing_sweeps;
  logic [2:0] resident_count;
  logic [5:0] owes;
  logic       phase_stale;

  // A slot owes two sweeps to the epoch, or one from the end of the carry-in
  // into it
  always_comb begin
    sweeps_done = 1'b1;
    missing_sweeps = '0;
    resident_count = '0;
    for (int s = 0; s < 6; s++) begin
      is_empty[s] = (state[s] == EMPTY);
      is_active[s] = (state[s] == ACTIVE);
      is_filling[s] = (state[s] == INGEST) | (state[s] == CARRY);
      is_resident[s] = is_filling[s] | is_active[s];
      resident_count = resident_count + 3'(is_resident[s]);
      owes[s] = owe_one[s] ? (epoch_sweeps[s] == 2'd0) : (epoch_sweeps[s] != 2'd2);
      if (is_active[s] && owes[s]) begin
        sweeps_done = 1'b0;
        missing_sweeps = missing_sweeps + 4'((owe_one[s] ? 2'd1 : 2'd2) - epoch_sweeps[s])
                       - 4'(swept[s] & ~phase_stale);
      end
    end
  end

  assign cap_expired = (epoch_cap != 16'd0) & (epoch_timer >= epoch_cap);

  // Flush and numbering break

  logic numbering_break;
  logic flushing;
  logic stream_end;

  assign numbering_break = header_pending & stream_active & (header_boundary != newest_boundary + 16'd1);
  assign flushing = flush_request | numbering_break;
  assign stream_end = flushing & (&is_empty);

  // Admission

  logic admit_now;

  assign admit_now = header_pending & ~flushing & ~admit & is_empty[next_free] & ~|is_filling
                   & (sweeps_done | cap_expired);

  always_ff @(posedge clk) begin
    if (rst) begin
      admit <= 1'b0;
      cut_valid <= 1'b0;
      cut_count <= '0;
      window_empty <= 1'b1;
    end else begin
      admit <= admit_now;
      cut_valid <= admit_now & ~sweeps_done;
      cut_count <= missing_sweeps;
      window_empty <= &is_empty;
    end
  end

  // Phase control

  typedef enum logic [1:0] {
    PHASE_START = 2'd0,
    PHASE_RUN   = 2'd1,
    PHASE_CHECK = 2'd2
  } phase_state_t;

  phase_state_t       phase_state;
  logic               parity;
  logic               phase_parity;
  logic               parity_override;
  logic               override_parity;
  logic               source_swept;
  logic               carry_waiting;
  logic [2:0]         source_slot;
  logic [5:0]         changed;
  logic [5:0]         skipped;
  logic               carry_running;
  logic               units_reading;
  logic               tasks_left;
  logic [LOCATORS-1:0][3:0] inflight;
  logic               units_idle;
  logic               units_idle_held;
  logic [11:0]        quiet_mask;
  logic               phase_end;
  logic               carry_end;
  logic               carry_idle_held;
  logic [5:0]         sweep_mask;
  logic               target_override;
  logic               start_carry;

  always_comb begin
    units_idle = unit_posting_idle & ~units_reading & ~tasks_left;
    for (int u = 0; u < LOCATORS; u++) begin
      if (inflight[u] != 4'd0) begin
        units_idle = 1'b0;
      end
    end
  end

  // The carry-in target's banks only see carry-in updates
  always_comb begin
    for (int b = 0; b < 12; b++) begin
      quiet_mask[b] = bank_quiet[b] | (carry_running & (3'(b / 2) == carry_target));
    end
  end

  // Unit status is held one cycle so that it lines up with the registered
  // quiet flags of the banks, which show updates posted a cycle earlier.
  always_ff @(posedge clk) begin
    if (rst) begin
      units_idle_held <= 1'b0;
      carry_idle_held <= 1'b0;
    end else begin
      units_idle_held <= units_idle & (phase_state == PHASE_CHECK);
      carry_idle_held <= carry_running & ~carry_busy & ~carry_start;
    end
  end

  // An epoch's first phase sweeps the carry-in source (the newest boundary
  // at the admission), and the first phase after a carry-in sweeps its
  // target. A phase that runs when either event comes ends as it is, and the
  // parity is taken at the next phase start. Such a phase belongs to the old
  // epoch (phase_stale), so its sweeps are neither cut nor counted again.
  assign phase_parity = admit_now ? newest_slot[0] : parity_override ? override_parity : parity;

  assign phase_end = (phase_state == PHASE_CHECK) & units_idle_held & units_idle & (&quiet_mask);

  // While the carry-in waits, its source is swept in every phase of its
  // parity in which it has changed, so that the carry-in follows a sweep
  assign carry_waiting = stream_active & (|is_filling) & ~carry_running;
  assign carry_end = carry_running & carry_idle_held & ~carry_busy
                   & bank_quiet[{carry_target, 1'b0}] & bank_quiet[{carry_target, 1'b1}];

  // A slot is swept while it owes sweeps to the epoch, or final sweeps.
  // During a flush every ACTIVE slot is swept in each phase of its parity,
  // so that a pair keeps alternating until the older one retires. The phase
  // that a carry-in's end sets leaves out a slot of its parity whose
  // neighbours the next phase does not sweep, and the slot joins that phase,
  // which sweeps the source with two units otherwise idle.
  logic       target_phase_next;
  logic       target_phase;
  logic [5:0] parity_mask;
  logic [5:0] join_mask;

  assign target_phase_next = parity_override & target_override & ~admit_now;

  always_comb begin
    for (int s = 0; s < 6; s++) begin
      parity_mask[s] = is_active[s] & (s[0] == phase_parity)
                     & (owes[s] | admit_now | flushing | ((final_active | designate) & (3'(s) == final_slot))
                        | (carry_waiting & (3'(s) == source_slot) & changed[s]))
                     & ~((carry_running | start_carry)
                         & ((3'(s) == previous_slot(newest_slot)) | (3'(s) == newest_slot)));
    end
  end

  // A join reads the whole parity mask, so it is formed in a block of its own
  always_comb begin
    for (int s = 0; s < 6; s++) begin
      join_mask[s] = target_phase & ~flushing & is_active[s] & (s[0] != phase_parity) & owes[s]
                   & ~parity_mask[previous_slot(3'(s))] & ~parity_mask[next_slot(3'(s))]
                   & ~(carry_running | start_carry);
    end
  end

  // Slots of the other parity that the next phase sweeps in any case
  logic [5:0] due_next;

  always_comb begin
    for (int s = 0; s < 6; s++) begin
      due_next[s] = is_active[s] & (s[0] != phase_parity)
                  & (owes[s] | ((final_active | designate) & (3'(s) == final_slot)));
    end
  end

  // The target's phase leaves a slot out only when it can join the next phase
  always_comb begin
    for (int s = 0; s < 6; s++) begin
      sweep_mask[s] = target_phase_next & ~flushing
                    ? parity_mask[s] & ((3'(s) == carry_target) | (3'(s) == previous_slot(carry_source))
                                        | ((final_active | designate) & (3'(s) == final_slot))
                                        | due_next[previous_slot(3'(s))] | due_next[next_slot(3'(s))])
                    : parity_mask[s] | join_mask[s];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_state <= PHASE_START;
      parity <= 1'b0;
      swept <= '0;
      skipped <= '0;
      phase_stale <= 1'b0;
      source_swept <= 1'b0;
      parity_override <= 1'b0;
      override_parity <= 1'b0;
      target_override <= 1'b0;
      target_phase <= 1'b0;
    end else begin
      case (phase_state)
        PHASE_START: begin
          swept <= sweep_mask;
          skipped <= sweep_mask & ~changed;
          parity <= phase_parity;
          phase_state <= PHASE_RUN;
        end
        PHASE_RUN: begin
          phase_state <= PHASE_CHECK;
        end
        default: begin
          if (phase_end) begin
            parity <= ~parity;
            swept <= '0;
            skipped <= '0;
            phase_state <= PHASE_START;
          end
        end
      endcase

      if (phase_state == PHASE_START) begin
        parity_override <= 1'b0;
        phase_stale <= 1'b0;
        target_override <= 1'b0;
        target_phase <= target_phase_next;
      end
      if (admit_now && phase_state != PHASE_START) begin
        target_override <= 1'b0;
        target_phase <= 1'b0;
        parity_override <= 1'b1;
        override_parity <= newest_slot[0];
        phase_stale <= 1'b1;
      end
      if (carry_end) begin
        parity_override <= 1'b1;
        override_parity <= carry_target[0];
        target_override <= 1'b1;
      end

      // The source's sweep in this epoch, for a carry-in that starts later
      if (admit_now) begin
        source_swept <= 1'b0;
      end else if (phase_end && swept[source_slot] && !phase_stale) begin
        source_swept <= 1'b1;
      end
    end
  end

  // Carry-in

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_running <= 1'b0;
      carry_start <= 1'b0;
      carry_source <= '0;
      carry_target <= '0;
    end else begin
      carry_start <= start_carry;
      if (start_carry) begin
        carry_running <= 1'b1;
        carry_source <= previous_slot(newest_slot);
        carry_target <= newest_slot;
      end else if (carry_end) begin
        carry_running <= 1'b0;
      end
    end
  end

  // Final boundary and retire

  logic final_swept;
  logic final_complete;
  logic start_retire;

  // During a flush the next final boundary waits for a running or waiting
  // carry-in, which keeps its successor (the source) from being swept
  // between its two final sweeps, and for the phase that the carry-in's end
  // sets, which can have its parity twice in a row.
  assign designate = ~final_active & is_active[final_slot]
                   & ((resident_count == 3'd6) | (flushing & ~|is_filling & ~parity_override));
  // A phase that ran at the admission belongs to the old epoch and is no
  // final sweep, since the next phase can have the same parity. Nor is a
  // phase that the final boundary joined, since the next phase has its parity.
  assign final_swept = phase_end & final_active & swept[final_slot] & ~phase_stale
                     & (final_slot[0] == parity);
  assign final_complete = final_swept & (final_sweeps == 2'd1);
  assign start_retire = ~retire_busy & ~retire_start & (state[oldest_slot] == DRAIN);

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_start <= 1'b0;
      retire_last <= 1'b0;
      retire_busy <= 1'b0;
    end else begin
      retire_start <= start_retire;
      if (start_retire) begin
        retire_busy <= 1'b1;
        retire_last <= flushing & (oldest_slot == newest_slot);
      end else if (retire_done) begin
        retire_busy <= 1'b0;
      end
    end
  end

  // The oldest slot and its number stay put until the retire is done
  assign retire_slot = oldest_slot;
  assign retire_boundary = oldest_boundary;

  // Slot states and pointers

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= {6{EMPTY}};
      epoch_sweeps <= '0;
      next_free <= '0;
      newest_slot <= '0;
      oldest_slot <= '0;
      final_slot <= '0;
      final_active <= 1'b0;
      final_sweeps <= '0;
      stream_active <= 1'b0;
      stream_zero <= 1'b0;
      ended_known <= 1'b0;
      ended_boundary <= '0;
      oldest_is_first <= 1'b0;
      newest_boundary <= '0;
      oldest_boundary <= '0;
      admitted_boundary <= '0;
      admitted_zero <= 1'b0;
      ingest_slot <= '0;
      epoch_timer <= '0;
      owe_one <= '0;
      carried <= '0;
    end else begin

      // Epoch
      // The timer stops while a unit waits on the retire port for a mandatory
      // spill, so that ret_ready cannot make the cap cut a sweep.
      if (admit_now) begin
        epoch_timer <= '0;
        epoch_sweeps <= '0;
        owe_one <= '0;
      end else begin
        if (epoch_timer != 16'hffff && !(|unit_held)) begin
          epoch_timer <= epoch_timer + 16'd1;
        end
        if (phase_end && !phase_stale) begin
          for (int s = 0; s < 6; s++) begin
            if (swept[s] && epoch_sweeps[s] != 2'd2) begin
              epoch_sweeps[s] <= epoch_sweeps[s] + 2'd1;
            end
          end
        end
      end

      // Ingest
      if (admit_now) begin
        state[next_free] <= INGEST;
        carried[next_free] <= 1'b0;
        ingest_slot <= next_free;
        admitted_boundary <= header_boundary;
        admitted_zero <= header_zero;
      end
      if (ingest_abort) begin
        state[ingest_slot] <= EMPTY;
      end
      if (ingest_done) begin
        state[ingest_slot] <= stream_active ? CARRY : ACTIVE;
        newest_slot <= ingest_slot;
        newest_boundary <= admitted_boundary;
        next_free <= next_slot(ingest_slot);
        if (!stream_active) begin
          stream_active <= 1'b1;
          stream_zero <= admitted_zero | (ended_known & (admitted_boundary == ended_boundary + 16'd1));
          oldest_is_first <= 1'b1;
          oldest_slot <= ingest_slot;
          oldest_boundary <= admitted_boundary;
          final_slot <= ingest_slot;
        end
      end

      // Carry-in done. From here on the source's entries at p >= 512 are
      // free to spill. The target's second sweep opens the next epoch, where
      // it is the source, unless the stream ends before. The source owes one
      // sweep after the target's, whatever it had before the carry-in.
      if (carry_end) begin
        state[carry_target] <= ACTIVE;
        carried[carry_source] <= 1'b1;
        owe_one[carry_target] <= ~flushing;
        epoch_sweeps[carry_source] <= 2'd1;
      end
      if (flushing) begin
        owe_one <= '0;
      end

      // Final sweeps
      if (designate) begin
        final_active <= 1'b1;
        final_sweeps <= '0;
      end else if (final_complete) begin
        final_active <= 1'b0;
        state[final_slot] <= DRAIN;
        final_slot <= next_slot(final_slot);
      end else if (admit_now) begin
        // A header admitted after a malformed packet opens a new epoch,
        // whose first phase has the final boundary's parity again
        final_sweeps <= '0;
      end else if (final_swept) begin
        final_sweeps <= final_sweeps + 2'd1;
      end

      // Retire
      if (start_retire) begin
        state[oldest_slot] <= RETIRE;
      end
      if (retire_done) begin
        state[oldest_slot] <= EMPTY;
        oldest_slot <= next_slot(oldest_slot);
        oldest_boundary <= oldest_boundary + 16'd1;
        oldest_is_first <= 1'b0;
      end

      // Stream end
      // The newest block of an ended stream is final, so a stream that goes
      // on from it starts as from a known zero block
      if (stream_end & stream_active) begin
        ended_known <= 1'b1;
        ended_boundary <= newest_boundary;
      end
      if (stream_end) begin
        stream_active <= 1'b0;
        next_free <= '0;
        newest_slot <= '0;
        oldest_slot <= '0;
        final_slot <= '0;
        final_active <= 1'b0;
      end
    end
  end

  // Drop rules for crossing updates

  always_ff @(posedge clk) begin
    if (rst) begin
      keep_previous <= '0;
      keep_next <= '0;
    end else begin
      for (int s = 0; s < 6; s++) begin
        keep_previous[s] <= (3'(s) != oldest_slot) & is_active[previous_slot(3'(s))];
        keep_next[s] <= (3'(s) != newest_slot) & is_active[next_slot(3'(s))];
      end
    end
  end

  // Unit tasks: one half of a swept bank each. Every cycle the lowest free
  // unit of each class takes the first half of its class whose bank no other
  // unit is reading or still has decodes of, so a bank never has two readers
  // and the own writes of two units never meet on a bank.

  logic [11:0][1:0]          pending;
  logic [LOCATORS-1:0]       reader_busy;
  logic [LOCATORS-1:0][3:0]  task_bank;
  logic [LOCATORS-1:0]       task_half;
  logic [LOCATORS-1:0]       grant;
  logic [LOCATORS-1:0][3:0]  grant_bank;
  logic [LOCATORS-1:0]       grant_half;
  logic [11:0]               bank_reading;
  logic [11:0][1:0]          pending_taken;
  logic [LOCATORS-1:0][3:0]  previous_bank;
  logic [LOCATORS-1:0][3:0]  previous_left;
  logic [LOCATORS-1:0][11:0] unit_holds;
  logic [LOCATORS-1:0][11:0] held_by_others;

  always_comb begin
    bank_reading = '0;
    for (int u = 0; u < LOCATORS; u++) begin
      if (reader_busy[u]) begin
        bank_reading[task_bank[u]] = 1'b1;
      end
    end
  end

  // Banks of which a unit reads or still has decodes in flight. The decodes
  // of its previous task leave the locator ahead of the current ones.
  always_comb begin
    for (int u = 0; u < LOCATORS; u++) begin
      unit_holds[u] = '0;
      if (reader_busy[u] || inflight[u] != 4'd0) begin
        unit_holds[u][task_bank[u]] = 1'b1;
      end
      if (previous_left[u] != 4'd0) begin
        unit_holds[u][previous_bank[u]] = 1'b1;
      end
    end
    for (int v = 0; v < LOCATORS; v++) begin
      held_by_others[v] = '0;
      for (int u = 0; u < LOCATORS; u++) begin
        if (u != v) begin
          held_by_others[v] = held_by_others[v] | unit_holds[u];
        end
      end
    end
  end

  // The carry-in source is the boundary before the one being filled. Its
  // halves go first in a phase that sweeps it, and the carry-in starts as
  // soon as they are all read, decoded and written, or at once in a phase
  // that does not sweep it. Its writes reach the quiet flags of its banks
  // a cycle late, so the unit side is held one cycle as for the phase end.
  logic        source_waiting;
  logic [11:0] source_banks;
  logic        source_idle;
  logic        source_idle_held;
  logic        source_done;

  assign source_slot = previous_slot(ingest_slot);
  assign source_waiting = stream_active & (|is_filling) & ~carry_running;

  always_comb begin
    for (int b = 0; b < 12; b++) begin
      source_banks[b] = (3'(b / 2) == source_slot);
    end
  end

  always_comb begin
    source_idle = 1'b1;
    for (int b = 0; b < 12; b++) begin
      if (source_banks[b] && (pending[b] != 2'b00)) begin
        source_idle = 1'b0;
      end
    end
    for (int u = 0; u < LOCATORS; u++) begin
      if (|(unit_holds[u] & source_banks)) begin
        source_idle = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      source_idle_held <= 1'b0;
    end else begin
      source_idle_held <= source_idle & (phase_state != PHASE_START);
    end
  end

  assign source_done = source_idle_held & source_idle & (phase_state != PHASE_START)
                     & bank_quiet[{source_slot, 1'b0}] & bank_quiet[{source_slot, 1'b1}];

  assign start_carry = ~carry_running & (state[newest_slot] == CARRY)
                     & (swept[source_slot] ? source_done & ~phase_stale
                                           : source_swept & ~changed[source_slot]);

  // While a boundary waits for its carry-in, the halves of the carry-in
  // source go ahead of the rest of their class
  logic [11:0] preferred;

  assign preferred = source_banks & {12{source_waiting}};

  always_comb begin
    logic unit_found;
    logic task_found;
    grant = '0;
    grant_bank = '0;
    grant_half = '0;
    pending_taken = '0;
    for (int c = 0; c < CLASSES; c++) begin
      unit_found = 1'b0;
      task_found = 1'b0;
      for (int u = 0; u < LOCATORS; u++) begin
        if (unit_class(u) == c && !reader_busy[u] && !unit_found) begin
          unit_found = 1'b1;
          for (int pass = 0; pass < 2; pass++) begin
            for (int h = 0; h < 2; h++) begin
              for (int b = 0; b < 12; b++) begin
                if (bank_class(b) == c && preferred[b] == (pass == 0) && pending[b][h]
                    && !held_by_others[u][b] && !task_found) begin
                  task_found = 1'b1;
                  grant[u] = 1'b1;
                  grant_bank[u] = 4'(b);
                  grant_half[u] = h[0];
                  pending_taken[b][h] = 1'b1;
                end
              end
            end
          end
        end
      end
    end
  end

  // Unchanged slots
  // A slot with no write into its banks and the same carried and zero-start
  // flags since its last sweep would decode every component as then and
  // commit nothing, since its committed words hold a zero syndrome. Its sweep
  // is counted without reads, and the decodes that its last real sweep
  // rejected are counted again.
  logic [5:0]      zero_start_slot;
  logic [5:0]      zero_start_seen;
  logic [5:0][9:0] last_rejected;
  logic [LOCATORS-1:0]      reject_seen;
  logic [LOCATORS-1:0][2:0] reject_slot_seen;
  logic [10:0]     repeat_sum;

  always_comb begin
    for (int s = 0; s < 6; s++) begin
      zero_start_slot[s] = stream_zero & oldest_is_first & (oldest_slot == 3'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      changed <= '1;
      zero_start_seen <= '0;
    end else begin
      zero_start_seen <= zero_start_slot;
      for (int s = 0; s < 6; s++) begin
        if (bank_update_written[2 * s] || bank_update_written[2 * s + 1]
            || (ingest_done && ingest_slot == 3'(s))
            || (carry_end && carry_source == 3'(s))
            || (zero_start_slot[s] != zero_start_seen[s])) begin
          changed[s] <= 1'b1;
        end else if (phase_state == PHASE_START && sweep_mask[s]) begin
          changed[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reject_seen <= '0;
      reject_slot_seen <= '0;
      last_rejected <= '0;
      repeat_rejected <= '0;
    end else begin
      reject_seen <= unit_reject;
      reject_slot_seen <= unit_reject_slot;
      for (int s = 0; s < 6; s++) begin
        logic [9:0] count;
        count = (phase_state == PHASE_START && sweep_mask[s] && changed[s]) ? 10'd0 : last_rejected[s];
        for (int u = 0; u < LOCATORS; u++) begin
          count = count + 10'(reject_seen[u] && reject_slot_seen[u] == 3'(s));
        end
        last_rejected[s] <= count;
      end
      repeat_rejected <= repeat_sum;
    end
  end

  // Skipped slots are of one parity, so three at most
  always_comb begin
    repeat_sum = '0;
    if (phase_state == PHASE_RUN) begin
      for (int s = 0; s < 6; s++) begin
        if (skipped[s]) begin
          repeat_sum = repeat_sum + 11'(last_rejected[s]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else if (phase_state == PHASE_START) begin
      for (int b = 0; b < 12; b++) begin
        pending[b] <= {2{sweep_mask[b / 2] & changed[b / 2]}};
      end
    end else begin
      pending <= pending & ~pending_taken;
    end
  end

  assign units_reading = |reader_busy;
  assign tasks_left = |pending;

  for (genvar u = 0; u < LOCATORS; u++) begin : g_unit
    logic       take;
    logic [7:0] expected;

    always_ff @(posedge clk) begin
      if (rst) begin
        previous_bank[u] <= '0;
        previous_left[u] <= '0;
      end else if (grant[u]) begin
        previous_bank[u] <= task_bank[u];
        previous_left[u] <= inflight[u] - 4'(out_valid[u] & advance[u]);
      end else if (previous_left[u] != 4'd0 && out_valid[u] && advance[u]) begin
        previous_left[u] <= previous_left[u] - 4'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        task_bank[u] <= '0;
        task_half[u] <= 1'b0;
      end else if (grant[u]) begin
        task_bank[u] <= grant_bank[u];
        task_half[u] <= grant_half[u];
      end
    end

    assign unit_slot[u] = task_bank[u][3:1];
    assign unit_bank[u] = task_bank[u];

    uaru_reader #(
      .TAG_WIDTH(8)
    ) u_reader (
      .clk(clk),
      .rst(rst),
      .start(grant[u]),
      .first({grant_half[u], 7'd0}),
      .last({task_half[u], 7'h7f}),
      .pause(~advance[u]),
      .blocked(unit_request_blocked[u]),
      .request_valid(unit_request_valid[u]),
      .request_tag(unit_request_address[u]),
      .request_generation(unit_request_generation[u]),
      .response_valid(unit_response_valid[u]),
      .response_refused(unit_response_refused[u]),
      .response_generation(unit_response_generation[u]),
      .ready(advance[u]),
      .take(take),
      .expected(expected),
      .busy(reader_busy[u])
    );

    assign in_valid[u] = take;
    assign in_component[u] = {expected, task_bank[u][0]};
    assign in_zero_start[u] = stream_zero & oldest_is_first & (task_bank[u][3:1] == oldest_slot);
    assign in_carried[u] = carried[task_bank[u][3:1]];

    // Decodes in the locator pipeline
    always_ff @(posedge clk) begin
      if (rst) begin
        inflight[u] <= '0;
      end else begin
        inflight[u] <= inflight[u] + 4'(take & advance[u]) - 4'(out_valid[u] & advance[u]);
      end
    end
  end

  assign slot_carried = carried;

  // Slots that may hold crossing updates: ACTIVE ones and the target of a
  // running carry-in
  logic [5:0] slot_open;

  always_comb begin
    for (int s = 0; s < 6; s++) begin
      slot_open[s] = is_active[s] | (carry_running & (carry_target == 3'(s)));
    end
  end

  // An update is queued only into a slot that can take it, from the carry-in
  // exactly when the slot is its target, and is written before the slot
  // closes. A slot whose boundary is replaced is closed in between, so no
  // update posted for one boundary reaches the next one in its slot.
  for (genvar b = 0; b < 12; b++) begin : g_update_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      bank_update_push[b] |-> (bank_update_carry[b]
                               ? carry_running & (carry_target == 3'(b / 2)) & (state[b / 2] == CARRY)
                               : is_active[b / 2]));
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      bank_update_written[b] |-> slot_open[b / 2]);
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      ~slot_open[b / 2] |-> bank_quiet[b]);
  end

  // The phase end skips only the banks of a carry-in that is running, and
  // its source stays ACTIVE, so it cannot drain or retire under it
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    carry_running |-> (state[carry_target] == CARRY) & is_active[carry_source]);

  // A carry-in source that was swept in the running phase has no half left
  // to take, no reader and no decode in flight until the carry-in ends
  for (genvar b = 0; b < 12; b++) begin : g_source_check
    logic held;

    always_comb begin
      held = 1'b0;
      for (int u = 0; u < LOCATORS; u++) begin
        held = held | unit_holds[u][b];
      end
    end

    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      (carry_running & (carry_source == 3'(b / 2))) |-> (pending[b] == 2'b00) & ~held);
  end

  // A carry-in ends only once its target's queues are empty and no update
  // read into an RMW is left to write
  for (genvar e = 0; e < 2; e++) begin : g_carry_written
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      carry_end |-> bank_update_empty[{carry_target, e[0]}]);
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      $past(carry_end) |-> ~bank_update_written[{carry_target, e[0]}]);
  end

  // A swept slot is carried exactly when its successor has taken the carry-in
  for (genvar s = 0; s < 6; s++) begin : g_carried_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      swept[s] |-> carried[s] == ((3'(s) != newest_slot) & is_active[next_slot(3'(s))]));
  end

  // The phase that a carry-in's end sets sweeps its target, and leaves out
  // only slots that the next phase can take (rules 3 and 5)
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ((phase_state == PHASE_START) & target_phase_next & ~flushing & is_active[carry_target])
      |-> sweep_mask[carry_target]);
  for (genvar s = 0; s < 6; s++) begin : g_left_out_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      ((phase_state == PHASE_START) & target_phase_next & ~flushing & parity_mask[s] & ~sweep_mask[s])
        |-> ~due_next[previous_slot(3'(s))] & ~due_next[next_slot(3'(s))]);
  end

  // Headers wait for the carry-in, and only an ACTIVE boundary is made final
  assert property (@(posedge clk) disable iff (rst !== 1'b0) admit_now |-> ~carry_running & ~start_carry);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) designate |-> (state[final_slot] == ACTIVE));

  // An ACTIVE successor of the final boundary is swept, or counted as swept,
  // between the two final sweeps, so a chain through their shared rows can
  // still reach the final boundary
  logic successor_swept;

  always_ff @(posedge clk) begin
    if (rst || final_swept) begin
      successor_swept <= 1'b0;
    end else if (phase_end && swept[next_slot(final_slot)]) begin
      successor_swept <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (final_complete & (final_slot != newest_slot) & is_active[next_slot(final_slot)]) |-> successor_swept);

  // A phase starts only on a drained window
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (phase_state == PHASE_START) |-> (&quiet_mask) & unit_posting_idle);

  // Neighbours are never swept together
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ~|(swept & {swept[0], swept[5:1]}));

  // Units read only slots of the phase, and never a component whose decode
  // was already taken in this sweep
  for (genvar u = 0; u < LOCATORS; u++) begin : g_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      unit_request_valid[u] |-> swept[unit_slot[u]] & (unit_request_address[u] >= g_unit[u].expected));

    // A bank has one reader at a time
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      grant[u] |-> ~bank_reading[grant_bank[u]]);
  end

endmodule
