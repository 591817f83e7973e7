# A bad metal ECO: one inverter swapped for a larger one and another moved by a site, which
# the stage's placement check must stop at.

set block [ord::get_db_block]
set inverters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "INVx1_ASAP7_75t_L"} {
        lappend inverters $inst
        if {[llength $inverters] == 2} {
            break
        }
    }
}
if {[llength $inverters] != 2} {
    error "no two INVx1_ASAP7_75t_L to plant the fault on"
}
[lindex $inverters 0] swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
lassign [[lindex $inverters 1] getLocation] x y
[lindex $inverters 1] setLocation [expr {$x + 54}] $y
