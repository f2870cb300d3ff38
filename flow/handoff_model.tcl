# sourced by flow/handoff.tcl after write_timing_model, whose arcs are replaced here

proc ns {seconds} {
    return [expr {$seconds * 1e9}]
}

proc port_vertex {port} {
    return [lindex [[sta::get_port_pin $port] vertices] 0]
}

proc port_arrival {port rf side} {
    set path [sta::vertex_worst_arrival_path_rf [port_vertex $port] $rf $side]
    if {$path eq "NULL"} {
        error "no arrival at port [get_full_name $port]"
    }
    return [$path arrival]
}

# the model's clock pin of a clock: its own port, or for a generated clock the port of its master
proc clock_port {clock} {
    set ports {}
    if {[$clock is_generated]} {
        foreach pin [get_fanin -to [$clock sources] -flat -startpoints_only -trace_arcs all] {
            if {[$pin is_top_level_port] && [sta::is_clock $pin]} {
                lappend ports [get_full_name $pin]
            }
        }
    } else {
        foreach pin [$clock sources] {
            lappend ports [get_full_name $pin]
        }
    }
    set ports [lsort -unique $ports]
    if {[llength $ports] != 1} {
        error "clock [get_name $clock] has no single clock port: $ports"
    }
    return [lindex $ports 0]
}

proc clock_edge_type {clock edge} {
    set rf [$edge transition]
    if {[$clock is_generated]} {
        set port [clock_port $clock]
        foreach master [all_clocks] {
            if {![$master is_generated] && $port in [lmap pin [$master sources] {get_full_name $pin}]} {
                break
            }
        }
        set period [$master period]
        set offset [expr {fmod([$edge time] - [$master time $rf] + $period, $period)}]
        if {$offset > 1e-12 && $period - $offset > 1e-12} {
            error "edge of [get_name $clock] at [ns [$edge time]] ns is no edge of its master"
        }
    }
    return [expr {$rf eq "rise" || $rf eq "^" ? "rising" : "falling"}]
}

set liberty_in $stage_dir/handoff_model_$corner.lib

# pin capacitances of the written model
set model_capacitance {}
set input [open $liberty_in]
set liberty_lines [split [read $input] "\n"]
close $input
set pin_name ""
foreach line $liberty_lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin_name]} {
        continue
    }
    if {$pin_name ne "" && [regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
        dict set model_capacitance $pin_name $value
        set pin_name ""
    }
}

# delays of the chip's drivers at the ports, as a report of the worst path shows them
proc driver_delays {args} {
    sta::redirect_string_begin
    report_checks {*}$args -format full_clock_expanded -digits 6
    set report [sta::redirect_string_end]
    set found {}
    foreach {line delay name} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+(\S+) \(in\)$} $report] {
        if {![dict exists $found $name]} {
            dict set found $name [expr {$delay * 1e-9}]
        }
    }
    return $found
}

proc driver_delay {port args} {
    set found [driver_delays {*}$args]
    if {![dict exists $found $port]} {
        error "no driver delay of $port in report_checks $args"
    }
    return [dict get $found $port]
}

proc apply_held_back {pattern} {
    foreach line $::held_back {
        if {[regexp $pattern $line]} {
            uplevel #0 $line
        }
    }
    read_corner_parasitics handoff
}

# the arcs are measured with the drivers and loads of the integration notes and taken from the pins
# after the drivers; the parasitics are read again after each change, because the timer keeps each
# net's reduced model once an arrival has been asked for, and a later set_load would not reach it
apply_held_back {^\s*(set_driving_cell|set_load)\s}

# outputs: clock to output, nominal, since the chip derates a model's delays itself
set launches {}
foreach port [all_outputs] {
    foreach end [sta::find_timing_paths -to $port -path_delay min_max -group_path_count 100 -endpoint_path_count 100] {
        set clock [get_property $end startpoint_clock]
        if {$clock ni {"" NULL}} {
            dict set launches [get_full_name $port] [get_name $clock] 1
        }
    }
}
# an output timed for setup and hold on each clock pin, whose report shows that pin's driver
set witness {}
foreach name [dict keys $launches] {
    foreach end [sta::find_timing_paths -to [get_ports $name] -path_delay max -group_path_count 100 -endpoint_path_count 100] {
        set clock [get_property $end startpoint_clock]
        if {$clock ni {"" NULL}} {
            dict set witness [clock_port $clock] $name
        }
    }
}
proc clock_driver {side} {
    set found {}
    dict for {clock_port name} $::witness {
        dict set found $clock_port [driver_delay $clock_port -to [get_ports $name] -path_delay $side]
    }
    return $found
}
set clock_driver_nominal [clock_driver max]

set loads {0.0 0.005 0.010 0.020 0.050 0.100 0.200}
set output_arcs {}
foreach load $loads {
    set_load $load [get_ports [dict keys $launches]]
    read_corner_parasitics handoff
    dict for {name clocks} $launches {
        set port [get_ports $name]
        foreach rf {rise fall} {
            set worst {}
            # min paths too, for the scan outputs, whose setup is false in func
            foreach end [sta::find_timing_paths -${rf}_to $port -path_delay min_max -group_path_count 100 -endpoint_path_count 100] {
                set clock [get_property $end startpoint_clock]
                if {$clock in {"" NULL}} {
                    continue
                }
                set pin [clock_port $clock]
                set delay [ns [expr {[$end data_arrival_time] - [$clock time rise] - [dict get $clock_driver_nominal $pin]}]]
                if {![dict exists $worst $pin] || $delay > [dict get $worst $pin]} {
                    dict set worst $pin $delay
                }
            }
            set slew [ns [[port_vertex $port] slew $rf max]]
            dict for {pin delay} $worst {
                set point [list [expr {[dict get $model_capacitance $name] + $load}] $delay $slew]
                if {[dict exists $output_arcs $name $pin $rf]} {
                    dict set output_arcs $name $pin $rf [linsert [dict get $output_arcs $name $pin $rf] end $point]
                } else {
                    dict set output_arcs $name $pin $rf [list $point]
                }
            }
        }
    }
}

