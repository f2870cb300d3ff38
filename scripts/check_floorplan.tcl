# openroad -no_init -exit scripts/check_floorplan.tcl, with FLOORPLAN_ODB, PLACED_ODB and FLOW_SETUP set

set utilization_target 0.52
set utilization_tolerance 0.01
# the outline fixed at RTL freeze, which gave the target utilization then
set outline_target {2086.56 1043.28}
# run 003 routed clean at 57% with the tree, repair and diodes in
set routed_utilization_max 0.70
set aspect_tolerance 0.005
set channel_min 40.0
set keepout_min 5.0
set chain_count 20
set chain_max 400
set window_size_target {720.0 650.0}
set window_size_tolerance 0.10
array set window_shape_range {min 0.8 max 1.6}
set window_inside_min 0.95
set signal_layers {Metal2 Metal3 Metal4 Metal5}
set supply_layer TopMetal1
set strap_width_target 2.0
set strap_pitch_target 75.6

# edges of the plan's ports table
set port_edges {
    clk_host west rst_host_n west s_axis_* west
    clk_buf east rst_buf_n east m_axis_* east buf_stop_* east
    clk_core north rst_core_n north rst_power_n north s_axil_* north irq_* north ctl_phase north
    test_mode south scan_en south scan_in* south scan_out* south
}
set chain_clocks {
    0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_core 6 clk_core 7 clk_core
    8 clk_core 9 clk_core 10 clk_core 11 clk_core 12 clk_core 13 clk_core 14 clk_core 15 clk_core
    16 clk_host 17 clk_host 18 clk_host 19 clk_buf
}

set failures 0
set checks 0

proc result {name ok detail} {
    incr ::checks
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        incr ::failures
        puts "FAIL $name: $detail"
    }
}

proc um {dbu} {
    return [expr {double($dbu) / $::dbu_per_micron}]
}

foreach variable {FLOORPLAN_ODB PLACED_ODB FLOW_SETUP} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        puts "FAIL inputs: $variable is not set or names no file"
        puts "CHECK_FLOORPLAN FAIL"
        exit 1
    }
}

# flow settings
namespace eval flow {
    source $::env(FLOW_SETUP)
}
result settings_utilization [expr {$flow::core_utilization == $utilization_target}] "core_utilization $flow::core_utilization"
result settings_aspect [expr {$flow::core_aspect == 2.0}] "core_aspect $flow::core_aspect"
result settings_channel [expr {$flow::macro_channel >= $channel_min}] "macro_channel $flow::macro_channel um"
result settings_route_layers [expr {$flow::route_layers eq {Metal2 Metal5}}] "signal layers $flow::route_layers"
result settings_metal5_straps [expr {$flow::metal5_strap_width == $strap_width_target && $flow::metal5_strap_pitch == $strap_pitch_target}] \
    "metal5 straps $flow::metal5_strap_width um wide every $flow::metal5_strap_pitch um"
result settings_supply_layer [expr {$flow::supply_pin_layer eq $supply_layer}] "supply pins on $flow::supply_pin_layer"
result settings_chain_length [expr {$flow::scan_chain_max <= $chain_max}] "at most $flow::scan_chain_max flops a chain"
set expected_domains {{clk_core clk_ctl} {0 15} clk_host {16 18} clk_buf {19 19}}
set domains [lmap item $flow::scan_domains {set item}]
result settings_chains [expr {$domains eq $expected_domains}] "domains and chains $domains"

