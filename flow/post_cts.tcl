# Timing repair behind the tree, in every mode at both corners

source $::env(FLOW_DIR)/backend_setup.tcl
read_db $build/7_cts.odb
source $::env(FLOW_DIR)/rc.tcl

# The port budgets count from the mean clock arrival at the registers, which the constraints
# only measure once the tree is built.
set ::clock_tree_built 1
time_modes {func shift capture}
estimate_parasitics -placement

# port buffers
# Every port that switches gets a buffer of its own beside its pin, so that the wire to the
# logic is the block's own and the port sees one known pin. Constant ports and clock inputs
# are left out.
buffer_ports -inputs -outputs

# buffer_ports leaves out an output whose net the constraints name (scan_phase). Each output
# port whose net still has another pin than its driver, or whose driver is no buffer, gets a
# buffer of its own.
set block [ord::get_db_block]
foreach port [get_ports -filter "direction == output"] {
    set net [[$block findBTerm [get_name $port]] getNet]
    set pins [$net getITerms]
    if {[llength $pins] == 1 && [string match BUF* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
        continue
    }
    insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -load_pins [list $port] -buffer_name port_buffer
    puts "port buffer on [get_name $port]"
}

# repair
# Hold is repaired with a small margin because the placement estimate runs a few picoseconds
# short of extraction at the fast corner.
repair_design
repair_timing -setup -setup_margin 10
repair_hold 8
detailed_placement
check_placement

# reports
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
source $::env(FLOW_DIR)/backend_reports.tcl
timing_summary $reports/post_cts_summary.rpt

write_db $build/8_post_cts.odb
