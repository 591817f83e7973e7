# Scan stitching by location

source $::env(FLOW_DIR)/setup.tcl
read_db $build/4_global.odb

set block [ord::get_db_block]

# group clock nets
set roots {}
set root_group {}
for {set group 0} {$group < 4} {incr group} {
    set cell [$block findInst "g_group\\\[$group\\\].u_group_clock.u_clock_or"]
    if {$cell eq "NULL"} {
        error "no clock cell for group $group"
    }
    set net [[$cell findITerm Y] getNet]
    lappend roots $net
    dict set root_group [$net getName] $group
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# root branch of a clock pin
# Walks up through buffers, inverters and clock gates to a group clock net and returns the group
# with the pin that sits on that net, or -1 when the clock comes from anywhere else.
proc root_branch {iterm} {
    global root_group
    set pin $iterm
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} {
            break
        }
        if {[dict exists $root_group [$net getName]]} {
            return [list [dict get $root_group [$net getName]] $pin]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set pin [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set pin [$inst findITerm A]
        } else {
            break
        }
    }
    return [list -1 NULL]
}

# RTL unit of an instance: the top-level instance, or the instance inside a generate block
proc unit_of {name} {
    if {[regexp {^(g_[^.]+\.[^.]+)\.} $name -> unit] || [regexp {^([^.]+)\.} $name -> unit]} {
        return $unit
    }
    return $name
}

# buffers and inverters between two pins
proc source_through_buffers {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return port
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return "NULL"
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return $driver
        }
        set net [[$inst findITerm A] getNet]
    }
    return "NULL"
}

proc loads_through_buffers {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[llength [$net getBTerms]]} {
            lappend loads port
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend nets $next
                }
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

# scan flops
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] $inst
    }
}

# spare flop groups
# A spare flop joins the group that clocks most of the 16 design flops nearest to it, so that
# it shifts with the chains around it. Its clock pin goes straight onto that group clock net.
set design_flops {}
dict for {name inst} $scan_flops {
    if {![string match spare_* $name]} {
        lassign [$inst getLocation] x y
        lappend design_flops [list $x $y [lindex [root_branch [$inst findITerm CLK]] 0]]
    }
}
set spare_flops 0
dict for {name inst} $scan_flops {
    if {![string match spare_* $name]} {
        continue
    }
    lassign [$inst getLocation] spare_x spare_y
    set nearest [lrange [lsort -integer -index 0 [lmap flop $design_flops {
        lassign $flop x y group
        list [expr {abs($x - $spare_x) + abs($y - $spare_y)}] $group
    }]] 0 15]
    set votes {0 0 0 0}
    foreach flop $nearest {
        set group [lindex $flop 1]
        if {$group >= 0} {
            lset votes $group [expr {[lindex $votes $group] + 1}]
        }
    }
    set group [lsearch -exact $votes [tcl::mathfunc::max {*}$votes]]
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect [lindex $roots $group]
    puts "spare flop $name: group $group, votes $votes"
    incr spare_flops
}

# synchronizers
# A synchronizer's two stages must shift on one clock and sit next to each other in their chain,
# first stage ahead, so that the first stage feeds only the second in every mode. They are found
# by name (the synchronizer wrapper's meta and q) and by structure: a flop whose data comes from
# an input port and whose output feeds the data pin of exactly one other flop.
set second_stage {}
dict for {name inst} $scan_flops {
    if {[regexp {^(.*)\.meta\$} $name -> prefix]} {
        set second [lsearch -inline -glob [dict keys $scan_flops] "$prefix.q\$*"]
        if {$second eq ""} {
            error "synchronizer $prefix has no second stage among the scan flops"
        }
        dict set second_stage $name $second
        continue
    }
    if {[source_through_buffers [$inst findITerm D]] ne "port"} {
        continue
    }
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        continue
    }
    set loads [loads_through_buffers $output]
    if {[llength $loads] == 1 && [lindex $loads 0] ne "port"} {
        set load [lindex $loads 0]
        set second [[$load getInst] getName]
        if {[dict exists $scan_flops $second] && [[$load getMTerm] getName] eq "D"} {
            dict set second_stage $name $second
        }
    }
}
set synchronizer_flops {}
dict for {first second} $second_stage {
    dict set synchronizer_flops $first $first
    dict set synchronizer_flops $second $first
    puts "synchronizer: $first, then $second"
}

