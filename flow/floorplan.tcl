# Outline, macros, pins and taps

source $::env(FLOW_DIR)/setup.tcl

read_verilog $::env(FLOW_NETLIST)
link_design uaru_fec
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}

# outline
# generated outline
# Written by scripts/size_outline.py (make outline). The rows and sites are the outline
# fixed at the RTL freeze; the cell area is the synthesized netlist's. Do not edit.
set outline_cell_area 8274.1
set core_rows 565
set core_sites 4258
# end of generated outline

set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
# Stop when the cells have moved more than 1% from the area that the outline was sized for, so
# that the outline is redone long before the final utilization can leave its 51 to 53% band.
if {abs($cell_area - $outline_cell_area) > 0.01 * $outline_cell_area} {
    error [format "the outline was sized for %.0f um2 of cells and the netlist has %.0f: run make outline" \
        $outline_cell_area $cell_area]
}

# The portrait outline has rows and sites of its own, and a die DEF with its own pins.
set die_def $::env(FLOW_DIR)/die_1g3.def
set portrait [expr {[info exists ::env(FLOW_OUTLINE)] && $::env(FLOW_OUTLINE) eq "portrait"}]
if {$portrait} {
    source $::env(FLOW_DIR)/portrait.tcl
    set core_rows $portrait_rows
    set core_sites $portrait_sites
    set die_def $::env(FLOW_DIR)/die_portrait.def
}

set row_height 0.270
set site_width 0.054
set margin 1.080
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

# die, rows, tracks and pins
# Release 2.0 replaces release 1.3 in the chip, so its die, rows, tracks and every pin shape are
# read from the die DEF rather than made again. place_pins would order the pins by the new
# netlist's wires and move most of them. The portrait outline's die DEF holds its pin plan.
read_def -floorplan_initialize $die_def
source $::env(FLOW_DIR)/rc.tcl

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set expected [list 0 0 $die_width $die_height $core_left $core_bottom $core_right $core_top]
set found {}
foreach box [list $die $core] {
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        lappend found [expr {double($value) / $unit}]
    }
}
foreach want $expected have $found {
    if {abs($want - $have) > 0.0005} {
        error [format "the die DEF %s gives die and core {%s}, and the outline block {%s}" $die_def \
            [join [lmap value $found { format %.3f $value }]] [join [lmap value $expected { format %.3f $value }]]]
    }
}
set unplaced [lmap pin [$block getBTerms] {
    if {[$pin getFirstPinPlacementStatus] ni {NONE UNPLACED}} { continue }
    $pin getName
}]
if {[llength $unplaced]} {
    error "[llength $unplaced] ports have no pin in the die DEF, such as [lindex $unplaced 0]"
}

# macros
# Slot s holds banks 2s and 2s+1 as a facing pair: slots 0 to 2 along the south edge and 3 to 5
# along the north edge, west to east. Both macros of a pair turn their pin edge to the channel.
set macro_width 16.720
set macro_height 42.000
set channel 15.000
set pair_width [expr {2 * $macro_width + $channel}]
set gap [expr {($core_width - 3 * $pair_width) / 4}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 12} {
    error "expected 12 macros, found [llength $macros]"
}

# The die DEF carries macros for the sign-off's frozen check. They are placed again below from
# the floorplan's own rule, which the macro legality checks then hold.
foreach inst $macros {
    $inst setPlacementStatus UNPLACED
}
if {$portrait} {
    place_portrait_macros $block $core_left $core_bottom $core_right $core_top
}
foreach inst [expr {$portrait ? {} : $macros}] {
    set name [$inst getName]
    if {![regexp {bank[^0-9]*([0-9]+)} $name -> bank]} {
        error "no bank number in macro name $name"
    }
    set slot [expr {$bank / 2}]
    set column [expr {$slot % 3}]
    set pair_left [expr {$core_left + $gap + $column * ($gap + $pair_width)}]
    set south [expr {$slot < 3}]
    if {$bank % 2 == 0} {
        set x $pair_left
        set orientation [expr {$south ? "MY" : "R180"}]
    } else {
        set x [expr {$pair_left + $macro_width + $channel}]
        set orientation [expr {$south ? "R0" : "MX"}]
    }
    set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
    # Every macro pin is an M4 stripe at 60 nm plus a multiple of 48 nm from the macro's
    # bottom edge, and the M4 tracks start at 12 nm with the same pitch. Each row therefore
    # stands on the nearest y inside the core that puts the pins on tracks: a multiple of
    # 48 nm in the south, and 24 nm more in the flipped north row.
    set y [expr {$south ? ceil($core_bottom / 0.048) * 0.048 \
        : floor(($core_top - $macro_height - 0.024) / 0.048) * 0.048 + 0.024}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# A test case may plant a fault here to see the checks below fail.
if {[info exists ::env(FLOW_FAULT)]} {
    source $::env(FLOW_FAULT)
}

# macro legality
# Each macro lies inside the core on the site grid, overlaps no other and turns its pin edge
# to its pair's channel.
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % round($site_width * $unit) != 0} {
        error "macro $name is off the site grid"
    }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            error "macro $name overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    regexp {bank[^0-9]*([0-9]+)} $name -> bank
    set pins_east [expr {[$inst getOrient] in {MY R180}}]
    if {$pins_east != ($bank % 2 == 0)} {
        error "macro $name turns its pins away from its channel ([$inst getOrient])"
    }
}

# taps and keep-outs
# Rows stop one micron short of every macro, which leaves the pins their access and keeps
# the tap rule in the 14 um gaps between pairs.
set halo_x 1.000
set halo_y 1.080
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo_x -halo_width_y $halo_y

write_db $build/1_floorplan.odb
