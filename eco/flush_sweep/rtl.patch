--- a/rtl/uaru_sweep.sv	2026-12-24 23:04:18.963869755 +0000
+++ b/rtl/uaru_sweep.sv	2026-12-24 23:04:19.120056770 +0000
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
