# Layout check

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
set final_path $::env(BUILD_DIR)/final/$synth_top.odb
set global_path $::env(BUILD_DIR)/place_global/$synth_top.odb
if {[info exists ::env(CHECK_FINAL)]} {
    set final_path $::env(CHECK_FINAL)
}
if {[info exists ::env(CHECK_GLOBAL)]} {
    set global_path $::env(CHECK_GLOBAL)
}
foreach path [list $final_path $global_path] {
    if {![file exists $path]} {
        puts "check_layout: FAIL $path is missing"
        exit 1
    }
}

set failures 0
proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "check_layout: pass $name: $detail"
    } else {
        puts "check_layout: FAIL $name: $detail"
        incr failures
    }
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc cell_area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Sum the area of a polygon given as odb points
proc polygon_area {polygon} {
    set points [$polygon getPoints]
    set count [$points size]
    set twice 0.0
    for {set index 0} {$index < $count} {incr index} {
        set point [$points get $index]
        set next [$points get [expr {($index + 1) % $count}]]
        set twice [expr {$twice + double([$point x]) * [$next y] - double([$next x]) * [$point y]}]
    }
    return [expr {abs($twice) / 2.0 / pow([ord::microns_to_dbu 1.0], 2)}]
}

# Final database
puts "check_layout: reading $final_path"
read_db $final_path
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "check_layout: FAIL $final_path holds no block"
    exit 1
}

# Utilization at global placement, with the final figure beside it
puts "check_layout: reading $global_path"
set global_db [odb::dbDatabase_create]
odb::read_db $global_db $global_path
set global_block [[$global_db getChip] getBlock]
set macro_area 0.0
set global_area 0.0
foreach inst [$global_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [cell_area $master]}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set global_area [expr {$global_area + [cell_area $master]}]
    }
}
set free_area [expr {[polygon_area [$global_block getCoreAreaPolygon]] - $macro_area}]
set utilization [expr {$global_area / $free_area}]

set final_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
        set final_area [expr {$final_area + [cell_area $master]}]
    }
}
set final_free [expr {[polygon_area [$block getCoreAreaPolygon]] - $macro_area}]
verdict utilization [expr {abs($utilization - $floorplan_utilization) <= $floorplan_utilization_tolerance}] \
    [format "%.2f%% at global placement, target %.1f%% within %.1f points; %.2f%% on the final database (reported)" \
        [expr {100 * $utilization}] [expr {100 * $floorplan_utilization}] [expr {100 * $floorplan_utilization_tolerance}] \
        [expr {100 * $final_area / $final_free}]]

# Spare groups by the index in their instance names
set group_members {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} {
        dict lappend group_members $index $inst
    }
}
set spare_flop_family [regsub {_\d+$} $place_spare_flop {}]
set mix [list [lindex $kit_tie 0] $place_spare_flop]
foreach {name count} $place_spare_cells {
    lappend mix {*}[lrepeat $count $name]
}
set mix [lsort $mix]
set spare_area 0.0
set incomplete {}
set centres {}
dict for {index members} $group_members {
    set masters {}
    set xs 0.0
    set ys 0.0
    foreach inst $members {
        set master [$inst getMaster]
        lappend masters [regsub "^${spare_flop_family}_\\d+\$" [$master getName] $place_spare_flop]
        set spare_area [expr {$spare_area + [cell_area $master]}]
        set box [$inst getBBox]
        set xs [expr {$xs + [um [$box xMin]] + [um [$box getDX]] / 2}]
        set ys [expr {$ys + [um [$box yMin]] + [um [$box getDY]] / 2}]
    }
    if {[lsort $masters] ne $mix} {
        lappend incomplete spare_$index
    }
    lappend centres $index [expr {$xs / [llength $members]}] [expr {$ys / [llength $members]}]
}
set groups [dict size $group_members]
set share [expr {$global_area > 0 ? $spare_area / $global_area : 0}]
verdict spare_area [expr {$groups && $share >= $place_spare_share && ![llength $incomplete]}] \
    [format "%d groups, %.0f um2, %.2f%% of the standard-cell area at global placement, at least %.1f%%%s" \
        $groups $spare_area [expr {100 * $share}] [expr {100 * $place_spare_share}] \
        [expr {[llength $incomplete] ? "; [llength $incomplete] groups lack part of the mix, first [lindex $incomplete 0]" : ""}]]

