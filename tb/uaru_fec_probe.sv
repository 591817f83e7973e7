// Inside view for the make builds of the top-level testbench, bound into
// uaru_fec. The sign-off bench sees only the ports, so this file is not one
// of its files. It reads the bench's run name and busy window by name.
module uaru_fec_probe #(
  parameter int LOCATORS = 4
) (
  input logic                clk,
  input logic                rst_n,
  input logic                test_rst_n,
  input logic                rst,
  input logic                admit,
  input logic [2:0]          ingest_slot,
  input logic [15:0]         header_boundary,
  input logic                window_empty,
  input logic                carry_start,
  input logic [2:0]          carry_source,
  input logic                retire_start,
  input logic [15:0]         retire_boundary,
  input logic                retire_done,
  input logic [LOCATORS-1:0] unit_request_valid,
  input logic [LOCATORS-1:0] unit_request_blocked,
  input logic [LOCATORS-1:0] unit_held,
  input logic [LOCATORS-1:0] spill_busy,
  input logic                spill_valid,
  input logic                spill_take,
  input logic [2:0]          spill_slot,
  input logic [11:0]         bank_update_empty,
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
    $display("NOTE probe: %0d misses", misses);
  end

endmodule

bind uaru_fec uaru_fec_probe #(.LOCATORS(LOCATORS)) u_probe (.*);
