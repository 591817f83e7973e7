# Timing model of one mode at one corner, from the final database and its extracted wires

source $::env(FLOW_DIR)/handoff_setup.tcl

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNERS)
read_spef $backend/11_eco.spef
read_view_sdc $::env(HANDOFF_VIEWS)/$::env(HANDOFF_NAME)_${mode}_$::env(HANDOFF_GRADE).sdc $out/${mode}_$corner.sdc
set tag [dict get {slow ss fast ff} $corner]
write_timing_model -library_name uaru_fec_${mode}_$tag -cell_name uaru_fec $out/${mode}_$corner.lib
