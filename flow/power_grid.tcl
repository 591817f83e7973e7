# Power grid from the M1 rails to the M9 straps under the bumps

source $::env(FLOW_DIR)/setup.tcl
read_db $build/1_floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M5 and M6 cover the whole core, the macros included. M7 is kept sparse because it also
# carries signals and the clock trunk.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 2.160 -offset 1.000
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 4.320 -offset 1.500
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.000 -offset 3.000

# top straps
# The kit allows M8 and M9 at most 2 um wide, and wires that wide keep 1 um apart, so the top
# straps get more conductance from a denser pitch rather than a greater width. M9 straps of
# each net repeat every 5 um, VSS from 1.25 um and VDD from 3.75 um off the die origin, so that
# every 20 um bump on the 50 um grid from (25, 25) um lies over four whole straps of its net, or
# over fewer where it overhangs the die edge. The sign-off sources are derived from this line.
set core [[ord::get_db_block] getCoreArea]
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set core_left [expr {double([$core xMin]) / $unit}]
add_pdn_stripe -grid core -layer M8 -width 2.000 -pitch 6.000 -offset 1.500
add_pdn_stripe -grid core -layer M9 -width 1.500 -pitch 5.000 -offset [expr {1.25 - $core_left}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias above M6 get wider cut pitches than pdngen's default, which breaks the V6 spacing and
# the M8 to M9 cut rules of the kit.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grid
# The macros' supply pins are M4 stripes across their width, met by the M5 straps above.
define_pdn_grid -name macros -macro -cells fakeram_256x64 -voltage_domains CORE -halo {1.0 1.08}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
source $::env(FLOW_DIR)/check_supply.tcl

write_db $build/2_grid.odb
