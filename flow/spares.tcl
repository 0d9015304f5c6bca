# Spare cell groups

# Collect the group's masters, the tie cell and the flop
set spare_mix {}
foreach {name count} $place_spare_cells {
    for {set index 0} {$index < $count} {incr index} {
        lappend spare_mix [$db findMaster $name]
    }
}
set spare_tie [$db findMaster [lindex $kit_tie 0]]
set spare_flop [$db findMaster $place_spare_flop]
set group_area 0.0
set group_width 0.0
foreach master [concat $spare_mix [list $spare_tie $spare_flop]] {
    set group_area [expr {$group_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    set group_width [expr {$group_width + [um [$master getWidth]]}]
}

# Find the placed cells and the free rows
set cell_points {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] ne "CORE_WELLTAP"} {
        set box [$inst getBBox]
        lappend cell_points [expr {[um [$box xMin]] + [um [$box getDX]] / 2}] [expr {[um [$box yMin]] + [um [$box getDY]] / 2}]
    }
}
set row_segments {}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_segments [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]]]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}

# Find the row position nearest to a point
proc nearest_row_point {x y} {
    global row_segments group_width
    set best {}
    set best_distance 1e30
    foreach segment $row_segments {
        lassign $segment x0 row_y x1
        set inset [expr {min($group_width / 2, ($x1 - $x0) / 2)}]
        set px [expr {min(max($x, $x0 + $inset), $x1 - $inset)}]
        set distance [expr {hypot($px - $x, $row_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $px $row_y]
        }
    }
    return $best
}

# Lay a grid over the rows, fine enough for the reach and the area share
set least [expr {int(ceil($place_spare_share / (1.0 - $place_spare_share) * $cell_area / $group_area))}]
set reach [expr {$place_spare_reach - $place_spare_margin}]
set pitch [expr {min(sqrt(2.0) * $reach, sqrt($row_area / $least))}]
set core_box [$block getCoreArea]
set groups {}
for {set y [expr {[um [$core_box yMin]] + $pitch / 2}]} {$y < [um [$core_box yMax]]} {set y [expr {$y + $pitch}]} {
    for {set x [expr {[um [$core_box xMin]] + $pitch / 2}]} {$x < [um [$core_box xMax]]} {set x [expr {$x + $pitch}]} {
        set point [nearest_row_point $x $y]
        if {[llength $point] && hypot([lindex $point 0] - $x, [lindex $point 1] - $y) < $pitch / 4} {
            lappend groups grid {*}$point
        }
    }
}
set grid_groups [expr {[llength $groups] / 3}]
puts [format "spares: %d grid groups at a %.1f um pitch (at least %d for the area share)" $grid_groups $pitch $least]

# Add groups beside the named stages, so that each of their cells has a
# group of its own label within the nearer reach. A B1 patch needs several
# gates at every bit of such a stage. A pattern that begins with net: names
# nets and stands for their drivers, whose names synthesis makes up.
foreach {label patterns} $place_spare_extra {
    set label_groups {}
    set matched 0
    set net_patterns {}
    foreach pattern $patterns {
        if {[string match net:* $pattern]} {
            lappend net_patterns [string range $pattern 4 end]
        }
    }
    set drivers {}
    if {[llength $net_patterns] > 0} {
        foreach net [$block getNets] {
            foreach pattern $net_patterns {
                if {[string match $pattern [$net getName]] && [set driver [$net getFirstOutput]] ne "NULL"} {
                    dict set drivers [[$driver getInst] getName] 1
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set driver [dict exists $drivers $name]
        foreach pattern $patterns {
            if {!$driver && ![string match $pattern $name]} {
                continue
            }
            incr matched
            set box [$inst getBBox]
            set x [expr {[um [$box xMin]] + [um [$box getDX]] / 2}]
            set y [expr {[um [$box yMin]] + [um [$box getDY]] / 2}]
            set covered 0
            foreach {gx gy} $label_groups {
                if {abs($gx - $x) + abs($gy - $y) <= $place_spare_extra_reach} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                set point [nearest_row_point $x $y]
                lappend label_groups {*}$point
                lappend groups $label {*}$point
            }
            break
        }
    }
    if {$matched == 0} {
        puts "spares: no cell matches the $label stage ($patterns)"
        exit 1
    }
    puts [format "spares: %d groups beside %d cells of the %s stage" [expr {[llength $label_groups] / 2}] $matched $label]
}

# Add groups along the path from the spine to the configuration unit
set ends {}
foreach patterns [list $place_spare_path_from $place_spare_path_to] {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set box [$inst getBBox]
                lappend xs [um [$box xMin]]
                lappend ys [um [$box yMin]]
                break
            }
        }
    }
    lappend ends [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
lassign $ends from_x from_y to_x to_y
set steps [expr {max(1, int(ceil(hypot($to_x - $from_x, $to_y - $from_y) / $place_spare_reach)))}]
for {set step 0} {$step <= $steps} {incr step} {
    set fraction [expr {double($step) / $steps}]
    lappend groups path {*}[nearest_row_point [expr {$from_x + $fraction * ($to_x - $from_x)}] [expr {$from_y + $fraction * ($to_y - $from_y)}]]
}
puts [format "spares: %d groups on the path from %.0f %.0f to %.0f %.0f" [expr {$steps + 1}] $from_x $from_y $to_x $to_y]

# Cover every cell that is still out of reach
set buckets {}
foreach {label x y} $groups {
    dict lappend buckets [expr {int(floor($x / $place_spare_reach))}],[expr {int(floor($y / $place_spare_reach))}] $x $y
}
set added 0
foreach {x y} $cell_points {
    set column [expr {int(floor($x / $place_spare_reach))}]
    set row [expr {int(floor($y / $place_spare_reach))}]
    set covered 0
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [expr {$column + $dx}],[expr {$row + $dy}]
            if {![dict exists $buckets $key]} {
                continue
            }
            foreach {gx gy} [dict get $buckets $key] {
                if {hypot($gx - $x, $gy - $y) <= $reach} {
                    set covered 1
                    break
                }
            }
        }
    }
    if {!$covered} {
        set point [nearest_row_point $x $y]
        lappend groups reach {*}$point
        dict lappend buckets [expr {int(floor([lindex $point 0] / $place_spare_reach))}],[expr {int(floor([lindex $point 1] / $place_spare_reach))}] {*}$point
        incr added
    }
}
puts "spares: $added groups added to reach every cell"

# Build each group in one row, its inputs tied, with its flop on the
# ungated clk_core root
set clock_net [[$block findBTerm clk_core] getNet]
set index 0
foreach {label x y} $groups {
    set prefix spare_$index
    set tie [odb::dbInst_create $block $spare_tie ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    [$tie findITerm [lindex $kit_tie 2]] connect $low
    [$tie findITerm [lindex $kit_tie 1]] connect $high
    set members [list $tie]
    set count 0
    foreach master $spare_mix {
        set inst [odb::dbInst_create $block $master ${prefix}_[regsub {^sky130_fd_sc_hd__} [$master getName] {}]_$count]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        lappend members $inst
        incr count
    }
    set flop [odb::dbInst_create $block $spare_flop ${prefix}_flop]
    [$flop findITerm D] connect $low
    [$flop findITerm RESET_B] connect $high
    [$flop findITerm CLK] connect $clock_net
    lappend members $flop

    # Line the group up around its point; detailed placement legalizes it
    set at [expr {$x - $group_width / 2}]
    foreach inst $members {
        $inst setLocation [dbu $at] [dbu $y]
        $inst setPlacementStatus PLACED
        set at [expr {$at + [um [[$inst getMaster] getWidth]]}]
    }
    incr index
}
global_connect

# Keep the gates and tie cells from optimization. The flops stay free,
# because the clock tree builder stops on a flop that it may not touch.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
set spare_area [expr {$index * $group_area}]
puts [format "spares: %d groups, %.0f um2, %.2f%% of the standard-cell area" \
    $index $spare_area [expr {100.0 * $spare_area / ($cell_area + $spare_area)}]]