# Distance from every standard cell to the nearest group centre, searched
# in buckets one reach wide
set reach $place_spare_reach
set buckets {}
foreach {index x y} $centres {
    dict lappend buckets [expr {int(floor($x / $reach))}],[expr {int(floor($y / $reach))}] $x $y
}
set worst 0.0
set worst_name ""
set beyond {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match spare_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {[um [$box xMin]] + [um [$box getDX]] / 2}]
    set y [expr {[um [$box yMin]] + [um [$box getDY]] / 2}]
    set column [expr {int(floor($x / $reach))}]
    set row [expr {int(floor($y / $reach))}]
    set nearest 1e30
    for {set ring 1} {$nearest > $ring * $reach && $ring < 64} {incr ring} {
        for {set dx -$ring} {$dx <= $ring} {incr dx} {
            for {set dy -$ring} {$dy <= $ring} {incr dy} {
                set key [expr {$column + $dx}],[expr {$row + $dy}]
                if {![dict exists $buckets $key]} {
                    continue
                }
                foreach {gx gy} [dict get $buckets $key] {
                    set nearest [expr {min($nearest, hypot($gx - $x, $gy - $y))}]
                }
            }
        }
    }
    if {$nearest > $reach} {
        lappend beyond [format "%s %.1f um" [$inst getName] $nearest]
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_name [$inst getName]
    }
}
verdict spare_reach [expr {$groups && $worst <= $reach}] \
    [format "largest distance %.1f um (%s), at most %.1f um%s" $worst $worst_name $reach \
        [expr {[llength $beyond] ? "; [llength $beyond] cells beyond: [join [lrange $beyond 0 4] {, }]" : ""}]]

# Pins on their edges. The notch corner is the outline's inner vertex.
set die [$block getDieArea]
set die_width [um [$die dx]]
set points [[$block getDieAreaPolygon] getPoints]
set notch_x ""
set notch_y ""
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    if {[$point x] > [$die xMin] && [$point x] < [$die xMax] && [$point y] > [$die yMin] && [$point y] < [$die yMax]} {
        set notch_x [um [$point x]]
        set notch_y [um [$point y]]
    }
}

proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    return {}
}

set problems {}
set ports 0
if {$notch_x eq ""} {
    lappend problems "the outline has no notch"
} else {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr ports
        set box [pin_box $bterm]
        if {![llength $box]} {
            lappend problems "$name is not placed"
            continue
        }
        lassign $box x0 y0 x1 y1
        if {[string match sol_* $name]} {
            set ok [expr {$x0 == [um [$die xMin]]}]
            set side "the west edge"
        } elseif {[string match rtr_in_* $name]} {
            set ok [expr {$x1 == $notch_x && $y0 >= $notch_y}]
            set side "the notch's west-facing edge"
        } elseif {[string match rtr_out_* $name]} {
            set ok [expr {$y1 == $notch_y && $x0 >= $notch_x}]
            set side "the notch's south-facing edge"
        } else {
            set ok [expr {$y0 == [um [$die yMin]]}]
            set side "the south edge"
        }
        if {!$ok} {
            lappend problems "$name is not on $side"
        }
    }
    set clock_core [pin_box [$block findBTerm clk_core]]
    set clock_router [pin_box [$block findBTerm clk_rtr]]
    # In the hub arrangement the floorplan puts clk_core in the middle of
    # the hub's south edge, as scripts/check_floorplan.tcl checks
    if {![llength $clock_core]} {
        lappend problems "clk_core has no pin"
    } elseif {$floorplan_arrangement eq "hub"} {
        set clock_x [expr {([lindex $clock_core 0] + [lindex $clock_core 2]) / 2}]
        set hub [odb::dbStringProperty_find $block "region hub"]
        if {$hub eq "NULL" || $hub eq ""} {
            lappend problems "the database has no hub region to place clk_core against"
        } else {
            lassign [lindex [$hub getValue] 0] hub_x0 hub_y0 hub_x1 hub_y1
            if {abs($clock_x - ($hub_x0 + $hub_x1) / 2) > ($hub_x1 - $hub_x0) / 6} {
                lappend problems "clk_core is not in the middle of the hub's south edge"
            }
        }
    } elseif {abs(([lindex $clock_core 0] + [lindex $clock_core 2]) / 2 - $die_width / 2) > 0.05 * $die_width} {
        lappend problems "clk_core is not in the middle of the south edge"
    }
    if {![llength $clock_router] || [lindex $clock_router 0] < 0.9 * $die_width} {
        lappend problems "clk_rtr is not at the east end of the south edge"
    }
}
verdict pins [expr {$ports && ![llength $problems]}] \
    [expr {[llength $problems] ? "[llength $problems] misplaced, first [lindex $problems 0]" : "$ports ports on their edges"}]

