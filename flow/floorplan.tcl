source $::env(FLOW_SCRIPTS)/lib/flow.tcl
source $::env(FLOW_SCRIPTS)/lib/scan.tcl

read_views
read_verilog $::env(NETLIST)
link_design $design_name

# synthesis leaves one tie cell for every tied pin; each pin gets its own, and
# before the buffers go, since a tie may drive some of them
foreach tie [list $tie_high $tie_low] {
    lassign $tie cell port
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
}
foreach inst [instances_of_masters [list [lindex $tie_high 0] [lindex $tie_low 0]]] {
    $inst setPlacementStatus NONE
}

# abc's buffers go before sizing, named one by one: an empty list would strip every buffer
set abc_buffers [lmap inst [instances_of_masters sg13g2_buf_*] {$inst getName}]
if {[llength $abc_buffers]} {
    remove_buffers {*}$abc_buffers
}

# scan flops go in before the power grid, on which the swap is known to crash
scan_swap

# core twice as wide as tall, with the height fixed in rows where the block's setup gives it,
# else from the measured cell area at the starting utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
# a height of four rows times the aspect lands the width on the site grid
set height_step [expr {4 * $row_height}]
if {[info exists core_rows]} {
    set core_height [expr {$core_rows * $row_height}]
} else {
    set core_height [expr {sqrt(($cell_area + $macro_area) / $core_utilization / $core_aspect)}]
    set core_height [expr {round($core_height / $height_step) * $height_step}]
}
set core_width [expr {$core_aspect * $core_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.2f%%" \
    $core_width $core_height $cell_area $macro_area [expr {100 * $utilization}]]
set summary [open $stage_dir/floorplan_summary.rpt w]
puts $summary [list core_width $core_width core_height $core_height die_width $die_width die_height $die_height \
    cell_area $cell_area macro_area $macro_area utilization $utilization]
close $summary

make_routing_tracks
source $::env(BLOCK_DIR)/floorplan.tcl
cut_rows_at_macros $macro_keepout
foreach inst [macro_instances] {
    $inst setPlacementStatus FIRM
}

source $::env(BLOCK_DIR)/pdn.tcl

read_constraints [split $::env(SDC_FILES)]
check_macros
check_supplies
save_stage floorplan
report_stage floorplan
