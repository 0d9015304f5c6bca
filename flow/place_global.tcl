# Ferrol-MME global placement: scan flops, tie cells, global placement,
# spare groups and scan chains. Repair and legalization follow in place.tcl.

source [file dirname [info script]]/kit.tcl
set out $::env(BUILD_DIR)/place_global
file mkdir $out
read_db $::env(BUILD_DIR)/pdn/$synth_top.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Set up timing and routing
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
set_routing_layers -signal $place_signal_layers -clock $place_clock_layers
set_dont_use $kit_dont_use
read_sdc $::env(SDC_FUNC)

# Swap every flop for its scan twin. The scan pins stay open until the
# chains are stitched by location after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regsub {__df([rsx]tp_\d)$} [$master getName] {__sdf\1} twin_name]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster $twin_name] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    incr swapped
}
global_connect
puts "place: $swapped flops swapped for scan flops"

# Give each constant load its own tie cell, then place globally. Tie
# cells get a site of padding on each side, because conb_1 next to some
# cells breaks the npc.2 rule.
set_placement_padding -masters [lindex $kit_tie 0] -left 1 -right 1

# Keep the two tie nets that B1 moves to other drivers in one piece, so
# that the B1 patch finds them by name
set_dont_touch [get_cells {u_config.u_overflow_tie u_config.u_stepping_tie}]
foreach output [lrange $kit_tie 1 2] {
    repair_tie_fanout [lindex $kit_tie 0]/$output
}

