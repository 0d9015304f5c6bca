# Ferrol-MME routing

source [file dirname [info script]]/settings.tcl
set out $::env(BUILD_DIR)/route
file mkdir $out

# Read the views at the setup and hold corners
define_corners $kit_corner $cts_hold_corner
read_liberty -corner $kit_corner $kit_cell_lib
read_liberty -corner $cts_hold_corner $kit_cells/lib/sky130_fd_sc_hd__$cts_hold_corner.lib
foreach lib $kit_sram_libs {
    read_liberty -corner $kit_corner $lib
    read_liberty -corner $cts_hold_corner $lib
}
read_db $::env(BUILD_DIR)/cts/$synth_top.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Set up timing with the built trees
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
set_dont_use $kit_dont_use
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_placement_padding -masters [lindex $kit_tie 0] -left 1 -right 1

# Give the SRAM input pins the gate area of the run-time LEF copies. The
# kit's LEFs state none, so the antenna checker would pass any wire into
# an SRAM.
foreach lef $route_sram_lefs {
    set channel [open $lef]
    set text [read $channel]
    close $channel
    regexp {MACRO\s+(\S+)} $text -> master_name
    set master [$db findMaster $master_name]
    set pins 0
    foreach {match pin area} [regexp -all -inline {PIN\s+(\S+)\s+DIRECTION\s+INPUT\s*;\s*ANTENNAGATEAREA\s+(\S+)\s*;} $text] {
        set model [[$master findMTerm $pin] createDefaultAntennaModel]
        $model addGateAreaEntry $area
        incr pins
    }
    puts "route: $pins input pins of $master_name with a gate area"
}

# Block routing over the notch. The routers see the die's bounding box, and
# the notch at its northeast corner lies inside the box but outside the
# outline.
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    if {[$point x] > [$die xMin] && [$point x] < [$die xMax] && [$point y] > [$die yMin] && [$point y] < [$die yMax]} {
        foreach layer {met1 met2 met3 met4} {
            odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
                [$point x] [$point y] [$die xMax] [$die yMax]
        }
        puts [format "route: notch from %.2f %.2f blocked on met1 to met4" \
            [ord::dbu_to_microns [$point x]] [ord::dbu_to_microns [$point y]]]
    }
}

# Set the layers and the share of each layer's tracks that global routing
# leaves to the detailed router
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally. Overflow that the router cannot remove is left for the
# detailed router and recorded, with a picture of where it is.
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
    -congestion_report_file $out/congestion.rpt -verbose
write_db $out/$synth_top.global.odb
write_def $out/$synth_top.global.def
exec $::env(PYTHON_EXE) [file dirname [info script]]/layout_image.py --overflow $out/congestion.rpt \
    $out/$synth_top.global.def $out/congestion.png $kit_tech_lef $kit_cell_lef {*}$kit_sram_lefs >@ stdout
file delete $out/$synth_top.global.def

# Repair antennas with diodes, with a margin on the ratios
repair_antennas $route_diode -iterations $route_antenna_iterations -ratio_margin $route_antenna_margin
check_placement -verbose

# Report timing on the global routes, setup at the slow corner and hold
# at the fast corner
estimate_parasitics -global_routing
set report [open $out/timing_global.rpt w]
foreach {corner side label} [list $kit_corner max setup $cts_hold_corner min hold] {
    set slack [worst_slack -$side -scene $corner]
    puts $report [format "worst %s slack at %s: %.3f ns" $label $corner $slack]
    puts [format "route: global routes, worst %s slack at %s %.3f ns" $label $corner $slack]
}
close $report
foreach {corner side} [list $kit_corner max $cts_hold_corner min] {
    report_checks -scenes $corner -path_delay $side -group_path_count 10 -format end >> $out/timing_global.rpt
}

# Route in detail on the same layers
detailed_route -bottom_routing_layer [lindex [split $route_signal_layers -] 0] \
    -top_routing_layer [lindex [split $route_signal_layers -] 1] \
    -droute_end_iter $route_detail_iterations -output_drc $out/drc.rpt -drc_report_iter_step 4 -verbose 1

# Repair the antennas that the detailed routes break, and route again
for {set round 0} {$round < $route_antenna_rounds && [check_antennas -report_file $out/antenna.rpt]} {incr round} {
    repair_antennas $route_diode -iterations $route_antenna_iterations -ratio_margin $route_antenna_margin
    detailed_route -bottom_routing_layer [lindex [split $route_signal_layers -] 0] \
        -top_routing_layer [lindex [split $route_signal_layers -] 1] \
        -droute_end_iter $route_detail_iterations -output_drc $out/drc.rpt -verbose 1
}
set antenna_nets [check_antennas -report_file $out/antenna.rpt]

# Write the checkpoint ahead of extraction, which drops the router's patches
write_db $out/$synth_top.odb
write_verilog $out/$synth_top.v

# Count the router's markers and the signal wire length
set markers 0
if {[file exists $out/drc.rpt]} {
    set channel [open $out/drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
set length 0
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
        continue
    }
    incr length [$wire getLength]
}
set report [open $out/route.rpt w]
foreach {label value} [list "router markers" $markers "antenna nets" $antenna_nets "unrouted nets" $unrouted \
        "wire length um" [format %.0f [ord::dbu_to_microns $length]]] {
    puts $report [format "%-20s %12s" $label $value]
    puts [format "route: %-20s %12s" $label $value]
}
close $report

# Extract each corner with its rules, then report setup at the slow corner
# and hold at the fast corner
define_process_corner -ext_model_index 0 X
foreach {corner rules} [list $kit_corner max $cts_hold_corner min] {
    extract_parasitics -ext_model_file $route_rcx_rules.$rules.calibre
    file delete $out/$synth_top.$corner.spef
    write_spef $out/$synth_top.$corner.spef
    if {![file exists $out/$synth_top.$corner.spef]} {
        puts "route: extraction with the $rules rules gave no parasitics"
        exit 1
    }
    read_spef -corner $corner $out/$synth_top.$corner.spef
}
set report [open $out/timing.rpt w]
foreach {corner side label} [list $kit_corner max setup $cts_hold_corner min hold] {
    set slack [worst_slack -$side -scene $corner]
    puts $report [format "worst %s slack at %s: %.3f ns" $label $corner $slack]
    puts [format "route: extracted, worst %s slack at %s %.3f ns" $label $corner $slack]
}
close $report
foreach {corner side} [list $kit_corner max $cts_hold_corner min] {
    report_checks -scenes $corner -path_delay $side -group_path_count 20 -format end >> $out/timing.rpt
    report_checks -scenes $corner -path_delay $side -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 >> $out/timing.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
