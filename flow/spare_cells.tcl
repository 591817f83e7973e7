# Spare cell clusters, placed and fixed before global placement

source $::env(FLOW_DIR)/setup.tcl
read_db $build/3_scan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# mixes
# Each entry is a master and the kind that ends the instance name. Tie cells for the inputs
# are added by the cluster itself, one TIELO for every 16 input pins. Tie nets are named apart
# from their cells, since a netlist reader refuses a net and a cell of one name.
set logic_mix {
    INVx1 inv INVx3 inv3 BUFx2 buf BUFx4 buf4 NAND2x1 nand2 NAND3x1 nand3 NOR2x1 nor2
    NOR3x1 nor3 AND2x2 and2 OR2x2 or2 XOR2x2 xor2 XNOR2x2 xnor2 AOI21x1 aoi21 OAI21x1 oai21
    AOI22x1 aoi22 OAI22x1 oai22 AO22x1 ao22 SDFHx1 flop TIEHIx1 tie1
}
set small_mix {
    INVx1 inv BUFx2 buf NAND2x1 nand2 NOR2x1 nor2 AND2x2 and2 OR2x2 or2 AOI21x1 aoi21
    OAI21x1 oai21 XOR2x2 xor2 SDFHx1 flop TIEHIx1 tie1
}
set tie_fanout 16

# geometry
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]
set core_width [expr {$core_right - $core_left}]

# The portrait outline turns the band and the macro columns, and has a rule of its own.
if {[info exists ::env(FLOW_OUTLINE)] && $::env(FLOW_OUTLINE) eq "portrait"} {
    source $::env(FLOW_DIR)/portrait.tcl
    set points [portrait_spare_points $block]
} else {
    set south {}
    set north {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set entry [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        if {[$box yMin] - $core_bottom < $core_top - [$box yMax]} {
            lappend south $entry
        } else {
            lappend north $entry
        }
    }
    if {[llength $south] != 6 || [llength $north] != 6} {
        error "expected six macros in each row, found [llength $south] and [llength $north]"
    }
    set south [lsort -integer -index 0 $south]
    set north [lsort -integer -index 0 $north]
    set band_bottom [tcl::mathfunc::max {*}[lmap entry $south {lindex $entry 3}]]
    set band_top [tcl::mathfunc::min {*}[lmap entry $north {lindex $entry 2}]]
    set band_height [expr {$band_top - $band_bottom}]
    set depth [expr {$band_bottom - $core_bottom}]

    # cluster points
    # A point is x, y and the mix. The central band gets a 3 x 9 grid of logic clusters and four
    # more around its middle, where the crossbar is placed. Each macro channel and each gap beside
    # a pair gets two small clusters, a quarter and three quarters of the macro depth in.
    set points {}
    set pitch [expr {$core_width / 9.0}]
    for {set row 0} {$row < 3} {incr row} {
        for {set column 0} {$column < 9} {incr column} {
            lappend points [list [expr {$core_left + ($column + 0.5) * $pitch}] \
                [expr {$band_bottom + ($row + 0.5) * $band_height / 3.0}] logic]
        }
    }
    set middle [expr {$core_left + $core_width / 2.0}]
    foreach dx {-0.5 0.5} {
        foreach fraction {0.333 0.667} {
            lappend points [list [expr {$middle + $dx * $pitch}] [expr {$band_bottom + $fraction * $band_height}] logic]
        }
    }
    foreach macros [list $south $north] side {south north} {
        set spans {}
        set left $core_left
        foreach pair {0 1 2} {
            set first [lindex $macros [expr {2 * $pair}]]
            set second [lindex $macros [expr {2 * $pair + 1}]]
            lappend spans [list $left [lindex $first 0]]
            lappend spans [list [lindex $first 1] [lindex $second 0]]
            set left [lindex $second 1]
        }
        lappend spans [list $left $core_right]
        foreach span $spans {
            set x [expr {([lindex $span 0] + [lindex $span 1]) / 2.0}]
            foreach fraction {0.25 0.75} {
                set y [expr {$side eq "south" ? $core_bottom + $fraction * $depth : $core_top - $fraction * $depth}]
                lappend points [list $x $y small]
            }
        }
    }
}

# The clock tree stage puts the four group cells in a column at the die centre, so a cluster
# that would stand there moves 6 um south.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set points [lmap point $points {
    lassign $point x y kind
    if {abs($x - $centre_x) < 6.0 * $unit && abs($y - $centre_y) < 3.0 * $unit} {
        set y [expr {$centre_y - 6.0 * $unit}]
    }
    list $x $y $kind
}]

