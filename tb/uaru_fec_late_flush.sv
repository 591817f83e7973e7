// Flush of flush_chain moved earlier by +late_flush_delay, bound into uaru_fec_tb
module uaru_fec_late_flush (
  input logic clk
);

  localparam logic [3:0] TYPE_FLUSH = 4'd2;

  // flush_chain offers its own flush on the falling edge 3,001 after its
  // last payload beat is taken. Ours must be taken before that edge, so the
  // delay stops three cycles short of it.
  localparam int OWN_FLUSH_DELAY = 3000;
  localparam int LONGEST_DELAY = OWN_FLUSH_DELAY - 3;

  bit enabled = 1'b0;
  int delay = 0;

  initial begin
    if ($value$plusargs("late_flush_delay=%d", delay)) begin
      enabled = 1'b1;
      if (delay < 1 || delay > LONGEST_DELAY) begin
        $error("late flush: +late_flush_delay=%0d is outside 1 to %0d", delay, LONGEST_DELAY);
        enabled = 1'b0;
      end
    end
  end

  // Falling edges since the last payload beat of a syndrome packet was taken,
  // with no beat offered since; -1 while none is counted
  int quiet = -1;
  bit offering = 1'b0;
  bit taken = 1'b0;
  int sent = 0;
  int runs = 0;
  string last_run = "";

  always @(posedge clk) begin
    if (enabled && uaru_fec_tb.run_name == "flush_chain") begin
      if (uaru_fec_tb.run_name != last_run || uaru_fec_tb.rst_n !== 1'b1) begin
        quiet = -1;
      end
      if (offering) begin
        if (uaru_fec_tb.ing_valid === 1'b1 && uaru_fec_tb.ing_ready === 1'b1) begin
          offering = 1'b0;
          taken = 1'b1;
          sent++;
          $display("NOTE late flush %0d ns: flush taken, %0d cycles after the last payload beat", $time, delay + 1);
        end
      end else if (uaru_fec_tb.ing_valid === 1'b1) begin
        quiet = (uaru_fec_tb.ing_ready === 1'b1 && !uaru_fec_tb.ing_first && uaru_fec_tb.ing_last) ? 0 : -1;
      end
    end
    if (uaru_fec_tb.run_name != last_run) begin
      last_run = uaru_fec_tb.run_name;
      if (last_run == "flush_chain") begin
        runs++;
      end
    end
  end

  // Inputs change on the falling edge, as the bench drives them. The bench
  // waits out its 3,000 cycles then, and drives nothing on these edges.
  always @(negedge clk) begin
    if (taken) begin
      taken = 1'b0;
      uaru_fec_tb.ing_valid = 1'b0;
      uaru_fec_tb.ing_first = 1'b0;
      uaru_fec_tb.ing_last = 1'b0;
    end
    if (quiet >= 0 && !offering) begin
      quiet++;
      if (quiet == delay + 1) begin
        logic [63:0] header;
        quiet = -1;
        offering = 1'b1;

        // The idle noise on the bus fills the ignored header bits
        header = uaru_fec_tb.ing_data;
        header[3:0] = TYPE_FLUSH;
        uaru_fec_tb.ing_data = header;
        uaru_fec_tb.ing_first = 1'b1;
        uaru_fec_tb.ing_last = 1'b1;
        uaru_fec_tb.ing_valid = 1'b1;
      end
    end
  end

  // Every flush_chain run of the list must have taken its late flush
  always @(uaru_fec_tb.report_due) begin
    if (enabled) begin
      $display("FIGURE late_flush_delay %0d", delay);
      if (sent != runs || runs == 0) begin
        $error("late flush: %0d flush_chain runs and %0d late flushes taken", runs, sent);
      end
    end
  end

endmodule

bind uaru_fec_tb uaru_fec_late_flush u_late_flush (.clk(clk));
