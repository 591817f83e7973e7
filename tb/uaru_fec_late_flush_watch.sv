// Phase in which each flush packet arrives, bound into uaru_fec for the make builds
module uaru_fec_late_flush_watch (
  input logic clk
);

  localparam int SLOTS = 6;

  bit flush_before = 1'b0;
  int flushes = 0;
  int in_joined_phase = 0;
  int final_joined = 0;

  function automatic int boundary_of(int slot);
    return (int'(u_sweep.newest_boundary) - ((int'(u_sweep.newest_slot) - slot + SLOTS) % SLOTS)) & 16'hFFFF;
  endfunction

  // A joined slot is swept in a phase of the other parity. The sweep control
  // clears swept at each phase end, so a phase start shows none.
  always @(posedge clk) begin
    if (u_sweep.rst !== 1'b0) begin
      flush_before = 1'b0;
    end else begin
      if (u_sweep.flush_request && !flush_before) begin
        logic [SLOTS-1:0] joined;
        flushes++;
        for (int s = 0; s < SLOTS; s++) begin
          joined[s] = u_sweep.swept[s] & (s[0] != u_sweep.parity);
        end
        if (|joined) begin
          in_joined_phase++;
          if (joined[u_sweep.final_slot]) begin
            final_joined++;
          end
          for (int s = 0; s < SLOTS; s++) begin
            if (joined[s]) begin
              $display("NOTE late flush watch %0d ns: flush while slot %0d (boundary %h%s) runs joined to a phase of parity %0d",
                       $time, s, 16'(boundary_of(s)), (3'(s) == u_sweep.final_slot) ? ", the next final one" : "",
                       u_sweep.parity);
            end
          end
        end
      end
      flush_before = u_sweep.flush_request;
    end
  end

  always @(uaru_fec_tb.report_due) begin
    $display("FIGURE late_flush_flushes %0d", flushes);
    $display("FIGURE late_flush_in_joined_phase %0d", in_joined_phase);
    $display("FIGURE late_flush_final_joined %0d", final_joined);
  end

endmodule

bind uaru_fec uaru_fec_late_flush_watch u_late_flush_watch (.clk(clk));
