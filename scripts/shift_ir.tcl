# Static IR drop of VDD and VSS from a simulation's activity, fed at the sign-off sources

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out $::env(IR_OUT)
set prefix $::env(IR_PREFIX)
file mkdir $out
set_thread_count $::env(THREADS)

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

foreach name {IR_DB IR_SPEF IR_SDC IR_VCD IR_CONFIG} {
    if {![file exists $::env($name)] || [file size $::env($name)] == 0} {
        fail "missing input $::env($name)"
    }
}

# sign-off power table
# Only the keys below are understood. Any other line of the table stops the run, because
# a setting that we cannot follow would make the figures differ from sign-off's. The mode
# and the workload's run and window belong to the functional check and are passed over.
set config [open $::env(IR_CONFIG)]
set in_power 0
set list_net ""
set corner TT
set sources [dict create]
while {[gets $config line] >= 0} {
    set line [string trim [regsub {#.*$} $line ""]]
    if {[regexp {^\[} $line] && $list_net eq ""} {
        set in_power [expr {$line eq {[power]}}]
        continue
    }
    if {!$in_power || $line eq ""} {
        continue
    }
    if {$list_net eq ""} {
        if {[regexp {^(mode|workload|from_ns|to_ns)\s*=\s*("[^"]*"|[0-9.]+)$} $line]} {
            continue
        }
        if {[regexp {^corner\s*=\s*"(\w+)"$} $line -> corner]} {
            continue
        }
        if {![regexp {^sources\.(\w+)\s*=\s*\[(.*)$} $line -> list_net line]} {
            fail "unparsed line of the power table: $line"
        }
        dict set sources $list_net {}
    }
    set rest [regsub -all {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]\s*,?} $line ""]
    foreach {- layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line] {
        dict lappend sources $list_net [list $layer $x $y]
    }
    set rest [string trim $rest]
    if {$rest eq "]"} {
        set list_net ""
    } elseif {$rest ne ""} {
        fail "unparsed line of the power table: $line"
    }
}
close $config
if {$list_net ne ""} {
    fail "source list of $list_net is not closed"
}
foreach net {VDD VSS} {
    if {![dict exists $sources $net] || [llength [dict get $sources $net]] == 0} {
        fail "no sources for $net in $::env(IR_CONFIG)"
    }
}
if {$corner ni {TT SS FF}} {
    fail "unknown corner $corner"
}

# libraries of that corner
# The RVT buffers are read for the port drivers that the constraints name.
foreach flavor {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
read_liberty $lib_dir/fakeram_256x64.lib

set library [open $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib]
set supply ""
while {[gets $library line] >= 0} {
    if {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $line -> supply]} {
        break
    }
}
close $library
if {$supply eq ""} {
    fail "no nom_voltage in the $corner library"
}

# design
read_db $::env(IR_DB)
read_sdc $::env(IR_SDC)
read_spef $::env(IR_SPEF)

# activity window
# The window is given from the dump's first time stamp and must end before the dump does.
# A dump that has been switched off still carries a last time stamp from the end of the
# simulation, which would thin out every activity if the whole file were read.
set vcd [open $::env(IR_VCD)]
set unit_ps ""
set first ""
set last ""
set off ""
set header ""
while {[gets $vcd line] >= 0} {
    if {$unit_ps eq ""} {
        append header " $line"
        if {[regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> number unit]} {
            set scale [dict get {s 1e12 ms 1e9 us 1e6 ns 1e3 ps 1 fs 1e-3} $unit]
            set unit_ps [expr {$number * $scale}]
        }
        continue
    }
    if {[string index $line 0] eq "#"} {
        set last [string range $line 1 end]
        if {$first eq ""} {
            set first $last
        }
    } elseif {$off eq "" && [string match {$dumpoff*} $line]} {
        set off $last
    }
}
close $vcd
if {$unit_ps eq "" || $first eq ""} {
    fail "no time scale or no time stamp in $::env(IR_VCD)"
}
set dump_end [expr {$off ne "" ? $off : $last}]
if {[info exists ::env(IR_WINDOW_PS)] && [llength $::env(IR_WINDOW_PS)] == 2} {
    lassign $::env(IR_WINDOW_PS) offset length
} else {
    set offset 0
    set length [expr {($dump_end - $first) * $unit_ps}]
}
set begin [expr {$first + round($offset / $unit_ps)}]
set end [expr {$begin + round($length / $unit_ps)}]
if {$length <= 0 || $end > $dump_end} {
    fail "window of $length ps from $begin does not lie within the dump, which ends at $dump_end"
}
puts [format "window %d to %d in steps of %g ps, %.3f ns" $begin $end $unit_ps [expr {$length / 1000.0}]]

read_vcd -scope $::env(IR_SCOPE) -begin_time $begin -end_time $end -nets $::env(IR_VCD)

# activity coverage
# Sign-off asks the workload for the activity of 95% of the pins, and we ask the same here.
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set read_pins 0
set all_pins 0
foreach {- source count} [regexp -all -line -inline {^(\S+)\s+(\d+)\s*$} $annotation] {
    incr all_pins $count
    if {$source eq "vcd"} {
        incr read_pins $count
    }
}
if {$all_pins == 0} {
    fail "no pin activity was counted"
}
set coverage [expr {100.0 * $read_pins / $all_pins}]
puts [format "activity from the dump on %d of %d pins, %.1f%%" $read_pins $all_pins $coverage]
if {$coverage < 95.0} {
    fail [format "the dump gives the activity of only %.1f%% of the pins" $coverage]
}

# power
# Each macro gets IR_MACRO_MW on top of what its Liberty view gives, as sign-off adds its
# macro power to the computed one.
set scene [lindex [sta::scenes] 0]
report_power
set cell_power [lindex [sta::design_power $scene] 3]
set added [expr {$::env(IR_MACRO_MW) * 1e-3}]
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set power [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 3]
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power + $added}]
        incr macros
    }
}
set total_mw [expr {1e3 * ($cell_power + $macros * $added)}]
puts [format "FIGURE ${prefix}_power_mw %.2f" $total_mw]
puts [format "power %.2f mW from the activity, %d macros with %.2f mW added to each, supply %.2f V at %s" \
    [expr {1e3 * $cell_power}] $macros $::env(IR_MACRO_MW) $supply $corner]

# The drop is judged at IR_POWER_SCALE times this power. The grid is solved at the power
# itself and its drops are scaled, which is exact, because the static solution is linear in
# the currents and the sources hold their voltage.
set power_scale 1.0
if {[info exists ::env(IR_POWER_SCALE)]} {
    set power_scale $::env(IR_POWER_SCALE)
    if {![string is double -strict $power_scale] || $power_scale < 1.0} {
        fail "IR_POWER_SCALE $power_scale is not a number of 1 or more"
    }
}
if {$power_scale != 1.0} {
    puts [format "FIGURE ${prefix}_judged_power_mw %.2f" [expr {$power_scale * $total_mw}]]
    puts [format "power judged: %.2f mW, %g times the above" [expr {$power_scale * $total_mw}] $power_scale]
}

# wire resistance
# The kit gives M8 and M9 no resistance, so sign-off's 0.01 per um is set for both.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# drop of each supply net
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set failed 0
foreach {net level} [list VDD $supply VSS 0] {
    set top ""
    set top_level 0
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
                set top [[$box getTechLayer] getName]
                set top_level [[$box getTechLayer] getRoutingLevel]
            }
        }
    }

    # Each source is a point, the size of one node, as sign-off's sources are.
    set file [open $out/$net.vsrc w]
    foreach point [dict get $sources $net] {
        lassign $point layer x y
        if {$layer ne $top} {
            fail "source of $net on $layer, but its top straps are on $top"
        }
        puts $file "$x, $y, 0.1, $level"
    }
    close $file
    analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv

    set file [open $out/$net.voltage.csv]
    gets $file
    set worst ""
    set pins 0
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            fail "unparsed line of $out/$net.voltage.csv: $line"
        }
        set drop [expr {abs([lindex $fields 5] - $level)}]
        if {$worst eq "" || $drop > [lindex $worst 0]} {
            set worst [list $drop {*}[lrange $fields 0 4]]
        }
        incr pins
    }
    close $file
    if {$pins == 0} {
        fail "no pin voltages for $net"
    }
    lassign $worst drop inst pin layer x y
    if {$power_scale != 1.0} {
        puts [format "%s: %.2f mV, %.3f%% at the power from the activity" $net [expr {1e3 * $drop}] \
            [expr {100.0 * $drop / $supply}]]
        set drop [expr {$power_scale * $drop}]
    }
    set pct [expr {100.0 * $drop / $supply}]
    set name [string tolower $net]
    puts [format "FIGURE ${prefix}_${name}_pct %.3f" $pct]
    puts [format "FIGURE ${prefix}_${name}_mv %.2f" [expr {1e3 * $drop}]]
    puts [format "%s: worst at %s/%s on %s (%s, %s um), %d pins" $net $inst $pin $layer $x $y $pins]
    if {$pct > $::env(IR_LIMIT_PCT)} {
        puts [format "FAIL %s drops %.3f%% of the supply, over %s%%" $net $pct $::env(IR_LIMIT_PCT)]
        set failed 1
    }
}

if {$failed} {
    puts "IR FAIL"
    exit 1
}
puts "IR PASS"