# inputs: setup and hold margins against the model's clock pins, with the block's derates in them,
# since a chip derates no timing check of a model
apply_held_back {^\s*(set_load|set_timing_derate)\s}
set clock_driver_early [clock_driver min]
set clock_driver_late [clock_driver max]
set check_arcs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[sta::is_clock [sta::get_port_pin $port]]} {
        continue
    }
    foreach rf {rise fall} {
        foreach side {max min} {
            # a report invalidates the path ends found before it, so the driver's delay is read first
            set drivers [driver_delays -${rf}_from $port -path_delay $side]
            if {![dict exists $drivers $name]} {
                continue
            }
            set at_pin [expr {[port_arrival $port $rf $side] + [dict get $drivers $name]}]
            set ends [sta::find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
            foreach end $ends {
                if {[$end is_unconstrained] || [$end target_clk] eq "NULL"} {
                    continue
                }
                set clock [$end target_clk]
                set edge [$end target_clk_edge]
                set pin [clock_port $clock]
                set data [expr {[$end data_arrival_time] - $at_pin}]
                # every set_max_delay of the block ignores clock latency
                if {[$end is_path_delay]} {
                    set latency 0.0
                } else {
                    set at_clock [dict get [expr {$side eq "max" ? $clock_driver_early : $clock_driver_late}] $pin]
                    set latency [expr {[$end target_clk_delay] - $at_clock}]
                }
                if {$side eq "max"} {
                    set type setup
                    set margin [ns [expr {$data - $latency + [$end margin]}]]
                } else {
                    set type hold
                    set margin [ns [expr {$latency - $data + [$end margin]}]]
                }
                set key [list $name $pin ${type}_[clock_edge_type $clock $edge] $rf]
                if {![dict exists $check_arcs $key] || $margin > [dict get $check_arcs $key]} {
                    dict set check_arcs $key $margin
                }
            }
        }
    }
}

# generated groups per pin
set groups {}
dict for {key margin} $check_arcs {
    lassign $key name pin type rf
    dict set checks $name [list $pin $type] $rf $margin
}
if {[info exists checks]} {
    dict for {name arcs} $checks {
        dict for {arc values} $arcs {
            lassign $arc pin type
            set text [list "      timing() {" "        related_pin : \"$pin\";" "        timing_type : $type;"]
            foreach rf {rise fall} {
                if {[dict exists $values $rf]} {
                    lappend text "        ${rf}_constraint(scalar) {" \
                        "          values(\"[format %.5f [dict get $values $rf]]\");" "        }"
                }
            }
            lappend text "      }"
            dict lappend groups $name {*}$text
        }
    }
}
dict for {name pins} $output_arcs {
    dict for {pin arcs} $pins {
        set text [list "      timing() {" "        related_pin : \"$pin\";" "        timing_type : rising_edge;"]
        foreach rf {rise fall} {
            set points [dict get $arcs $rf]
            set index [join [lmap point $points {format %.5f [lindex $point 0]}] ", "]
            foreach {table column} [list cell_$rf 1 ${rf}_transition 2] {
                lappend text "        $table\(output_load\) {" "          index_1(\"$index\");" \
                    "          values(\"[join [lmap point $points {format %.5f [lindex $point $column]}] ,]\");" "        }"
            }
        }
        lappend text "      }"
        dict lappend groups $name {*}$text
    }
}

# merge: the tool's arcs are replaced, its clock tree paths are kept
set output [open $views/${design_name}_$corner.lib w]
set pin_name ""
set group {}
set depth 0
foreach line $liberty_lines {
    if {[regexp {^\s*comment\s*:} $line]} {
        set line "  comment : \"generated by flow/handoff.tcl and flow/handoff_model.tcl from the final database at the $corner corner\";"
    }
    if {![info exists template_written] && [regexp {^\s*(lu_table_template|type|cell)\s*\(} $line]} {
        puts $output "  lu_table_template(output_load) {"
        puts $output "    variable_1 : total_output_net_capacitance;"
        puts $output "    index_1(\"[join [lmap load $loads {format %.5f $load}] ", "]\");"
        puts $output "  }"
        set template_written 1
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin_name]} {
        puts $output $line
        continue
    }
    if {$pin_name ne "" && [regexp {^\s*timing\(\)} $line]} {
        set group [list $line]
        set depth 1
        continue
    }
    if {$depth > 0} {
        lappend group $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth == 0} {
            set kind [regexp -inline {timing_type : (\S+);} [join $group "\n"]]
            if {[string match *clock_tree_path [lindex $kind 1]]} {
                puts $output [join $group "\n"]
            }
        }
        continue
    }
    if {$pin_name ne "" && [regexp {^\s*\}\s*$} $line]} {
        if {[dict exists $groups $pin_name]} {
            puts $output [join [dict get $groups $pin_name] "\n"]
            dict unset groups $pin_name
        }
        set pin_name ""
    }
    puts $output $line
}
close $output
if {[dict size $groups]} {
    error "no pin in the model for [dict keys $groups]"
}
puts "model: check arcs on [llength [dict keys [expr {[info exists checks] ? $checks : {}}]]] inputs, clock to output arcs on [dict size $output_arcs] outputs"
