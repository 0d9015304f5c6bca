# Floorplan and scan check

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
set placed_path $::env(BUILD_DIR)/place/$synth_top.odb
set global_path $::env(BUILD_DIR)/place_global/$synth_top.odb
if {[info exists ::env(CHECK_PLACED)]} {
    set placed_path $::env(CHECK_PLACED)
}
if {[info exists ::env(CHECK_GLOBAL)]} {
    set global_path $::env(CHECK_GLOBAL)
}
foreach path [list $placed_path $global_path] {
    if {![file exists $path]} {
        puts "check_floorplan: FAIL $path is missing"
        exit 1
    }
}

set failures 0
proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "check_floorplan: pass $name: $detail"
    } else {
        puts "check_floorplan: FAIL $name: $detail"
        incr failures
    }
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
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

# Placed database
puts "check_floorplan: reading $placed_path"
read_db $placed_path
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Utilization at global placement. CI gives the global database as the
# placed one too, and it is then read once.
if {[file normalize $global_path] eq [file normalize $placed_path]} {
    set global_block $block
} else {
    puts "check_floorplan: reading $global_path"
    set global_db [odb::dbDatabase_create]
    odb::read_db $global_db $global_path
    set global_block [[$global_db getChip] getBlock]
}
set macro_area 0.0
set cell_area 0.0
foreach inst [$global_block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [polygon_area [$global_block getCoreAreaPolygon]]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
verdict utilization [expr {abs($utilization - $floorplan_utilization) <= $floorplan_utilization_tolerance}] \
    [format "%.2f%% at global placement, target %.1f%% within %.1f points" \
        [expr {100 * $utilization}] [expr {100 * $floorplan_utilization}] [expr {100 * $floorplan_utilization_tolerance}]]

# Outline: an L with the notch in the northeast corner
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
set notch_x {}
set notch_y {}
for {set index 0} {$index < [$points size]} {incr index} {
    set x [um [[$points get $index] x]]
    set y [um [[$points get $index] y]]
    dict set corners "$x $y" 1
    if {$x > [um [$die xMin]] && $x < [um [$die xMax]] && $y > [um [$die yMin]] && $y < [um [$die yMax]]} {
        set notch_x $x
        set notch_y $y
    }
}
if {$notch_x eq "" || [dict size $corners] != 6} {
    verdict outline 0 "the die is not an L with six corners"
    exit 1
}
set notch_width [expr {($die_width - $notch_x) / $die_width}]
set notch_height [expr {($die_height - $notch_y) / $die_height}]
verdict outline [expr {abs($notch_width - $floorplan_notch_width) < 0.005 && abs($notch_height - $floorplan_notch_height) < 0.005}] \
    [format "%.2f x %.2f um, notch %.1f%% of the width and %.1f%% of the height" \
        $die_width $die_height [expr {100 * $notch_width}] [expr {100 * $notch_height}]]

# Macros: on the grid, inside the core, apart, with channels to the core edge
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
set problems {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend problems "[$inst getName] is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "[$inst getName] is not fixed"
    }
    foreach {edge distance} [list west [expr {[$box xMin] - [$core xMin]}] south [expr {[$box yMin] - [$core yMin]}] \
            east [expr {[$core xMax] - [$box xMax]}] north [expr {[$core yMax] - [$box yMax]}]] {
        if {[um $distance] < $floorplan_min_channel} {
            lappend problems "[$inst getName] is [format %.1f [um $distance]] um from the core's $edge edge"
        }
    }
    if {[$box xMax] > [ord::microns_to_dbu $notch_x] && [$box yMax] > [ord::microns_to_dbu $notch_y]} {
        lappend problems "[$inst getName] reaches into the notch"
    }
    foreach other $macros {
        set taken [$other getBBox]
        if {[$box xMax] > [$taken xMin] && [$box xMin] < [$taken xMax] && [$box yMax] > [$taken yMin] && [$box yMin] < [$taken yMax]} {
            lappend problems "[$inst getName] overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
verdict macros [expr {[llength $macros] == 9 && ![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems "; "] : "[llength $macros] macros fixed on the grid, inside the core and apart"}]

# Keep-outs: no cell or row within the halo of a macro
proc near_macro {box macros halo} {
    foreach macro $macros {
        set keepout [$macro getBBox]
        if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
            [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
            return [$macro getName]
        }
    }
    return ""
}
set halo [expr {[ord::microns_to_dbu $floorplan_halo] - 1}]
set intruders {}
set notch_left [ord::microns_to_dbu $notch_x]
set notch_bottom [ord::microns_to_dbu $notch_y]
foreach row [$block getRows] {
    if {[set macro [near_macro [$row getBBox] $macros $halo]] ne ""} {
        lappend intruders "row [$row getName] in the halo of $macro"
    }
}

# Judge cells only once they are legalized, since global placement leaves
# some in the halos for legalization to move out
if {$global_block eq $block} {
    verdict keepouts [expr {![llength $intruders]}] \
        [expr {[llength $intruders] ? "[llength $intruders] intrusions, first [lindex $intruders 0]" : "no row within $floorplan_halo um of a macro; cells are judged after legalization"}]
} else {
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {![[$inst getMaster] isBlock] && [set macro [near_macro $box $macros $halo]] ne ""} {
            lappend intruders "[$inst getName] in the halo of $macro"
        }
        if {[$box xMax] > $notch_left && [$box yMax] > $notch_bottom} {
            lappend intruders "[$inst getName] in the notch"
        }
    }
    verdict keepouts [expr {![llength $intruders]}] \
        [expr {[llength $intruders] ? "[llength $intruders] intrusions, first [lindex $intruders 0]" : "no cell in the notch, no cell or row within $floorplan_halo um of a macro"}]
}

# Macro rows: coefficient row 0 upright and row 1 mirrored, read faces across the spine
set rows {{} {}}
set upper_row {}
set problems {}
foreach macro $macros {
    set name [$macro getName]
    if {[regexp {^u_coef\\?\[(\d+)\\?\]} $name -> lane]} {
        set row [expr {$lane / 3}]
        set expected [expr {$row == 0 ? "R0" : "MX"}]
        lset rows $row [concat [lindex $rows $row] [list $macro]]
    } else {
        set expected MX
        lappend upper_row $macro
        if {[[$macro getBBox] xMax] > [ord::microns_to_dbu $notch_x]} {
            lappend problems "$name lies east of the notch's inner edge"
        }
    }
    if {[$macro getOrient] ne $expected} {
        lappend problems "$name is [$macro getOrient], not $expected"
    }
}
if {[llength [lindex $rows 0]] == 3 && [llength [lindex $rows 1]] == 3} {
    set row0_top [tcl::mathfunc::max {*}[lmap macro [lindex $rows 0] {[$macro getBBox] yMax}]]
    set row1_bottom [tcl::mathfunc::min {*}[lmap macro [lindex $rows 1] {[$macro getBBox] yMin}]]
    if {$row1_bottom <= $row0_top} {
        lappend problems "row 1 does not lie above row 0, so the read faces do not meet"
    }
    set spine [expr {[um $row1_bottom] - [um $row0_top]}]
} else {
    lappend problems "the coefficient macros are not six in two rows"
    set spine 0
}
verdict orientation [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems "; "] : [format "rows R0 and MX face a %.1f um spine; the upper row is MX" $spine]}]

