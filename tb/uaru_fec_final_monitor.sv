// Final sweeps and epoch rule 5 as the sweep control runs them, bound into uaru_fec
module uaru_fec_final_monitor (
  input logic clk
);

  localparam int SLOTS = 6;

  int phase_index = 0;
  int last_swept_phase [SLOTS];
  int final_first_phase = -1;
  logic [SLOTS-1:0] left_out_slots = '0;
  bit in_target_phase = 1'b0;
  bit in_join_phase = 1'b0;

  int errors = 0;
  int final_pairs = 0;
  int target_phases = 0;
  int left_out = 0;
  int joins = 0;
  int joins_off_parity = 0;
  int deferred = 0;
  int cap_in_target = 0;
  int cap_in_join = 0;

  function automatic int boundary_of(int slot);
    return int'(u_sweep.newest_boundary) - ((int'(u_sweep.newest_slot) - slot + SLOTS) % SLOTS);
  endfunction

`ifndef FINAL_MONITOR_RULE5
  // Release 1.3 has no rule 5. We take the first phase after a carry-in end
  // with the parity override as its target's phase.
  bit after_carry_end = 1'b0;

  always @(posedge clk) begin
    if (u_sweep.rst !== 1'b0 || (u_sweep.admit_now && u_sweep.phase_state != 2'd0)) begin
      after_carry_end <= 1'b0;
    end else if (u_sweep.carry_end) begin
      after_carry_end <= 1'b1;
    end else if (u_sweep.phase_state == 2'd0) begin
      after_carry_end <= 1'b0;
    end
  end
`endif

  always @(posedge clk) begin
    if (u_sweep.rst !== 1'b0) begin
      phase_index = 0;
      final_first_phase = -1;
      for (int s = 0; s < SLOTS; s++) begin
        last_swept_phase[s] = -1;
      end
      left_out_slots = '0;
      in_target_phase = 1'b0;
      in_join_phase = 1'b0;
    end else begin

      // Cap admissions
      if (u_sweep.admit_now && u_sweep.phase_state != 2'd0 && !u_sweep.sweeps_done) begin
        if (in_target_phase) begin
          cap_in_target++;
          $display("NOTE final monitor %0d ns: cap admission of %h inside the target's phase %0d", $time,
                   u_sweep.header_boundary, phase_index);
        end
        if (in_join_phase) begin
          cap_in_join++;
          $display("NOTE final monitor %0d ns: cap admission of %h inside the joined phase %0d (swept %b)", $time,
                   u_sweep.header_boundary, phase_index, u_sweep.swept);
        end
      end

      // Phase start
      if (u_sweep.phase_state == 2'd0) begin
        phase_index++;
        in_join_phase = in_target_phase;

`ifdef FINAL_MONITOR_RULE5
        // Joins of the slots left out
        if (in_target_phase) begin
          for (int s = 0; s < SLOTS; s++) begin
            if (left_out_slots[s]) begin
              if (u_sweep.sweep_mask[s]) begin
                joins++;
                if (s[0] == u_sweep.phase_parity) begin
                  joins_off_parity++;
                end
              end else if (u_sweep.is_active[s] && u_sweep.owes[s]) begin
                deferred++;
                $display("NOTE final monitor %0d ns: slot %0d (boundary %h) left out of the target's phase does not join phase %0d (parity %0d, mask %b, final slot %0d active %0d, flushing %0d)",
                         $time, s, 16'(boundary_of(s)), phase_index, u_sweep.phase_parity, u_sweep.sweep_mask,
                         u_sweep.final_slot, u_sweep.final_active, u_sweep.flushing);
              end
            end
          end
        end
`endif

        // Neighbours
        for (int s = 0; s < SLOTS; s++) begin
          if (u_sweep.sweep_mask[s] && u_sweep.sweep_mask[(s + 1) % SLOTS]) begin
            errors++;
            $display("ERROR final monitor %0d ns: neighbour slots %0d and %0d in one phase", $time, s,
                     (s + 1) % SLOTS);
`ifdef FINAL_MONITOR_RULE5
            $display("NOTE final monitor %0d ns: parity %0d parity_mask %b join_mask %b target_phase %0d target_phase_next %0d admit_now %0d flushing %0d carry_running %0d start_carry %0d owes %b state %p newest %0d final %0d/%0d",
                     $time, u_sweep.phase_parity, u_sweep.parity_mask, u_sweep.join_mask, u_sweep.target_phase,
                     u_sweep.target_phase_next, u_sweep.admit_now, u_sweep.flushing, u_sweep.carry_running,
                     u_sweep.start_carry, u_sweep.owes, u_sweep.state, u_sweep.newest_slot, u_sweep.final_slot,
                     u_sweep.final_active);
`endif
          end
        end

        // Target's phase
`ifdef FINAL_MONITOR_RULE5
        in_target_phase = u_sweep.target_phase_next & ~u_sweep.flushing;
        left_out_slots = in_target_phase ? (u_sweep.parity_mask & ~u_sweep.sweep_mask) : '0;
        if (in_target_phase) begin
          target_phases++;
          left_out += $countones(left_out_slots);
        end
`else
        in_target_phase = u_sweep.parity_override & after_carry_end & ~u_sweep.admit_now;
`endif
      end

      // Final sweeps
      if (u_sweep.phase_end) begin
        if (u_sweep.final_swept) begin
          int final_slot;
          int successor;
          final_slot = int'(u_sweep.final_slot);
          successor = (final_slot + 1) % SLOTS;
          if (u_sweep.final_sweeps == 2'd0) begin
            final_first_phase = phase_index;
          end else begin
            final_pairs++;
            if (u_sweep.final_slot != u_sweep.newest_slot
                && (u_sweep.is_active[successor] || u_sweep.state[successor] == 3'd2)
                && last_swept_phase[successor] <= final_first_phase) begin
              errors++;
              $display("ERROR final monitor %0d ns: boundary %h (slot %0d) takes its second final sweep in phase %0d with its successor's last sweep in phase %0d, before or in its first final sweep in phase %0d (flushing %0d)",
                       $time, 16'(boundary_of(final_slot)), final_slot, phase_index, last_swept_phase[successor],
                       final_first_phase, u_sweep.flushing);
            end
          end
        end
        for (int s = 0; s < SLOTS; s++) begin
          if (u_sweep.swept[s]) begin
            last_swept_phase[s] = phase_index;
          end
        end
      end
    end
  end

  // Counts, ahead of the bench's verdict
  always @(uaru_fec_tb.report_due) begin
    $display("FIGURE final_monitor_pairs %0d", final_pairs);
`ifdef FINAL_MONITOR_RULE5
    $display("FIGURE final_monitor_target_phases %0d", target_phases);
    $display("FIGURE final_monitor_left_out %0d", left_out);
    $display("FIGURE final_monitor_joins %0d", joins);
    $display("FIGURE final_monitor_joins_off_parity %0d", joins_off_parity);
    $display("FIGURE final_monitor_deferred %0d", deferred);
`endif
    $display("FIGURE final_monitor_cap_in_target %0d", cap_in_target);
    $display("FIGURE final_monitor_cap_in_join %0d", cap_in_join);
    $display("FIGURE final_monitor_errors %0d", errors);
  end

endmodule

bind uaru_fec uaru_fec_final_monitor u_final_monitor (.clk(clk));
