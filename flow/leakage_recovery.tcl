# Leakage recovery on the routed database: SLVT cells with slack go back to their LVT twins

source $::env(FLOW_DIR)/backend_setup.tcl
read_db $build/10_final.odb
source $::env(FLOW_DIR)/rc.tcl
set ::clock_tree_built 1
time_modes {func shift capture}
read_spef $build/10_final.spef
set reports $build/reports
file mkdir $reports
source $::env(FLOW_DIR)/backend_reports.tcl
set block [ord::get_db_block]

# An LVT twin has the SLVT cell's footprint and pins, so a swap needs no new placement or
# routing, and the finish stage's parasitics still hold. Setup keeps 5 ps more than the 10 ps that
# the ECO round aims for, because the round's hold repair takes setup slack from paths at the
# margin (on release 1.2's database a recovery to 10.07 ps ended the round at 9.56 ps).
set setup_margin 15.0

proc scene_slacks {} {
    set slacks {}
    foreach scene [sta::scenes] {
        set name [$scene name]
        if {[string match *_slow $name]} {
            dict set slacks $name max [expr {[sta::worst_slack_scene $scene max] * 1e12}]
        } else {
            dict set slacks $name min [expr {[sta::worst_slack_scene $scene min] * 1e12}]
        }
    }
    dict set slacks limits slew [sta::max_slew_check_slack]
    dict set slacks limits capacitance [sta::max_capacitance_check_slack]
    return $slacks
}

proc cell_counts {} {
    set counts {slvt 0 lvt 0 other 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            continue
        }
        if {[string match *_SL $master]} {
            dict incr counts slvt
        } elseif {[string match *_L $master]} {
            dict incr counts lvt
        } else {
            dict incr counts other
        }
    }
    return $counts
}

proc leakage_mw {scene} {
    set power [sta::design_power [sta::find_scene $scene]]
    list [expr {[lindex $power 2] * 1e3}] [expr {([lindex $power 2] - [lindex $power 18]) * 1e3}] \
        [expr {[lindex $power 3] * 1e3}]
}

# bars
# Setup in every mode at the slow corner keeps the margin, or what it had if that was less. Hold
# at the fast corner and the slew and capacitance limits may not get worse.
set before [scene_slacks]
set bars {}
dict for {name sides} $before {
    dict for {side value} $sides {
        if {$name eq "limits"} {
            dict set bars $name $side [expr {min($value, 0.0)}]
        } elseif {$side eq "max"} {
            dict set bars $name $side [expr {min($value, $setup_margin)}]
        } else {
            dict set bars $name $side $value
        }
    }
}
set setup_bar [tcl::mathfunc::min {*}[lmap name [dict keys $bars *_slow] { dict get $bars $name max }]]

proc within_bars {} {
    set now [scene_slacks]
    dict for {name sides} $::bars {
        dict for {side bar} $sides {
            if {[dict get $now $name $side] < $bar} {
                return 0
            }
        }
    }
    return 1
}

timing_summary $reports/leakage_before.rpt
set counts_before [cell_counts]
set leakage_before [leakage_mw func_slow]

# candidates
# Clock cells stay SLVT for the insertion budget, and dont_touch cells stay as they are.
set candidates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_SL $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master] || [$inst isDoNotTouch]} {
        continue
    }
    set twin [regsub {_SL$} $master _L]
    if {[[ord::get_db] findMaster $twin] eq "NULL" || [get_lib_cells -quiet $twin] eq ""} {
        continue
    }
    set slack 1e30
    set clock 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock 1
        }
        set pin_slack [get_property [get_pins [$iterm getName]] slack_max]
        if {$pin_slack ne "" && $pin_slack < $slack} {
            set slack $pin_slack
        }
    }
    if {!$clock} {
        lappend candidates [list [$inst getName] $master $twin $slack]
    }
}
set candidates [lsort -real -decreasing -index 3 [lsort -index 0 $candidates]]
puts "leakage recovery: [llength $candidates] SLVT cells may take their LVT twin"

# swaps
# Candidates are swapped in groups in the order of their slack, most first, and each group is
# timed. A group that breaks a bar is taken back and tried again in halves, down to single
# cells, which are then left SLVT. A cell whose output has fallen under the setup bar is not
# tried, since a slower cell cannot help it.
proc swap {group to} {
    foreach candidate $group {
        lassign $candidate name master twin
        replace_cell $name [expr {$to eq "lvt" ? $twin : $master}]
    }
}

proc output_slack {name} {
    set slack 1e30
    foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "" && $pin_slack < $slack} {
            set slack $pin_slack
        }
    }
    return $slack
}

set swapped 0
set kept {}
set skipped 0
set checks 0
set group_size 256
set start [clock seconds]
set queue $candidates
while {[llength $queue]} {
    set group {}
    while {[llength $group] < $group_size && [llength $queue]} {
        set candidate [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[output_slack [lindex $candidate 0]] < $setup_bar} {
            incr skipped
            continue
        }
        lappend group $candidate
    }
    set pending [list $group]
    while {[llength $pending]} {
        set group [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {![llength $group]} {
            continue
        }
        swap $group lvt
        incr checks
        if {[within_bars]} {
            incr swapped [llength $group]
        } else {
            swap $group slvt
            if {[llength $group] == 1} {
                lappend kept [lindex $group 0 0]
            } else {
                set half [expr {[llength $group] / 2}]
                set pending [linsert $pending 0 [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]]
            }
        }
    }
}
puts [format "leakage recovery: %d swapped, %d taken back, %d under the setup bar, %d timing checks, %d s" \
    $swapped [llength $kept] $skipped $checks [expr {[clock seconds] - $start}]]

# The bars once more on the final state, since every group was judged with the ones before it.
if {![within_bars]} {
    error "leakage recovery: the swapped database breaks a bar"
}
check_clock_cells

# report
set after [scene_slacks]
set counts_after [cell_counts]
set leakage_after [leakage_mw func_slow]
set out [open $reports/leakage.rpt w]
puts $out [format "%-28s %12s %12s" figure before after]
foreach {label key} {"SLVT cells" slvt "LVT cells" lvt} {
    puts $out [format "%-28s %12d %12d" $label [dict get $counts_before $key] [dict get $counts_after $key]]
}
foreach {label counts} [list share_before $counts_before share_after $counts_after] {
    set total [expr {[dict get $counts slvt] + [dict get $counts lvt] + [dict get $counts other]}]
    set $label [expr {100.0 * [dict get $counts slvt] / $total}]
}
puts $out [format "%-28s %11.2f%% %11.2f%%" "SLVT share of the cells" $share_before $share_after]
foreach {label index} {"leakage, SS, mW" 0 "leakage of cells, SS, mW" 1 "power, default activity, SS, mW" 2} {
    puts $out [format "%-28s %12.3f %12.3f" $label [lindex $leakage_before $index] [lindex $leakage_after $index]]
}
dict for {name sides} $after {
    dict for {side value} $sides {
        puts $out [format "%-28s %12.2f %12.2f" "$name $side" [dict get $before $name $side] $value]
    }
}
puts $out [format "swapped %d, taken back %d, under the setup bar %d" $swapped [llength $kept] $skipped]
close $out
puts [exec cat $reports/leakage.rpt]
timing_summary $reports/leakage_after.rpt

write_db $build/10_leakage.odb
