source $::env(FLOW_SCRIPTS)/lib/flow.tcl

set stage $::env(REPORT_STAGE)
set mode $::env(REPORT_MODE)
set corner $::env(FLOW_CORNER)
load_stage $stage
set_rc
set_route_layers
if {$stage eq "final"} {
    read_spef $stage_dir/final_$corner.spef
} else {
    estimate_parasitics -placement
}

# the constraints measure the clock tree as they are read, so they follow the wires
if {$stage in {floorplan place}} {
    read_constraints [split $::env(REPORT_SDC)]
} else {
    source_constraints [split $::env(REPORT_SDC)]
    set_propagated_clock [all_clocks]
}
set report $stage_dir/reports/${stage}_${mode}_$corner.rpt
file mkdir [file dirname $report]
check_timing_setup check_setup_${stage}_${mode}_$corner

proc total_of {totals name} {
    return [expr {[dict exists $totals $name] ? [dict get $totals $name] : 0.0}]
}

# worst and total negative slack by capture clock
proc slack_summary {corner side} {
    set worst {}
    set total {}
    set count {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -corner $corner] {
        set clock [$path_end target_clk]
        set name [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
        if {[$path_end is_path_delay]} {
            set name "$name (max delay)"
        }
        set slack [sta::time_sta_ui [$path_end slack]]
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
            dict set worst $name $slack
        }
        dict incr count $name
        if {$slack < 0} {
            dict set total $name [expr {[total_of $total $name] + $slack}]
        }
    }
    set lines {}
    foreach name [lsort [dict keys $worst]] {
        lappend lines [format "%-6s %-5s %-26s endpoints %6d  WNS %8.3f  TNS %10.3f" $corner \
            [expr {$side eq "max" ? "setup" : "hold"}] $name [dict get $count $name] \
            [dict get $worst $name] [total_of $total $name]]
    }
    return $lines
}

set channel [open $report w]
puts $channel "stage $stage, mode $mode, corner $corner, constraints $::env(REPORT_SDC)"
puts $channel ""
foreach side {max min} {
    puts $channel [join [slack_summary $corner $side] \n]
}
close $channel

report_design_area >> $report
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# congestion from a global route that may overflow
if {[info exists ::env(REPORT_CONGESTION)] && $::env(REPORT_CONGESTION)} {
    global_route -allow_congestion -congestion_report_file $stage_dir/reports/${stage}_congestion.rpt -verbose
}
puts [exec head -40 $report]
