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

# fix's edit list
# A spare that a connect line names is used by the fix, and so is a tie cell whose net a
# connect line takes.
set eco_list [expr {[info exists ::env(SPARE_ECO)] ? $::env(SPARE_ECO) : ""}]
set eco_spares {}
set eco_nets {}
if {$eco_list ne ""} {
    set channel [open $eco_list]
    set number 0
    foreach line [split [read $channel] "\n"] {
        incr number
        set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
        set edit "[lindex $words 0] [llength $words]"
        if {![llength $words] || $edit in {{net 2} {disconnect 3}}} {
            continue
        }
        if {$edit ne "connect 4"} {
            fail "$eco_list line $number is no edit: [string trim $line]"
            continue
        }
        lassign $words command inst_name pin_name net_name
        if {[regexp {^spare_c[0-9]+_} $inst_name]} {
            dict set eco_spares $inst_name 1
        }
        dict set eco_nets $net_name 1
    }
    close $channel
}

# masters by kind, the last word of a spare's name
set kind_masters {
    inv INVx1 inv3 INVx3 buf BUFx2 buf4 BUFx4 nand2 NAND2x1 nand3 NAND3x1 nor2 NOR2x1
    nor3 NOR3x1 and2 AND2x2 or2 OR2x2 xor2 XOR2x2 xnor2 XNOR2x2 aoi21 AOI21x1 oai21 OAI21x1
    aoi22 AOI22x1 oai22 OAI22x1 ao22 AO22x1 flop SDFHx1 tie1 TIEHIx1 tie0 TIELOx1
}

# A spare flop's output takes the next scan input of its chain or a scan output, which is no
# use, through the hold and output buffers in between. Anything else on it is a use.
proc chain_only {output} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [$output getNet]
        if {$net eq "NULL"} {
            return 0
        }
        set next "NULL"
        foreach load [$net getITerms] {
            if {$load eq $output || [[$load getMTerm] getName] eq "SI"} {
                continue
            }
            if {$next ne "NULL" || ![regexp {^(HB|BUF)} [[[$load getInst] getMaster] getName]]} {
                return 0
            }
            set next [[$load getInst] findITerm Y]
        }
        if {$next eq "NULL"} {
            foreach port [$net getBTerms] {
                if {![string match scan_out* [$port getName]]} {
                    return 0
                }
            }
            return 1
        }
        set output $next
    }
    return 0
}

# spares by cluster
set clusters {}
set masters {}
set others {}
set used_spares {}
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
    regexp {^spare_c[0-9]+_([a-z0-9]+)} $name -> kind
    if {![dict exists $kind_masters $kind]} {
        fail "spare $name is of no known kind"
    } elseif {$master ne "[dict get $kind_masters $kind]_ASAP7_75t_L"} {
        fail "spare $name is $master, not [dict get $kind_masters $kind]_ASAP7_75t_L"
    }

    # connections
    # A tie cell drives only spare inputs, a spare flop sits in a chain with its D on a tie net,
    # and every other spare has its inputs on a tie net and its output on nothing. A spare that
    # the fix uses must instead have an input off the tie nets or a load on its output.
    set used [dict exists $eco_spares $name]
    set busy 0
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[string match TIE* $master]} {
            if {$net ne "NULL"} {
                if {[dict exists $eco_nets [$net getName]]} {
                    set used 1
                }
                foreach load [$net getITerms] {
                    if {$load ne $iterm && ![string match spare_* [[$load getInst] getName]]} {
                        set busy 1
                        if {!$used} {
                            fail "tie $name drives [[$load getInst] getName]"
                        }
                    }
                }
            }
        } elseif {[string match SDF* $master] && $net eq "NULL"} {
            fail "spare flop $name has $pin open"
        } elseif {[$iterm isOutputSignal]} {
            if {$net eq "NULL"} {
                continue
            }
            if {[string match SDF* $master] && [chain_only $iterm]} {
                continue
            }
            set busy 1
            if {!$used} {
                fail "spare $name drives [$net getName]"
            }
        } elseif {$pin ni {SI SE CLK}} {
            set driver "NULL"
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [$other getInst]
                    }
                }
            }
            if {$driver ne "NULL" && [string match TIE* [[$driver getMaster] getName]]} {
                continue
            }
            if {!$used} {
                fail "spare input $name/$pin is not on a tie cell"
            } elseif {$net eq "NULL"} {
                fail "used spare $name has $pin open"
            } else {
                set busy 1
            }
        }
    }
    if {$used} {
        if {!$busy} {
            fail "spare $name is named by the edit list but not used"
        }
        dict lappend used_spares $cluster $inst
    }
}
dict for {name _} $eco_spares {
    if {[$block findInst $name] eq "NULL"} {
        fail "spare $name named by the edit list is not in the database"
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
    set cells [format %6d [llength $insts]]
    if {$eco_list ne ""} {
        append cells [format " %6d" [expr {[dict exists $used_spares $cluster] ? [llength [dict get $used_spares $cluster]] : 0}]]
    }
    lappend lines [format "%-8s %9.3f %9.3f %9.3f %9.3f %s %6s %8.2f" $cluster \
        [expr {$x0 / $unit}] [expr {$y0 / $unit}] [expr {$x1 / $unit}] [expr {$y1 / $unit}] \
        $cells $group $area]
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
if {$eco_list ne ""} {
    puts $out [format "used cells %d, by the fix in %s" [llength [concat {*}[dict values $used_spares]]] $eco_list]
}
puts $out ""
puts $out "master                      count"
foreach master [lsort [dict keys $masters]] {
    puts $out [format "%-26s %6d" $master [dict get $masters $master]]
}
puts $out ""
puts $out "The group is the shift group whose clock the cluster's spare flop takes."
puts $out ""
if {$eco_list eq ""} {
    puts $out "cluster     x0 um     y0 um     x1 um     y1 um  cells  group  area um2"
} else {
    puts $out "cluster     x0 um     y0 um     x1 um     y1 um  cells   used  group  area um2"
}
foreach line [lsort $lines] {
    puts $out $line
}

# used cells
if {$eco_list ne ""} {
    puts $out ""
    puts $out "Used cells and the nets on their signal pins"
    puts $out ""
    puts $out "cluster  cell               master               pins"
    foreach cluster [lsort [dict keys $used_spares]] {
        foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $used_spares $cluster]] {
            set pins {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ni {POWER GROUND}} {
                    set net [$iterm getNet]
                    lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
                }
            }
            puts $out [format "%-8s %-18s %-20s %s" $cluster [$inst getName] [[$inst getMaster] getName] [join [lsort $pins]]]
        }
    }
}
close $out
puts [format "spare cells: %d clusters, %.1f um2, farthest design cell %.1f um" [dict size $clusters] $total_area $farthest]
if {$failures} {
    error "spare check: $failures failed"
}
puts "spare check: passed"