# utilization and outline at the floorplan
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set floorplan [[$floorplan_db getChip] getBlock]
set dbu_per_micron [$floorplan getDbUnitsPerMicron]
set core [$floorplan getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}} {
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set utilization [expr {$used / $core_area}]
result utilization [expr {$utilization >= $utilization_target - $utilization_tolerance}] \
    [format "%.2f%% of the core at the floorplan, at least %.0f%% less %.0f points, the target of RTL freeze" \
        [expr {100 * $utilization}] [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
set die [$floorplan getDieArea]
lassign $outline_target outline_width outline_height
result outline [expr {abs([um [$die dx]] - $outline_width) < 0.01 && abs([um [$die dy]] - $outline_height) < 0.01}] \
    [format "die %.2f x %.2f um, fixed at RTL freeze as %.2f x %.2f um" [um [$die dx]] [um [$die dy]] \
        $outline_width $outline_height]
set aspect [expr {double([$die dx]) / [$die dy]}]
result die_aspect [expr {abs($aspect - 2.0) <= 2.0 * $aspect_tolerance}] [format "die %.2f x %.2f um, %.4f:1" [um [$die dx]] [um [$die dy]] $aspect]

# placed database
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

# macros: north in R0, south in MX, pin edge to the band, 2P at the strip's start
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
result macro_count [expr {[llength $macros] == 6}] "[llength $macros] macros"
set strip(north) {}
set strip(south) {}
foreach inst $macros {
    set box [$inst getBBox]
    set side [expr {([$box yMin] + [$box yMax]) / 2 > $middle_y ? "north" : "south"}]
    set orient [$inst getOrient]
    set wanted [expr {$side eq "north" ? "R0" : "MX"}]
    result macro_orient_[$inst getName] [expr {$orient eq $wanted}] "$side strip, $orient"
    lappend strip($side) [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $inst]
}
foreach side {north south} {
    set ordered [lsort -integer -index 0 $strip($side)]
    if {$side eq "south"} {
        set ordered [lreverse $ordered]
    }
    set first [lindex $ordered 0 4]
    result strip_start_$side [string match *_2P_* [[$first getMaster] getName]] \
        "[$first getName] starts the $side strip"
    set ordered [lsort -integer -index 0 $strip($side)]
    for {set i 1} {$i < [llength $ordered]} {incr i} {
        lassign [lindex $ordered [expr {$i - 1}]] x0 x1 y0 y1
        lassign [lindex $ordered $i] u0 u1 v0 v1
        set gap [um [expr {$u0 - $x1}]]
        result channel_${side}_$i [expr {$gap >= $channel_min}] [format "%.2f um between macros" $gap]
        set covered 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$blockage isSoft] && [$box xMin] <= $x1 && [$box xMax] >= $u0 &&
                [$box yMin] <= min($y0, $v0) && [$box yMax] >= min($y1, $v1)} {
                set covered 1
            }
        }
        result channel_blockage_${side}_$i $covered "soft blockage over the channel"
    }
}

# keep-outs: no row runs under a macro or its keep-out
set crossing_rows {}
foreach row [$block getRows] {
    set span [$row getBBox]
    foreach macro $macros {
        set halo [$macro getBBox]
        set margin [expr {round($keepout_min * $::dbu_per_micron)}]
        if {[$span xMax] > [$halo xMin] - $margin && [$span xMin] < [$halo xMax] + $margin &&
            [$span yMax] > [$halo yMin] - $margin && [$span yMin] < [$halo yMax] + $margin} {
            lappend crossing_rows "[$row getName] at [$macro getName]"
        }
    }
}
result macro_rows [expr {![llength $crossing_rows]}] \
    "[llength $crossing_rows] rows within $keepout_min um of a macro [lrange $crossing_rows 0 3]"

# keep-outs: no standard cell closer to a macro than the minimum
set intruders 0
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    incr placed
    set box [$inst getBBox]
    foreach macro $macros {
        set halo [$macro getBBox]
        set margin [expr {round($keepout_min * $::dbu_per_micron)}]
        if {[$box xMax] > [$halo xMin] - $margin && [$box xMin] < [$halo xMax] + $margin &&
            [$box yMax] > [$halo yMin] - $margin && [$box yMin] < [$halo yMax] + $margin} {
            incr intruders
        }
    }
}
result placed_cells [expr {$placed > 0}] "$placed cells placed"
result macro_keepout [expr {$intruders == 0}] "$intruders cells within $keepout_min um of a macro"

# pin sides
proc edge_of {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq ""} {
        return none
    }
    set box [$pin getBBox]
    set distances [list \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    set best none
    set nearest {}
    foreach {edge distance} $distances {
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set best $edge
        }
    }
    return $best
}
set misplaced {}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_ports
    set name [$bterm getName]
    set wanted ""
    foreach {pattern edge} $port_edges {
        if {[string match $pattern $name]} {
            set wanted $edge
            break
        }
    }
    set edge [edge_of $bterm]
    if {$wanted eq "" || $edge ne $wanted} {
        lappend misplaced "$name on $edge, wanted [expr {$wanted eq {} ? {none listed} : $wanted}]"
    }
}
result pin_sides [expr {![llength $misplaced] && $signal_ports > 0}] \
    "$signal_ports ports, [llength $misplaced] on a wrong edge [lrange $misplaced 0 4]"

