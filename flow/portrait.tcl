# Portrait outline: rows, sites and the macro rule

# 2,827 sites by 851 rows with 1.08 um margins: 154.818 x 231.930 um, release 2.0's core area
set portrait_rows 851
set portrait_sites 2827
set portrait_margin 1.080

# macros
# Slot s holds banks 2s and 2s+1 as a facing pair: slots 0 to 2 in the west column and 3 to 5 in
# the east column, south to north. Bank 2s is the pair's west macro with its pins east (MY), bank
# 2s+1 the east macro with its pins west (R0). The columns stand flush with the core's west and
# east edges, and the pair rows split the core height into four equal gaps. The north row is
# flipped (R180 and MX), so that its clock pins, at the top of an upright macro's pin edge, face
# the group cells at the die centre.
proc place_portrait_macros {block core_left core_bottom core_right core_top} {
    set macro_width 16.720
    set macro_height 42.000
    set channel 15.000
    set site_width 0.054
    set gap [expr {($core_top - $core_bottom - 3 * $macro_height) / 4}]
    set placed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {![regexp {bank[^0-9]*([0-9]+)} $name -> bank]} {
            error "no bank number in macro name $name"
        }
        set slot [expr {$bank / 2}]
        set row [expr {$slot % 3}]
        if {$slot < 3} {
            set west_x $core_left
            set east_x [expr {$core_left + $macro_width + $channel}]
        } else {
            set east_x [expr {$core_right - $macro_width}]
            set west_x [expr {$east_x - $channel - $macro_width}]
        }
        set north [expr {$row == 2}]
        if {$bank % 2 == 0} {
            set x $west_x
            set orientation [expr {$north ? "R180" : "MY"}]
        } else {
            set x $east_x
            set orientation [expr {$north ? "MX" : "R0"}]
        }

        # The east column's outer macro rounds down, so that it stays inside the core.
        set sites [expr {($x - $core_left) / $site_width}]
        set sites [expr {$slot >= 3 && $bank % 2 ? floor($sites + 1e-6) : round($sites)}]
        set x [expr {$core_left + $sites * $site_width}]

        # Every macro pin is an M4 stripe at 60 nm plus a multiple of 48 nm from the macro's
        # bottom edge, and the M4 tracks start at 12 nm with the same pitch, so an upright macro
        # stands on a multiple of 48 nm and a flipped one 24 nm more.
        set y [expr {$core_bottom + $gap + $row * ($macro_height + $gap)}]
        set offset [expr {$north ? 0.024 : 0.0}]
        set y [expr {round(($y - $offset) / 0.048) * 0.048 + $offset}]
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        lappend placed $inst
    }
    if {[llength $placed] != 12} {
        error "expected 12 macros, found [llength $placed]"
    }
    return $placed
}

# spare cell points
# The landscape rule turned with the band: a 3 x 9 grid of logic clusters over the band, four more
# around its middle for the crossbar, two small clusters in each channel at a quarter and three
# quarters of its height, and two in each gap beside each macro column. Points are x, y in
# database units and the mix.
proc portrait_spare_points {block} {
    set core [$block getCoreArea]
    set core_left [$core xMin]
    set core_right [$core xMax]
    set core_bottom [$core yMin]
    set core_top [$core yMax]
    set core_height [expr {$core_top - $core_bottom}]

    set west {}
    set east {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set entry [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        if {[$box xMin] - $core_left < $core_right - [$box xMax]} {
            lappend west $entry
        } else {
            lappend east $entry
        }
    }
    if {[llength $west] != 6 || [llength $east] != 6} {
        error "expected six macros in each column, found [llength $west] and [llength $east]"
    }
    set band_left [tcl::mathfunc::max {*}[lmap entry $west {lindex $entry 1}]]
    set band_right [tcl::mathfunc::min {*}[lmap entry $east {lindex $entry 0}]]
    set band_width [expr {$band_right - $band_left}]

    set points {}
    set pitch [expr {$core_height / 9.0}]
    for {set row 0} {$row < 9} {incr row} {
        for {set column 0} {$column < 3} {incr column} {
            lappend points [list [expr {$band_left + ($column + 0.5) * $band_width / 3.0}] \
                [expr {$core_bottom + ($row + 0.5) * $pitch}] logic]
        }
    }
    set middle [expr {$core_bottom + $core_height / 2.0}]
    foreach dy {-0.5 0.5} {
        foreach fraction {0.333 0.667} {
            lappend points [list [expr {$band_left + $fraction * $band_width}] [expr {$middle + $dy * $pitch}] logic]
        }
    }

    foreach macros [list $west $east] side {west east} {
        set pairs {}
        foreach entry [lsort -integer -index 2 [lsort -integer -index 0 $macros]] {
            dict lappend pairs [lindex $entry 2] $entry
        }
        if {[dict size $pairs] != 3} {
            error "expected three pair rows in the $side column, found [dict size $pairs]"
        }
        set spans {}
        set bottom $core_bottom
        dict for {y pair} $pairs {
            lassign $pair first second
            set top [lindex $first 3]
            foreach fraction {0.25 0.75} {
                lappend points [list [expr {([lindex $first 1] + [lindex $second 0]) / 2.0}] \
                    [expr {$y + $fraction * ($top - $y)}] small]
            }
            lappend spans [list $bottom $y]
            set bottom $top
        }
        lappend spans [list $bottom $core_top]
        set inner [expr {$side eq "west" ? $band_left : $band_right}]
        set outer [expr {$side eq "west" ? $core_left : $core_right}]
        foreach span $spans {
            foreach fraction {0.25 0.75} {
                lappend points [list [expr {$outer + $fraction * ($inner - $outer)}] \
                    [expr {([lindex $span 0] + [lindex $span 1]) / 2.0}] small]
            }
        }
    }
    return $points
}
