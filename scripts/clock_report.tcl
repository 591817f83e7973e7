# Clock insertion and skew at the slow corner, against the specification's limits
#
# Every cell that drives a clock net must be SLVT, as the flow's stages require after the tree.
#
# Insertion is the latest late arrival at a register or macro clock pin, counted from the clk
# pin in func mode and from the test_clk pin through the group cells in shift mode. Skew is the
# spread of the late arrivals over the same pins, over all of clk and within each shift clock,
# whose groups are apart on purpose. The limits are fixed here: a run cannot loosen them.

set insertion_clk_limit 350.0
set insertion_shift_limit 420.0
set skew_limit 80.0

source $::env(FLOW_DIR)/backend_setup.tcl
read_db $::env(CLOCK_DB)
source $::env(FLOW_DIR)/rc.tcl
source $::env(FLOW_DIR)/backend_reports.tcl
set ::clock_tree_built 1
time_modes {func shift}

# Parasitics are read once every scene is defined, so that each scene gets them.
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

# late arrivals
# Returns {clock {pin late_ps}} for the rising edge at each sink, less the clock's own edge time.
proc late_arrivals {scene} {
    set block [ord::get_db_block]
    set pins [all_registers -edge_triggered -clock_pins]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins [get_pins "[$inst getName]/clk"]
        }
    }
    set found {}
    foreach pin [lsort -unique $pins] {
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
        foreach line [split $text "\n"] {
            if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
                set edge [lindex [[sta::find_clock $clock] waveform] 0]
                dict set found $clock [get_full_name $pin] [expr {$late - [sta::time_sta_ui $edge]}]
            }
        }
    }
    return $found
}

proc spread {pins} {
    set times [dict values $pins]
    list [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

proc latest_pin {pins} {
    lindex [lsort -real -decreasing -stride 2 -index 1 $pins] 0
}

set misses {}

# clock cells
if {[catch check_clock_cells message]} {
    lappend misses $message
} else {
    puts "clock cells: every driver of a clock net is SLVT"
}

# func mode, from clk
sta::set_mode func
set func [late_arrivals func_slow]
if {![dict exists $func clk]} {
    error "no register sees clk in func mode"
}
lassign [spread [dict get $func clk]] insertion skew
puts [format "clk: %d sinks, latest %s" [dict size [dict get $func clk]] [latest_pin [dict get $func clk]]]
puts [format "FIGURE clock_insertion_clk_ps %.1f" $insertion]
puts [format "FIGURE clock_skew_clk_ps %.1f" $skew]
if {$insertion > $insertion_clk_limit} {
    lappend misses [format "clk insertion %.1f ps over %.0f" $insertion $insertion_clk_limit]
}
if {$skew > $skew_limit} {
    lappend misses [format "clk skew %.1f ps over %.0f" $skew $skew_limit]
}

# shift mode, from test_clk through each group cell
sta::set_mode shift
set shift [late_arrivals shift_slow]
set worst_insertion 0.0
set worst_skew 0.0
foreach group {0 1 2 3} {
    set clock shift_clk$group
    if {![dict exists $shift $clock]} {
        error "no register sees $clock in shift mode"
    }
    lassign [spread [dict get $shift $clock]] insertion skew
    puts [format "%s: %d sinks, insertion %.1f ps, skew %.1f ps, latest %s" $clock \
        [dict size [dict get $shift $clock]] $insertion $skew [latest_pin [dict get $shift $clock]]]
    set worst_insertion [expr {max($worst_insertion, $insertion)}]
    set worst_skew [expr {max($worst_skew, $skew)}]
}
puts [format "FIGURE clock_insertion_shift_ps %.1f" $worst_insertion]
puts [format "FIGURE clock_skew_shift_ps %.1f" $worst_skew]
if {$worst_insertion > $insertion_shift_limit} {
    lappend misses [format "shift insertion %.1f ps over %.0f" $worst_insertion $insertion_shift_limit]
}
if {$worst_skew > $skew_limit} {
    lappend misses [format "shift skew %.1f ps over %.0f" $worst_skew $skew_limit]
}

foreach miss $misses {
    puts "FAIL $miss"
}
if {[llength $misses]} {
    error "clock check: [llength $misses] limits missed"
}
puts "clock check: every limit met"