# Pins on their edges
proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [[$box getTechLayer] getName]]
        }
    }
    return {}
}
set problems {}
set pin_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [pin_box $bterm]
    if {![llength $box]} {
        lappend problems "$name is not placed"
        continue
    }
    lassign $box x0 y0 x1 y1 layer
    dict set pin_layers $layer 1
    if {[string match sol_* $name]} {
        set ok [expr {$x0 == 0.0}]
        set side "the west edge"
    } elseif {[string match rtr_in_* $name]} {
        set ok [expr {$x1 == $notch_x && $y0 >= $notch_y && $y1 <= $notch_y + $floorplan_router_span}]
        set side "the notch's west-facing edge near the corner"
    } elseif {[string match rtr_out_* $name]} {
        set ok [expr {$y1 == $notch_y && $x0 >= $notch_x && $x1 <= $notch_x + $floorplan_router_span}]
        set side "the notch's south-facing edge near the corner"
    } else {
        set ok [expr {$y0 == 0.0}]
        set side "the south edge"
    }
    if {!$ok} {
        lappend problems "$name is not on $side"
    }
}
set clock_core [pin_box [$block findBTerm clk_core]]
set clock_router [pin_box [$block findBTerm clk_rtr]]
set clock_x [expr {([lindex $clock_core 0] + [lindex $clock_core 2]) / 2}]
if {$floorplan_arrangement eq "hub"} {
    lassign [lindex [[odb::dbStringProperty_find $block "region hub"] getValue] 0] hub_x0 hub_y0 hub_x1 hub_y1
    if {abs($clock_x - ($hub_x0 + $hub_x1) / 2) > ($hub_x1 - $hub_x0) / 6} {
        lappend problems "clk_core is not in the middle of the hub's south edge"
    }
} elseif {abs($clock_x - $die_width / 2) > 0.05 * $die_width} {
    lappend problems "clk_core is not in the middle of the south edge"
}
if {[lindex $clock_router 0] < 0.9 * $die_width} {
    lappend problems "clk_rtr is not at the east end of the south edge"
}
verdict pins [expr {![llength $problems]}] \
    [expr {[llength $problems] ? "[llength $problems] misplaced, first [lindex $problems 0]" : "[llength [$block getBTerms]] ports on their edges"}]

