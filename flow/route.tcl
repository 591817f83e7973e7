# Global route, repair on its wires, detailed route on M1 to M7

source $::env(FLOW_DIR)/backend_setup.tcl
read_db $build/8_post_cts.odb
source $::env(FLOW_DIR)/rc.tcl
set ::clock_tree_built 1
time_modes {func shift capture}
set reports $build/reports
file mkdir $reports
source $::env(FLOW_DIR)/backend_reports.tcl

# macro pin access
# The router reaches a macro pin only if the pin's centre lies on a track of its layer, and a
# macro cannot move once the grid is joined to it. The pins are horizontal stripes on M4, so
# the centre's y is held to the layer's tracks. Stop here, with the macros named, rather than
# at the start of detailed routing.
set block [ord::get_db_block]
set off_track {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        foreach shape [$iterm getGeometries] {
            lassign $shape layer box
            if {![info exists tracks([$layer getName])]} {
                set tracks([$layer getName]) {}
                foreach y [[$block findTrackGrid $layer] getGridY] {
                    dict set tracks([$layer getName]) $y 1
                }
            }
            if {![dict exists $tracks([$layer getName]) [expr {([$box yMin] + [$box yMax]) / 2}]]} {
                lappend off_track [$inst getName]
                break
            }
        }
    }
}
set off_track [lsort -unique $off_track]
if {[llength $off_track]} {
    error "[llength $off_track] macros have pins off their layer's tracks, such as [lindex $off_track 0]: the floorplan must place them on the track grid"
}

# global route
# Signals stay on M2 to M7, as set with the wire values, and M8 and M9 keep the grid alone. A
# quarter of each layer's tracks is held back for the pin access that detailed routing needs.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports/congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
timing_summary $reports/global_route_before_repair.rpt
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_hold 10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
timing_summary $reports/global_route_summary.rpt
write_db $build/9_global_route.odb

# Detailed routing starts only with timing nearly met. Global routing itself stops on overflow,
# because it is not allowed to end congested.
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst_setup < -20.0} {
    error "setup misses by [format %.1f [expr {-$worst_setup}]] ps on global routes; detailed routing not started"
}

# fill
# Decap cells go in before detailed routing, so that the router sees their M1 and routes
# around it. Fillers of both flavors close the gaps that decap cells leave.
filler_placement $fill_cells
global_connect
check_placement

# antennas
# The kit's technology LEF has no antenna rules and the kit no diode cell, so this check is
# expected to count nothing. It stays to show that nothing was missed.
check_antennas -report_file $reports/antenna.rpt

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64
puts "router violations: [router_violations $reports/route_drc.rpt]"
check_antennas -report_file $reports/antenna_routed.rpt

write_db $build/9_route.odb
