# Libraries at both corners, shared by the back-end stages

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set flow_build $::env(FLOW_BUILD)
set build $::env(BACKEND_BUILD)

set_thread_count $::env(THREADS)

# views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef

# The slow corner times setup and the fast corner hold. The RVT buffers are read only for the
# port drivers that the constraints name. The macro has only a typical view, which serves both
# corners and which the constraints derate.
foreach {corner tag} {slow SS fast FF} {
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
}
foreach file [concat $lib_files(slow) $lib_files(fast)] {
    if {![info exists read($file)]} {
        read_liberty $file
        set read($file) 1
    }
}

# cells the back end may not add
set_dont_use {*_ASAP7_75t_R *DFFHQx4* *DFFLQx4* *DFFASRHQN* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# hold repair
# Hold repair alone may take the LVT delay cells, which give more delay for their area than
# BUFx2. Left free in other steps, the resizer also turned port and repair buffers into delay
# cells to save area, and their slew broke the limit.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
proc repair_hold {margin} {
    unset_dont_use $::delay_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $::delay_cells
}

# fill, largest first
set fill_cells {}
foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_L ${size}_ASAP7_75t_SL
}

# modes and scenes
# Each mode reads its own constraints, and each gets a slow and a fast scene.
proc time_modes {modes} {
    foreach mode $modes {
        read_sdc -mode $mode constraints/$mode.sdc
    }
    foreach mode $modes {
        foreach corner {slow fast} {
            define_scene ${mode}_$corner -mode $mode -liberty $::lib_files($corner)
        }
    }
}
