source $::env(FLOW_SCRIPTS)/lib/flow.tcl
source $::env(FLOW_SCRIPTS)/lib/eco.tcl

load_stage cts
set_rc
set_route_layers
set_dont_use $dont_use_cells

# clock trunks above the leaf nets take double spacing on every signal layer, so
# that no signal runs at minimum spacing beside them over their long spans
create_ndr -name clock_trunk -spacing [concat {*}[lmap layer $route_layers_all {list $layer $clock_trunk_spacing}]]
set trunks 0
foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock])} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
puts "clock trunks with double spacing: $trunks nets"

global_route -congestion_iterations 50 -congestion_report_file $stage_dir/route_congestion.rpt -verbose

# Slews, loads, setup and hold are repaired once more on the global route's wires, which
# the placement's estimate undercounts at the srams' pins, and the moved nets are routed again.
# Both corners are loaded, so that hold repair sees the slow corner's setup slack. Hold at the
# ports and between clk_core and clk_ctl, whose latencies such a session mixes, is left to the
# eco stage's one-corner rounds. Left to the eco stage alone, hold at the SRAM pins took 73
# delay cells there in one round, and its incremental global route overflowed (GRT-0116).
estimate_parasitics -global_routing
source_constraints [split $::env(SDC_FILES)]
set_propagated_clock [all_clocks]
leave_mixed_hold_paths
set_max_transition $repair_max_slew [current_design]
repair_design -slew_margin $slew_margin
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
legalize route
global_route -end_incremental
estimate_parasitics -global_routing

# plain fill only: decap cells beside some cells break the kit's M1.b
filler_placement $fill_cells
check_supplies

set route_args [list -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args -output_drc $stage_dir/route_drc.rpt

write_db $stage_dir/route_detailed.odb

# antennas are repaired on the detailed wires, where the global router's own pass
# took over half an hour on this block; the diodes need the fill out of their way,
# and a round can leave a net or two for the next
set round 0
while {[check_antennas -report_file $stage_dir/route_antennas.rpt] && $round < $antenna_rounds} {
    remove_fillers
    set before [instance_names]
    repair_antennas -iterations 1 -ratio_margin 10
    legalize_new_cells $before route
    filler_placement $fill_cells
    check_supplies
    detailed_route {*}$route_args -output_drc $stage_dir/route_drc_antennas.rpt
    incr round
}
check_macros
check_supplies
save_stage routed

# timing on the extracted wires, as the eco stage judges it
write_corner_parasitics routed
read_corner_parasitics routed
report_stage route
