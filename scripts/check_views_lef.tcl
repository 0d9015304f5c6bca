# Abstract view check

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/scripts/views_ports.tcl
set started [clock seconds]

proc fail {message} {
    puts "check_views_lef: FAIL $message"
    exit 1
}

set failures 0
proc verdict {name ok detail} {
    global failures
    if {$ok} {
        puts "check_views_lef: pass $name: $detail"
    } else {
        puts "check_views_lef: FAIL $name: $detail"
        incr failures
    }
}

set views $::env(BUILD_DIR)/views
if {[info exists ::env(VIEWS_DIR)]} {
    set views $::env(VIEWS_DIR)
}
set work $::env(BUILD_DIR)/checks/views
if {[info exists ::env(VIEWS_CHECK_DIR)]} {
    set work $::env(VIEWS_CHECK_DIR)
}
set lef_path $views/$synth_top.lef
set netlist_path $views/$synth_top.v
foreach path [list $kit_tech_lef $lef_path $netlist_path] {
    if {![file exists $path]} {
        fail "$path is missing"
    }
}
file mkdir $work

# Read the kit's technology and the abstract
puts "check_views_lef: reading $lef_path"
read_lef $kit_tech_lef
if {[catch {read_lef $lef_path} message]} {
    fail "$lef_path does not read: $message"
}
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $synth_top]
if {$master eq "NULL"} {
    fail "$lef_path holds no macro $synth_top"
}
proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}
proc dbu {um} {
    return [ord::microns_to_dbu $um]
}
set width [um [$master getWidth]]
set height [um [$master getHeight]]

# Size the notch from the bounding box as the floorplan does
proc snap {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}
set notch_x [dbu [snap [expr {(1.0 - $floorplan_notch_width) * $width}] $floorplan_site_width]]
set notch_y [dbu [snap [expr {(1.0 - $floorplan_notch_height) * $height}] $floorplan_row_height]]
set router_width [expr {[$master getWidth] - $notch_x}]
set router_height [expr {[$master getHeight] - $notch_y}]
puts [format "check_views_lef: %s is %.2f x %.2f um, notch %.2f x %.2f um from (%.2f, %.2f)" \
    $synth_top $width $height [um $router_width] [um $router_height] [um $notch_x] [um $notch_y]]