# free space
# Row segments and the cells already placed in them (taps and end caps), so that a cluster
# steps over a tap and never leaves its row. Rows stop short of every macro halo.
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc first_free {taken y x width} {
    set moved 1
    while {$moved} {
        set moved 0
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                lassign $span left right
                if {$x < $right && $x + $width > $left} {
                    set x $right
                    set moved 1
                }
            }
        }
    }
    return $x
}

proc nearest_segment {segments x y skip} {
    set best ""
    foreach segment $segments {
        lassign $segment left right bottom
        if {$x < $left || $x > $right || $bottom in $skip} {
            continue
        }
        set distance [expr {abs($bottom - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $segment
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no row under the spare cluster at $x $y"
    }
    return $best
}

# group clock nets
set group_nets {}
for {set group 0} {$group < 4} {incr group} {
    set cell [$block findInst "g_group\\\[$group\\\].u_group_clock.u_clock_or"]
    if {$cell eq "NULL"} {
        error "no clock cell for group $group"
    }
    lappend group_nets [[$cell findITerm Y] getNet]
}
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no scan_en net"
}

# clusters
# The spare flop's clock is provisional here. The stitch stage moves it to the group that
# clocks the scan flops around it.
set site [expr {round(0.054 * $unit)}]
set index 0
set spare_area 0.0
foreach point $points {
    lassign $point x y kind
    set cluster [format "spare_c%02d" $index]
    set mix [expr {$kind eq "logic" ? $logic_mix : $small_mix}]
    set cells {}
    foreach {name suffix} $mix {
        set master [$db findMaster ${name}_ASAP7_75t_L]
        if {$master eq "NULL"} {
            error "no master $name"
        }
        lappend cells [odb::dbInst_create $block $master ${cluster}_$suffix]
    }

    # ties
    set inputs {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && $pin ni {SI SE CLK}} {
                lappend inputs $iterm
            }
        }
    }
    set ties 0
    for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${cluster}_tie0_$ties]
        set net [odb::dbNet_create $block ${cluster}_low_$ties]
        [$tie findITerm L] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend cells $tie
        incr ties
    }
    foreach inst $cells {
        if {[[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_L"} {
            [$inst findITerm SE] connect $scan_enable
            [$inst findITerm CLK] connect [lindex $group_nets [expr {$index % 4}]]
        } else {
            $inst setDoNotTouch 1
        }
    }

    # places
    # Half the cells go into the row nearest the point and half into the next one, each half
    # centred on the point's x.
    set first_row [nearest_segment $segments $x $y {}]
    set second_row [nearest_segment $segments $x [expr {[lindex $first_row 2] + 0.27 * $unit}] [list [lindex $first_row 2]]]
    set half [expr {([llength $cells] + 1) / 2}]
    foreach part [list [lrange $cells 0 [expr {$half - 1}]] [lrange $cells $half end]] row [list $first_row $second_row] {
        lassign $row left right bottom orient
        set width 0
        foreach inst $part {
            incr width [[$inst getMaster] getWidth]
        }
        set position [expr {$left + round(($x - $width / 2.0 - $left) / $site) * $site}]
        set position [expr {max($left, $position)}]
        foreach inst $part {
            set cell_width [[$inst getMaster] getWidth]
            set position [first_free $taken $bottom $position $cell_width]
            if {$position + $cell_width > $right} {
                error "spare cluster $cluster runs past its row at [expr {double($right) / $unit}] um"
            }
            $inst setOrient $orient
            $inst setLocation $position $bottom
            $inst setPlacementStatus FIRM
            dict lappend taken $bottom [list $position [expr {$position + $cell_width}]]
            set spare_area [expr {$spare_area + double($cell_width) * [[$inst getMaster] getHeight] / $unit / $unit}]
            incr position $cell_width
        }
    }
    incr index
}
puts [format "spare cells: %d clusters, %.1f um2" $index $spare_area]

global_connect
write_db $build/3_spare.odb
