// Retire stall over every carry-in of the chosen epochs, bound into uaru_fec
module uaru_fec_carry_stall (
  input logic clk
);

  // As in uaru_fec_retire_stall, ret_ready is let go after this many cycles
  // so that a carry-in that never ends cannot hold the run
  localparam int STALL_LIMIT = 4000;

  // Off unless +carry_stall_first is given; the last epoch defaults to the first
  bit enabled = 1'b0;
  int first_epoch = 0;
  int last_epoch = 0;

  int epoch = 0;
  bit stalling = 1'b0;
  int stalled_for = 0;
  int holds = 0;
  int inside_phase = 0;
  int phase_index = 0;
  int start_phase = 0;
  int target_alone = 0;

  initial begin
    if ($value$plusargs("carry_stall_first=%d", first_epoch)) begin
      enabled = 1'b1;
      last_epoch = first_epoch;
      void'($value$plusargs("carry_stall_last=%d", last_epoch));
    end
  end

  always @(posedge clk) begin
    if (enabled && u_sweep.rst === 1'b0) begin
      if (u_sweep.phase_state == 2'd0) begin
        phase_index++;
      end
      if (u_sweep.admit_now) begin
        epoch++;
      end

      // A target's phase in which no other term of the mask keeps the target:
      // neither neighbour is due next, nor is the target final
      if (u_sweep.phase_state == 2'd0 && u_sweep.target_phase_next && !u_sweep.flushing
          && u_sweep.is_active[u_sweep.carry_target]) begin
        int target;
        target = int'(u_sweep.carry_target);
        if (!u_sweep.due_next[(target + 5) % 6] && !u_sweep.due_next[(target + 1) % 6]
            && !((u_sweep.final_active || u_sweep.designate) && u_sweep.final_slot == u_sweep.carry_target)) begin
          target_alone++;
          $display("NOTE carry stall %0d ns: only the target's own term keeps slot %0d in its phase", $time, target);
        end
      end

      // Hold from the carry-in start, whatever phase runs
      if (u_sweep.carry_start && !stalling && epoch >= first_epoch && epoch <= last_epoch) begin
        stalling = 1'b1;
        stalled_for = 0;
        start_phase = phase_index;
        holds++;
        force uaru_fec_tb.ret_ready = 1'b0;
      end
      if (stalling) begin
        stalled_for++;
      end

      // Release at the carry-in end
      if (stalling && (u_sweep.carry_end || stalled_for > STALL_LIMIT)) begin
        if (u_sweep.carry_end && phase_index == start_phase && u_sweep.phase_state != 2'd0) begin
          inside_phase++;
        end
        if (!u_sweep.carry_end) begin
          $display("NOTE carry stall %0d ns: ret_ready let go after %0d cycles with the carry-in still running",
                   $time, stalled_for);
        end
        stalling = 1'b0;
        release uaru_fec_tb.ret_ready;
      end
    end
  end

  always @(uaru_fec_tb.report_due) begin
    if (enabled) begin
      $display("FIGURE carry_stall_holds %0d", holds);
      $display("FIGURE carry_stall_inside_phase %0d", inside_phase);
      $display("FIGURE carry_stall_target_alone %0d", target_alone);
      if (target_alone == 0) begin
        $display("ERROR carry stall: no target's phase kept its target by the target's own term alone");
      end
    end
  end

endmodule

bind uaru_fec uaru_fec_carry_stall u_carry_stall (.clk(clk));
