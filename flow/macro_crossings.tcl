# Ferrol-MME: nets whose global routes cross a macro's obstructions
#
# Global routing with overflow allowed runs a few nets through gcells over
# an SRAM, where the abstract obstructs met1 and met2 over the whole macro
# and met3 over nearly all of it, so that no wire may go. The detailed
# router's windows (seven gcells, about 48 um) cannot take such a wire round
# a macro 400 to 680 um wide, and the wire ends as shorts against the
# macro's obstruction (run r95: 123 to 326 markers inside the macros from
# row 9 to row 36, while those outside fell from 4,394 to 74).
#
# macro_crossing_nets returns a dict of macro instance name to the nets
# that have a guide on a routing layer where that macro's abstract
# obstructs the area the guide covers, more than one gcell (6.9 um) inside
# the macro's outline, so that pin access at its edges is not counted.
# It fails when the block holds no macro.

proc macro_crossing_nets {block} {
    set inset [expr {round(6.9 * [$block getDbUnitsPerMicron])}]

    # Obstruction rectangles of each macro by layer, in the block's
    # coordinates, clipped to the outline less the inset
    set obstructions {}
    set crossing {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "BLOCK"} {
            continue
        }
        set name [$inst getName]
        dict set crossing $name {}
        set outline [$inst getBBox]
        set cx0 [expr {[$outline xMin] + $inset}]
        set cy0 [expr {[$outline yMin] + $inset}]
        set cx1 [expr {[$outline xMax] - $inset}]
        set cy1 [expr {[$outline yMax] - $inset}]
        set orient [$inst getOrient]
        if {$orient ni {R0 MX MY R180}} {
            error "macro_crossings: $name has orientation $orient, which is not mapped"
        }
        set ox [$outline xMin]
        set oy [$outline yMin]
        set width [$master getWidth]
        set height [$master getHeight]
        foreach obs [$master getObstructions] {
            set layer [$obs getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                continue
            }
            # The master's coordinates, mirrored as the orientation asks
            set mx0 [$obs xMin]
            set mx1 [$obs xMax]
            set my0 [$obs yMin]
            set my1 [$obs yMax]
            if {$orient in {MY R180}} {
                lassign [list [expr {$width - $mx1}] [expr {$width - $mx0}]] mx0 mx1
            }
            if {$orient in {MX R180}} {
                lassign [list [expr {$height - $my1}] [expr {$height - $my0}]] my0 my1
            }
            set x0 [expr {max($ox + $mx0, $cx0)}]
            set y0 [expr {max($oy + $my0, $cy0)}]
            set x1 [expr {min($ox + $mx1, $cx1)}]
            set y1 [expr {min($oy + $my1, $cy1)}]
            if {$x0 < $x1 && $y0 < $y1} {
                dict lappend obstructions [$layer getName] [list $name $x0 $y0 $x1 $y1]
            }
        }
    }
    if {![dict size $crossing]} {
        error "macro_crossings: the block holds no macro"
    }

    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            if {![dict exists $obstructions $layer]} {
                continue
            }
            set box [$guide getBox]
            foreach rect [dict get $obstructions $layer] {
                lassign $rect macro x0 y0 x1 y1
                if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                    if {$net ni [dict get $crossing $macro]} {
                        dict lappend crossing $macro $net
                    }
                    break
                }
            }
        }
    }
    return $crossing
}

# The number of guides in the block, to tell a block without global routes
proc macro_crossings_guides {block} {
    set guides 0
    foreach net [$block getNets] {
        incr guides [llength [$net getGuides]]
    }
    return $guides
}

# Route the nets that cross a macro's obstruction again, alone, so that
# each takes the shortest way round the macros; the other nets keep their
# global routes (guides). Routed alone, these nets see no other net's
# demand, and the detailed router settles the few tracks that they add
# where they pass. Needs the routing layers and the layer adjustments of
# the global-route stage set beforehand. Returns the number of nets routed
# again and the number that still cross afterwards.
proc reroute_macro_crossings {block} {
    set nets {}
    dict for {macro crossing} [macro_crossing_nets $block] {
        foreach net $crossing {
            if {$net ni $nets} {
                lappend nets $net
            }
        }
    }
    if {![llength $nets]} {
        return [list 0 0]
    }
    foreach net $nets {
        grt::add_net_to_route $net
    }
    global_route -allow_congestion
    set left 0
    dict for {macro crossing} [macro_crossing_nets $block] {
        incr left [llength $crossing]
    }
    return [list [llength $nets] $left]
}

# The nets that the detailed router's report (-output_drc) names in a
# marker beside a macro's instance, that is, the wires that short against
# or crowd a macro's obstruction. Supply nets are left out. Fails on a
# missing report or on a marker whose sources cannot be read.
proc macro_marker_nets {report block} {
    if {![file exists $report]} {
        error "macro_crossings: no report $report"
    }
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            dict set macros [$inst getName] 1
        }
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set names {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {![string match "srcs:*" $line]} {
            continue
        }
        set nets {}
        set beside 0
        foreach source [lrange [split $line] 1 end] {
            if {[regexp {^net:(.+)$} $source -> name]} {
                lappend nets $name
            } elseif {[regexp {^inst:(.+)$} $source -> name]} {
                if {[dict exists $macros $name]} {
                    set beside 1
                }
            } elseif {$source ne "" && ![regexp {^(obstruction|pin|bterm|iterm):} $source]} {
                error "macro_crossings: source '$source' of $report not understood"
            }
        }
        if {$beside} {
            foreach name $nets {
                dict set names $name 1
            }
        }
    }
    set result {}
    foreach name [dict keys $names] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "macro_crossings: $report names net $name, which the block does not hold"
        }
        if {[$net getSigType] ni {POWER GROUND}} {
            lappend result $net
        }
    }
    return $result
}
