source $::env(FLOW_SCRIPTS)/lib/flow.tcl

load_stage place
read_constraints [split $::env(SDC_FILES)]
set_rc
set_route_layers
set_dont_use $dont_use_cells

source $::env(BLOCK_DIR)/clock.tcl

# the port budgets count from the tree's mean arrival, so the constraints are read again
estimate_parasitics -placement
source_constraints [split $::env(SDC_FILES)]
set_propagated_clock [all_clocks]

# This session loads the slow corner alone and repairs setup only. Hold is repaired
# afterwards one corner and one mode a session, because with both corners loaded a port's
# hold check compared the slow corner's late latency with the fast corner's early one.
repair_timing -setup -repair_tns 100
legalize cts
check_macros
check_supplies

estimate_parasitics -placement
check_timing_setup
report_stage cts
report_clock_skew > $stage_dir/cts_skew.rpt
save_stage cts_func
