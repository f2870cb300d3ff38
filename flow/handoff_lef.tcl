proc subtract_box {boxes cut} {
    lassign $cut cx0 cy0 cx1 cy1
    set kept {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
            lappend kept $box
            continue
        }
        if {$cx0 > $x0} {
            lappend kept [list $x0 $y0 $cx0 $y1]
        }
        if {$cx1 < $x1} {
            lappend kept [list $cx1 $y0 $x1 $y1]
        }
        set left [expr {max($x0, $cx0)}]
        set right [expr {min($x1, $cx1)}]
        if {$cy0 > $y0} {
            lappend kept [list $left $y0 $right $cy0]
        }
        if {$cy1 < $y1} {
            lappend kept [list $left $cy1 $right $y1]
        }
    }
    return $kept
}

proc lef_rect {text} {
    lmap value $text {expr {round($value * 1000)}}
}

# The abstract lists the pins in the database's order of ports. An ECO's database, which comes
# back from a DEF, has them in another order than the database that it started from, so its
# abstract can take the start's order from a file of port names, one a line.
proc order_pins {lines order_file} {
    set channel [open $order_file]
    set order [lsearch -all -inline -not -exact [split [read $channel] "\n"] ""]
    close $channel
    set prefix {}
    set suffix {}
    set blocks [dict create]
    set owner ""
    foreach line $lines {
        if {$owner eq "" && [regexp {^  PIN (\S+)$} $line -> owner]} {
            if {[dict exists $blocks $owner]} {
                utl::error FLW 43 "pin $owner twice in the abstract"
            }
            if {[llength $suffix]} {
                utl::error FLW 45 "lines between the abstract's pins, which order_pins does not keep"
            }
            dict set blocks $owner [list $line]
        } elseif {$owner ne ""} {
            dict lappend blocks $owner $line
            if {$line eq "  END $owner"} {
                set owner ""
            }
        } elseif {[dict size $blocks]} {
            lappend suffix $line
        } else {
            lappend prefix $line
        }
    }
    if {$owner ne "" || [lsort [dict keys $blocks]] ne [lsort $order]} {
        utl::error FLW 44 "the abstract's pins differ from those in $order_file"
    }
    set ordered $prefix
    foreach name $order {
        lappend ordered {*}[dict get $blocks $name]
    }
    return [concat $ordered $suffix]
}

# write_abstract_lef covers every occupied layer with one obstruction over the whole block,
# pins included, so a router that honours it can't reach a pin. Each pin is cut out of the
# obstruction on its layer with the layer's minimum spacing around it.
proc open_pins_in_obstructions {abstract_lef lef} {
    set input [open $abstract_lef]
    set text [read $input]
    close $input

    set pins [dict create]
    set obstructions [dict create]
    set head {}
    set tail {}
    set place head
    set owner ""
    set layer ""
    foreach line [split $text "\n"] {
        if {$place eq "obstructions"} {
            if {$line eq "  END"} {
                set place tail
            } elseif {[regexp {^\s*LAYER (\S+) ;$} $line -> layer]} {
                dict set obstructions $layer {}
            } elseif {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]} {
                dict lappend obstructions $layer [lef_rect [list $x0 $y0 $x1 $y1]]
            } else {
                utl::error FLW 41 "unexpected obstruction line in $abstract_lef: $line"
            }
            continue
        }
        if {$place eq "head" && $line eq "  OBS"} {
            set place obstructions
            continue
        }
        lappend $place $line
        if {[regexp {^  PIN (\S+)$} $line -> owner]} {
        } elseif {[regexp {^  END (\S+)$} $line]} {
            set owner ""
        } elseif {$owner ne "" && [regexp {^\s*LAYER (\S+) ;$} $line -> layer]} {
        } elseif {$owner ne "" && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]} {
            dict lappend pins $layer [lef_rect [list $x0 $y0 $x1 $y1]]
        }
    }
    if {$place ne "tail"} {
        utl::error FLW 40 "$abstract_lef has no complete obstruction section"
    }
    foreach layer [concat [dict keys $pins] [dict keys $obstructions]] {
        if {$layer eq "TopMetal2"} {
            utl::error FLW 42 "$abstract_lef has shapes on TopMetal2, which the chip owns"
        }
    }

    set tech [ord::get_db_tech]
    set scale [expr {1000.0 / [$tech getDbUnitsPerMicron]}]
    set section_text "  OBS\n"
    dict for {layer boxes} $obstructions {
        if {[dict exists $pins $layer]} {
            set spacing [expr {round([[$tech findLayer $layer] getSpacing] * $scale)}]
            foreach pin [lsort -integer -index 0 [dict get $pins $layer]] {
                lassign $pin x0 y0 x1 y1
                set boxes [subtract_box $boxes [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
                    [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]]
            }
        }
        append section_text "    LAYER $layer ;\n"
        foreach box $boxes {
            append section_text "     RECT  [join [lmap value $box {format %.3f [expr {$value / 1000.0}]}]] ;\n"
        }
    }
    append section_text "  END\n"

    if {[info exists ::env(HANDOFF_PIN_ORDER)] && $::env(HANDOFF_PIN_ORDER) ne ""} {
        set head [order_pins $head $::env(HANDOFF_PIN_ORDER)]
    }

    set output [open $lef w]
    puts $output [join $head "\n"]
    puts -nonewline $output $section_text
    puts -nonewline $output [join $tail "\n"]
    close $output
}
