# Spare cell report and checks on a final database

read_db $::env(SPARE_DB)

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set reach_um 20.0
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# spares by cluster
set clusters {}
set masters {}
set others {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^spare_(c[0-9]+)_} $name -> cluster]} {
        if {![regexp {^(FILLER|DECAP|TAPCELL)} $master] && ![[$inst getMaster] isBlock]} {
            lappend others $inst
        }
        continue
    }
    dict lappend clusters $cluster $inst
    dict incr masters $master
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }

    # connections
    # A tie cell drives only spare inputs, a spare flop sits in a chain, and every other spare
    # has its inputs on a tie net and its output on nothing.
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[string match TIE* $master]} {
            if {$net ne "NULL"} {
                foreach load [$net getITerms] {
                    if {$load ne $iterm && ![string match spare_* [[$load getInst] getName]]} {
                        fail "tie $name drives [[$load getInst] getName]"
                    }
                }
            }
        } elseif {[string match SDF* $master]} {
            if {$net eq "NULL"} {
                fail "spare flop $name has $pin open"
            }
        } elseif {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                fail "spare $name drives [$net getName]"
            }
        } else {
            set driver "NULL"
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [$other getInst]
                    }
                }
            }
            if {$driver eq "NULL" || ![string match TIE* [[$driver getMaster] getName]]} {
                fail "spare input $name/$pin is not on a tie cell"
            }
        }
    }
}
if {![dict size $clusters]} {
    fail "no spare cell in the database"
}

# group of a spare flop
# Walks up the clock tree from the flop's clock pin to the group cell that drives it.
proc flop_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        if {[regexp {^g_group\\?\[([0-9])\\?\]\.u_group_clock\.u_clock_or$} [$driver getName] -> group]} {
            return $group
        }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return -1
}

# places and areas
set boxes {}
set total_area 0.0
set lines {}
dict for {cluster insts} $clusters {
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    set area 0.0
    set flops 0
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
        set area [expr {$area + [$box getDX] * [$box getDY] / $unit / $unit}]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            set group [flop_group $inst]
            if {$group < 0} {
                fail "spare flop [$inst getName] is clocked by no group cell"
            }
        }
    }
    set total_area [expr {$total_area + $area}]
    lappend boxes [list $x0 $y0 $x1 $y1]
    lappend lines [format "%-8s %9.3f %9.3f %9.3f %9.3f %6d %6s %8.2f" $cluster \
        [expr {$x0 / $unit}] [expr {$y0 / $unit}] [expr {$x1 / $unit}] [expr {$y1 / $unit}] \
        [llength $insts] $group $area]
}

# reach
# Distance from each design cell's centre to the nearest cluster box
set farthest 0.0
set farthest_name ""
foreach inst $others {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set best 1e12
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
        set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
        set best [expr {min($best, hypot($dx, $dy))}]
    }
    if {$best > $farthest} {
        set farthest $best
        set farthest_name [$inst getName]
    }
}
set farthest [expr {$farthest / $unit}]
if {$farthest > $reach_um} {
    fail [format "%s is %.1f um from the nearest spare cluster (%.0f um)" $farthest_name $farthest $reach_um]
}

# report
set out [open $::env(SPARE_REPORT) w]
puts $out "Spare cells of uaru_fec, written by scripts/spare_report.tcl (make spare-report) from the final database"
puts $out ""
puts $out [format "clusters %d, cells %d, area %.1f um2" [dict size $clusters] \
    [tcl::mathop::+ {*}[dict values $masters]] $total_area]
puts $out [format "design cells %d, farthest from a cluster %.1f um (%s)" [llength $others] $farthest $farthest_name]
puts $out ""
puts $out "master                      count"
foreach master [lsort [dict keys $masters]] {
    puts $out [format "%-26s %6d" $master [dict get $masters $master]]
}
puts $out ""
puts $out "The group is the shift group whose clock the cluster's spare flop takes."
puts $out ""
puts $out "cluster     x0 um     y0 um     x1 um     y1 um  cells  group  area um2"
foreach line [lsort $lines] {
    puts $out $line
}
close $out
puts [format "spare cells: %d clusters, %.1f um2, farthest design cell %.1f um" [dict size $clusters] $total_area $farthest]
if {$failures} {
    error "spare check: $failures failed"
}
puts "spare check: passed"
