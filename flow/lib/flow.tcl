source $::env(BLOCK_DIR)/setup.tcl
set ::stage_dir $::env(STAGE_DIR)
set_thread_count $::env(NUM_CORES)

# a session can load one corner alone, as sign-off does: with both loaded, a
# divided clock mixes the corners' latencies; FLOW_CORNER is a list of corners
proc read_libraries {} {
    if {[info exists ::env(FLOW_CORNER)] && $::env(FLOW_CORNER) ne ""} {
        set ::corner_libs [dict filter $::corner_libs script {corner libs} {
            expr {$corner in $::env(FLOW_CORNER)}
        }]
    }
    define_corners {*}[dict keys $::corner_libs]
    dict for {corner libs} $::corner_libs {
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs {
        read_lef $lef
    }
    read_libraries
}

proc load_stage {name} {
    read_libraries
    read_db $::stage_dir/$name.odb
}

proc save_stage {name} {
    write_db $::stage_dir/$name.odb
    write_verilog $::stage_dir/$name.v
    write_def $::stage_dir/$name.def
}

# any warning while the constraints are read stops the flow, so a pattern
# that matches nothing is an error and not a line in the log
proc read_constraints {files} {
    rename ::sta::sta_warn ::sta::sta_warn_plain
    proc ::sta::sta_warn {id message} {
        utl::error FLW 1 "constraints: $message"
    }
    set failed [catch {
        foreach file $files {
            read_sdc $file
        }
    } message options]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_plain ::sta::sta_warn
    if {$failed} {
        return -options $options $message
    }
}

proc source_constraints {files} {
    set ::clock_tree_built 1
    read_constraints $files
}

# A session with both corners loaded repairs hold only between registers of one clock, so
# that each delay cell is placed knowing the slow corner's setup slack. The port paths follow
# the neighbours' virtual clocks and the clk_core and clk_ctl paths the divided clock, whose
# latencies such a session mixes, so they are left to the one-corner sessions.
# The scan ports count from a register's arrival, right at every corner, and stay in.
proc leave_mixed_hold_paths {} {
    set_false_path -hold -from [get_ports $::virtual_clock_inputs]
    set_false_path -hold -to [get_ports $::virtual_clock_outputs]
    if {[llength [get_clocks -quiet clk_ctl]]} {
        set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ctl]
        set_false_path -hold -from [get_clocks clk_ctl] -to [get_clocks clk_core]
    }
}

proc set_rc {} {
    source $::platform_dir/setRC.tcl
}

proc make_routing_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc set_route_layers {} {
    set_routing_layers -signal [join $::route_layers -] -clock [join $::route_layers -]
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
}

proc block {} {
    return [ord::get_db_block]
}

