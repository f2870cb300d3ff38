# cut resistances of the technology LEF; the platform's RC settings put a tenth
# of them into the database for Via1 to TopVia2, and extraction reads them there
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

set macro_output_buffer sg13g2_buf_4
# an SRAM output may drive 64 fF; sign-off's extraction read 87.9 fF on a 306 um route to one
# flop (run 007) while the ECO's own read it under the limit, so a macro output whose farthest
# load lies more than this far away, about 45 fF of wire, gets a buffer at the pin
set macro_output_reach 160

# the slow corner is timed with the extracted capacitance 12% up, the fast one 12% down
set rc_corner_scale {slow 1.12 fast 0.88}

# extract_parasitics drops the router's patches from the database it reads, so
# a session that extracts never writes the database afterwards
proc write_corner_parasitics {name} {
    foreach {layer ohms} $::via_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::rcx_rules

    # each adjust_rc scales the values as extracted, not the last adjusted ones
    dict for {corner factor} $::rc_corner_scale {
        adjust_rc -cc_factor $factor -gndc_factor $factor
        write_spef $::stage_dir/${name}_$corner.spef
    }
}

proc read_corner_parasitics {name} {
    foreach corner [dict keys $::corner_libs] {
        read_spef -corner $corner $::stage_dir/${name}_$corner.spef
    }
}

# runs this stage's script once more in a session of its own
proc run_session {step settings} {
    set ::env(ECO_STEP) $step
    dict for {name value} $settings {
        set ::env($name) $value
    }
    set failed [catch {
        exec [info nameofexecutable] -no_init -exit $::env(FLOW_SCRIPTS)/eco.tcl >@ stdout 2>@ stderr
    } message]
    foreach name [list ECO_STEP {*}[dict keys $settings]] {
        unset ::env($name)
    }
    if {$failed} {
        utl::error FLW 20 "eco session $step [dict values $settings] failed: $message"
    }
}

proc capacitance_violators {} {
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators
    set report [sta::redirect_string_end]
    set pins {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)[ \t].*\(VIOLATED\)$} $report] {
        lappend pins $pin
    }
    return $pins
}

# repair_design leaves a macro's overloaded output alone, so each gets a buffer at
# the pin, which the legalizer puts in the nearest row outside the keep-out
proc buffer_macro_outputs {pins} {
    foreach name $pins {
        set iterm [[block] findITerm $name]
        if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell $::macro_output_buffer -net [get_nets -of_objects [get_pins $name]] \
            -location [list [um $x] [um $y]] -buffer_name macro_output -net_name macro_output
    }
}

# macro output pins whose farthest load is further than reach um, by Manhattan distance
proc long_macro_outputs {reach} {
    set pins {}
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set farthest 0
            foreach load [$net getITerms] {
                if {$load eq $iterm} {
                    continue
                }
                lassign [$load getAvgXY] found lx ly
                set farthest [expr {max($farthest, abs($lx - $x) + abs($ly - $y))}]
            }
            if {[[block] dbuToMicrons $farthest] > $reach} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $pins
}

proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

