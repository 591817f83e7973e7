# Abstract of the block and its pin map, from the final database

source $::env(FLOW_DIR)/handoff_setup.tcl

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
if {[$die xMin] != 0 || [$die yMin] != 0} {
    error "the die does not start at the origin"
}

proc um {value} {
    format %.3f [expr {$value / $::units}]
}

proc rect {box} {
    return "RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
}

# The side that a pin touches, from its box
proc side {box} {
    set touches {}
    if {[$box yMin] == 0} { lappend touches south }
    if {[$box xMin] == 0} { lappend touches west }
    if {[$box xMax] == $::width} { lappend touches east }
    if {[$box yMax] == $::height} { lappend touches north }
    if {[llength $touches] != 1} {
        error "a pin box at [rect $box] touches [llength $touches] sides"
    }
    return [lindex $touches 0]
}

set channel [open $::env(HANDOFF_SOURCE)]
set source [string trim [read $channel]]
close $channel
set lef [open $out/uaru_fec.lef w]
set map [open $out/uaru_fec_pins.txt w]
puts $lef "# uaru_fec abstract, made by flow/handoff_lef.tcl from $source"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO uaru_fec"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN uaru_fec 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [um $width] BY [um $height] ;"
puts $lef "  SYMMETRY X Y ;"
puts $map "# uaru_fec pins from $source"
puts $map "# port direction use layer side x_um y_um"

# signal pins
# Every signal pin is one box on the die edge. A port on a clock net is marked as a clock.
set signals {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend signals [list [$bterm getName] $bterm]
    }
}
foreach pair [lsort -dictionary -index 0 $signals] {
    lassign $pair name bterm
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        error "$name has [llength $boxes] pin boxes"
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set use [expr {[$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
    set direction [$bterm getIoType]
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION $direction ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    puts $lef "      LAYER $layer ;"
    puts $lef "        [rect $box]"
    puts $lef "    END"
    puts $lef "  END $name"
    puts $map [format "%s %s %s %s %s %s %s" $name [string tolower $direction] [string tolower $use] $layer \
        [side $box] [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# supply pins
# The block's supply pins are its M9 straps. The M8 straps below them are obstructions, so
# the chip can route on M8 and M9 over the block only between the straps.
set straps {}
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        error "no $net pin in the database"
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M9"} {
                error "$net has a pin on [[$box getTechLayer] getName]"
            }
            lappend boxes [list [$box xMin] [rect $box]]
        }
    }
    if {![llength $boxes]} {
        error "$net has no pin box"
    }
    puts $lef "  PIN $net"
    puts $lef "    DIRECTION INOUT ;"
    puts $lef "    USE [expr {$net eq "VDD" ? "POWER" : "GROUND"}] ;"
    puts $lef "    PORT"
    puts $lef "      LAYER M9 ;"
    foreach pair [lsort -integer -index 0 $boxes] {
        puts $lef "        [lindex $pair 1]"
    }
    puts $lef "    END"
    puts $lef "  END $net"
    puts $map [format "%s inout %s M9 straps %d" $net [expr {$net eq "VDD" ? "power" : "ground"}] [llength $boxes]]

    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M8"} {
                lappend straps [list [$sbox yMin] [rect $sbox]]
            }
        }
    }
}
if {![llength $straps]} {
    error "no M8 strap in the database"
}

# obstructions
# M1 to M7 are closed over the whole die, as the kit's macros close their layers over their
# pins. The router reaches a pin from outside the die edge.
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    puts $lef "    LAYER $layer ;"
    puts $lef "      RECT 0.000 0.000 [um $width] [um $height] ;"
}
puts $lef "    LAYER M8 ;"
foreach pair [lsort -integer -index 0 $straps] {
    puts $lef "      [lindex $pair 1]"
}
puts $lef "  END"
puts $lef "END uaru_fec"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
close $map
puts "uaru_fec.lef: [llength $signals] signal pins, [llength $straps] M8 straps as obstructions"
