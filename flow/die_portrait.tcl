# Die of the portrait outline: die, rows, tracks, macros and the pins of the pin plan

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/portrait.tcl

read_verilog $::env(FLOW_NETLIST)
link_design uaru_fec

set row_height 0.270
set site_width 0.054
set core_width [expr {$portrait_sites * $site_width}]
set core_height [expr {$portrait_rows * $row_height}]
set die_width [expr {$core_width + 2 * $portrait_margin}]
set die_height [expr {$core_height + 2 * $portrait_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $portrait_margin $portrait_margin [expr {$portrait_margin + $core_width}] \
        [expr {$portrait_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
place_portrait_macros $block $portrait_margin $portrait_margin [expr {$portrait_margin + $core_width}] \
    [expr {$portrait_margin + $core_height}]

# pins
# Each interface spreads its ports evenly over its span, in the plan's order, each centred on the
# nearest track of its layer (M4 and M5 tracks start at 12 nm, every 48 nm). Pins keep release
# 2.0's shapes, 24 x 84 nm, with the long side across the edge.
set track_offset 0.012
set track_pitch 0.048
set placed 0
set plan [open $::env(PIN_PLAN)]
foreach line [split [read $plan] "\n"] {
    if {[string trim $line] eq "" || [string match #* $line]} {
        continue
    }
    set ports [lassign $line interface edge layer from to]
    set count [llength $ports]
    set index 0
    foreach port $ports {
        if {[$block findBTerm $port] eq "NULL"} {
            error "the pin plan's $interface names $port, which is no port"
        }
        set along [expr {$from + ($index + 0.5) * ($to - $from) / $count}]
        set along [expr {$track_offset + round(($along - $track_offset) / $track_pitch) * $track_pitch}]
        switch $edge {
            south { set location [list $along 0.042]; set size {0.024 0.084} }
            north { set location [list $along [expr {$die_height - 0.042}]]; set size {0.024 0.084} }
            west { set location [list 0.042 $along]; set size {0.084 0.024} }
            default { error "the pin plan's $interface stands on edge $edge" }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size
        incr index
        incr placed
    }
}
close $plan

set unplaced [lmap pin [$block getBTerms] {
    if {[$pin getFirstPinPlacementStatus] ni {NONE UNPLACED}} { continue }
    $pin getName
}]
if {[llength $unplaced]} {
    error "[llength $unplaced] ports are not in the pin plan, such as [lindex $unplaced 0]"
}
puts "die: [format %.3f $die_width] x [format %.3f $die_height] um, $placed pins"

write_def $::env(DIE_OUT)
