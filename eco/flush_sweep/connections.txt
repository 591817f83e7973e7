# Every ACTIVE slot is swept while a flush runs, and the next final boundary waits for a
# carry-in that waits or runs and for the phase parity that its end sets.
#
# Names from the release netlist: _040402_ (OA21 _088834_) is the sweep control's flushing,
# low, and _040403_ (INV _088835_) is flushing. _052884_ (AND2 _101089_ of _040402_ and
# _052840_, the admission without its flushing term) is admit_now, and net2121 is a buffered
# copy of it. Each slot's sweep mask takes admit_now at one OR input: slot 0 at _104646_ C,
# 1 at _104689_ A1, 2 at _104647_ C, 3 at _104685_ C, 4 at _104734_ B2 and 5 at _104682_ A1.
# The parity select keeps admit_now. The six gates lie between (154.7, 51.5) and
# (156.2, 53.2) um and the drivers of both OR inputs at (153.6, 50.8) um. Cluster c05
# (group 0, near (142, 55) um) is the nearest, its OR2 12 um west of the loads.
#
# Taking _052840_ instead of _052884_ would load the long admission net and cost the parity
# select 15 ps at 1.1 GHz, and a NAND2 of the two complements is too weak for six loads.

net eco_sweep_open

# admit_now or flushing, in cluster c05
disconnect spare_c05_or2 A
disconnect spare_c05_or2 B
connect spare_c05_or2 A _052884_
connect spare_c05_or2 B _040403_
connect spare_c05_or2 Y eco_sweep_open

# The six mask OR inputs move from admit_now to the new net. Its other loads stay.
disconnect _104646_ C
disconnect _104689_ A1
disconnect _104647_ C
disconnect _104685_ C
disconnect _104734_ B2
disconnect _104682_ A1
connect _104646_ C eco_sweep_open
connect _104689_ A1 eco_sweep_open
connect _104647_ C eco_sweep_open
connect _104685_ C eco_sweep_open
connect _104734_ B2 eco_sweep_open
connect _104682_ A1 eco_sweep_open

# The final boundary is designated on a flush only while no slot is in INGEST or CARRY and
# the phase parity that a carry-in's end sets is used up. _088854_ (AOI21, output _040422_)
# is designate, the inverse of (A1 and A2) or B with A1 (_033118_) the window not full, A2
# (_040402_) flushing, low, and B (_033108_) the final slot not ready. The fix adds "not full
# and (any slot filling or parity override)" to B, so that the late flushing input keeps its
# direct path. _033074_ (OR4 _081717_ of the slot states only) is "any slot filling", which
# the admission also reads through _081741_, and _010001_ is the QN of
# u_sweep.parity_override, so the override is low there. The AO22, NAND2 and INV of cluster
# c05, 11 to 14 um west of _088854_ at (153.8, 50.5) um, make it; the AO22 takes B on both of
# its second pair of inputs.

net eco_filling_low
net eco_final_wait
net eco_final_hold

disconnect spare_c05_inv A
connect spare_c05_inv A _033074_
connect spare_c05_inv Y eco_filling_low
disconnect spare_c05_nand2 A
disconnect spare_c05_nand2 B
connect spare_c05_nand2 A eco_filling_low
connect spare_c05_nand2 B _010001_
connect spare_c05_nand2 Y eco_final_wait
disconnect spare_c05_ao22 A1
disconnect spare_c05_ao22 A2
disconnect spare_c05_ao22 B1
disconnect spare_c05_ao22 B2
connect spare_c05_ao22 A1 _033118_
connect spare_c05_ao22 A2 eco_final_wait
connect spare_c05_ao22 B1 _033108_
connect spare_c05_ao22 B2 _033108_
connect spare_c05_ao22 Y eco_final_hold
disconnect _088854_ B
connect _088854_ B eco_final_hold
