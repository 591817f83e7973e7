# The block's own timing of the paths behind some arcs of a timing model
#
# Conditions are those of the model: one corner, no port drivers, loads or budgets, and the
# mode's OCV derates on the setup and hold checks only. Every arc counts from the rise of the
# mode's clock at its pin. In shift mode that is the test_clk rise that group 0 passes, so a
# check or launch on a later group's rise keeps that rise's time.

source $::env(FLOW_DIR)/handoff_setup.tcl

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNERS)
set mode_clock [dict get {func clk shift test_clk} $mode]
read_spef $backend/11_eco.spef
read_view_sdc $::env(HANDOFF_VIEWS)/$::env(HANDOFF_NAME)_${mode}_$::env(HANDOFF_GRADE).sdc $out/arcs_${mode}_$corner.sdc \
    {set_driving_cell set_load set_input_delay set_output_delay}

proc ps {seconds} {
    expr {1e12 * $seconds}
}

proc first_rise {clock} {
    sta::time_sta_ui [lindex [[sta::find_clock $clock] waveform] 0]
}

proc worst_end {arguments} {
    set ends [find_timing_paths {*}$arguments -group_path_count 1]
    if {![llength $ends]} {
        error "no path for $arguments"
    }
    set worst [lindex $ends 0]
    foreach end $ends {
        if {[get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    return $worst
}

# setup or hold of an input, launched by the mode's clock at the pin
# A launch at the pin has no clock latency, as in the model. A setup launch comes one period
# of the mode's clock before the capturing rise and a hold launch on it. The capturing rise
# lies in its own clock's period at the offset of its group.
proc check_arc {kind port transition} {
    set side [dict get {setup max hold min} $kind]
    set_input_delay 0 -clock $::mode_clock [get_ports $port]
    set end [worst_end [list -${transition}_from [get_ports $port] -path_delay $side]]
    unset_input_delay -clock $::mode_clock [get_ports $port]
    set capture [ps [$end target_clk_time]]
    set period [sta::time_sta_ui [[sta::find_clock $::mode_clock] period]]
    set frame [sta::time_sta_ui [[$end endpoint_clock] period]]
    set steps [expr {round($capture / $period)}]
    if {abs($capture - $steps * $period) > 0.01} {
        error "$port is captured at $capture ps, off the grid of $::mode_clock"
    }
    set offset [expr {fmod($steps * $period, $frame)}]
    set arrival [ps [$end data_arrival_time]]
    set latency [ps [$end target_clk_delay]]
    set margin [ps [$end margin]]
    set where "[get_name [$end endpoint_clock]] at [get_full_name [$end pin]]"
    if {$kind eq "setup"} {
        set launch [expr {($steps - 1) * $period}]
        return [list [expr {$arrival - $launch - $latency + $margin - $offset}] $where]
    }
    set launch [expr {$steps * $period}]
    return [list [expr {$latency - ($arrival - $launch) + $margin + $offset}] $where]
}

# latest or earliest arrival at an output after the rise of the mode's clock
proc output_arc {kind port transition} {
    set side [dict get {late max early min} $kind]
    set_output_delay 0 -clock $::mode_clock [get_ports $port]
    set end [worst_end [list -${transition}_to [get_ports $port] -path_delay $side]]
    set result [list [ps [$end data_arrival_time]] "from [get_name [$end startpoint_clock]]"]
    unset_output_delay -clock $::mode_clock [get_ports $port]
    return $result
}

# latest or earliest rise of the port's clock at a register clock pin, less its edge time. In
# shift mode the shift clocks count for test_clk, from which they are made.
proc tree_arc {kind port} {
    set found {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        with_output_to_variable report [list report_arrival -digits 3 $pin]
        foreach line [split $report "\n"] {
            if {![regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
                continue
            }
            set generated [[sta::find_clock $clock] is_generated]
            if {$clock ne $port && !($generated && $port eq $::mode_clock)} {
                continue
            }
            set edge [first_rise $clock]
            lappend found [expr {$kind eq "tree_max" ? $late - $edge : $early - $edge}]
        }
    }
    if {![llength $found]} {
        error "no register sees $port"
    }
    set value [expr {$kind eq "tree_max" ? [tcl::mathfunc::max {*}$found] : [tcl::mathfunc::min {*}$found]}]
    return [list $value "[llength $found] register pins"]
}

set plan {}
set channel [open $::env(HANDOFF_ARCS)]
foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 3} {
        lappend plan $line
    } elseif {[string trim $line] ne ""} {
        error "cannot read the arc $line"
    }
}
close $channel

# Checks first, with the derates. The output and clock tree arcs are nominal.
set results {}
foreach arc $plan {
    lassign $arc kind port transition
    if {$kind in {setup hold}} {
        lappend results [concat $arc [check_arc $kind $port $transition]]
    }
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -cell_delay -early 1.0 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells */fakeram_256x64]
foreach arc $plan {
    lassign $arc kind port transition
    if {$kind in {late early}} {
        lappend results [concat $arc [output_arc $kind $port $transition]]
    } elseif {$kind in {tree_max tree_min}} {
        lappend results [concat $arc [tree_arc $kind $port]]
    } elseif {$kind ni {setup hold}} {
        error "unknown arc kind $kind"
    }
}

set channel [open $::env(HANDOFF_MEASURED) w]
foreach result $results {
    lassign $result kind port transition value detail
    puts $channel [format "%s %s %s %.2f %s" $kind $port $transition $value $detail]
}
close $channel
puts "measured [llength $results] arcs of $mode at $corner"
