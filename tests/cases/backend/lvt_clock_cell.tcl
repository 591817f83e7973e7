# A bad database for the clock check: the root buffer of the clk tree is swapped for its LVT
# twin, which the check of the clock cells must refuse.

source $::env(FLOW_DIR)/backend_setup.tcl
read_db $::env(FAULT_DB)

set inst [[ord::get_db_block] findInst clkbuf_0_clk]
set master [[$inst getMaster] getName]
$inst swapMaster [[ord::get_db] findMaster [string map {_SL _L} $master]]
write_db $::env(FAULT_OUT)