proc instance_states {} {
    set states [dict create]
    foreach inst [[block] getInsts] {
        set nets [lmap net [signal_nets $inst] {$net getName}]
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $states
}

# cells that a repair added, resized, moved or connected otherwise
proc changed_instances {states} {
    set changed {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        set nets [lmap net [signal_nets $inst] {$net getName}]
        set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
        if {![dict exists $states $name] || [dict get $states $name] ne $state} {
            lappend changed $inst
        }
    }
    return $changed
}

# only new and resized cells move, into the space that the fill left
proc place_eco_cells {states} {
    adopt_region_cells
    set locked {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $states $name]
            && [lindex [dict get $states $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set failed [catch {detailed_placement} message]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$failed} {
        write_db $::stage_dir/$::env(ECO_ROUND)_failed.odb
        utl::error FLW 21 "eco placement failed, database in $::env(ECO_ROUND)_failed.odb: $message"
    }
    check_legal_placement
}

proc instance_names {} {
    set names [dict create]
    foreach inst [[block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

# repair_antennas places its diodes without regard to the exclusive regions, so one
# could lie across a region's edge (ANTENNA_79 in the first run of this stage); the
# new cells are legalized with every other cell held in place
proc legalize_new_cells {before stage} {
    adopt_region_cells
    set locked {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set failed [catch {detailed_placement} message]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$failed} {
        write_db $::stage_dir/${stage}_failed.odb
        utl::error FLW 22 "placement of new cells failed, database in ${stage}_failed.odb: $message"
    }
    check_legal_placement
}

# every net of a changed cell loses its wires and is routed afresh: kept, they
# stopped the router with non-orthogonal wires (DRT-1010)
proc route_eco {states round} {
    set names {}
    foreach inst [changed_instances $states] {
        foreach net [signal_nets $inst] {
            lappend names [$net getName]
        }
    }
    route_nets_again $names $round
}

# the named nets lose their wires and are routed afresh, with the antenna rounds
proc route_nets_again {names round} {
    file delete {*}[glob -nocomplain $::stage_dir/${round}_drc*.rpt]
    # sorted by name, since the handles' names hold addresses that change from run to run
    set nets [lmap name [lsort -unique $names] {[block] findNet $name}]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "$round: [llength $nets] nets to route again"

    # The first hold round of the release 1.1 layout put 73 delay cells at SRAM pins, and the
    # incremental global route stopped on congestion there (GRT-0116). The detailed router is
    # left to clear it, and the round fails below if any violation remains.
    global_route -end_incremental -allow_congestion -congestion_report_file $::stage_dir/${round}_congestion.rpt

    filler_placement $::fill_cells
    check_supplies
    set route_args [list -droute_end_iter 64 -verbose 1]
    detailed_route {*}$route_args -output_drc $::stage_dir/${round}_drc.rpt

    set count 0
    while {[check_antennas -report_file $::stage_dir/${round}_antennas.rpt] && $count < $::antenna_rounds} {
        remove_fillers
        set before [instance_names]
        repair_antennas -iterations 1 -ratio_margin 10
        legalize_new_cells $before $round
        filler_placement $::fill_cells
        check_supplies
        detailed_route {*}$route_args -output_drc $::stage_dir/${round}_drc_antennas.rpt
        incr count
    }
    foreach report [glob -nocomplain $::stage_dir/${round}_drc*.rpt] {
        if {[file size $report]} {
            utl::error FLW 23 "$round: the detailed route left violations, see $report"
        }
    }
}

# Port-path delay cells. A delay cell or hold buffer lies on a port path when a chain of buffers
# and delay cells joins it to a signal port: forward from an input, back from an output.
proc passes_signal {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc is_delay_cell {inst} {
    return [expr {[passes_signal $inst] && ([string match sg13g2_dlygate* [[$inst getMaster] getName]]
        || [string match hold* [$inst getName]])}]
}

proc cell_net {inst direction} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
            return $net
        }
    }
    return NULL
}

# a dict of each port-path delay cell's name to its ports (a cell that drives two output
# buffers lies on two chains); clock ports have no such chain
proc port_delay_cells {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set cells [dict create]
    foreach bterm [[block] getBTerms] {
        set port [$bterm getName]
        set net [$bterm getNet]
        if {$net eq "NULL" || $port in $clock_ports || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set chain {}
        if {[$bterm getIoType] eq "INPUT"} {
            set nets [list $net]
            while {[llength $nets]} {
                set nets [lassign $nets net]
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {[$iterm isInputSignal] && [passes_signal $inst]} {
                        lappend chain $inst
                        set next [cell_net $inst output]
                        if {$next ne "NULL"} {
                            lappend nets $next
                        }
                    }
                }
            }
        } elseif {[$bterm getIoType] eq "OUTPUT"} {
            while {$net ne "NULL"} {
                set driver ""
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
                if {$driver eq "" || ![passes_signal $driver]} {
                    break
                }
                lappend chain $driver
                set net [cell_net $driver input]
            }
        }
        foreach inst $chain {
            if {[is_delay_cell $inst]} {
                dict lappend cells [$inst getName] $port
            }
        }
    }
    return $cells
}

# the delay cells that a trimmed delay cell may become, lighter than its own
proc lighter_delay_cells {master} {
    set index [lsearch $::delay_cell_ladder $master]
    if {$index <= 0} {
        return {}
    }
    return [lrange $::delay_cell_ladder 0 [expr {$index - 1}]]
}

# the pin of a cell in one direction, found without a name pattern
proc cell_pin {name direction} {
    set pins [get_pins -of_objects [sta::find_instance $name] -filter "direction == $direction"]
    if {[llength $pins] != 1} {
        utl::error FLW 41 "$name has [llength $pins] $direction pins"
    }
    return [lindex $pins 0]
}

# the worst hold slack of the paths through a cell's output, each path less the cell's own
# delay on it when without is 1; an empty result when no constrained path passes
proc hold_through {name without} {
    set out_pin [cell_pin $name output]
    set in_name [get_full_name [cell_pin $name input]]
    set out_name [get_full_name $out_pin]
    set worst ""
    foreach through {-rise_through -fall_through} {
        foreach path [find_timing_paths -path_delay min $through $out_pin -group_path_count 1 -endpoint_path_count 1] {
            set value [get_property $path slack]
            if {$without} {
                set before ""
                set delay ""
                foreach point [get_property $path points] {
                    set pin [get_full_name [get_property $point pin]]
                    if {$pin eq $in_name} {
                        set before [get_property $point arrival]
                    } elseif {$pin eq $out_name && $before ne ""} {
                        set delay [expr {[get_property $point arrival] - $before}]
                    }
                }
                if {$delay eq ""} {
                    utl::error FLW 42 "no delay of $name on its worst hold path"
                }
                set value [expr {$value - $delay}]
            }
            if {$worst eq "" || $value < $worst} {
                set worst $value
            }
        }
    }
    return $worst
}

# the worst hold slack of the paths through a net, empty when none is constrained
proc hold_through_net {name} {
    set worst ""
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} {
        utl::error FLW 46 "no net $name"
    }
    foreach path [find_timing_paths -path_delay min -through [list $net] -group_path_count 1 -endpoint_path_count 1] {
        set value [get_property $path slack]
        if {$worst eq "" || $value < $worst} {
            set worst $value
        }
    }
    return $worst
}

# takes a delay cell out, joining its two nets into the one that holds a port, or else
# into its input's; the name of the joined net
proc remove_delay_cell {name} {
    set inst [[block] findInst $name]
    set in_net [cell_net $inst input]
    set out_net [cell_net $inst output]
    if {$in_net eq "NULL" || $out_net eq "NULL"} {
        utl::error FLW 43 "$name is not connected on both sides"
    }
    if {[llength [$in_net getBTerms]] && [llength [$out_net getBTerms]]} {
        utl::error FLW 44 "$name joins two ports"
    }
    if {[llength [$out_net getBTerms]]} {
        set keep $out_net
        set drop $in_net
    } else {
        set keep $in_net
        set drop $out_net
    }
    odb::dbInst_destroy $inst
    foreach iterm [$drop getITerms] {
        $iterm disconnect
        $iterm connect $keep
    }
    if {[llength [$drop getITerms]] || [llength [$drop getBTerms]]} {
        utl::error FLW 45 "net [$drop getName] of $name still has terminals"
    }
    odb::dbNet_destroy $drop
    return [$keep getName]
}