# clk_core in the channel east of the input fifo
set clock_pin [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set north [lsort -integer -index 0 $strip(north)]
set fifo_east [lindex $north 0 1]
set next_west [lindex $north 1 0]
result clk_core_channel [expr {[$clock_pin xMin] >= $fifo_east && [$clock_pin xMax] <= $next_west}] \
    [format "clk_core at x %.2f um, channel %.2f to %.2f um" [um [$clock_pin xMin]] [um $fifo_east] [um $next_west]]

# routing layers: signal pins on Metal2 to Metal5, supply pins and grid on TopMetal1 at most
set wrong_layers {}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {($supply && $layer ne $supply_layer) || (!$supply && $layer ni $signal_layers)} {
                lappend wrong_layers "[$bterm getName] on $layer"
            }
        }
    }
}
result pin_layers [expr {![llength $wrong_layers]}] "[llength $wrong_layers] pins on a wrong layer [lrange $wrong_layers 0 4]"
set top_metal2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
                incr top_metal2
            }
        }
    }
}
result top_metal2_free [expr {$top_metal2 == 0}] "$top_metal2 grid shapes on TopMetal2"

# every Metal4 supply pin of every sram is crossed by a Metal5 stripe of its net
proc metal5_boxes {net} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq "Metal5"} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}
foreach macro $macros {
    set origin [$macro getBBox]
    set height [[$macro getMaster] getHeight]
    set orient [$macro getOrient]
    set pins 0
    set open {}
    foreach iterm [$macro getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend open "[$mterm getName] unconnected"
            continue
        }
        set stripes [metal5_boxes $net]
        foreach pin [$mterm getMPins] {
            foreach geometry [$pin getGeometry] {
                if {[[$geometry getTechLayer] getName] ne "Metal4"} {
                    continue
                }
                incr pins
                set x0 [expr {[$origin xMin] + [$geometry xMin]}]
                set x1 [expr {[$origin xMin] + [$geometry xMax]}]
                if {$orient eq "MX"} {
                    set y0 [expr {[$origin yMin] + $height - [$geometry yMax]}]
                    set y1 [expr {[$origin yMin] + $height - [$geometry yMin]}]
                } else {
                    set y0 [expr {[$origin yMin] + [$geometry yMin]}]
                    set y1 [expr {[$origin yMin] + [$geometry yMax]}]
                }
                set crossed 0
                foreach stripe $stripes {
                    lassign $stripe u0 v0 u1 v1
                    if {$u0 <= $x0 && $u1 >= $x1 && $v0 < $y1 && $v1 > $y0} {
                        set crossed 1
                        break
                    }
                }
                if {!$crossed} {
                    lappend open "[$mterm getName] at [um $x0] [um $y0]"
                }
            }
        }
    }
    result sram_straps_[$macro getName] [expr {$pins > 0 && ![llength $open] && $orient in {R0 MX}}] \
        "$pins Metal4 supply pins, [llength $open] not crossed by a Metal5 stripe [lrange $open 0 3]"
}

# metal5 straps over the standard-cell rows at the stated pitch, each joined to a
# rail of its net below (through a stack's Metal4 cut) and to a TopMetal1 stripe above
set macro_zones {}
foreach macro $macros {
    set box [$macro getBBox]
    set margin [expr {round($flow::macro_keepout * $dbu_per_micron)}]
    lappend macro_zones [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
proc overlaps {a b} {
    lassign $a a0 a1 a2 a3
    lassign $b b0 b1 b2 b3
    return [expr {$a0 < $b2 && $b0 < $a2 && $a1 < $b3 && $b1 < $a3}]
}
set band_y0 [$core yMin]
set band_y1 [$core yMax]
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box yMin] > $middle_y} {
        set band_y1 [expr {min($band_y1, [$box yMin])}]
    } else {
        set band_y0 [expr {max($band_y0, [$box yMax])}]
    }
}
set strap_width [expr {round($strap_width_target * $dbu_per_micron)}]
set strap_pitch [expr {round($strap_pitch_target * $dbu_per_micron)}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    set rails {}
    set cuts_up {}
    set cuts_down {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    continue
                }
                set pair [[$via getBottomLayer] getName]/[[$via getTopLayer] getName]
                if {$pair eq "Metal5/TopMetal1"} {
                    lappend cuts_up $rect
                } elseif {$pair eq "Metal4/Metal5"} {
                    lappend cuts_down $rect
                }
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq "Metal1" && [$box getWireShapeType] eq "FOLLOWPIN"} {
                lappend rails $rect
            } elseif {$layer eq "Metal5" && [$box getDY] == $strap_width && [$box getDX] > $strap_pitch / 4} {
                set over_macro 0
                foreach zone $macro_zones {
                    if {[overlaps $rect $zone]} {
                        set over_macro 1
                    }
                }
                if {!$over_macro} {
                    lappend straps $rect
                }
            }
        }
    }
    set unjoined {}
    set band_rows {}
    foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set has_rail 0
        foreach rail $rails {
            lassign $rail u0 v0 u1 v1
            if {$v0 >= $y0 && $v1 <= $y1 && $u0 < $x1 && $u1 > $x0} {
                set has_rail 1
                break
            }
        }
        set has_up 0
        foreach cut $cuts_up {
            if {[overlaps $cut $strap]} {
                set has_up 1
                break
            }
        }
        set has_down 0
        foreach cut $cuts_down {
            if {[overlaps $cut $strap]} {
                set has_down 1
                break
            }
        }
        if {!($has_rail && $has_up && $has_down)} {
            lappend unjoined [format "%.2f %.2f rail %d stripe %d stack %d" [um $x0] [um [expr {($y0 + $y1) / 2}]] $has_rail $has_up $has_down]
        }
        if {$y0 > $band_y0 && $y1 < $band_y1 && $x0 <= [$core xMin] && $x1 >= [$core xMax]} {
            lappend band_rows [expr {($y0 + $y1) / 2}]
        }
    }
    set band_rows [lsort -integer $band_rows]
    set expected [expr {int(($band_y1 - $band_y0) / $strap_pitch)}]
    set off_pitch 0
    for {set i 1} {$i < [llength $band_rows]} {incr i} {
        if {[lindex $band_rows $i] - [lindex $band_rows [expr {$i - 1}]] != $strap_pitch} {
            incr off_pitch
        }
    }
    result metal5_straps_$net_name [expr {[llength $band_rows] >= $expected && $expected > 0 && !$off_pitch && ![llength $unjoined]}] \
        [format "%d straps, %d across the band between the sram strips (at least %d), %d gaps off the %.2f um pitch, %d not joined to a rail, a stack and a stripe %s" \
            [llength $straps] [llength $band_rows] $expected $off_pitch $strap_pitch_target [llength $unjoined] [lrange $unjoined 0 2]]
}