# Place each SRAM read-data capture register beside its data pin, just
# outside the halo, and hold it there while the rest is placed. A read gets
# only the half cycle after the falling edge, and left free the placer drew
# these registers up to a millimetre away, across other macros, onto other
# clock branches than their macro's (run r28).
set halo [[odb::dbDoubleProperty_find $block "macro halo"] getValue]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set captured {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ni $kit_sram_masters} {
        continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![regexp {^dout[01]\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set offset [expr {$halo + ($bit % 2) * $row_height}]
        foreach load [$net getITerms] {
            set register [$load getInst]
            if {[[$load getMTerm] getName] ne "D" || ![string match *__sdf* [[$register getMaster] getName]]} {
                continue
            }
            set width [[$register getMaster] getWidth]
            if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
                set y [expr {[$box yMin] - [dbu [expr {$offset + $row_height}]]}]
            } else {
                set y [expr {[$box yMax] + [dbu $offset]}]
            }
            $register setLocation [expr {$x - $width / 2}] $y
            $register setPlacementStatus FIRM
            lappend captured $register
        }
    }
}
puts "place: [llength $captured] read-data capture registers placed beside their SRAM pins"
# Build the host port-0 write network along the openings. Each bit of the
# host write data and address drives the port-0 pins of six or seven macros
# on three faces: the first row's in the south channel, the second row's
# under the upper band and the upper row's in the north channel. Left to
# placement, its Steiner trees ran straight across the macro rows, and the
# repair buffers on them were legalized on either side. On run r43's
# clock-tree database global routing left 6,524 overflow, and 1,288 with
# this network taken out (its 288 read-data nets taken out instead: 6,564).
# So each bit gets three buffers, held during global placement like the
# capture registers:
# - one for the second row where the strip under the notch meets the
#   channel under the upper macros; it drives the second row's pins and the
#   buffer for the first row, so its tree runs along the second row's port-0
#   faces and down the lane gap east of the hub (run r46 put this buffer at
#   the gap's top, under the notch, and the configuration unit's wires to
#   it cut through the notch corner: 4,168 against 3,205 overflow in r49);
# - one for the first row in the south channel at the gap's south end;
# - one for the upper units in the north channel beside the notch.
proc host_cluster {cx cy count index pitch} {
    set columns [expr {min($count, 8)}]
    set column [expr {$index % $columns}]
    set row [expr {$index / $columns}]
    return [list [expr {$cx + ($column - ($columns - 1) / 2.0) * $pitch}] [expr {$cy + $row * 2.72}]]
}
set held {}
if {$floorplan_arrangement eq "hub"} {
    set macro_box {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set macro_box [string map {\\ ""} [lindex [split [$inst getName] .] 0]] [$inst getBBox]
        }
    }
    set gap_x [expr {([[dict get $macro_box u_coef\[1\]] xMax] + [[dict get $macro_box u_coef\[2\]] xMin]) / 2000.0}]
    set row1_top [expr {[[dict get $macro_box u_coef\[4\]] yMax] / 1000.0}]
    set east_unit [lindex $floorplan_upper_row end]
    set upper_top [expr {[[dict get $macro_box $east_unit] yMax] / 1000.0}]
    set core [$block getCoreArea]
    set core_bottom [expr {[$core yMin] / 1000.0}]
    set notch_left 0.0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set notch_left [expr {[[$blockage getBBox] xMin] / 1000.0}]
        }
    }
    set buses {}
    foreach net [$block getNets] {
        set faces {}
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock] && [regexp {^(din0|addr0)} [[$iterm getMTerm] getName]]} {
                dict set faces [[$iterm getInst] getName] 1
            }
        }
        if {[dict size $faces] > 1} {
            lappend buses $net
        }
    }
    set count [llength $buses]
    set index 0
    set pitch [expr {[um [[$db findMaster sky130_fd_sc_hd__buf_8] getWidth]] + 2 * $floorplan_site_width}]
    foreach net $buses {
        set row0 {}
        set row1 {}
        set upper {}
        foreach iterm [$net getITerms] {
            set unit [string map {\\ ""} [lindex [split [[$iterm getInst] getName] .] 0]]
            if {[regexp {^u_coef\[(\d+)\]$} $unit -> lane]} {
                if {$lane < 3} { lappend row0 $iterm } else { lappend row1 $iterm }
            } elseif {$unit in $floorplan_upper_row} {
                lappend upper $iterm
            }
        }
        set name [regsub -all {[^A-Za-z0-9]+} [$net getName] _]
        set spots [list \
            row1 [host_cluster [expr {$notch_left - 4.5 * $pitch}] [expr {$row1_top + $halo + 2.72}] $count $index $pitch] \
            row0 [host_cluster $gap_x [expr {$core_bottom + 2.72}] $count $index $pitch] \
            upper [host_cluster [expr {$notch_left - 4.5 * $pitch}] [expr {$upper_top + $halo + 2.72}] $count $index $pitch]]
        foreach {group loads} [list row1 [concat $row1 $row0] upper $upper row0 $row0] {
            if {[llength $loads] == 0} {
                continue
            }
            set from [[lindex $loads 0] getNet]
            set pins [lmap iterm $loads {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
            insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [sta::find_net [$from getName]] -load_pins $pins \
                -location [dict get $spots $group] -buffer_name host_${group}_$name -net_name host_${group}_$name
            foreach iterm [[[lindex $loads 0] getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend held [$iterm getInst]
                }
            }
        }
        incr index
    }
    foreach buffer $held {
        $buffer setPlacementStatus FIRM
    }
    puts "place: [llength $held] host write buffers for $count port-0 buses held in the openings"
}

# Hold the regions of place_partial_blockages below the placer's density
# (the placer fills the rest of their sites with fixed dummies), and take
# the blockages off again after global placement: the code below reads the
# notch as the one blockage that is not soft, and legalization does not
# read partial blockages.
set partial {}
foreach {name x0 y0 x1 y1 share} $place_partial_blockages {
    set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    $blockage setMaxDensity [expr {100.0 * $share}]
    lappend partial $blockage
    puts "place: $name held to [expr {round(100 * $share)}]% of its sites during global placement"
}
global_placement -density $place_density -max_phi_coef $place_max_phi_coef
foreach blockage $partial {
    odb::dbBlockage_destroy $blockage
}
foreach register [concat $captured $held] {
    $register setPlacementStatus PLACED
}

# Move the cells that global placement left in the notch to the middle of
# the pins that they connect to outside it. The placer stops with a tenth
# of the cell area still overlapping, and legalization dragged the cells
# in the notch up to a millimetre to the nearest row (run r28).
set notch {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc in_notch {inst} {
    global notch
    lassign $notch x0 y0 x1 y1
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}
set stranded {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![$inst isFixed] && [in_notch $inst]} {
        lappend stranded $inst
    }
}
for {set round 0} {$round < 3} {incr round} {
    set moved 0
    foreach inst $stranded {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net getITermCount] > 50} {
                continue
            }
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst || [in_notch $cell]} {
                    continue
                }
                set box [$other getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $xs] == 0} {
            continue
        }
        set middle [expr {[llength $xs] / 2}]
        set x [lindex [lsort -integer $xs] $middle]
        set y [lindex [lsort -integer $ys] $middle]
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
        incr moved
    }
    set left 0
    foreach inst $stranded {
        incr left [in_notch $inst]
    }
    puts "place: $moved cells moved out of the notch in round $round, $left still in it"
}

# Add spare groups and stitch the chains
source [file dirname [info script]]/spares.tcl
source [file dirname [info script]]/scan_chains.tcl

# Measure utilization at global placement: standard cells with scan flops,
# clock gates, spares and taps over the L-shaped core less the macros
set points [[$block getCoreAreaPolygon] getPoints]
set count [$points size]
set twice_area 0.0
for {set index 0} {$index < $count} {incr index} {
    set point [$points get $index]
    set next [$points get [expr {($index + 1) % $count}]]
    set twice_area [expr {$twice_area + double([$point x]) * [$next y] - double([$next x]) * [$point y]}]
}
set core_area [expr {abs($twice_area) / 2.0 / [$block getDbUnitsPerMicron] / [$block getDbUnitsPerMicron]}]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set report [open $out/utilization.rpt w]
foreach {label value} [list "core area um2" $core_area "macro area um2" $macro_area \
        "standard-cell area um2" $cell_area "utilization %" $utilization] {
    puts $report [format "%-24s %12.2f" $label $value]
    puts [format "place: %-24s %12.2f" $label $value]
}
close $report
write_db $out/$synth_top.odb
