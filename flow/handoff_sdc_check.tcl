# The hand-off SDC of every mode must time the final database as the project's constraints do

source $::env(FLOW_DIR)/handoff_setup.tcl

# A copy of the func view with one budget changed must be seen to differ.
set modes {func shift capture}
set versions {}
foreach mode $modes {
    lappend versions [list $mode constraints/$mode.sdc] [list ${mode}_view $::env(HANDOFF_VIEWS)/$::env(HANDOFF_NAME)_${mode}_$::env(HANDOFF_GRADE).sdc]
}
lappend versions [list func_bad $::env(HANDOFF_BAD_SDC)]
foreach version $versions {
    set_mode [lindex $version 0]
    foreach corner {slow fast} {
        define_scene [lindex $version 0]_$corner -mode [lindex $version 0] -liberty $lib_files($corner)
    }
}
read_spef $backend/11_eco.spef
foreach version $versions {
    read_sdc -mode {*}$version
}

# Worst slack of every path from an input port or to an output port, setup and hold
proc port_slacks {version corner} {
    set_mode $version
    set found {}
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        if {$direction ni {input output}} {
            continue
        }
        set through [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach side {max min} {
            set worst none
            foreach end [find_timing_paths $through $port -path_delay $side -scene ${version}_$corner -group_path_count 1] {
                set slack [get_property $end slack]
                if {$worst eq "none" || $slack < $worst} {
                    set worst $slack
                }
            }
            dict set found "[get_full_name $port] $side" $worst
        }
    }
    return $found
}

proc compare {project view label} {
    set misses {}
    dict for {key slack} $project {
        set other [dict get $view $key]
        if {($slack eq "none") != ($other eq "none") || ($slack ne "none" && abs($slack - $other) > 0.05)} {
            lappend misses "$label $key: project $slack, view $other"
        }
    }
    return $misses
}

set misses {}
set timed 0
foreach mode $modes {
    foreach corner {slow fast} {
        set project [port_slacks $mode $corner]
        incr timed [llength [lsearch -all -not [dict values $project] none]]
        lappend misses {*}[compare $project [port_slacks ${mode}_view $corner] "$mode $corner"]
        if {$mode eq "func"} {
            set bad [compare $project [port_slacks func_bad $corner] "func $corner"]
            puts "bad copy at $corner: [llength $bad] port slacks differ, such as [lindex $bad 0]"
            if {![llength $bad]} {
                error "the check sees no difference in the bad copy of the func view"
            }
        }
    }
}
foreach miss $misses {
    puts "MISS $miss"
}
puts "port slacks: $timed timed, [llength $misses] differ"
if {[llength $misses]} {
    error "the hand-off SDC times [llength $misses] port paths differently"
}
