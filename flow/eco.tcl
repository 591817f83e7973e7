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
