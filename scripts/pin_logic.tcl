# Mean place of the logic behind each port of a placed database, past its buffers

read_db $::env(PIN_LOGIC_DB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Buffers and inverter pairs are walked through, up to four deep, so that a port's place is that
# of the registers and gates that it serves, not of its own port buffer.
proc logic_behind {net depth seen} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} {
            continue
        }
        dict set seen [$inst getName] 1
        set master [[$inst getMaster] getName]
        if {$depth < 4 && [regexp {^(BUF|INV|HB)} $master]} {
            foreach other [$inst getITerms] {
                if {$other ne $iterm && [$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
                    lappend found {*}[logic_behind [$other getNet] [expr {$depth + 1}] $seen]
                }
            }
        } else {
            lappend found $inst
        }
    }
    return [lsort -unique $found]
}

set out [open $::env(PIN_LOGIC_OUT) w]
puts $out "# port cells x_um y_um"
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
        continue
    }
    set cells [logic_behind $net 0 {}]
    set x 0.0
    set y 0.0
    foreach inst $cells {
        set box [$inst getBBox]
        set x [expr {$x + [$box xCenter] / double($unit)}]
        set y [expr {$y + [$box yCenter] / double($unit)}]
    }
    set count [llength $cells]
    if {$count} {
        set x [expr {$x / $count}]
        set y [expr {$y / $count}]
    }
    puts $out [format "%s %d %.3f %.3f" [$bterm getName] $count $x $y]
}
close $out
