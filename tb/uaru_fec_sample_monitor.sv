// Longest ing_ready low run of the workload's steady part, bound into uaru_fec
// for the sample builds only. It reads the bench's admission and ingest times
// and its plan by name.
module uaru_fec_sample_monitor (
  input logic clk,
  input logic rst,
  input logic ing_ready
);

  localparam int SLOTS = 6;

  // ing_ready low out of reset, per cycle
  bit  low [$];
  real sample_time [$];

  always @(posedge clk) begin
    low.push_back(rst === 1'b0 && ing_ready !== 1'b1);
    sample_time.push_back($realtime);
  end

  // The steady part runs from the seventh admission, as in the bench's block
  // period, to the end of the ingest of the last boundary that sees an error.
  always @(uaru_fec_tb.report_due) begin
    int last;
    int run;
    int longest;
    int run_all;
    int longest_all;
    real from_ns;
    real to_ns;
    if (uaru_fec_tb.current_plan == null || uaru_fec_tb.current_plan.errors.size() == 0
        || uaru_fec_tb.admit_times.size() <= SLOTS) begin
      $display("ERROR sample monitor: no steady part in run %s", uaru_fec_tb.run_name);
    end else begin
      last = int'(uaru_fec_tb.current_plan.errors[uaru_fec_tb.current_plan.errors.size() - 1][33:18]) + 1
             - uaru_fec_tb.current_plan.first;
      if (last > uaru_fec_tb.ingest_end_times.size() - 1) begin
        last = uaru_fec_tb.ingest_end_times.size() - 1;
      end
      from_ns = uaru_fec_tb.admit_times[SLOTS];
      to_ns = uaru_fec_tb.ingest_end_times[last];
      run = 0;
      longest = 0;
      run_all = 0;
      longest_all = 0;
      foreach (low[i]) begin
        run_all = low[i] ? run_all + 1 : 0;
        longest_all = (run_all > longest_all) ? run_all : longest_all;
        if (low[i] && sample_time[i] >= from_ns && sample_time[i] <= to_ns) begin
          run++;
          longest = (run > longest) ? run : longest;
        end else begin
          run = 0;
        end
      end
      $display("NOTE sample monitor: longest ing_ready low run %0d cycles from %0d ns to %0d ns, %0d cycles over the whole run out of reset",
               longest, int'(from_ns), int'(to_ns), longest_all);
      $display("FIGURE ing_ready_low_longest %0d", longest);
    end
  end

endmodule

bind uaru_fec uaru_fec_sample_monitor u_sample_monitor (.clk(clk), .rst(rst), .ing_ready(ing_ready));
