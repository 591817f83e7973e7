// Inside view for the make builds of the top-level testbench, bound into
// uaru_fec. The sign-off bench sees only the ports, so this file is not one
// of its files. It reads the bench's run name and busy window by name.
module uaru_fec_probe #(
  parameter int LOCATORS = 4,
  localparam int SOURCE_WIDTH = $clog2(LOCATORS + 2)
) (
  input logic                clk,
  input logic                rst_n,
  input logic                test_rst_n,
  input logic                test_mode,
  input logic                rst,
  input logic                admit,
  input logic [2:0]          ingest_slot,
  input logic [15:0]         header_boundary,
  input logic                window_empty,
  input logic                write_valid,
  input logic [2:0]          write_slot,
  input logic                bist_active,
  input logic                carry_start,
  input logic [2:0]          carry_source,
  input logic [2:0]          carry_target,
  input logic                carry_busy,
  input logic                cut_valid,
  input logic [3:0]          cut_count,
  input logic [5:0]          swept,
  input logic [5:0]          slot_carried,
  input logic                retire_start,
  input logic [15:0]         retire_boundary,
  input logic                retire_done,
  input logic [LOCATORS-1:0] unit_request_valid,
  input logic [LOCATORS-1:0] unit_request_blocked,
  input logic [LOCATORS-1:0] unit_held,
  input logic [LOCATORS-1:0][2:0] unit_slot,
  input logic [LOCATORS-1:0] in_valid,
  input logic [LOCATORS-1:0] in_carried,
  input logic [LOCATORS-1:0] in_zero_start,
  input logic [LOCATORS-1:0] out_valid,
  input logic [LOCATORS-1:0] out_reject,
  input logic [LOCATORS-1:0][2:0] out_slot,
  input logic [LOCATORS-1:0] advance,
  input logic [LOCATORS-1:0] spill_busy,
  input logic                spill_valid,
  input logic                spill_take,
  input logic [2:0]          spill_slot,
  input logic [11:0]         bank_update_empty,
  input logic [11:0]         bank_update_written,
  input logic [11:0]         bank_access_valid,
  input logic [11:0]         bank_access_write,
  input logic [11:0][SOURCE_WIDTH-1:0] bank_access_source,
  input logic                ret_valid,
  input logic                ret_ready,
  input logic [47:0]         ret_data
);

  int cycle = 0;
  int misses = 0;

  function automatic void probe_miss(string text);
    misses++;
    if (misses <= 20) begin
      $display("ERROR probe %0d ns: %s", $time, text);
    end
  endfunction

  // Activity per cycle
  bit issued [$][LOCATORS];
  bit occupied [$][12];
  real cycle_time [$];
  int held_cycles = 0;
  bit stall_run = 1'b0;
  int stall_run_held_cycles = 0;

  always @(posedge clk) begin
    bit issue_now [LOCATORS];
    bit occupied_now [12];
    cycle++;
    for (int u = 0; u < LOCATORS; u++) begin
      issue_now[u] = (rst === 1'b0) && unit_request_valid[u] && !unit_request_blocked[u];
    end
    for (int b = 0; b < 12; b++) begin
      occupied_now[b] = (rst === 1'b0) && !bank_update_empty[b];
    end
    issued.push_back(issue_now);
    occupied.push_back(occupied_now);
    cycle_time.push_back($realtime);
    if (rst === 1'b0 && unit_held != '0) begin
      held_cycles++;
    end

    // The stall run must hold units for mandatory spills during its stalls
    if (uaru_fec_tb.run_name == "retire_stall") begin
      stall_run = 1'b1;
      stall_run_held_cycles += (rst === 1'b0 && unit_held != '0 && uaru_fec_tb.spill_stall);
    end
  end

  // Boundaries by slot, carry-in ends, final sweeps and walks
  int slot_boundary [6];
  bit carried [int];
  bit first_of_stream [int];
  int walking = -1;
  bit walked = 1'b0;
  bit retired = 1'b0;
  int spills_between_walks = 0;
  int spills_before_first_walk = 0;

  int admitted_at [int];
  int carry_started_at [int];
  int carry_ended_at [int];
  int final_done_at [int];
  int walk_started_at [int];
  int walk_ended_at [int];
  int last_phase_end = 0;
  int phase_end_before [int];

  always @(posedge clk) begin
    if (rst !== 1'b0) begin
      carried.delete();
      first_of_stream.delete();
      walking = -1;
      walked = 1'b0;
      retired = 1'b0;
    end else begin
      if (admit) begin
        slot_boundary[ingest_slot] = int'(header_boundary);
        first_of_stream[int'(header_boundary)] = window_empty;
        carried.delete(int'(header_boundary));
        admitted_at[int'(header_boundary)] = cycle;
        phase_end_before[int'(header_boundary)] = last_phase_end;
        if (window_empty) begin
          walked = 1'b0;
          retired = 1'b0;
        end
      end
      if (carry_start) begin
        carry_started_at[slot_boundary[carry_source]] = cycle;
      end
      if (u_sweep.carry_end) begin
        carried[slot_boundary[carry_source]] = 1'b1;
        carry_ended_at[slot_boundary[carry_source]] = cycle;
      end
      if (u_sweep.final_complete) begin
        final_done_at[slot_boundary[u_sweep.final_slot]] = cycle;
      end
      if (u_sweep.phase_end) begin
        last_phase_end = cycle;
      end
      if (retire_start) begin
        walking = int'(retire_boundary);
        walked = 1'b1;
        walk_started_at[walking] = cycle;
      end
      if (retire_done && walking >= 0) begin
        walk_ended_at[walking] = cycle;
        walking = -1;
        retired = 1'b1;
      end

      // The two cases of the block number of a spilled flip: a slot that
      // is not the oldest between an end record and the next walk, and a
      // new stream before its first walk
      if (spill_valid && spill_take && walking < 0) begin
        if (!walked) begin
          spills_before_first_walk++;
        end else if (retired && slot_boundary[spill_slot] != int'(u_sweep.oldest_boundary)) begin
          spills_between_walks++;
        end
      end

      // A flip of block b needs the carry-in from boundary b to have ended,
      // unless b+1 starts a stream (flips below 512 of its first boundary)
      // or b is walking as the last boundary of its stream
      if (ret_valid && ret_ready && ret_data[47:46] == 2'd1) begin
        int block;
        block = int'(ret_data[45:30]);
        if (!carried.exists(block) && !first_of_stream.exists((block + 1) & 16'hFFFF) && walking != block) begin
          probe_miss($sformatf("flip of block %h row %0d column %0d before the carry-in from boundary %h has ended",
                               16'(block), int'(ret_data[29:21]), int'(ret_data[20:12]), 16'(block)));
        end
      end
    end
  end

  // A trigger that the bench times into a spill stall must find entries in
  // the spill registers
  logic flushing_before = 1'b0;
  logic rst_n_before = 1'b1;
  logic test_rst_n_before = 1'b1;

  always @(posedge clk) begin
    string cause;
    cause = "";
    if (rst === 1'b0 && u_sweep.flushing && !flushing_before) begin
      cause = "flush";
    end else if (rst === 1'b0 && rst_n === 1'b0 && rst_n_before === 1'b1) begin
      cause = "rst_n";
    end else if (test_rst_n === 1'b0 && test_rst_n_before === 1'b1) begin
      cause = "test_rst_n";
    end
    flushing_before = u_sweep.flushing;
    rst_n_before = rst_n;
    test_rst_n_before = test_rst_n;
    if (cause != "" && uaru_fec_tb.spill_stall) begin
      int loaded;
      loaded = 0;
      for (int u = 0; u < LOCATORS; u++) begin
        loaded += spill_busy[u];
      end
      $display("NOTE probe %0d ns: %s in run %s with %0d spill registers loaded, head %0s", $time, cause,
               uaru_fec_tb.run_name, loaded, spill_valid ? "loaded" : "empty");
      if (loaded == 0 && !spill_valid) begin
        probe_miss($sformatf("%s in run %s finds every spill register empty", cause, uaru_fec_tb.run_name));
      end
    end
  end

  // Epoch rules of the sweep control
  // Bank writes are taken at the macro pins. An own write stands there two
  // cycles after the crossbar offered it to the bank, which never refuses one.
  logic [11:0]      macro_write;
  logic [11:0][7:0] macro_address;

  for (genvar b = 0; b < 12; b++) begin : g_macro
    assign macro_write[b] = g_bank[b].u_bank.u_sram.macro_ce & g_bank[b].u_bank.u_sram.we;
    assign macro_address[b] = g_bank[b].u_bank.u_sram.addr;
  end

  function automatic int slot_before(int slot);
    return (slot == 0) ? 5 : slot - 1;
  endfunction

  int now = 0;

  // Counts of the run
  string probe_run = "";
  int skipped_sweeps = 0;
  int midphase_admissions = 0;
  int first_phases_checked = 0;
  int carry_starts_checked = 0;
  int cut_admissions = 0;
  int cut_checks_deferred = 0;
  int end_records_checked = 0;
  int end_records_saturated = 0;
  longint rejected_in_records = 0;
  longint rejected_counted = 0;

  // Slots: the last real sweep, the last sweep of either kind, and the first
  // write into the slot's banks since each
  bit    real_seen [6];
  bit    in_real_sweep [6];
  int    real_start [6];
  bit    real_flags_seen [6];
  bit    real_carried [6];
  bit    real_zero_start [6];
  int    real_rejects [6];
  bit    written_since_real [6];
  int    real_write_cycle [6];
  int    real_write_bank [6];
  int    real_write_address [6];
  string real_write_kind [6];
  bit    sweep_seen [6];
  int    sweep_start [6];
  bit    written_since_sweep [6];
  int    sweep_write_cycle [6];
  int    sweep_write_bank [6];
  int    sweep_write_address [6];
  string sweep_write_kind [6];
  int    epoch_sweeps [6];

  // Sweeps of an epoch are those of the phases that started in it, counted
  // when they end. A phase running at an admission belongs to the old epoch,
  // so the cut sweeps of that admission are checked at its end.
  int          epoch = 0;
  bit          phase_running = 1'b0;
  int          phase_epoch = 0;
  bit          cut_waits = 1'b0;
  int          cut_admitted_cycle;
  int          cut_reported;
  logic [5:0]  cut_active;
  logic [5:0]  cut_owe_one;
  int          cut_got [6];

  // Epoch, carry-in and end records
  int   admitted_cycle = -1;
  bit   first_phase_due = 1'b0;
  int   first_phase_source = 0;
  bit   target_known = 1'b0;
  int   target_slot = 0;
  bit   carry_reading = 1'b0;
  int   carry_from = 0;
  int   repeat_due = 0;
  int   rejects_before = 0;
  int   rejects_open = 0;
  int   records_formed [$];

  // Values of the cycle before
  bit          phase_start_before = 1'b0;
  logic [5:0]  active_before = '0;
  logic [11:0] own_write_1 = '0;
  logic [11:0] own_write_2 = '0;
  logic [11:0] update_written_before = '0;
  logic        ingest_before = 1'b0;
  logic [2:0]  ingest_slot_before = '0;

  function automatic void check_cut(int admitted, int reported, logic [5:0] active, logic [5:0] owe_one,
                                    logic [5:0] last_phase);
    int expected;
    expected = 0;
    for (int s = 0; s < 6; s++) begin
      int owed;
      int got;
      owed = owe_one[s] ? 1 : 2;
      got = cut_got[s] + last_phase[s];
      if (active[s] && got < owed) begin
        expected += owed - got;
      end
    end
    cut_admissions += (expected != 0 || reported != 0);
    if (reported != expected) begin
      probe_miss($sformatf("admission in cycle %0d counts %0d cut sweeps, the sweeps owed by its ACTIVE slots %b less those they got in the epoch are %0d",
                           admitted, reported, active, expected));
    end
  endfunction

  function automatic void report_epoch_rules(string run);
    $display("FIGURE probe_skipped_sweeps %0d", skipped_sweeps);
    $display("FIGURE probe_midphase_admissions %0d", midphase_admissions);
    $display("NOTE probe run %s: %0d epoch first phases, %0d carry-in starts, %0d admissions with cut sweeps, %0d cut counts checked at the end of a phase that ran at the admission, %0d end records (%0d saturated) with %0d rejected decodes against %0d counted",
             run, first_phases_checked, carry_starts_checked, cut_admissions, cut_checks_deferred,
             end_records_checked, end_records_saturated, rejected_in_records, rejected_counted);
  endfunction

  function automatic void forget_window();
    for (int s = 0; s < 6; s++) begin
      real_seen[s] = 1'b0;
      in_real_sweep[s] = 1'b0;
      real_flags_seen[s] = 1'b0;
      real_rejects[s] = 0;
      written_since_real[s] = 1'b0;
      sweep_seen[s] = 1'b0;
      written_since_sweep[s] = 1'b0;
      epoch_sweeps[s] = 0;
    end
    admitted_cycle = -1;
    phase_running = 1'b0;
    cut_waits = 1'b0;
    first_phase_due = 1'b0;
    target_known = 1'b0;
    carry_reading = 1'b0;
    repeat_due = 0;
    rejects_before = 0;
    rejects_open = 0;
    records_formed.delete();
  endfunction

  always @(posedge clk) begin
    int rejects;
    now++;

    if (uaru_fec_tb.run_name != probe_run) begin
      if (probe_run != "") begin
        report_epoch_rules(probe_run);
      end
      probe_run = uaru_fec_tb.run_name;
      skipped_sweeps = 0;
      midphase_admissions = 0;
      first_phases_checked = 0;
      carry_starts_checked = 0;
      cut_admissions = 0;
      cut_checks_deferred = 0;
      end_records_checked = 0;
      end_records_saturated = 0;
      rejected_in_records = 0;
      rejected_counted = 0;
    end

    if (rst !== 1'b0 || test_mode !== 1'b0) begin
      forget_window();
    end else begin
      rejects = repeat_due;
      repeat_due = 0;

      // Admission (admit_now was high in the cycle before). Each ACTIVE slot
      // owes two sweeps, the target of the epoch's carry-in one.
      if (admit) begin
        logic [5:0] owe_one;
        owe_one = '0;
        if (target_known) begin
          owe_one[target_slot] = 1'b1;
        end
        cut_got = epoch_sweeps;
        if (phase_running && phase_epoch == epoch) begin
          cut_waits = 1'b1;
          cut_checks_deferred++;
          cut_admitted_cycle = now - 1;
          cut_reported = cut_valid ? int'(cut_count) : 0;
          cut_active = active_before;
          cut_owe_one = owe_one;
        end else begin
          check_cut(now - 1, cut_valid ? int'(cut_count) : 0, active_before, owe_one, '0);
        end
        for (int s = 0; s < 6; s++) begin
          epoch_sweeps[s] = 0;
        end
        epoch++;
        target_known = 1'b0;
        admitted_cycle = now - 1;
        first_phase_due = !window_empty;
        first_phase_source = slot_before(int'(ingest_slot));
        if (!window_empty && !phase_start_before) begin
          midphase_admissions++;
        end
      end

      // Phase start (swept, skipped and parity show the phase that started
      // in the cycle before)
      if (phase_start_before) begin
        phase_running = 1'b1;
        phase_epoch = epoch;
        if (first_phase_due) begin
          first_phases_checked++;
          if (u_sweep.parity != first_phase_source[0] || !swept[first_phase_source]) begin
            probe_miss($sformatf("epoch's first phase, started in cycle %0d after the admission in cycle %0d, has parity %0d and swept %b, the carry-in source is slot %0d",
                                 now - 1, admitted_cycle, u_sweep.parity, swept, first_phase_source));
          end
          first_phase_due = 1'b0;
        end
        for (int s = 0; s < 6; s++) begin
          if (u_sweep.skipped[s]) begin
            bit carried_now;
            bit zero_start_now;
            skipped_sweeps++;
            carried_now = slot_carried[s];
            zero_start_now = u_sweep.stream_zero & u_sweep.oldest_is_first & (u_sweep.oldest_slot == 3'(s));
            if (!real_seen[s]) begin
              probe_miss($sformatf("slot %0d is counted without reads in the phase of cycle %0d, and no real sweep of it was seen",
                                   s, now - 1));
            end else if (written_since_real[s]) begin
              probe_miss($sformatf("slot %0d is counted without reads in the phase of cycle %0d, but bank %0d took %s write at address %0d in cycle %0d, after its last real sweep in the phase of cycle %0d",
                                   s, now - 1, real_write_bank[s], real_write_kind[s], real_write_address[s],
                                   real_write_cycle[s], real_start[s]));
            end else if (real_flags_seen[s] && (carried_now != real_carried[s] || zero_start_now != real_zero_start[s])) begin
              probe_miss($sformatf("slot %0d is counted without reads in the phase of cycle %0d with carried %0d and zero-start %0d, its last real sweep in the phase of cycle %0d had %0d and %0d",
                                   s, now - 1, carried_now, zero_start_now, real_start[s], real_carried[s], real_zero_start[s]));
            end
            repeat_due += real_rejects[s];
            sweep_seen[s] = 1'b1;
            sweep_start[s] = now - 1;
            written_since_sweep[s] = 1'b0;
          end else if (swept[s]) begin
            real_seen[s] = 1'b1;
            in_real_sweep[s] = 1'b1;
            real_start[s] = now - 1;
            real_flags_seen[s] = 1'b0;
            real_rejects[s] = 0;
            written_since_real[s] = 1'b0;
            sweep_seen[s] = 1'b1;
            sweep_start[s] = now - 1;
            written_since_sweep[s] = 1'b0;
          end
        end
      end

      // Unit reads and decodes of a skipped slot
      for (int b = 0; b < 12; b++) begin
        if (u_sweep.skipped[b / 2] && bank_access_valid[b] && !bank_access_write[b]
            && int'(bank_access_source[b]) < LOCATORS) begin
          probe_miss($sformatf("unit %0d reads bank %0d in cycle %0d while slot %0d is counted without reads",
                               int'(bank_access_source[b]), b, now, b / 2));
        end
      end
      for (int u = 0; u < LOCATORS; u++) begin
        if (in_valid[u] && u_sweep.skipped[unit_slot[u]]) begin
          probe_miss($sformatf("unit %0d takes a component of slot %0d in cycle %0d while the slot is counted without reads",
                               u, int'(unit_slot[u]), now));
        end
        if (out_valid[u] && u_sweep.skipped[out_slot[u]]) begin
          probe_miss($sformatf("unit %0d has a decode of slot %0d at its output in cycle %0d while the slot is counted without reads",
                               u, int'(out_slot[u]), now));
        end
      end

      // Flags of a real sweep, as its components enter the locators
      for (int u = 0; u < LOCATORS; u++) begin
        if (in_valid[u] && in_real_sweep[unit_slot[u]] && !real_flags_seen[unit_slot[u]]) begin
          real_flags_seen[unit_slot[u]] = 1'b1;
          real_carried[unit_slot[u]] = in_carried[u];
          real_zero_start[unit_slot[u]] = in_zero_start[u];
        end
      end

      // Rejected decodes at the unit outputs
      for (int u = 0; u < LOCATORS; u++) begin
        if (out_valid[u] && advance[u] && out_reject[u]) begin
          rejects++;
          real_rejects[out_slot[u]]++;
        end
      end

      // Macro writes. Only own writes of a slot's real sweep leave it unchanged.
      for (int b = 0; b < 12; b++) begin
        if (macro_write[b]) begin
          int s;
          string kind;
          s = b / 2;
          kind = own_write_2[b] ? "an own" : update_written_before[b] ? "an update" :
                 (ingest_before && int'(ingest_slot_before) == s) ? "an ingest" : bist_active ? "a BIST" : "an unknown";
          if (!(own_write_2[b] && in_real_sweep[s])) begin
            if (!written_since_real[s]) begin
              written_since_real[s] = 1'b1;
              real_write_cycle[s] = now;
              real_write_bank[s] = b;
              real_write_address[s] = int'(macro_address[b]);
              real_write_kind[s] = kind;
            end
            if (!written_since_sweep[s]) begin
              written_since_sweep[s] = 1'b1;
              sweep_write_cycle[s] = now;
              sweep_write_bank[s] = b;
              sweep_write_address[s] = int'(macro_address[b]);
              sweep_write_kind[s] = kind;
            end
          end
          // A crossing update from the slot before changes only syndromes,
          // so only record writes count while the carry-in reads the records
          if (carry_reading && s == carry_from && !update_written_before[b]) begin
            probe_miss($sformatf("bank %0d of carry-in source slot %0d takes %s write at address %0d in cycle %0d while the carry-in reads its records",
                                 b, s, kind, int'(macro_address[b]), now));
          end
        end
      end

      // Carry-in start: the source is unchanged since a sweep of this epoch
      if (carry_start) begin
        int j;
        j = int'(carry_source);
        carry_starts_checked++;
        if (!sweep_seen[j]) begin
          probe_miss($sformatf("carry-in from slot %0d starts in cycle %0d with no sweep of its source seen", j, now));
        end else if (sweep_start[j] < admitted_cycle) begin
          probe_miss($sformatf("carry-in from slot %0d starts in cycle %0d, the source's last sweep was in the phase of cycle %0d, before the admission in cycle %0d",
                               j, now, sweep_start[j], admitted_cycle));
        end
        if (written_since_sweep[j]) begin
          probe_miss($sformatf("carry-in from slot %0d starts in cycle %0d, but bank %0d took %s write at address %0d in cycle %0d, after the source's last sweep in the phase of cycle %0d",
                               j, now, sweep_write_bank[j], sweep_write_kind[j], sweep_write_address[j],
                               sweep_write_cycle[j], sweep_start[j]));
        end
        carry_reading = 1'b1;
        carry_from = j;
        target_known = 1'b1;
        target_slot = int'(carry_target);
      end else if (carry_reading && !carry_busy) begin
        carry_reading = 1'b0;
      end

      // Phase end: sweeps of the epoch, real or not
      if (u_sweep.phase_end) begin
        if (phase_running && phase_epoch == epoch) begin
          for (int s = 0; s < 6; s++) begin
            epoch_sweeps[s] += swept[s];
          end
        end else if (phase_running && cut_waits && phase_epoch == epoch - 1) begin
          check_cut(cut_admitted_cycle, cut_reported, cut_active, cut_owe_one, swept);
        end
        cut_waits = 1'b0;
        phase_running = 1'b0;
        for (int s = 0; s < 6; s++) begin
          in_real_sweep[s] = 1'b0;
        end
      end

      // The carry-in source owes one sweep after its carry-in, whatever it
      // had before
      if (u_sweep.carry_end) begin
        epoch_sweeps[int'(carry_source)] = 1;
      end

      // End records. A reject reaches the count two cycles after the unit
      // output, so a record formed in cycle n holds those up to cycle n-2.
      if (u_retire.snapshot) begin
        records_formed.push_back(rejects_open);
        rejects_open = 0;
      end
      rejects_open += rejects_before;
      rejects_before = rejects;
      if (ret_valid && ret_ready && ret_data[47:46] == 2'd2) begin
        int reported;
        reported = int'(ret_data[28:17]);
        if (records_formed.size() == 0) begin
          probe_miss($sformatf("end record of boundary %h in cycle %0d was never seen formed", ret_data[45:30], now));
        end else begin
          int expected;
          expected = records_formed.pop_front();
          end_records_checked++;
          rejected_in_records += reported;
          rejected_counted += expected;
          if (reported == 4095 && expected >= 4095) begin
            end_records_saturated++;
          end else if (reported != expected) begin
            probe_miss($sformatf("end record of boundary %h in cycle %0d counts %0d rejected decodes, the units rejected %0d with the repeats of skipped sweeps",
                                 ret_data[45:30], now, reported, expected));
          end
        end
      end
    end

    phase_start_before = (rst === 1'b0) && (u_sweep.phase_state == 0);
    active_before = u_sweep.is_active;
    own_write_2 = own_write_1;
    own_write_1 = bank_access_valid & bank_access_write;
    update_written_before = bank_update_written;
    ingest_before = write_valid;
    ingest_slot_before = write_slot;
  end

  // Report, at the bench's request before its verdict
  always @(uaru_fec_tb.report_due) begin
    real from_ns;
    real to_ns;
    from_ns = real'(uaru_fec_tb.busy_from_ns);
    to_ns = real'(uaru_fec_tb.busy_to_ns);
    $display("FIGURE probe_held_cycles %0d", held_cycles);
    if (stall_run && stall_run_held_cycles == 0) begin
      probe_miss("no unit was held for a mandatory spill in a stall of the retire_stall run");
    end
    $display("FIGURE probe_spills_between_walks %0d", spills_between_walks);
    $display("FIGURE probe_spills_before_first_walk %0d", spills_before_first_walk);
    if (uaru_fec_tb.test_name == "workload") begin
      foreach (admitted_at[number]) begin
        $display("NOTE probe boundary %h: admitted %0d, carry-in out of it %0d to %0d, final sweeps done %0d, walk %0d to %0d, last phase end before its admission %0d",
                 16'(number), admitted_at[number], carry_started_at.exists(number) ? carry_started_at[number] : -1,
                 carry_ended_at.exists(number) ? carry_ended_at[number] : -1,
                 final_done_at.exists(number) ? final_done_at[number] : -1,
                 walk_started_at.exists(number) ? walk_started_at[number] : -1,
                 walk_ended_at.exists(number) ? walk_ended_at[number] : -1, phase_end_before[number]);
      end
    end
    if (to_ns > from_ns) begin
      int cycles;
      int issue_count [LOCATORS];
      int occupied_count [12];
      int least_issue;
      int least_occupied;
      cycles = 0;
      issue_count = '{default: 0};
      occupied_count = '{default: 0};
      foreach (cycle_time[i]) begin
        if (cycle_time[i] >= from_ns && cycle_time[i] < to_ns) begin
          cycles++;
          for (int u = 0; u < LOCATORS; u++) begin
            issue_count[u] += issued[i][u];
          end
          for (int b = 0; b < 12; b++) begin
            occupied_count[b] += occupied[i][b];
          end
        end
      end
      least_issue = 100;
      least_occupied = 100;
      for (int u = 0; u < LOCATORS; u++) begin
        int share;
        share = (cycles == 0) ? 0 : 100 * issue_count[u] / cycles;
        $display("FIGURE busy_unit%0d_issue_pct %0d", u, share);
        least_issue = (share < least_issue) ? share : least_issue;
      end
      for (int b = 0; b < 12; b++) begin
        int share;
        share = (cycles == 0) ? 0 : 100 * occupied_count[b] / cycles;
        $display("FIGURE busy_queue%0d_occupied_pct %0d", b, share);
        least_occupied = (share < least_occupied) ? share : least_occupied;
      end
      $display("FIGURE busy_unit_issue_least_pct %0d", least_issue);
      $display("FIGURE busy_queue_occupied_least_pct %0d", least_occupied);
    end
    report_epoch_rules(probe_run);
    $display("NOTE probe: %0d misses", misses);
  end

endmodule

bind uaru_fec uaru_fec_probe #(.LOCATORS(LOCATORS)) u_probe (.*);
