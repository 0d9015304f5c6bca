# Ferrol-MME: buffers that lead a net round a macro

# A net whose driver can reach a load only across a macro (both L-shaped
# routes cross the macro's keep-out) gets a buffer for those loads at the
# point round the keep-out that joins them with the least wire: a corner of
# the keep-out, or the foot of the driver's place on one of its sides. The
# macros block met1 to met4, so global routing counts each gcell of a wire
# over a macro as overflow. u_satcurve's port-0 read data, from the
# capture registers in the north channel to the configuration unit beneath
# the macro, crossed it so (run r67: 461 overflow over u_satcurve at the
# first global route, 279 with these buffers in run r69).

proc detour_keepouts {block halo} {
    set boxes {}
    set margin [ord::microns_to_dbu $halo]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# Whether an axis-parallel segment runs through a keep-out's inside
proc detour_crosses {boxes x0 y0 x1 y1} {
    if {$x0 > $x1} {
        lassign [list $x1 $x0] x0 x1
    }
    if {$y0 > $y1} {
        lassign [list $y1 $y0] y0 y1
    }
    foreach box $boxes {
        lassign $box a0 b0 a1 b1
        if {$x1 > $a0 && $x0 < $a1 && $y1 > $b0 && $y0 < $b1} {
            return 1
        }
    }
    return 0
}

# Whether one of the two L-shaped routes between two points stays clear
proc detour_clear {boxes ax ay bx by} {
    if {![detour_crosses $boxes $ax $ay $bx $ay] && ![detour_crosses $boxes $bx $ay $bx $by]} {
        return 1
    }
    if {![detour_crosses $boxes $ax $ay $ax $by] && ![detour_crosses $boxes $ax $by $bx $by]} {
        return 1
    }
    return 0
}

proc detour_inside {boxes x y} {
    foreach box $boxes {
        lassign $box a0 b0 a1 b1
        if {$x > $a0 && $x < $a1 && $y > $b0 && $y < $b1} {
            return $box
        }
    }
    return {}
}

proc detour_pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc detour_cost {boxes px py driver loads} {
    set penalty 100000000
    lassign $driver dx dy
    set cost [expr {abs($px - $dx) + abs($py - $dy)}]
    if {![detour_clear $boxes $dx $dy $px $py]} {
        incr cost $penalty
    }
    set count [llength $loads]
    foreach load $loads {
        lassign $load lx ly
        set cost [expr {$cost + (abs($px - $lx) + abs($py - $ly)) / $count}]
        if {![detour_clear $boxes $px $py $lx $ly]} {
            set cost [expr {$cost + $penalty / $count}]
        }
    }
    return $cost
}

# Buffer the trapped loads of the nets that match a pattern. Clock nets,
# nets on macro pins or ports and nets of more than 30 pins are left alone.
proc detour_nets {block halo cell {pattern *}} {
    set boxes [detour_keepouts $block $halo]
    set core [$block getCoreArea]
    set step [ord::microns_to_dbu 3.0]
    set count 0
    set plans {}
    foreach net [$block getNets] {
        if {![string match $pattern [$net getName]]} {
            continue
        }
        if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] > 30 || [$net isSpecial]} {
            continue
        }
        set driver {}
        set loads {}
        set macro_pin 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set macro_pin 1
                break
            }
            if {[$iterm isOutputSignal]} {
                set driver [detour_pin_point $iterm]
            } else {
                lappend loads $iterm [detour_pin_point $iterm]
            }
        }
        if {$macro_pin || $driver eq {} || [llength [$net getBTerms]] > 0} {
            continue
        }
        lassign $driver dx dy
        set trapped {}
        set points {}
        foreach {iterm point} $loads {
            lassign $point lx ly
            if {![detour_clear $boxes $dx $dy $lx $ly]} {
                lappend trapped $iterm
                lappend points $point
            }
        }
        if {[llength $trapped] == 0} {
            continue
        }
        set best {}
        set best_cost {}
        foreach box $boxes {
            lassign $box a0 b0 a1 b1
            set a0 [expr {$a0 - $step}]
            set b0 [expr {$b0 - $step}]
            set a1 [expr {$a1 + $step}]
            set b1 [expr {$b1 + $step}]
            foreach {px py} [list $a0 $b0 $a0 $b1 $a1 $b0 $a1 $b1 $a0 $dy $a1 $dy $dx $b0 $dx $b1] {
                if {$px < [$core xMin] || $px > [$core xMax] || $py < [$core yMin] || $py > [$core yMax]} {
                    continue
                }
                if {[detour_inside $boxes $px $py] ne {}} {
                    continue
                }
                set cost [detour_cost $boxes $px $py $driver $points]
                if {$best_cost eq {} || $cost < $best_cost} {
                    set best [list $px $py]
                    set best_cost $cost
                }
            }
        }
        if {$best eq {} || $best_cost >= 100000000} {
            continue
        }
        lappend plans $net $trapped $best
    }
    foreach {net trapped best} $plans {
        lassign $best px py
        set pins [lmap iterm $trapped {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
        set name detour_$count
        insert_buffer -buffer_cell $cell -net [sta::find_net [$net getName]] -load_pins $pins \
            -location [list [ord::dbu_to_microns $px] [ord::dbu_to_microns $py]] -buffer_name $name -net_name $name
        incr count
    }
    return $count
}