# branches of the group clock nets
# A branch is one pin on a group clock net: a clock gate with its cluster, a macro, or a loose
# flop. It counts the scan flops below it.
set branches {}
dict for {name inst} $scan_flops {
    lassign [root_branch [$inst findITerm CLK]] group pin
    if {$group < 0} {
        error "scan flop $name is driven by no group clock cell"
    }
    set key [[$pin getInst] getName]
    if {![dict exists $branches $key]} {
        dict set branches $key [dict create group $group pin $pin flops {} fixed 0 x 0 y 0 \
            unit [unit_of $key] gated [string match ICG* [[[$pin getInst] getMaster] getName]]]
    }
    lassign [$inst getLocation] flop_x flop_y
    dict with branches $key {
        lappend flops $name
        set x [expr {$x + $flop_x}]
        set y [expr {$y + $flop_y}]
        if {[dict exists $synchronizer_flops $name] || [string match spare_* $name]} {
            set fixed 1
        }
    }
}
foreach group_net $roots {
    foreach iterm [$group_net getITerms] {
        set key [[$iterm getInst] getName]
        if {![$iterm isOutputSignal] && ![dict exists $branches $key]} {
            dict set branches $key [dict create group [dict get $root_group [$group_net getName]] pin $iterm \
                flops {} fixed 0 x 0 y 0 unit [unit_of $key] gated 0]
        }
    }
}

# group balance
# The RTL already clocks its units from balanced groups, so this normally moves nothing. Where
# the counts differ by more than 2%, whole RTL units move first, all their branches together, then
# single clock-gate clusters. A loose flop moves only with the rest of its unit, and a synchronizer
# never moves, nor does a spare flop. Note that the equivalence checker cannot follow a moved
# clock pin.
proc group_counts {branches} {
    set counts {0 0 0 0}
    dict for {key branch} $branches {
        set group [dict get $branch group]
        lset counts $group [expr {[lindex $counts $group] + [llength [dict get $branch flops]]}]
    }
    return $counts
}

proc deviation {counts target} {
    set sum 0.0
    foreach count $counts {
        set sum [expr {$sum + ($count - $target) ** 2}]
    }
    return $sum
}

set counts [group_counts $branches]
puts "group flops before balance: $counts"
set target [expr {[tcl::mathop::+ {*}$counts] / 4.0}]
set tolerance [expr {0.01 * $target}]

set units {}
dict for {key branch} $branches {
    dict lappend units [list [dict get $branch unit] [dict get $branch group]] $key
}

