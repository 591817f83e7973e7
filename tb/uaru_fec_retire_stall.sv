// Retire stall over the carry-in of an epoch's first phase, bound into uaru_fec
module uaru_fec_retire_stall (
  input logic clk
);

  // A carry-in is expected to end well inside this. We let ret_ready go after
  // it so that a carry-in that never ends cannot hold the run.
  localparam int STALL_LIMIT = 4000;

  // The stall is off unless +stall_epochs_first is given. Epochs count the
  // admissions from the first, and the last epoch defaults to the first.
  bit enabled = 1'b0;
  int first_epoch = 0;
  int last_epoch = 0;

  int epoch = 0;
  int phase_index = 0;
  int stall_phase = -1;
  bit armed = 1'b0;
  bit stalling = 1'b0;
  int stalled_for = 0;
  int holds = 0;
  int inside_first = 0;

  initial begin
    if ($value$plusargs("stall_epochs_first=%d", first_epoch)) begin
      enabled = 1'b1;
      last_epoch = first_epoch;
      void'($value$plusargs("stall_epochs_last=%d", last_epoch));
    end
  end

  always @(posedge clk) begin
    if (enabled && u_sweep.rst === 1'b0) begin
      if (u_sweep.phase_state == 2'd0) begin
        phase_index++;
      end
      if (u_sweep.admit_now) begin
        epoch++;
        armed = epoch >= first_epoch && epoch <= last_epoch;
      end

      // Epoch's first phase
      if (armed && u_sweep.phase_state == 2'd0 && stall_phase < 0) begin
        stall_phase = phase_index;
      end
      if (armed && stall_phase >= 0 && phase_index != stall_phase) begin
        armed = 1'b0;
        stall_phase = -1;
      end

      // Hold from the carry-in start
      if (armed && stall_phase == phase_index && u_sweep.carry_start && !stalling) begin
        armed = 1'b0;
        stalling = 1'b1;
        stalled_for = 0;
        holds++;
        force uaru_fec_tb.ret_ready = 1'b0;
      end
      if (stalling) begin
        stalled_for++;
      end

      // Release at the carry-in end
      if (stalling && (u_sweep.carry_end || stalled_for > STALL_LIMIT)) begin
        if (u_sweep.carry_end && phase_index == stall_phase && u_sweep.phase_state != 2'd0) begin
          inside_first++;
          $display("NOTE retire stall %0d ns: carry-in ends inside the epoch's first phase %0d", $time, phase_index);
        end
        if (!u_sweep.carry_end) begin
          $display("NOTE retire stall %0d ns: ret_ready let go after %0d cycles with the carry-in still running",
                   $time, stalled_for);
        end
        stalling = 1'b0;
        stall_phase = -1;
        release uaru_fec_tb.ret_ready;
      end
    end
  end

  always @(uaru_fec_tb.report_due) begin
    if (enabled) begin
      $display("FIGURE retire_stall_holds %0d", holds);
      $display("FIGURE retire_stall_carry_inside_first_phase %0d", inside_first);
    end
  end

endmodule

bind uaru_fec uaru_fec_retire_stall u_retire_stall (.clk(clk));
