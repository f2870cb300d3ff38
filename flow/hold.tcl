source $::env(FLOW_SCRIPTS)/lib/flow.tcl

# hold repair for one mode at one corner: with both corners loaded the divided clock and
# the neighbours' virtual clocks mix their latencies, and in shift mode the test mux
# clocks clk_ctl's registers with clk_core past the divider
set from $::env(HOLD_FROM)
set to $::env(HOLD_TO)
load_stage $from
set_rc
set_route_layers
set_dont_use $dont_use_cells

# wires before constraints, since the constraints measure the clock tree as they are read
estimate_parasitics -placement
source_constraints [split $::env(HOLD_SDC_FILES)]
if {$::env(HOLD_SCOPE) eq "registers"} {
    leave_mixed_hold_paths
}
set_propagated_clock [all_clocks]

repair_timing -hold -hold_margin $hold_margin
legalize $to
check_macros
check_supplies

estimate_parasitics -placement
check_timing_setup check_setup_$to
save_stage $to
report_stage $to
