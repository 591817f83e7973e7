# ECO round on the routed database: repair the last misses on extracted wires and route again

source $::env(FLOW_DIR)/backend_setup.tcl
read_db $build/10_leakage.odb
source $::env(FLOW_DIR)/rc.tcl
set ::clock_tree_built 1
time_modes {func shift capture}

# Leakage recovery swaps masters for their twins of the same footprint and no more, so the finish
# stage's parasitics hold for its database too.
read_spef $build/10_final.spef
set reports $build/reports
file mkdir $reports
source $::env(FLOW_DIR)/backend_reports.tcl
timing_summary $reports/eco_before.rpt

# repair
# Fill comes out so that new and resized cells find room, and goes back before routing. The
# round runs even when nothing misses, so that its report shows that.
remove_fillers
global_route -start_incremental

# scan enable tree
# Every mode holds scan_en by case analysis, so the flow's timing gives its tree no slew, while
# the sign-off checks that slew too, with a driving cell at the port (run 32: a BUFx2 on a
# 150 um branch gave 322 ps against 320). Design rules are repaired once with scan_en free,
# then the case analysis of each mode comes back.
set scan_enable_free $build/eco_scan_enable_free.sdc
set scan_enable_sdc [open $scan_enable_free w]
puts $scan_enable_sdc "unset_case_analysis \[get_ports scan_en\]"
puts $scan_enable_sdc "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \[get_ports scan_en\]"
close $scan_enable_sdc
foreach mode {func shift capture} {
    read_sdc -mode $mode $scan_enable_free
}
repair_design
foreach {mode value} {func 0 shift 1 capture 0} {
    set scan_enable_held $build/eco_scan_enable_$mode.sdc
    set scan_enable_sdc [open $scan_enable_held w]
    puts $scan_enable_sdc "set_case_analysis $value \[get_ports scan_en\]"
    close $scan_enable_sdc
    read_sdc -mode $mode $scan_enable_held
}

repair_design
repair_timing -setup -setup_margin 10
repair_hold 10
detailed_placement
filler_placement $fill_cells
global_connect
check_placement
check_clock_cells
global_route -end_incremental

# route
detailed_route -output_drc $reports/eco_route_drc.rpt
puts "router violations after the ECO: [router_violations $reports/eco_route_drc.rpt]"
check_antennas -report_file $reports/eco_antenna.rpt

write_db $build/11_eco.odb
write_def $build/11_eco.def
write_verilog $build/11_eco.v

# extracted timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/11_eco.spef
read_spef $build/11_eco.spef
timing_summary $reports/eco_after.rpt
