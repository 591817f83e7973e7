--- a/rtl/uaru_sweep.sv
+++ b/rtl/uaru_sweep.sv
@@ -269,11 +269,13 @@
   assign carry_end = carry_running & carry_idle_held & ~carry_busy
                    & bank_quiet[{carry_target, 1'b0}] & bank_quiet[{carry_target, 1'b1}];
 
-  // A slot is swept while it owes sweeps to the epoch, or final sweeps
+  // A slot is swept while it owes sweeps to the epoch, or final sweeps.
+  // During a flush every ACTIVE slot is swept in each phase of its parity,
+  // so that a pair keeps alternating until the older one retires.
   always_comb begin
     for (int s = 0; s < 6; s++) begin
       sweep_mask[s] = is_active[s] & (s[0] == phase_parity)
-                    & (owes[s] | admit_now | ((final_active | designate) & (3'(s) == final_slot))
+                    & (owes[s] | admit_now | flushing | ((final_active | designate) & (3'(s) == final_slot))
                        | (carry_waiting & (3'(s) == source_slot) & changed[s]))
                     & ~((carry_running | start_carry)
                         & ((3'(s) == previous_slot(newest_slot)) | (3'(s) == newest_slot)));
@@ -360,7 +362,12 @@
   logic final_complete;
   logic start_retire;
 
-  assign designate = ~final_active & is_active[final_slot] & ((resident_count == 3'd6) | flushing);
+  // During a flush the next final boundary waits for a running or waiting
+  // carry-in, which keeps its successor (the source) from being swept
+  // between its two final sweeps, and for the phase that the carry-in's end
+  // sets, which can have its parity twice in a row.
+  assign designate = ~final_active & is_active[final_slot]
+                   & ((resident_count == 3'd6) | (flushing & ~|is_filling & ~parity_override));
   assign final_swept = phase_end & final_active & swept[final_slot];
   assign final_complete = final_swept & (final_sweeps == 2'd1);
   assign start_retire = ~retire_busy & ~retire_start & (state[oldest_slot] == DRAIN);
