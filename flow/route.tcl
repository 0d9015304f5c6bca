# Ferrol-MME detailed routing: antenna repair and the routed database
#
# The detailed route itself is made in parts by route_parts.tcl; this
# stage takes its last part, repairs the antennas that the detailed routes
# break, routes again and writes the routed database.

source [file dirname [info script]]/settings.tcl
set out $::env(BUILD_DIR)/route
set parts $::env(BUILD_DIR)/route_parts
file mkdir $out

# The last part of the detailed route
if {![file exists $parts/done]} {
    puts "route: FAIL $parts/done is missing"
    exit 1
}
set channel [open $parts/done]
set text [read $channel]
close $channel
if {![regexp {^part (\d+) rows (\d+) (\d+) markers (\d+)} $text -> part first last markers]} {
    puts "route: FAIL $parts/done is not understood: $text"
    exit 1
}
puts "route: detailed route of part $part (rows $first to $last), Number of violations = $markers"

# Read the views at the setup and hold corners
define_corners $kit_corner $cts_hold_corner
read_liberty -corner $kit_corner $kit_cell_lib
read_liberty -corner $cts_hold_corner $kit_cells/lib/sky130_fd_sc_hd__$cts_hold_corner.lib
foreach lib $kit_sram_libs {
    read_liberty -corner $kit_corner $lib
    read_liberty -corner $cts_hold_corner $lib
}
read_db $parts/part_$part.odb
set db [ord::get_db]
set block [ord::get_db_block]
if {[file exists $parts/part_$part.drc.rpt]} {
    file copy -force $parts/part_$part.drc.rpt $out/drc.rpt
}

# Set up timing with the built trees
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
set_dont_use $kit_dont_use
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_placement_padding -masters [lindex $kit_tie 0] -left 1 -right 1
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
source [file dirname [info script]]/sram_antenna.tcl
set_thread_count $drt_threads

# Route again the nets that the last part's markers name beside a macro,
# and the nets with a wire in the notch (notch_wires.tcl).
# Global routing with overflow allowed ran a few nets through gcells over
# an SRAM's obstruction, and the detailed router's windows cannot take a
# wire round a macro, so these markers stay to the last row (run r95: about
# 190 from row 12 to row 30). Their wires are taken off, they are routed
# globally alone, where the other nets' wires count as blockages, and the
# router then runs its check step and the rows of its schedule from
# cure_first_row on, until no marker is left or the rows run out. On a copy
# of r95's part 7 the markers fell from 436 to 151 after one such row (run
# r98), against 380 in r95 itself.
source [file dirname [info script]]/macro_crossings.tcl
source [file dirname [info script]]/notch_wires.tcl
source [file dirname [info script]]/drt_schedule.tcl
set cure_first_row 28
if {[file exists $parts/part_$part.drc.rpt]} {
    set nets [macro_marker_nets $parts/part_$part.drc.rpt $block]
} elseif {$markers > 0} {
    puts "route: FAIL part $part has $markers markers but no report $parts/part_$part.drc.rpt"
    exit 1
} else {
    set nets {}
}
set notch_nets [notch_wire_nets $block]
puts "route: [llength $notch_nets] nets with a wire in the notch: [lmap net $notch_nets {$net getName}]"
foreach net $notch_nets {
    if {$net ni $nets} {
        lappend nets $net
    }
}
if {[llength $nets]} {
    foreach {layer adjustment} $route_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        grt::add_net_to_route $net
    }
    global_route -allow_congestion
    puts "route: [llength $nets] nets in markers beside a macro or with a wire in the notch routed again globally: [lmap net $nets {$net getName}]"
    detailed_route -single_step_dr -output_drc $out/drc.rpt -verbose 1
    drt::step_dr {*}[lreplace [drt_schedule_row 0] 7 7 3]
    puts "route: check step, Number of violations = [detailed_route_num_drvs]"
    for {set row $cure_first_row} {$row <= $drt_end_iteration && [detailed_route_num_drvs] > 0} {incr row} {
        drt::step_dr {*}[drt_schedule_row $row]
        puts "route: row $row, Number of violations = [detailed_route_num_drvs]"
    }
    drt::step_end
    puts "route: after routing those nets again, Number of violations = [detailed_route_num_drvs]"
    set notch_nets [notch_wire_nets $block]
    puts "route: [llength $notch_nets] nets with a wire in the notch after routing again: [lmap net $notch_nets {$net getName}]"
}

# Repair the antennas that the detailed routes break, and route again
for {set round 0} {$round < $drt_antenna_rounds && [check_antennas -report_file $out/antenna.rpt]} {incr round} {
    repair_antennas $route_diode -iterations $route_antenna_iterations -ratio_margin $route_antenna_margin
    detailed_route -droute_end_iter $drt_end_iteration -output_drc $out/drc.rpt -verbose 1
}
# Write the routed database at once, ahead of extraction, which drops the
# router's patches. Its checks and timing are reported by route_report.tcl
# in a session of its own, so that a failure there keeps this database.
write_db $out/$synth_top.odb
write_verilog $out/$synth_top.v
