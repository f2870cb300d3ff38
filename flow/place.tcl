source $::env(FLOW_SCRIPTS)/lib/flow.tcl
source $::env(FLOW_SCRIPTS)/lib/scan.tcl

load_stage floorplan
read_constraints [split $::env(SDC_FILES)]
set_rc
set_route_layers
set_dont_use $dont_use_cells

# every port that switches gets its own buffer; buffer_ports passes over
# inputs under case analysis, so the test controls get theirs by hand
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell $port_buffer -net [[[[block] findBTerm $port] getNet] getName] \
        -buffer_name ${port}_buffer
}

# a first placement gives the flops their places, then the chains are
# stitched by place and the cells placed again with the chains in
global_placement -skip_io -density $place_density
scan_stitch

# one timing-driven reweight only: the second one aborts in the rebuffer (an OpenSTA
# assertion in requiredsSave) on this version
global_placement -timing_driven -routability_driven -density $place_density \
    -timing_driven_net_reweight_overflow 79
estimate_parasitics -placement

# the test controls are constant in both modes, so the timer would leave their nets,
# which reach every scan flop, unbuffered; they are freed while the design rules are repaired
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_transition $repair_max_slew [current_design]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -sequence unbuffer,sizeup,swap,buffer -repair_tns 100 -max_passes $place_repair_passes
legalize place
check_macros
check_supplies

estimate_parasitics -placement
check_timing_setup
save_stage place
report_stage place
