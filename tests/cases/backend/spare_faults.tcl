# A bad database for the spare check: one spare input taken off its tie, one spare output
# driving a net and one spare cell that placement may move. With an edit list, one more spare
# is named as used but left on its ties.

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

# An edit list for the same database when FAULT_ECO names one: spare_c03_inv is rewired and
# named, spare_c04_nand2 is named but stays on its ties.
if {[info exists ::env(FAULT_ECO)]} {
    set input [[$block findInst spare_c03_inv] findITerm A]
    [$input getInst] setDoNotTouch 0
    [$input getNet] setDoNotTouch 0
    $input disconnect
    $input connect $net
    set channel [open $::env(FAULT_ECO) w]
    puts $channel "net fault_spare_unused"
    puts $channel "disconnect spare_c03_inv A"
    puts $channel "connect spare_c03_inv A fault_spare_out"
    puts $channel "connect spare_c04_nand2 Y fault_spare_unused"
    close $channel
}

write_db $::env(FAULT_OUT)