# Every moved pin is listed, so that the equivalence run can tell the moves from the rest.
set moves [open $build/group_moves.txt w]
set moved_units 0
set moved_clusters 0
foreach phase {unit cluster} {
    while {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 2 * $tolerance} {
        # candidates of this phase, each a list of branches
        set candidates {}
        if {$phase eq "unit"} {
            dict for {unit_key members} $units {
                set fixed 0
                set size 0
                foreach key $members {
                    incr fixed [dict get $branches $key fixed]
                    incr size [llength [dict get $branches $key flops]]
                }
                if {!$fixed && $size} {
                    lappend candidates [list [lindex $unit_key 0] $members $size]
                }
            }
        } else {
            dict for {key branch} $branches {
                if {[dict get $branch gated] && ![dict get $branch fixed] && [llength [dict get $branch flops]]} {
                    lappend candidates [list $key [list $key] [llength [dict get $branch flops]]]
                }
            }
        }

        # The move that leaves the groups closest to equal wins, and among equals the one nearest
        # the receiving group's flops. No group may overshoot the target by more than the tolerance.
        set centres {}
        for {set group 0} {$group < 4} {incr group} {
            set sum_x 0.0
            set sum_y 0.0
            dict for {key branch} $branches {
                if {[dict get $branch group] == $group} {
                    set sum_x [expr {$sum_x + [dict get $branch x]}]
                    set sum_y [expr {$sum_y + [dict get $branch y]}]
                }
            }
            set count [expr {max(1, [lindex $counts $group])}]
            lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
        set best ""
        set now [deviation $counts $target]
        foreach candidate $candidates {
            lassign $candidate label members size
            set donor [dict get $branches [lindex $members 0] group]
            if {[lindex $counts $donor] <= $target} {
                continue
            }
            set sum_x 0.0
            set sum_y 0.0
            foreach key $members {
                set sum_x [expr {$sum_x + [dict get $branches $key x]}]
                set sum_y [expr {$sum_y + [dict get $branches $key y]}]
            }
            for {set receiver 0} {$receiver < 4} {incr receiver} {
                if {[lindex $counts $receiver] >= $target} {
                    continue
                }
                set after $counts
                lset after $donor [expr {[lindex $counts $donor] - $size}]
                lset after $receiver [expr {[lindex $counts $receiver] + $size}]
                if {[lindex $after $donor] < $target - $tolerance || [lindex $after $receiver] > $target + $tolerance} {
                    continue
                }
                set score [deviation $after $target]
                if {$score >= $now} {
                    continue
                }
                lassign [lindex $centres $receiver] centre_x centre_y
                set distance [expr {abs($sum_x / $size - $centre_x) + abs($sum_y / $size - $centre_y)}]
                if {$best eq "" || $score < $best_score || ($score == $best_score && $distance < $best_distance)} {
                    set best [list $label $members $size $donor $receiver]
                    set best_score $score
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} {
            break
        }

        # move
        lassign $best label members size donor receiver
        set loose 0
        foreach key $members {
            set pin [dict get $branches $key pin]
            puts $moves "[string map {\\ {}} [[$pin getInst] getName]] [[$pin getMTerm] getName] $donor $receiver"
            $pin disconnect
            $pin connect [lindex $roots $receiver]
            dict set branches $key group $receiver
            if {![dict get $branches $key gated]} {
                incr loose [llength [dict get $branches $key flops]]
            }
        }
        lset counts $donor [expr {[lindex $counts $donor] - $size}]
        lset counts $receiver [expr {[lindex $counts $receiver] + $size}]
        if {$phase eq "unit"} {
            dict unset units [list $label $donor]
            dict set units [list $label $receiver] $members
            incr moved_units
            puts "scan balance: unit $label moves from group $donor to $receiver, $size flops ($loose loose)"
        } else {
            set unit_key [list [dict get $branches $label unit] $donor]
            dict set units $unit_key [lsearch -all -inline -not -exact [dict get $units $unit_key] $label]
            dict lappend units [list [dict get $branches $label unit] $receiver] $label
            incr moved_clusters
            puts "scan balance: cluster $label moves from group $donor to $receiver, $size flops"
        }
    }
}
close $moves
puts "group flops after balance: $counts, $moved_units units and $moved_clusters clusters moved"

# chain units by group
# The portrait outline has its scan pins on the west edge, so there the chains are cut by y and run
# along rows: x and y trade places below.
set portrait [expr {[info exists ::env(FLOW_OUTLINE)] && $::env(FLOW_OUTLINE) eq "portrait"}]
# Both stages of a synchronizer make one unit of the chain, and they must share a group clock.
set flops {{} {} {} {}}
dict for {name inst} $scan_flops {
    if {[dict exists $synchronizer_flops $name] && [dict get $synchronizer_flops $name] ne $name} {
        continue
    }
    set members [list $inst]
    set group [lindex [root_branch [$inst findITerm CLK]] 0]
    if {[dict exists $second_stage $name]} {
        set second [dict get $scan_flops [dict get $second_stage $name]]
        set second_group [lindex [root_branch [$second findITerm CLK]] 0]
        if {$second_group != $group} {
            error "synchronizer stages $name and [$second getName] are on group clocks $group and $second_group"
        }
        lappend members $second
    }
    lassign [$inst getLocation] x y
    if {$portrait} {
        lassign [list $y $x] x y
    }
    lset flops $group [linsert [lindex $flops $group] end [list $x $y $members]]
}

# chains
# Each group's flops are cut into four chains of equal length by x, and each chain runs up and
# down its strip in columns of 5 um, starting and ending at the south edge where the scan pins are.
set column_width [expr {5.0 * [$block getDbUnitsPerMicron]}]
set chains {}
for {set group 0} {$group < 4} {incr group} {
    set units_of_group [lsort -integer -index 0 [lindex $flops $group]]
    set count 0
    foreach unit $units_of_group {
        incr count [llength [lindex $unit 2]]
    }
    set strips {{} {} {} {}}
    set placed 0
    foreach unit $units_of_group {
        set part [expr {min(3, 4 * $placed / $count)}]
        lset strips $part [linsert [lindex $strips $part] end $unit]
        incr placed [llength [lindex $unit 2]]
    }
    foreach strip $strips {
        set west [lindex $strip 0 0]
        set east [lindex $strip end 0]
        set columns [expr {max(2, 2 * int(round(($east - $west) / (2.0 * $column_width))))}]
        set width [expr {max(1.0, ($east - $west + 1.0) / $columns)}]
        set keyed {}
        foreach unit $strip {
            lassign $unit x y members
            set column [expr {min($columns - 1, int(($x - $west) / $width))}]
            set key [expr {$column % 2 ? -$y : $y}]
            lappend keyed [list $column $key $members]
        }
        set ordered {}
        foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend ordered {*}[lindex $unit 2]
        }
        lappend chains [list $group $ordered]
    }
}

# connect
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return $bterm
}

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan_qn]
        $iterm connect $net
    }
    return $net
}

