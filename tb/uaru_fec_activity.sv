// Unit and update-queue activity over sliding windows, bound into uaru_fec
// for the peak-load builds only. It reads the bench's report event by name.
module uaru_fec_activity #(
  parameter int LOCATORS = 4
) (
  input logic                clk,
  input logic                rst,
  input logic [LOCATORS-1:0] unit_request_valid,
  input logic [LOCATORS-1:0] unit_request_blocked,
  input logic [11:0]         bank_update_written,
  input logic [11:0]         bank_update_empty,
  input logic [11:0]         bank_access_valid
);

  localparam int BANKS = 12;
  localparam int WINDOW = 1500;
  localparam int STEP = 50;
  localparam int STEPS_MAX = 8192;

  // Counts per step of STEP cycles
  int issue_steps [LOCATORS][STEPS_MAX];
  int written_steps [BANKS][STEPS_MAX];
  int occupied_steps [BANKS][STEPS_MAX];
  int access_steps [BANKS][STEPS_MAX];
  int steps = 0;
  int cycles_in_step = 0;
  int issue_now [LOCATORS];
  int written_now [BANKS];
  int occupied_now [BANKS];
  int access_now [BANKS];
  int first_cycle = -1;
  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst === 1'b0) begin
      if (first_cycle < 0) begin
        first_cycle = cycle;
        issue_now = '{default: 0};
        written_now = '{default: 0};
        occupied_now = '{default: 0};
        access_now = '{default: 0};
      end
      for (int u = 0; u < LOCATORS; u++) begin
        issue_now[u] += (unit_request_valid[u] && !unit_request_blocked[u]);
      end
      for (int b = 0; b < BANKS; b++) begin
        written_now[b] += bank_update_written[b];
        occupied_now[b] += !bank_update_empty[b];
        access_now[b] += bank_access_valid[b];
      end
      cycles_in_step++;
      if (cycles_in_step == STEP && steps < STEPS_MAX) begin
        for (int u = 0; u < LOCATORS; u++) begin
          issue_steps[u][steps] = issue_now[u];
        end
        for (int b = 0; b < BANKS; b++) begin
          written_steps[b][steps] = written_now[b];
          occupied_steps[b][steps] = occupied_now[b];
          access_steps[b][steps] = access_now[b];
        end
        steps++;
        cycles_in_step = 0;
        issue_now = '{default: 0};
        written_now = '{default: 0};
        occupied_now = '{default: 0};
        access_now = '{default: 0};
      end
    end
  end

  function automatic int window_sum(int counts [STEPS_MAX], int start);
    int sum;
    sum = 0;
    for (int i = start; i < start + WINDOW / STEP; i++) begin
      sum += counts[i];
    end
    return sum;
  endfunction

  // Busiest window of each unit, queue and bank, and the window in which the
  // least busy queue takes most updates
  always @(uaru_fec_tb.report_due) begin
    int windows;
    int best;
    int best_at;
    int least;
    int best_least;
    int best_least_at;
    int busiest_sum;
    windows = steps - WINDOW / STEP + 1;
    if (windows < 1) begin
      $display("ERROR activity: %0d steps of %0d cycles, too few for a window of %0d", steps, STEP,
               WINDOW);
    end else begin
      $display("ACTIVITY windows of %0d cycles every %0d cycles from cycle %0d, %0d windows", WINDOW, STEP,
               first_cycle, windows);
      busiest_sum = 0;
      for (int u = 0; u < LOCATORS; u++) begin
        best = -1;
        for (int w = 0; w < windows; w++) begin
          int sum;
          sum = window_sum(issue_steps[u], w);
          if (sum > best) begin
            best = sum;
            best_at = w;
          end
        end
        busiest_sum += best;
        $display("ACTIVITY unit %0d issues in %0d%% of cycles at most, from cycle %0d", u, 100 * best / WINDOW,
                 first_cycle + best_at * STEP);
      end
      for (int b = 0; b < BANKS; b++) begin
        int best_occupied;
        int best_access;
        best = -1;
        best_occupied = -1;
        best_access = -1;
        for (int w = 0; w < windows; w++) begin
          int sum;
          sum = window_sum(written_steps[b], w);
          if (sum > best) begin
            best = sum;
            best_at = w;
          end
          sum = window_sum(occupied_steps[b], w);
          best_occupied = (sum > best_occupied) ? sum : best_occupied;
          sum = window_sum(access_steps[b], w);
          best_access = (sum > best_access) ? sum : best_access;
        end
        busiest_sum += best;
        $display("ACTIVITY queue %0d takes updates in %0d%% of cycles at most, from cycle %0d, occupied in %0d%% at most, bank accessed in %0d%% at most",
                 b, 100 * best / WINDOW, first_cycle + best_at * STEP, 100 * best_occupied / WINDOW,
                 100 * best_access / WINDOW);
      end
      best_least = -1;
      for (int w = 0; w < windows; w++) begin
        least = WINDOW;
        for (int b = 0; b < BANKS; b++) begin
          int sum;
          sum = window_sum(written_steps[b], w);
          least = (sum < least) ? sum : least;
        end
        if (least > best_least) begin
          best_least = least;
          best_least_at = w;
        end
      end
      $display("FIGURE activity_busiest_sum %0d", busiest_sum);
      $display("ACTIVITY in the best window for it, the least busy queue takes %0d updates in %0d cycles, from cycle %0d",
               best_least, WINDOW, first_cycle + best_least_at * STEP);
    end
  end

endmodule

bind uaru_fec uaru_fec_activity #(.LOCATORS(LOCATORS)) u_activity (.*);
