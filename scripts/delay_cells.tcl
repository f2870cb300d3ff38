source $::env(FLOW_SCRIPTS)/lib/flow.tcl

# the stages and eco rounds of the flow; a build of an older flow names its own
set netlist_stages {place cts_func cts_hold cts_fast cts_slow cts_shift_fast cts routed}
set eco_rounds {eco_clock eco_slow eco_setup eco_hold eco_fast eco_slow_hold eco_shift eco_shift_slow eco_final eco_trim}
if {[info exists ::env(DELAY_STAGES)]} {
    set netlist_stages $::env(DELAY_STAGES)
    set eco_rounds $::env(DELAY_ROUNDS)
}
set classes {input output macro crossing register}
set class_titles {input "input port" output "output port" macro "macro pin" crossing crossing register "reg to reg"}

foreach file [concat [lmap stage $netlist_stages {string cat $stage .v}] final.v final.odb] {
    if {![file readable $stage_dir/$file]} {
        puts "delay_cells: cannot read $stage_dir/$file"
        exit 1
    }
}

# odb keeps the escapes of bracketed names, verilog writes them as escaped identifiers
proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc netlist_instances {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp -line {^[ \t]*endmodule} $text]} {
        error "$path has no endmodule"
    }
    set names [dict create]
    foreach {line master name} [regexp -all -inline -line {^[ \t]*([A-Za-z]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\(} $text] {
        if {$master ne "module"} {
            dict set names [string trimleft $name \\] $master
        }
    }
    set statements [regexp -all -line {^[ \t]*[A-Za-z\\].*\(} $text]
    if {$statements != [dict size $names] + 1} {
        error "$path: [dict size $names] instances read from [expr {$statements - 1}] instance lines"
    }
    if {[dict size $names] == 0} {
        error "$path holds no instances"
    }
    return $names
}

proc database_instances {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set names [dict create]
    foreach inst [[[$db getChip] getBlock] getInsts] {
        dict set names [plain_name [$inst getName]] [[$inst getMaster] getName]
    }
    odb::dbDatabase_destroy $db
    if {[dict size $names] == 0} {
        error "$path holds no instances"
    }
    return $names
}

proc is_census_cell {name master} {
    return [expr {[string match sg13g2_dlygate* $master] || [string match hold* $name]}]
}

proc passes_through {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# back through buffers and delay cells to the driver: the cells passed, then the driver
# (an instance terminal, a port, or nothing)
proc chain_back {net} {
    set cells {}
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list $cells [list port [plain_name [$bterm getName]]]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {![passes_through $inst]} {
            return [list $cells [list pin $driver]]
        }
        lappend cells $inst
        set net [input_net $inst]
    }
    return [list $cells {}]
}

# forward through buffers and delay cells: the cells passed, then the sink terminals
proc chain_forward {net} {
    set cells {}
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[passes_through $inst]} {
                lappend cells $inst
                lappend nets [output_net $inst]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $cells $sinks]
}

proc sta_pin {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
        error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $pin
}

proc clock_names {pin} {
    return [lmap clock [get_property $pin clocks] {get_full_name $clock}]
}

# the clock of a data endpoint is the one at the clock pin of its own timing check; a
# two-port sram carries a different clock on each port
proc endpoint_clocks {pin} {
    if {[get_property $pin is_port]} {
        return {}
    }
    set owner [get_full_name [get_cells -of_objects $pin]]
    set clocks {}
    foreach edge [get_timing_edges -to $pin] {
        set from [get_property $edge from_pin]
        if {[get_full_name [get_cells -of_objects $from]] eq $owner && [get_property $from is_clock]} {
            lappend clocks {*}[clock_names $from]
        }
    }
    return $clocks
}

# instance names by stage
set stages {}
foreach stage $netlist_stages {
    lappend stages $stage [netlist_instances $stage_dir/$stage.v]
}
foreach round $eco_rounds {
    if {[file exists $stage_dir/$round.odb]} {
        lappend stages $round [database_instances $stage_dir/$round.odb]
    } else {
        puts "delay_cells: no $round.odb, its cells count under eco"
    }
}
set final_instances [netlist_instances $stage_dir/final.v]

# census of final.v, checked against final.odb
set census {}
dict for {name master} $final_instances {
    if {[is_census_cell $name $master]} {
        lappend census $name
    }
}
load_stage final
source_constraints [split $::env(SDC_FILES)]
set cells [dict create]
foreach inst [[block] getInsts] {
    set name [plain_name [$inst getName]]
    if {[is_census_cell $name [[$inst getMaster] getName]]} {
        dict set cells $name $inst
    }
}
if {[lsort $census] ne [lsort [dict keys $cells]]} {
    puts "delay_cells: final.v has [llength $census] delay cells and hold buffers, final.odb [dict size $cells]"
    exit 1
}

# stage that first has each cell
set stage_of [dict create]
set reused {}
foreach name $census {
    set first eco
    set seen 0
    foreach {stage instances} $stages {
        if {[dict exists $instances $name]} {
            if {$first eq "eco"} {
                set first $stage
            }
            set seen 1
        } elseif {$seen} {
            lappend reused $name
        }
    }
    dict set stage_of $name $first
}
foreach name [lsort -unique $reused] {
    puts "delay_cells: $name leaves the netlist and comes back, counted from its first stage"
}

# port chains
set skipped_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend skipped_ports [get_full_name $source]
    }
}
set class_of [dict create]
set port_chains [dict create]
set port_memberships [dict create]
foreach bterm [[block] getBTerms] {
    set port [plain_name [$bterm getName]]
    set net [$bterm getNet]
    if {$port in $skipped_ports || $net eq "NULL"} {
        continue
    }
    switch [$bterm getIoType] {
        INPUT {
            set direction input
            set chain [lindex [chain_forward $net] 0]
        }
        OUTPUT {
            set direction output
            set chain [lreverse [lindex [chain_back $net] 0]]
        }
        default {
            continue
        }
    }
    set members {}
    foreach inst $chain {
        set name [plain_name [$inst getName]]
        if {[dict exists $cells $name]} {
            lappend members $name
            if {![dict exists $class_of $name]} {
                dict set class_of $name $direction
            }
        }
    }
    foreach name $members {
        dict incr port_memberships $name
    }
    if {[llength $members]} {
        dict set port_chains $port [list $direction $members [expr {[llength $chain] - [llength $members]}]]
    }
}