# Write the router's stand-in, a macro the size of the notch that
# obstructs every layer of the kit
set standin_path $work/router_standin.lef
set channel [open $standin_path w]
puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $channel "MACRO router_standin\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
puts $channel [format "  SIZE %.3f BY %.3f ;\n  OBS" [um $router_width] [um $router_height]]
foreach layer [$tech getLayers] {
    puts $channel [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;" [$layer getName] [um $router_width] [um $router_height]]
}
puts $channel "  END\nEND router_standin\n\nEND LIBRARY"
close $channel
read_lef $standin_path

# Make a die with a margin round the block, and place the block and the
# stand-in in the notch at the L's inner corner
set margin [dbu 50.0]
set floor_path $work/views_floor.def
set channel [open $floor_path w]
puts $channel "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN views_floor ;"
puts $channel "UNITS DISTANCE MICRONS [$tech getDbUnitsPerMicron] ;"
puts $channel "DIEAREA ( 0 0 ) ( [expr {[$master getWidth] + 2 * $margin}] [expr {[$master getHeight] + 2 * $margin}] ) ;"
puts $channel "COMPONENTS 2 ;"
puts $channel "- u_block $synth_top + FIXED ( $margin $margin ) N ;"
puts $channel "- u_router router_standin + FIXED ( [expr {$margin + $notch_x}] [expr {$margin + $notch_y}] ) N ;"
puts $channel "END COMPONENTS\nEND DESIGN"
close $channel
read_def $floor_path
set block [ord::get_db_block]
set block_inst [$block findInst u_block]
set router_inst [$block findInst u_router]
lassign [$block_inst getLocation] block_x block_y
set router_box [$router_inst getBBox]
puts [format "check_views_lef: placed %s at (%.2f, %.2f) and the stand-in at (%.2f, %.2f) on a %.2f x %.2f um die" \
    $synth_top [um $block_x] [um $block_y] [um [$router_box xMin]] [um [$router_box yMin]] \
    [um [[$block getDieArea] dx]] [um [[$block getDieArea] dy]]]

# Compare every shape of the block with the stand-in, which covers the
# notch on every layer. Their bounding boxes overlap by the notch, as the
# integration notes allow.
proc shape_overlaps {box x y router_box} {
    return [expr {[$box xMax] + $x > [$router_box xMin] && [$box xMin] + $x < [$router_box xMax] &&
                  [$box yMax] + $y > [$router_box yMin] && [$box yMin] + $y < [$router_box yMax]}]
}
proc layer_name {box} {
    set layer [$box getTechLayer]
    return [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
}
set overlaps {}
set first {}
set layers {}
set shapes 0
foreach box [$master getObstructions] {
    incr shapes
    dict incr layers [layer_name $box]
    if {[shape_overlaps $box $block_x $block_y $router_box]} {
        dict incr overlaps [layer_name $box]
        if {![llength $first]} {
            set first [format "obstruction on %s (%.2f, %.2f) to (%.2f, %.2f)" [layer_name $box] \
                [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr shapes
            if {[shape_overlaps $box $block_x $block_y $router_box]} {
                dict incr overlaps [layer_name $box]
                if {![llength $first]} {
                    set first "pin [$mterm getName] on [layer_name $box]"
                }
            }
        }
    }
}
puts "check_views_lef: obstructions on [join [dict keys $layers] {, }]"
verdict overlap [expr {[dict size $overlaps] == 0}] \
    [expr {[dict size $overlaps] ? "[tcl::mathop::+ {*}[dict values $overlaps]] shapes of $synth_top lie in the notch under the stand-in ([join [lmap {layer count} $overlaps {format {%s %d} $layer $count}] {, }]), first $first" : "none of $shapes shapes of $synth_top lies in the notch"}]

# Signal pins on the edges of the integration notes, each group in order
# of valid, ready and data from bit 0 up
proc pin_box {mterm} {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [layer_name $box]]
        }
    }
    return {}
}
set span [dbu $floorplan_router_span]
set problems {}
set signal_pins {}
set supply_pins {}
set groups {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins $name
        set supply_layers [lsort -unique [lmap mpin [$mterm getMPins] {layer_name [lindex [$mpin getGeometry] 0]}]]
        if {$supply_layers ne "met5"} {
            lappend problems "$name is on [join $supply_layers {, }], not met5"
        }
        continue
    }
    lappend signal_pins $name
    set box [pin_box $mterm]
    if {![llength $box]} {
        lappend problems "$name has no shape"
        continue
    }
    lassign $box x0 y0 x1 y1 layer
    if {[string match sol_* $name]} {
        set ok [expr {$layer eq "met3" && $x0 == 0 && $y1 <= $notch_y}]
        set side "the west edge below the notch on met3"
    } elseif {[string match rtr_in_* $name]} {
        set ok [expr {$layer eq "met3" && $x1 == $notch_x && $y0 >= $notch_y && $y1 <= $notch_y + $span}]
        set side "the notch's vertical edge within $floorplan_router_span um of its corner on met3"
    } elseif {[string match rtr_out_* $name]} {
        set ok [expr {$layer eq "met2" && $y1 == $notch_y && $x0 >= $notch_x && $x1 <= $notch_x + $span}]
        set side "the notch's horizontal edge within $floorplan_router_span um of its corner on met2"
    } elseif {$name eq "clk_rtr"} {
        set ok [expr {$layer eq "met2" && $y0 == 0 && $x0 >= 0.9 * [$master getWidth]}]
        set side "the east end of the south edge on met2"
    } else {
        set ok [expr {$layer eq "met2" && $y0 == 0}]
        set side "the south edge on met2"
    }
    if {!$ok} {
        lappend problems [format "%s at (%.2f, %.2f) on %s is not on %s" $name [um $x0] [um $y0] $layer $side]
    }
    if {[regexp {^(sol_in|sol_out|rtr_in|rtr_out)_(valid|ready|data)(?:\[(\d+)\])?$} $name -> group role bit]} {
        set rank [expr {$role eq "valid" ? -2 : $role eq "ready" ? -1 : $bit}]
        set along [expr {$group eq "rtr_out" ? $x0 : $y0}]
        dict lappend groups $group [list $rank $along $name]
    }
}
dict for {group members} $groups {
    set by_rank [lmap member [lsort -integer -index 0 $members] {lindex $member 2}]
    set by_place [lmap member [lsort -integer -index 1 $members] {lindex $member 2}]
    if {$by_rank ne $by_place} {
        lappend problems "the $group pins do not run valid, ready and data from bit 0 up"
    }
}
if {[dict exists $groups sol_in] && [dict exists $groups sol_out]} {
    set in_top [tcl::mathfunc::max {*}[lmap member [dict get $groups sol_in] {lindex $member 1}]]
    set out_bottom [tcl::mathfunc::min {*}[lmap member [dict get $groups sol_out] {lindex $member 1}]]
    if {$in_top >= $out_bottom} {
        lappend problems "the sol_in pins do not lie below the sol_out pins"
    }
}
verdict pins [expr {![llength $problems]}] \
    [expr {[llength $problems] ? "[llength $problems] misplaced, first [lindex $problems 0]" : "[llength $signal_pins] signal pins on their edges and layers, supplies [join $supply_pins {, }] on met5"}]

# The abstract's signal pins against the netlist's ports
puts "check_views_lef: reading the ports of $netlist_path"
set ports [port_bits [netlist_ports $netlist_path]]
set missing [lmap bit $ports {if {$bit in $signal_pins} continue; set bit}]
set extra [lmap pin $signal_pins {if {$pin in $ports} continue; set pin}]
set problems {}
if {![llength $ports]} {
    lappend problems "the netlist declares no ports"
}
if {[llength $missing]} {
    lappend problems "[llength $missing] port bits have no pin, first [lindex $missing 0]"
}
if {[llength $extra]} {
    lappend problems "[llength $extra] signal pins have no port, first [lindex $extra 0]"
}
verdict pin_list [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems "; "] : "the [llength $signal_pins] signal pins are the netlist's [llength $ports] port bits"}]

set seconds [expr {[clock seconds] - $started}]
if {$failures} {
    puts "check_views_lef: FAIL $failures of 3 items, $seconds s"
    exit 1
}
puts "check_views_lef: pass all 3 items, $seconds s"
