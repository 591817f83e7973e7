# Constraints of every mode as plain SDC, with the port budgets resolved on the final database

source $::env(FLOW_DIR)/handoff_setup.tcl

# The project's constraints place each port budget at the register nearest the mean clock
# arrival, which they find on the database. The modes and scenes come first and the
# parasitics before the constraints, so that the search sees both corners on extracted wires.
set modes {func shift capture}
foreach mode $modes {
    set_mode $mode
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty $lib_files($corner)
    }
}
read_spef $backend/11_eco.spef

foreach mode $modes {
    read_sdc -mode $mode constraints/$mode.sdc
    write_sdc -mode $mode -digits 4 $out/$mode.sdc
}

# ports
set channel [open $out/ports.txt w]
foreach port [get_ports *] {
    puts $channel "[get_full_name $port] [get_property $port direction]"
}
close $channel

# reference registers
# Each reference pin with its clock's arrival there and the mean over the clock's registers,
# midway between early and late, at each corner.
set channel [open $out/references.txt w]
foreach mode $modes {
    set_mode $mode
    set file [open $out/$mode.sdc]
    set text [read $file]
    close $file
    set pairs [lsort -unique [regexp -all -inline {\-clock \[get_clocks \{[^\}]+\}\] -m[a-z]+ -add_delay -reference_pin \[get_pins \{[^\}]+\}\]} $text]]
    foreach pair $pairs {
        regexp {get_clocks \{([^\}]+)\}.*get_pins \{([^\}]+)\}} $pair -> clock pin
        if {[info exists done($mode,$clock,$pin)]} {
            continue
        }
        set done($mode,$clock,$pin) 1
        set edge [sta::time_sta_ui [lindex [[sta::find_clock $clock] waveform] 0]]
        foreach corner {slow fast} {
            with_output_to_variable report [list report_arrival -scene ${mode}_$corner -digits 3 [get_pins $pin]]
            if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
                error "no rising arrival of $clock at $pin in ${mode}_$corner"
            }
            set mean [mean_clock_arrival $clock ${mode}_$corner]
            puts $channel [format "%s %s %s %s %.1f %.1f" $mode $clock $pin $corner \
                [expr {($early + $late) / 2 - $edge}] $mean]
        }
    }
}
close $channel
