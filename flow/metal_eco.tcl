# Metal-only ECO on the routed release database: netlist edits, routed again from M1 up

source $::env(FLOW_DIR)/backend_setup.tcl
read_db $build/11_eco.odb
source $::env(FLOW_DIR)/rc.tcl
source $::env(FLOW_DIR)/backend_reports.tcl
set eco_build $::env(METAL_ECO_BUILD)
set reports $eco_build/reports
file mkdir $reports
set block [ord::get_db_block]

# Master, place, orientation and status of every instance, fill and decap included
proc placement_record {block} {
    set record {}
    foreach inst [$block getInsts] {
        dict set record [$inst getName] \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $record
}
set placement_before [placement_record $block]

# edits
# The whole file is checked against the database before anything changes, so a bad line
# leaves no half-made edit behind.
set connections $::env(METAL_ECO_DIR)/connections.txt
set channel [open $connections]
set lines [split [read $channel] "\n"]
close $channel

set edits {}
set pin_nets {}
set new_nets {}
set number 0
foreach line $lines {
    incr number
    set words [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {![llength $words]} {
        continue
    }
    set where "$connections line $number"
    lassign $words command inst_name pin_name net_name
    switch -- $command {
        net {
            if {[llength $words] != 2} {
                error "$where: net takes one name"
            }
            if {[$block findNet $inst_name] ne "NULL" || [dict exists $new_nets $inst_name]} {
                error "$where: net $inst_name exists already"
            }
            dict set new_nets $inst_name 1
            lappend edits [list net $inst_name]
            continue
        }
        disconnect {
            set count 3
        }
        connect {
            set count 4
        }
        default {
            error "$where: unknown edit $command"
        }
    }
    if {[llength $words] != $count} {
        error "$where: $command takes [expr {$count - 1}] names"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "$where: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "$where: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin_name"
    }
    if {[$iterm getSigType] in {POWER GROUND}} {
        error "$where: $pin_name of [$inst getName] is a supply pin"
    }
    set key [list [$inst getName] $pin_name]
    if {[dict exists $pin_nets $key]} {
        set current [dict get $pin_nets $key]
    } elseif {[$iterm getNet] ne "NULL"} {
        set current [[$iterm getNet] getName]
    } else {
        set current ""
    }
    if {$command eq "disconnect"} {
        if {$current eq ""} {
            error "$where: $pin_name of [$inst getName] is on no net"
        }
        dict set pin_nets $key ""
        lappend edits [list disconnect $iterm $current]
    } else {
        if {$current ne ""} {
            error "$where: $pin_name of [$inst getName] is on $current already"
        }
        if {[$block findNet $net_name] eq "NULL" && ![dict exists $new_nets $net_name]} {
            error "$where: no net $net_name"
        }
        dict set pin_nets $key $net_name
        lappend edits [list connect $iterm $net_name]
    }
}
if {![llength $edits]} {
    error "$connections holds no edit"
}

# Edits go in while the incremental route is open, so that it sees every net they touch.
# Spare cells and their tie nets are dont_touch, which the database holds against any change
# of their pins, so the edits take that off the cells and nets that they name.
global_route -start_incremental
set touched {}
foreach edit $edits {
    lassign $edit command object net_name
    if {$command ne "net"} {
        [$object getInst] setDoNotTouch 0
        set net [$block findNet $net_name]
        if {$net ne "NULL"} {
            $net setDoNotTouch 0
        }
    }
    switch -- $command {
        net {
            odb::dbNet_create $block $object
        }
        disconnect {
            $object disconnect
            dict set touched $net_name 1
        }
        connect {
            $object connect [$block findNet $net_name]
            dict set touched $net_name 1
        }
    }
}
puts "metal ECO: [llength $edits] edits, [dict size $touched] nets touched"

proc destroy_wires {block names} {
    foreach name $names {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
destroy_wires $block [dict keys $touched]

# A net that the edits left without pins goes, so that the netlist holds no dangling wire.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        puts "metal ECO: net $name has no pins left and goes"
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}
global_route -end_incremental

# detailed route
# A routed block can stop the router with DRT-1231 (a pin without an access point) on a net
# that no edit touched. We then destroy that net's wires as well and route once more.
set drc_report $reports/metal_eco_route_drc.rpt
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $drc_report} message]
set text [utl::teeStringEnd]
if {$failed} {
    set stuck {}
    foreach {line pin} [regexp -all -inline {DRT-1231\]\s+Pin (\S+) does not have access point} $text] {
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $pin]]}]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "router stopped on $pin, whose net is not known: $message"
        }
        dict set stuck [[$iterm getNet] getName] 1
    }
    if {![dict size $stuck]} {
        error $message
    }
    puts "router stopped with DRT-1231 on [dict size $stuck] nets: [dict keys $stuck]; their wires go as well"
    destroy_wires $block [dict keys $stuck]
    detailed_route -output_drc $drc_report
}
puts "router violations after the metal ECO: [router_violations $drc_report]"
check_antennas -report_file $reports/metal_eco_antenna.rpt

# A test case may plant a fault here to see the check below fail.
if {[info exists ::env(METAL_ECO_FAULT)]} {
    source $::env(METAL_ECO_FAULT)
}

# frozen placement
set placement_after [placement_record $block]
set changes {}
dict for {name place} $placement_before {
    if {![dict exists $placement_after $name]} {
        lappend changes "$name removed"
    } elseif {[dict get $placement_after $name] ne $place} {
        lappend changes "$name from $place to [dict get $placement_after $name]"
    }
}
dict for {name place} $placement_after {
    if {![dict exists $placement_before $name]} {
        lappend changes "$name added"
    }
}
if {[llength $changes]} {
    puts [join [lrange $changes 0 19] "\n"]
    error "[llength $changes] instances were added, removed, moved, resized or swapped, such as [lindex $changes 0]"
}
puts "metal ECO: [dict size $placement_after] instances, each with its master, place and orientation"

# The database and DEF are written before extraction, which drops the router's patches.
write_db $eco_build/12_metal_eco.odb
write_def $eco_build/12_metal_eco.def
write_verilog $eco_build/12_metal_eco.v

# extracted timing at both grades
# The constraints take the clk period from the environment as they are read, so each grade
# reads them into modes of its own.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_build/12_metal_eco.spef
set ::clock_tree_built 1
set grades {1g1 909 1g0 1000}
foreach {grade period} $grades {
    set ::env(CLK_PERIOD_PS) $period
    foreach mode {func shift capture} {
        read_sdc -mode ${mode}_$grade constraints/$mode.sdc
    }
}
foreach {grade period} $grades {
    foreach mode {func shift capture} {
        foreach corner {slow fast} {
            define_scene ${mode}_${grade}_$corner -mode ${mode}_$grade -liberty $lib_files($corner)
        }
    }
}
read_spef $eco_build/12_metal_eco.spef
report_parasitic_annotation
timing_summary $reports/metal_eco_timing.rpt
