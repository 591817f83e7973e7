// Net activity of the design for the peak-load IR check, bound into the
// testbench for netlist runs only: +activity=FILE dumps the nets of dut.
module uaru_fec_activity_dump;

  string file;

  initial begin
    if ($value$plusargs("activity=%s", file)) begin
      $dumpfile(file);
      $dumpvars(1, uaru_fec_tb.dut);
    end
  end

endmodule

bind uaru_fec_tb uaru_fec_activity_dump u_activity_dump ();