# match window region
set regions [$block getRegions]
set window ""
foreach region $regions {
    if {[$region getName] eq "match_window"} {
        set window $region
    }
}
if {$window eq ""} {
    result window_region 0 "no region named match_window"
} else {
    set box [lindex [$window getBoundaries] 0]
    lassign $window_size_target width height
    set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
    set shape [expr {double([$box getDX]) / [$box getDY]}]
    set size_ok [expr {abs($area - $width * $height) <= $window_size_tolerance * $width * $height &&
        $shape >= $window_shape_range(min) && $shape <= $window_shape_range(max)}]
    set west_half [expr {[$box xMax] <= ([$core xMin] + [$core xMax]) / 2}]
    result window_region [expr {$size_ok && $west_half}] \
        [format "%.0f x %.0f um (%.3f mm2) at x %.0f um, target area %.3f mm2 within %.0f%%" \
            [um [$box getDX]] [um [$box getDY]] [expr {$area / 1e6}] [um [$box xMin]] \
            [expr {$width * $height / 1e6}] [expr {100 * $window_size_tolerance}]]
    set inside 0
    set members 0
    set window_insts [$window getRegionInsts]
    foreach group [$window getGroups] {
        set window_insts [concat $window_insts [$group getInsts]]
    }
    foreach inst $window_insts {
        incr members
        set cell [$inst getBBox]
        if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] &&
            [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
            incr inside
        }
    }
    set share [expr {$members ? double($inside) / $members : 0.0}]
    result window_placement [expr {$members > 0 && $share >= $window_inside_min}] \
        [format "%d of %d window cells inside the region" $inside $members]
}

# scan chains, traced from each scan input through buffers to its scan output
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|clkbuf|dlygate)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL" && [$inst findITerm GCLK] eq "NULL"}]
}

# the clock ports that reach a pin, through buffers, inverters, gates, muxes and dividers
proc clock_ports {net {depth 0}} {
    if {$net eq "NULL" || $depth > 64} {
        return {}
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        return {}
    }
    if {[string match *dbBTerm* $driver]} {
        return [list [$driver getName]]
    }
    set inst [$driver getInst]
    set inputs {}
    if {[is_flop $inst]} {
        set inputs [list CLK]
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
        set inputs [list CLK]
    } else {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs [[$iterm getMTerm] getName]
            }
        }
    }
    set found {}
    foreach pin $inputs {
        set ports [clock_ports [[$inst findITerm $pin] getNet] [expr {$depth + 1}]]
        set found [lsort -unique [concat $found [lsearch -all -inline -glob $ports clk_*]]]
    }
    return $found
}