set index 0
foreach chain $chains {
    lassign $chain group members
    set scan_in [port_net $block "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [output_net $block $inst]
    }

    # The RTL ties the scan outputs low behind their port buffers. Each buffer now takes the
    # chain's last flop instead, and the tie cells go once nothing reads them.
    set scan_out [port_net $block "scan_out\[$index\]"]
    set buffer "NULL"
    foreach iterm [[$scan_out getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "NULL"} {
        error "scan_out\[$index\] has no port buffer"
    }
    set input [$buffer findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
    incr index
}

# chain and stagger-group definitions
# Flop names are written as the netlist writes them, without the database's escapes.
set file [open $build/scan_chains.json w]
puts $file "\{\n  \"groups\": \["
for {set group 0} {$group < 4} {incr group} {
    set rise [format %.2f [expr {1.25 * $group}]]
    set separator [expr {$group < 3 ? "," : ""}]
    puts $file "    \{\"group\": $group, \"clock\": \"shift_clk$group\", \"rise_ns\": $rise, \"period_ns\": 5.0, \"chains\": \[[join [list [expr {4 * $group}] [expr {4 * $group + 1}] [expr {4 * $group + 2}] [expr {4 * $group + 3}]] {, }]\]\}$separator"
}
puts $file "  \],\n  \"chains\": \["
set index 0
foreach chain $chains {
    lassign $chain group members
    set names [lmap inst $members { format {"%s"} [string map {\\ "" \" \\\"} [$inst getName]] }]
    set separator [expr {$index < 15 ? "," : ""}]
    puts $file "    \{\"chain\": $index, \"group\": $group, \"scan_in\": \"scan_in\[$index\]\", \"scan_out\": \"scan_out\[$index\]\", \"length\": [llength $members], \"inverting\": true, \"flops\": \[[join $names {, }]\]\}$separator"
    puts "chain $index: group $group, [llength $members] flops"
    incr index
}
puts $file "  \]\n\}"
close $file

write_db $build/5_stitch.odb