# Follow a net's loads through buffers to the pins that they reach
proc loads_through_buffers {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {__(buf|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                lappend found $iterm
            }
        }
        foreach bterm [$current getBTerms] {
            lappend found $bterm
        }
    }
    return $found
}

# Trace every chain from its scan_in port to find the flops on chains
set on_chain {}
set chain_problems {}
for {set chain 0} {$chain < $place_scan_chains + 1} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend chain_problems "scan_in\[$chain\] is missing"
        continue
    }
    set net [$port getNet]
    while {1} {
        set next {}
        set ends 0
        foreach item [loads_through_buffers $net] {
            if {[string match *dbBTerm* $item] && [string match scan_out* [$item getName]]} {
                incr ends
            } elseif {[string match *dbITerm* $item] && [[$item getMTerm] getName] eq "SCD"} {
                lappend next [$item getInst]
            }
        }
        if {$ends + [llength $next] != 1} {
            lappend chain_problems "chain $chain forks or breaks"
            break
        }
        if {$ends} {
            break
        }
        set flop [lindex $next 0]
        if {[dict exists $on_chain [$flop getName]]} {
            lappend chain_problems "chain $chain meets [$flop getName] twice"
            break
        }
        dict set on_chain [$flop getName] $chain
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend chain_problems "chain $chain stops at [$flop getName]"
            break
        }
    }
}

# Trace a clock pin back to its port through buffers and inverters alone,
# and return the port, or the first other cell on the way
proc clock_root {iterm} {
    set net [$iterm getNet]
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [list port [[lindex [$net getBTerms] 0] getName] $inversions]
        }
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return [list undriven [$net getName] $inversions]
        }
        set master [[$driver getMaster] getName]
        if {![regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$} $master -> kind]} {
            return [list cell "[$driver getName] ($master)" $inversions]
        }
        if {[string match *inv $kind]} {
            incr inversions
        }
        set net [[$driver findITerm A] getNet]
    }
    return [list undriven "a path of 64 stages" $inversions]
}

# Spare flops on chains and on ungated clk_core leaves. Repair may have
# given a flop a stronger drive.
set flops 0
set resized 0
set problems {}
foreach {index members} $group_members {
    foreach inst $members {
        if {![string match ${spare_flop_family}_* [[$inst getMaster] getName]]} {
            continue
        }
        incr flops
        if {[[$inst getMaster] getName] ne $place_spare_flop} {
            incr resized
        }
        set name [$inst getName]
        if {![dict exists $on_chain $name]} {
            lappend problems "$name is on no scan chain"
        } elseif {[dict get $on_chain $name] >= $place_scan_chains} {
            lappend problems "$name is on the clk_rtr chain"
        }
        lassign [clock_root [$inst findITerm CLK]] kind source inversions
        if {$kind ne "port" || $source ne "clk_core"} {
            lappend problems "$name is clocked through $source"
        } elseif {$inversions % 2} {
            lappend problems "$name sees an inverted clk_core"
        }
    }
}
if {$flops != $groups} {
    lappend problems "$flops spare flops in $groups groups"
}
lappend problems {*}$chain_problems
verdict spare_flops [expr {$flops == $groups && $flops && ![llength $problems]}] \
    [expr {[llength $problems] ? "[llength $problems] faults, first [lindex $problems 0]" : \
        "$flops spare flops ($resized resized) on the clk_core chains, each clocked from clk_core through buffers alone"}]

if {$failures} {
    puts "check_layout: $failures checks failed"
    exit 1
}
puts "check_layout: all checks passed"
