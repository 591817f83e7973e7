# Headers wait a cycle before the sweep control takes them.
#
# Names from the release netlist: _032903_ is the ingest's header_pending, low (its WAIT
# decode, from _081546_). Of its loads, _081547_ (numbering compare) and _081741_
# (admission) are the sweep control's, and _081688_ and _096457_ stay with the ingest.
# _009912_ is the QN of u_sweep.admit and net2209 a buffered copy of the reset. Cluster
# c05 (group 0, near (142, 55) um) stands beside the sweep's admit register and the
# numbering compare, and cluster c04 (group 0, near (116, 55) um) beside the admission.

net eco_admit
net eco_header_wait_next
net eco_header_ready_low
net eco_header_ready_low_admit

# admit, in cluster c05
disconnect spare_c05_inv A
connect spare_c05_inv A _009912_
connect spare_c05_inv Y eco_admit

# header waited: NOR3 of header low, admit and reset into the spare flop of c05
disconnect spare_c05_nor3 A
disconnect spare_c05_nor3 B
disconnect spare_c05_nor3 C
connect spare_c05_nor3 A _032903_
connect spare_c05_nor3 B eco_admit
connect spare_c05_nor3 C net2209
connect spare_c05_nor3 Y eco_header_wait_next
disconnect spare_c05_flop D
connect spare_c05_flop D eco_header_wait_next

# header ready, low: OR2 of header low and the flop's QN, one beside each load
disconnect spare_c05_or2 A
disconnect spare_c05_or2 B
connect spare_c05_or2 A _032903_
connect spare_c05_or2 B spare_c05_flop_scan_qn
connect spare_c05_or2 Y eco_header_ready_low
disconnect spare_c04_or2 A
disconnect spare_c04_or2 B
connect spare_c04_or2 A _032903_
connect spare_c04_or2 B spare_c05_flop_scan_qn
connect spare_c04_or2 Y eco_header_ready_low_admit

# The header net is cut: the sweep control's two loads move to the qualified header.
disconnect _081547_ A
disconnect _081741_ B
connect _081547_ A eco_header_ready_low
connect _081741_ B eco_header_ready_low_admit