# macro pins, crossings and the rest
set crossing_clocks [dict create]
set unclocked 0
dict for {name inst} $cells {
    if {[dict exists $class_of $name]} {
        continue
    }
    set driver [lindex [chain_back [input_net $inst]] 1]
    set sinks [lindex [chain_forward [output_net $inst]] 1]
    set macro 0
    if {[lindex $driver 0] eq "pin" && [[[[lindex $driver 1] getInst] getMaster] isBlock]} {
        set macro 1
    }
    foreach sink $sinks {
        if {[[[$sink getInst] getMaster] isBlock]} {
            set macro 1
        }
    }
    if {$macro} {
        dict set class_of $name macro
        continue
    }

    set launch {}
    set capture {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            foreach pin [get_fanin -to [sta_pin $iterm] -flat -startpoints_only] {
                lappend launch {*}[clock_names $pin]
            }
        } elseif {[$iterm isOutputSignal]} {
            foreach pin [get_fanout -from [sta_pin $iterm] -flat -endpoints_only] {
                lappend capture {*}[endpoint_clocks $pin]
            }
        }
    }
    set launch [lsort -unique $launch]
    set capture [lsort -unique $capture]
    if {[llength [lsort -unique [concat $launch $capture]]] > 1} {
        dict set class_of $name crossing
        dict incr crossing_clocks "[join $launch +] to [join $capture +]"
    } else {
        dict set class_of $name register
        if {![llength $launch] || ![llength $capture]} {
            incr unclocked
        }
    }
}

# stage by class
set rows [concat [dict keys $stages] eco total]
set counts [dict create]
foreach stage $rows {
    foreach column [concat $classes all area] {
        dict set counts "$stage $column" 0
    }
}
set dbu [[block] getDbUnitsPerMicron]
set masters [dict create]
set total_area 0.0
dict for {name inst} $cells {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set stage [dict get $stage_of $name]
    dict incr counts "$stage [dict get $class_of $name]"
    dict incr counts "$stage all"
    dict incr counts "total [dict get $class_of $name]"
    dict incr counts "total all"
    dict set counts "$stage area" [expr {[dict get $counts "$stage area"] + $area}]
    dict incr masters [$master getName]
    set total_area [expr {$total_area + $area}]
}
dict set counts "total area" $total_area

puts "delay_cells: [llength $census] delay cells and hold buffers in $stage_dir/final.v"
puts ""
set header [format "%-10s" stage]
foreach class $classes {
    append header [format " %11s" [dict get $class_titles $class]]
}
puts "$header [format {%7s %10s} total {area um2}]"
foreach stage $rows {
    if {$stage eq "eco" && [dict get $counts "eco all"] == 0} {
        continue
    }
    set line [format "%-10s" $stage]
    foreach class $classes {
        append line [format " %11d" [dict get $counts "$stage $class"]]
    }
    puts "$line [format {%7d %10.1f} [dict get $counts "$stage all"] [dict get $counts "$stage area"]]"
}
puts ""
dict for {master count} $masters {
    puts [format "%-24s %5d" $master $count]
}
puts ""
puts "crossing cells by launching and capturing clocks:"
dict for {pair count} $crossing_clocks {
    puts [format "  %-36s %5d" $pair $count]
}
puts "reg to reg cells with no clocked register on one side: $unclocked"
puts "total area of the delay cells and hold buffers: [format %.1f $total_area] um2"

# chains by port bus
set buses [dict create]
dict for {port chain} $port_chains {
    lassign $chain direction members others
    set bus [regsub {\[\d+\]$} $port {}]
    dict lappend buses $bus [list $port $direction $members $others]
}
puts ""
puts "port chains by bus, on the bits that have a delay cell or hold buffer:"
dict for {bus bits} [lsort -stride 2 $buses] {
    set total 0
    set lengths [dict create]
    set origins [dict create]
    foreach bit $bits {
        set members [lindex $bit 2]
        incr total [llength $members]
        dict incr lengths [llength $members]
        foreach name $members {
            dict incr origins [dict get $stage_of $name]
        }
    }
    set spread [join [lmap {length count} [lsort -stride 2 -integer $lengths] {string cat "$length x$count"}] ", "]
    set first {}
    foreach stage $rows {
        if {[dict exists $origins $stage]} {
            lappend first "$stage [dict get $origins $stage]"
        }
    }
    puts [format "%-16s %-6s %4d cells on %2d bits, lengths %s, from %s" $bus [lindex $bits 0 1] $total \
        [llength $bits] $spread [join $first ", "]]
}
set shared 0
dict for {name count} $port_memberships {
    if {$count > 1} {
        incr shared
    }
}
puts "cells on more than one port chain, counted in each bus above: $shared"
puts ""
puts "port chains by bit, cells from driver to load:"
puts [format "  %-22s %-6s %5s %7s  %s" port dir cells buffers names]
foreach port [lsort -dictionary [dict keys $port_chains]] {
    lassign [dict get $port_chains $port] direction members others
    puts [format "  %-22s %-6s %5d %7d  %s" $port $direction [llength $members] $others [join $members]]
}
