source $::env(FLOW_SCRIPTS)/lib/flow.tcl
source $::env(FLOW_SCRIPTS)/lib/eco.tcl

set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "stage"}]

# sign-off holds clock-pin slew to 150 ps at the typical corner, which the flow's
# other stages never load; the typical round judges it with a margin
dict set corner_libs typ [concat $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    [lmap master $macro_masters {string cat $sram_dir/lib/${master}_typ_1p20V_25C.lib}]]
set clock_slew_target 0.140
set clock_buffer_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# sign-off must find at least 50 ps of setup slack; the stage repairs to more than that,
# since its rounds time new nets on placement estimates until the next extraction
set setup_margin 0.070

# repair_timing can leave a hold miss that it cannot mend within its margin
# (RSZ-0064, run 011); such an endpoint gets a delay cell at its pin when its
# setup slack at the same corner leaves room for it
set hold_delay_cell sg13g2_dlygate4sd1_1
set hold_delay_setup_room 2.0

proc clock_slew_violators {limit} {
    set pins {}
    foreach pin [concat [all_registers -clock_pins] [get_pins -of_objects [get_cells -filter is_memory] -filter is_clock]] {
        if {[get_property $pin slew_max] > $limit} {
            lappend pins [get_full_name $pin]
        }
    }
    return $pins
}

proc upsize_clock_drivers {pins} {
    set drivers {}
    foreach pin $pins {
        set net [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getName]
        foreach driver [get_pins -of_objects [get_nets $net] -filter "direction == output"] {
            lappend drivers [get_name [get_cells -of_objects $driver]]
        }
    }
    foreach inst [lsort -unique $drivers] {
        set master [get_property [get_cells $inst] ref_name]
        set index [lsearch $::clock_buffer_sizes $master]
        if {$index >= 0 && $index < [llength $::clock_buffer_sizes] - 1} {
            set bigger [lindex $::clock_buffer_sizes [expr {$index + 1}]]
            replace_cell $inst $bigger
            puts "clock driver $inst: $master to $bigger"
        } else {
            puts "clock driver $inst: $master left, no larger clock buffer"
        }
    }
}

proc delay_hold_misses {} {
    # path ends go stale once the netlist changes, so the endpoints are collected first
    set misses {}
    foreach path [find_timing_paths -path_delay min -slack_max $::hold_margin -group_path_count 100 -endpoint_path_count 1] {
        lappend misses [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    set inserted 0
    foreach {name slack} $misses {
        set pin [get_pins $name]
        set setup [get_property $pin slack_max]
        if {$setup < $::hold_delay_setup_room} {
            puts "hold miss at $name left: setup slack $setup ns"
            continue
        }
        insert_buffer -buffer_cell $::hold_delay_cell -load_pins [list $pin] \
            -buffer_name hold_delay_$inserted -net_name hold_delay_net_$inserted
        puts "hold miss at $name: $slack ns, delay cell inserted"
        incr inserted
    }
    return $inserted
}

switch $step {
    extract {
        read_db $stage_dir/$::env(ECO_FROM).odb
        write_corner_parasitics $::env(ECO_FROM)

        adjust_rc -cc_factor 1.0 -gndc_factor 1.0
        write_spef $stage_dir/$::env(ECO_FROM)_typ.spef
    }

    repair {
        set from $::env(ECO_FROM)
        set round $::env(ECO_ROUND)
        set repairs $::env(ECO_REPAIR)
        load_stage $from
        set_rc
        set_route_layers
        set_dont_use $dont_use_cells

        # the constraints take the virtual clocks' latencies from the clock tree while they
        # are read, so the parasitics come first, as sign-off reads them
        read_corner_parasitics $from
        source_constraints [split $::env(ECO_SDC)]
        set_propagated_clock [all_clocks]
        if {"register_hold" in $repairs} {
            leave_mixed_hold_paths
            lappend repairs hold
        }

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
        if {"clock_slew" in $repairs} {
            set slow_clock_pins [clock_slew_violators $clock_slew_target]
            puts "$round: [llength $slow_clock_pins] clock pins over $clock_slew_target ns"
            incr misses [llength $slow_clock_pins]
        }
        if {"setup" in $repairs && [worst_slack -max] < $setup_margin} {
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
        if {"clock_slew" in $repairs} {
            upsize_clock_drivers $slow_clock_pins
        }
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
            repair_timing -setup -setup_margin $setup_margin -sequence sizeup,swap -repair_tns 100 \
                -max_passes $place_repair_passes
        }
        if {"hold" in $repairs} {
            repair_timing -hold -hold_margin $hold_margin
            delay_hold_misses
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
        read_corner_parasitics final
        source_constraints [split $::env(ECO_SDC)]
        set_propagated_clock [all_clocks]
        report_stage eco_$::env(ECO_MODE)_$::env(FLOW_CORNER)
    }

    stage {
        set mode_sdc [dict create func $::env(SDC_FILES) shift $::env(SHIFT_SDC_FILES)]

        # A round loads one corner: with both loaded, the divided clk_ctl takes the
        # slow latency at the fast corner too, and hold would be repaired where none misses.
        # The one round with both corners repairs hold between registers of one clock only,
        # so that its delay cells are placed where the slow corner's setup allows them.
        # The second slow round judges setup on the extracted wires of the first round's
        # new nets, which the first saw only as placement estimates. Hold rounds see no
        # slow setup slack, so a last slow round takes back any setup that they cost.
        set database routed
        set extracted ""
        foreach {round corner mode repairs} {
            eco_clock      typ  func  clock_slew
            eco_slow       slow func  {design setup}
            eco_setup      slow func  setup
            eco_hold       both func  register_hold
            eco_fast       fast func  hold
            eco_slow_hold  slow func  hold
            eco_shift      fast shift hold
            eco_shift_slow slow shift hold
            eco_final      slow func  setup
        } {
            if {$extracted ne $database} {
                run_session extract [list ECO_FROM $database]
                set extracted $database
            }
            file delete $stage_dir/$round.odb
            run_session repair [list ECO_FROM $database ECO_ROUND $round ECO_REPAIR $repairs \
                FLOW_CORNER [string map {both "slow fast"} $corner] ECO_SDC [dict get $mode_sdc $mode]]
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
