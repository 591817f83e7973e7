// Inside view for the make builds of the top-level testbench, bound into
// uaru_fec. The sign-off bench sees only the ports, so this file is not one
// of its files.
module uaru_fec_probe #(
  parameter int LOCATORS = 4
) (
  input logic                      clk,
  input logic                      rst,
  input logic                      admit,
  input logic [2:0]                ingest_slot,
  input logic [15:0]               header_boundary,
  input logic                      window_empty,
  input logic                      carry_start,
  input logic [2:0]                carry_source,
  input logic                      carry_busy,
  input logic                      retire_start,
  input logic [15:0]               retire_boundary,
  input logic                      retire_done,
  input logic [LOCATORS-1:0]       unit_request_valid,
  input logic [LOCATORS-1:0]       unit_request_blocked,
  input logic [11:0]               bank_update_empty,
  input logic                      ret_valid,
  input logic                      ret_ready,
  input logic [47:0]               ret_data
);

  string test_name;
  int cycle = 0;
  int misses = 0;

  function automatic void probe_miss(string text);
    misses++;
    if (misses <= 20) begin
      $display("ERROR probe %0d ns: %s", $time, text);
    end
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
  end

  // Activity per cycle
  bit issued [$][LOCATORS];
  bit occupied [$][12];
  real cycle_time [$];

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
  end

  // Boundaries by slot, carry-in ends and walks
  int slot_boundary [6];
  bit carried [int];
  bit first_of_stream [int];
  bit carry_running = 1'b0;
  int carry_boundary;
  int walking = -1;
  int admitted_at [int];
  int carry_started_at [int];
  int carry_ended_at [int];
  int walk_started_at [int];
  int walk_ended_at [int];

  always @(posedge clk) begin
    if (rst !== 1'b0) begin
      carried.delete();
      first_of_stream.delete();
      carry_running = 1'b0;
      walking = -1;
    end else begin
      if (admit) begin
        slot_boundary[ingest_slot] = int'(header_boundary);
        first_of_stream[int'(header_boundary)] = window_empty;
        carried.delete(int'(header_boundary));
        admitted_at[int'(header_boundary)] = cycle;
      end
      if (carry_start) begin
        carry_running = 1'b1;
        carry_boundary = slot_boundary[carry_source];
        carry_started_at[carry_boundary] = cycle;
      end else if (carry_running && !carry_busy) begin
        carry_running = 1'b0;
        carried[carry_boundary] = 1'b1;
        carry_ended_at[carry_boundary] = cycle;
      end
      if (retire_start) begin
        walking = int'(retire_boundary);
        walk_started_at[walking] = cycle;
      end
      if (retire_done && walking >= 0) begin
        walk_ended_at[walking] = cycle;
        walking = -1;
      end

      // A flip of block b needs the carry-in from b to have ended, unless
      // b+1 starts a stream (its flips below 512) or b is walking as the
      // last boundary of a stream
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

  // Report, at the bench's request before its verdict
  always @(uaru_fec_tb.report_due) begin
    real from_ns;
    real to_ns;
    from_ns = real'(uaru_fec_tb.busy_from_ns);
    to_ns = real'(uaru_fec_tb.busy_to_ns);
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
