# views for chip integration from the final database, one corner a session
source $::env(FLOW_SCRIPTS)/lib/flow.tcl
source $::env(FLOW_SCRIPTS)/lib/eco.tcl

set corner $::env(FLOW_CORNER)
set views $::env(HANDOFF_DIR)
file mkdir $views
load_stage final
source_constraints [split $::env(SDC_FILES)]
set_propagated_clock [all_clocks]
set_rc

# extraction changes the database, so the corner-free views are written first
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design_name.lef
    write_verilog $views/$design_name.v
}
write_corner_parasitics handoff
read_corner_parasitics handoff
file copy -force $stage_dir/handoff_$corner.spef $views/${design_name}_$corner.spef
write_timing_model -corner $corner $views/${design_name}_$corner.lib
