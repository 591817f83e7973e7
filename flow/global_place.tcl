# Global placement

source $::env(FLOW_DIR)/setup.tcl
read_db $build/3_spare.odb
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
source $::env(FLOW_DIR)/rc.tcl

global_placement -timing_driven -routability_driven -density 0.60

estimate_parasitics -placement
report_worst_slack -max

# A test case may plant a fault here to see the checks below fail.
if {[info exists ::env(FLOW_FAULT)]} {
    source $::env(FLOW_FAULT)
}

# checks
# An endpoint that check_setup calls unconstrained fails unless a path constraint such as the
# reset bound gives it a slack. Scan inputs are left open until the chains are stitched.
source $::env(FLOW_DIR)/check_supply.tcl
set reports $build/reports
file mkdir $reports
check_setup -unconstrained_endpoints -verbose > $reports/unconstrained.rpt
set unconstrained {}
foreach line [split [read [set channel [open $reports/unconstrained.rpt]]] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning* $name]} {
        continue
    }
    set name [string map {[ \\[ ] \\]} $name]
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [get_ports -quiet $name] ne ""} {
        set pin [sta::get_port_pin [get_ports $name]]
    }
    if {[string match */SI $name] && $pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
        continue
    }
    if {$pin eq "" || [sta::endpoint_slack $pin [sta::cmd_corner] max] > 1e20} {
        lappend unconstrained $name
    }
}
close $channel
if {[llength $unconstrained]} {
    error "[llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0]"
}
write_db $build/4_global.odb