proc instances_of_masters {patterns} {
    set found {}
    foreach inst [[block] getInsts] {
        set master [[$inst getMaster] getName]
        foreach pattern $patterns {
            if {[string match $pattern $master]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

proc macro_instances {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

proc um {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# a stage stops on the first hard fault that the checks below find
proc check_timing_setup {{name check_setup}} {
    set report $::stage_dir/$name.rpt
    set clean [check_setup -verbose > $report]
    if {[file size $report] > 0 || !$clean} {
        puts [exec head -40 $report]
        utl::error FLW 2 "check_setup found problems, see $report"
    }
}

proc check_supplies {} {
    global_connect
    set open {}
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open]} {
        utl::error FLW 3 "[llength $open] supply pins are unconnected, first [lrange $open 0 4]"
    }
    foreach net {VDD VSS} {
        set report $::stage_dir/grid_$net.rpt
        file delete $report
        check_power_grid -net $net -error_file $report
        if {[file exists $report] && [file size $report] > 0} {
            utl::error FLW 8 "supply net $net has unconnected parts, see $report"
        }
    }
}

proc check_macros {} {
    set core [[block] getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set boxes {}
    foreach inst [macro_instances] {
        set name [$inst getName]
        if {![$inst isFixed]} {
            utl::error FLW 4 "macro $name is not fixed"
        }
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign $corners x0 y0 x1 y1
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            utl::error FLW 5 "macro $name lies outside the core"
        }
        if {$x0 % $grid || $y0 % $grid} {
            utl::error FLW 6 "macro $name is off the manufacturing grid"
        }
        foreach row [[block] getRows] {
            set span [$row getBBox]
            if {[$span xMax] > $x0 && [$span xMin] < $x1 && [$span yMax] > $y0 && [$span yMin] < $y1} {
                utl::error FLW 14 "row [$row getName] runs under macro $name"
            }
        }
        foreach {other box_other} $boxes {
            lassign $box_other u0 v0 u1 v1
            if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
                utl::error FLW 7 "macros $name and $other overlap"
            }
        }
        lappend boxes $name $corners
    }
}

# rows stop short of every macro by the keep-out; cut_rows left one full row
# under the north strip, whose rails and fill then shorted into the srams
proc cut_rows_at_macros {keepout} {
    set margin [dbu $keepout]
    set blocked {}
    foreach inst [macro_instances] {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    foreach row [[block] getRows] {
        set box [$row getBBox]
        set spans [list [list [$box xMin] [$box xMax]]]
        foreach area $blocked {
            lassign $area x0 y0 x1 y1
            if {$y0 >= [$box yMax] || $y1 <= [$box yMin]} {
                continue
            }
            set kept {}
            foreach span $spans {
                lassign $span from to
                if {$x1 <= $from || $x0 >= $to} {
                    lappend kept $span
                    continue
                }
                if {$x0 > $from} {
                    lappend kept [list $from $x0]
                }
                if {$x1 < $to} {
                    lappend kept [list $x1 $to]
                }
            }
            set spans $kept
        }
        if {$spans eq [list [list [$box xMin] [$box xMax]]]} {
            continue
        }
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set pitch [$row getSpacing]
        lassign [$row getOrigin] origin_x origin_y
        odb::dbRow_destroy $row
        set index 0
        foreach span $spans {
            lassign $span from to
            set start [expr {$origin_x + (($from - $origin_x + $pitch - 1) / $pitch) * $pitch}]
            set sites [expr {($to - $start) / $pitch}]
            if {$sites < 8} {
                continue
            }
            odb::dbRow_create [block] ${name}_$index $site $start $origin_y $orient HORIZONTAL $sites $pitch
            incr index
        }
    }
}

proc check_legal_placement {} {
    set report $::stage_dir/check_placement.rpt
    check_placement -verbose -report_file_name $report
}

proc report_stage {name} {
    set report $::stage_dir/$name.rpt
    set channel [open $report w]
    close $channel
    foreach group [get_clocks *] {
        set clock [get_name $group]
        if {[get_property $group is_virtual]} {
            continue
        }
        report_checks -path_delay max -group_path_count 5 -to [get_clocks $clock] -format full_clock_expanded \
            -fields {slew cap input_pins fanout} -digits 3 >> $report
        report_checks -path_delay min -group_path_count 3 -to [get_clocks $clock] -digits 3 >> $report
    }
    report_tns -digits 3 >> $report
    report_wns -digits 3 >> $report
    report_worst_slack -max -digits 3 >> $report
    report_worst_slack -min -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_design_area >> $report
}

# repair buffers join no group, and the legalizer would push them out of a
# region, so each one that global placement put inside joins that region's group
proc adopt_region_cells {} {
    foreach region [[block] getRegions] {
        set group [lindex [$region getGroups] 0]
        if {$group eq ""} {
            continue
        }
        set adopted 0
        foreach box [$region getBoundaries] {
            foreach inst [[block] getInsts] {
                if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
                    continue
                }
                lassign [$inst getLocation] x y
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    $group addInst $inst
                    incr adopted
                }
            }
        }
        puts "region [$region getName]: $adopted cells adopted"
    }
}

proc legalize {stage} {
    adopt_region_cells
    if {[catch {detailed_placement} message]} {
        write_db $::stage_dir/${stage}_failed.odb
        utl::error FLW 9 "detailed placement failed, database in ${stage}_failed.odb: $message"
    }

    # No optimize_mirroring: from one database it mirrored 17,004 cells in three sessions and
    # 17,006 in a fourth (run 015), and the difference carried through to the routed layout.
    check_legal_placement
}
