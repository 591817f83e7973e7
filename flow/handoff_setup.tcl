# Libraries and the final database for the hand-off sessions

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set backend $::env(HANDOFF_BACKEND)
set out $::env(HANDOFF_OUT)
file mkdir $out

set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef

# Only the corners that a session names are read. A timing view is written with one corner
# loaded, because with both loaded the fast view took the slow clock-to-output.
foreach corner $::env(HANDOFF_CORNERS) {
    set tag [dict get {slow SS fast FF} $corner]
    set files {}
    foreach flavor {LVT SLVT} {
        lappend files $lib_dir/asap7sc7p5t_AO_${flavor}_${tag}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_OA_${flavor}_${tag}_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
        lappend files $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
    lappend files $lib_dir/fakeram_256x64.lib
    set lib_files($corner) $files
    foreach file $files {
        if {![info exists read($file)]} {
            read_liberty $file
            set read($file) 1
        }
    }
}

read_db $backend/11_eco.odb
source $::env(FLOW_DIR)/rc.tcl
set ::clock_tree_built 1

# The constraints of a view, copied without the commands named in drop. The timing model writer
# counts the clock port's driving cell into every arc, so no model is written with one.
proc read_view_sdc {file copy {drop {set_driving_cell}}} {
    set channel [open $file]
    set kept {}
    foreach line [split [read $channel] "\n"] {
        if {[lindex [split $line] 0] ni $drop} {
            lappend kept $line
        }
    }
    close $channel
    set channel [open $copy w]
    puts $channel [join $kept "\n"]
    close $channel
    read_sdc $copy
}
