# A bad database for the spare check: one spare input taken off its tie, one spare output
# driving a net and one spare cell that placement may move.

source $::env(FLOW_DIR)/backend_setup.tcl
read_db $::env(FAULT_DB)

set block [ord::get_db_block]
foreach name {spare_c00_nand2 spare_c01_inv} {
    [$block findInst $name] setDoNotTouch 0
}
[$block findNet spare_c00_low_0] setDoNotTouch 0
[[$block findInst spare_c00_nand2] findITerm A] disconnect
set net [odb::dbNet_create $block fault_spare_out]
[[$block findInst spare_c01_inv] findITerm Y] connect $net
[$block findInst spare_c02_buf] setPlacementStatus PLACED
write_db $::env(FAULT_OUT)