# Routing layers: signals and clocks on met1 to met4, met5 for the supply only
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set problems {}
if {$top_layer ne "met4"} {
    lappend problems "the database routes signals up to $top_layer"
}
foreach setting {place_signal_layers place_clock_layers} {
    if {![string match *-met4 [set $setting]] && ![regexp {met[1-3]$} [set $setting]]} {
        lappend problems "$setting is [set $setting]"
    }
}
foreach layer [dict keys $pin_layers] {
    if {$layer ni {met1 met2 met3 met4}} {
        lappend problems "a pin is on $layer"
    }
}
verdict layers [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "signal routing and pins on met1 to met4"}]

# Scan chains: trace each from its scan_in port to its scan_out port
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

# Trace a clock pin back to its port through buffers, inverters and gates
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set flops {}
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *__sdf* $master]} {
        dict set flops [$inst getName] $inst
    } elseif {[regexp {__(df|edf)} $master]} {
        lappend plain [$inst getName]
    }
}
set problems {}
if {[llength $plain]} {
    lappend problems "[llength $plain] flops have no scan pins, first [lindex $plain 0]"
}
set on_chain {}
set core_lengths {}
set chains 0
for {set chain 0} {$chain < $place_scan_chains + 1} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        lappend problems "scan_in\[$chain\] is missing"
        continue
    }
    set net [$port getNet]
    set length 0
    set domains {}
    set last {}
    while {1} {
        set loads {}
        foreach item [loads_through_buffers $net] {
            if {[string match *dbBTerm* $item] && [string match scan_out* [$item getName]]} {
                lappend loads $item
            } elseif {[string match *dbITerm* $item] && [[$item getMTerm] getName] eq "SCD"} {
                lappend loads $item
            }
        }
        if {[llength $loads] != 1} {
            lappend problems "chain $chain forks or breaks after [expr {$last eq {} ? {its scan_in port} : [$last getName]}]"
            break
        }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} {
            if {[$load getName] ne "scan_out\[$chain\]"} {
                lappend problems "chain $chain ends on [$load getName]"
            }
            break
        }
        set last [$load getInst]
        if {[dict exists $on_chain [$last getName]]} {
            lappend problems "[$last getName] is on two chains"
            break
        }
        dict set on_chain [$last getName] $chain
        dict set domains [clock_source $last] 1
        incr length
        set net [[$last findITerm Q] getNet]
    }
    set domain [dict keys $domains]
    set expected [expr {$chain < $place_scan_chains ? [lindex $place_scan_domains 0] : [lindex $place_scan_domains 1]}]
    if {$domain ne $expected} {
        lappend problems "chain $chain runs on {$domain}, not $expected"
    }

    # The last flop must not sample a port, a constant or the other domain
    if {$last ne ""} {
        set driver_net [[$last findITerm D] getNet]
        foreach iterm [$driver_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                if {[string match *conb* [[$driver getMaster] getName]] ||
                    ([string match *__sdf* [[$driver getMaster] getName]] && [clock_source $driver] ne $expected)} {
                    lappend problems "chain $chain ends on [$last getName], which samples [$driver getName]"
                }
            }
        }
        if {[llength [$driver_net getBTerms]]} {
            lappend problems "chain $chain ends on [$last getName], which samples a port"
        }
    }
    if {$chain < $place_scan_chains} {
        lappend core_lengths $length
    }
    incr chains
}
set missing [expr {[dict size $flops] - [dict size $on_chain]}]
if {$missing} {
    lappend problems "$missing scan flops are on no chain"
}
set spread [expr {[llength $core_lengths] ? [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] : 0}]
if {$spread > 1} {
    lappend problems "the $place_scan_chains core chains differ in length by $spread flops"
}
verdict chains [expr {![llength $problems]}] \
    [expr {[llength $problems] ? "[llength $problems] faults, first [lindex $problems 0]" : "$chains chains, [dict size $on_chain] flops, core chains of $core_lengths"}]

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