# what drives a net through buffers: a flop, a port, a tie or other logic
proc source_of {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list none ""]
        }
        if {[string match *dbBTerm* $driver]} {
            return [list port [$driver getName]]
        }
        set inst [$driver getInst]
        if {[is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        if {[is_flop $inst]} {
            return [list flop $inst]
        }
        if {[string match *tie* [[$inst getMaster] getName]]} {
            return [list tie $inst]
        }
        return [list logic $inst]
    }
    return [list none ""]
}

proc is_first_stage {inst} {
    set own [clock_ports [[$inst findITerm CLK] getNet]]
    lassign [source_of [[$inst findITerm D] getNet]] kind source
    if {$kind eq "flop" && [clock_ports [[$source findITerm CLK] getNet]] ne $own} {
        return 1
    }
    if {$kind eq "port"} {
        return 1
    }
    set reset [$inst findITerm RESET_B]
    if {$kind eq "tie" && $reset ne "NULL"} {
        lassign [source_of [$reset getNet]] reset_kind
        return [expr {$reset_kind eq "port"}]
    }
    return 0
}

# loads reached from a net through buffers: scan inputs and ports
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found $inst
            } elseif {$pin eq "A" && [is_buffer $inst] && [$inst findITerm X] ne "NULL"} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
    }
    return $found
}

set chains_found 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set input [$block findBTerm scan_in\[$chain\]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        result chain_$chain 0 "scan_in\[$chain\] is missing or open"
        continue
    }
    set net [$input getNet]
    set flops {}
    set ended ""
    set problem ""
    while {1} {
        set loads [scan_loads $net]
        set next [lsearch -all -inline -glob $loads *dbInst*]
        set ports [lsearch -all -inline -glob $loads *dbBTerm*]
        if {[llength $next] == 1 && ![llength $ports]} {
            set inst [lindex $next 0]
            lappend flops $inst
            if {[llength $flops] > 4 * $chain_max} {
                set problem "loops"
                break
            }
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL"} {
                set problem "[$inst getName] has no Q net"
                break
            }
            continue
        }
        if {![llength $next] && [llength $ports] == 1} {
            set ended [[lindex $ports 0] getName]
        } else {
            set problem "forks into [llength $next] scan inputs and [llength $ports] ports"
        }
        break
    }
    if {$problem ne "" || $ended ne "scan_out\[$chain\]"} {
        result chain_$chain 0 "after [llength $flops] flops: [expr {$problem ne {} ? $problem : {ends at $ended}}]"
        continue
    }
    incr chains_found
    set wanted [dict get $chain_clocks $chain]
    set foreign 0
    foreach inst $flops {
        if {[clock_ports [[$inst findITerm CLK] getNet]] ne $wanted} {
            incr foreign
        }
    }
    set last [lindex $flops end]
    set ends_on_first [expr {[llength $flops] && [is_first_stage $last]}]
    result chain_$chain [expr {[llength $flops] > 0 && [llength $flops] <= $chain_max && !$foreign && !$ends_on_first}] \
        "[llength $flops] flops on $wanted, $foreign on another clock, last [expr {[llength $flops] ? [$last getName] : {none}}][expr {$ends_on_first ? { is a synchronizer's first stage} : {}}]"
}
result chain_count [expr {$chains_found == $chain_count}] "$chains_found of $chain_count chains traced from scan_in to scan_out"

# utilization after routing, fill left out
if {[info exists ::env(ROUTED_ODB)]} {
    if {![file exists $::env(ROUTED_ODB)]} {
        result routed_utilization 0 "ROUTED_ODB names no file"
    } else {
        set routed_db [odb::dbDatabase_create]
        odb::read_db $routed_db $::env(ROUTED_ODB)
        set routed [[$routed_db getChip] getBlock]
        set core [$routed getCoreArea]
        set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
        set used 0.0
        foreach inst [$routed getInsts] {
            set master [$inst getMaster]
            if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL BLOCK}} {
                set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
            }
        }
        set signal_nets 0
        set wired 0
        foreach net [$routed getNets] {
            if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                continue
            }
            incr signal_nets
            if {[$net getWire] ne "NULL"} {
                incr wired
            }
        }
        result routed_wires [expr {$signal_nets > 0 && $wired == $signal_nets}] "$wired of $signal_nets signal nets have wires"
        set utilization [expr {$used / $core_area}]
        result routed_utilization [expr {$utilization <= $routed_utilization_max}] \
            [format "%.2f%% of the core after routing, at most %.0f%%" [expr {100 * $utilization}] [expr {100 * $routed_utilization_max}]]
    }
}

puts "$checks checks, $failures failed"
if {$failures} {
    puts "CHECK_FLOORPLAN FAIL"
    exit 1
}
puts "CHECK_FLOORPLAN PASS"
