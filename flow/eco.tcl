source $::env(FLOW_SCRIPTS)/lib/flow.tcl
source $::env(FLOW_SCRIPTS)/lib/eco.tcl

set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "stage"}]

switch $step {
    extract {
        read_db $stage_dir/$::env(ECO_FROM).odb
        write_corner_parasitics $::env(ECO_FROM)
    }

    repair {
        set from $::env(ECO_FROM)
        set round $::env(ECO_ROUND)
        set repairs $::env(ECO_REPAIR)
        load_stage $from
        source_constraints [split $::env(ECO_SDC)]
        set_propagated_clock [all_clocks]
        set_rc
        set_route_layers
        set_dont_use $dont_use_cells
        read_corner_parasitics $from

        # found misses
        # fanout is left out, since the timer counts antenna diodes as loads
        report_worst_slack -max -digits 3
        report_worst_slack -min -digits 3
        report_check_types -max_slew -max_capacitance -violators
        set misses 0
        if {"design" in $repairs} {
            incr misses [sta::max_slew_violation_count]
            incr misses [sta::max_capacitance_violation_count]
            set long_outputs [long_macro_outputs $macro_output_reach]
            puts "$round: [llength $long_outputs] macro outputs reach further than $macro_output_reach um"
            incr misses [llength $long_outputs]
        }
        if {"setup" in $repairs && [worst_slack -max] < 0} {
            incr misses
        }
        if {"hold" in $repairs && [worst_slack -min] < 0} {
            incr misses
        }
        if {!$misses} {
            puts "$round: nothing to repair"
            exit
        }

        # repair
        remove_fillers
        global_route -start_incremental
        set states [instance_states]
        if {"design" in $repairs} {
            buffer_macro_outputs [lsort -unique [concat [capacitance_violators] $long_outputs]]

            # on a routed design repair_design would estimate new nets from global routes
            # rebuilt from the guides, which fails (RSZ-0074), so they are estimated from placement
            est::set_parasitics_src placement
            # the timer counts antenna diodes as loads, and on the first run of this stage
            # repair_design split such a net with a sg13g2_buf_1 (fanout15686) that then
            # drove 0.234 pF on run 008's worst setup path; fanout was repaired before
            # routing, so this round repairs slew and capacitance only
            set_max_fanout 1000 [current_design]
            repair_design -slew_margin $slew_margin
        }
        if {"setup" in $repairs} {
            repair_timing -setup -sequence sizeup,swap -repair_tns 100 -max_passes $place_repair_passes
        }
        if {"hold" in $repairs} {
            repair_timing -hold -hold_margin $hold_margin
        }

        # place and route the changes
        place_eco_cells $states
        route_eco $states $round
        check_macros
        check_supplies
        write_db $stage_dir/$round.odb
    }

    report {
        load_stage final
        source_constraints [split $::env(ECO_SDC)]
        set_propagated_clock [all_clocks]
        read_corner_parasitics final
        report_stage eco_$::env(ECO_MODE)_$::env(FLOW_CORNER)
    }

    stage {
        set mode_sdc [dict create func $::env(SDC_FILES) shift $::env(SHIFT_SDC_FILES)]

        # a round loads one corner: with both loaded, the divided clk_ctl takes the
        # slow latency at the fast corner too, and hold would be repaired where none misses;
        # the second slow round judges setup on the extracted wires of the first round's
        # new nets, which the first saw only as placement estimates
        set database routed
        set extracted ""
        foreach {round corner mode repairs} {
            eco_slow  slow func  {design setup}
            eco_setup slow func  setup
            eco_fast  fast func  hold
            eco_shift fast shift hold
        } {
            if {$extracted ne $database} {
                run_session extract [list ECO_FROM $database]
                set extracted $database
            }
            file delete $stage_dir/$round.odb
            run_session repair [list ECO_FROM $database ECO_ROUND $round ECO_REPAIR $repairs \
                FLOW_CORNER $corner ECO_SDC [dict get $mode_sdc $mode]]
            if {[file exists $stage_dir/$round.odb]} {
                set database $round
            }
        }

        load_stage $database
        check_macros
        check_supplies
        save_stage final

        # reports on the final wires
        run_session extract {ECO_FROM final}
        dict for {mode sdc} $mode_sdc {
            foreach corner {slow fast} {
                run_session report [list ECO_MODE $mode ECO_SDC $sdc FLOW_CORNER $corner]
            }
        }
    }
}
