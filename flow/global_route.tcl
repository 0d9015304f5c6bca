# Ferrol-MME global routing

source [file dirname [info script]]/settings.tcl
set out $::env(BUILD_DIR)/grt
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

# Give the SRAM input pins the gate area of the run-time LEF copies
source [file dirname [info script]]/sram_antenna.tcl

# Take the clock tree's non-default rules off its nets. With overflow left,
# the global router drops them a few nets at a time and starts its
# iterations over after each round, which did not end in 90 iterations.
set cleared 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "grt: non-default rules taken off $cleared clock nets"

# Set the layers and the share of each layer's tracks that global routing
# leaves to the detailed router
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally. Overflow that the router cannot remove is left for the
# detailed router and recorded, with a picture of where it is.
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
    -congestion_report_file $out/congestion_first.rpt -verbose

# Report timing on the global routes before repair
estimate_parasitics -global_routing
set before [worst_slack -max -scene $kit_corner]
puts [format "grt: worst setup slack at %s before repair %.3f ns" $kit_corner $before]

# Repair slew, capacitance and fanout, then setup, on the
# global routes. Each repair is legalized and the block routed again in
# full. The incremental route after the setup repair did not end in 20
# minutes on a congested block (run r18b), while a full route takes about
# four.
proc route_again {report} {
    global route_congestion_iterations
    global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
        -congestion_report_file $report -verbose
    estimate_parasitics -global_routing
}
repair_design
detailed_placement
route_again $out/congestion_design.rpt

# Bound the setup repair. Unbounded, its log showed no progress after pass
# 188 in run r16 and pass 450 in run r18, and bounded it ended in r18b.
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -max_passes $route_repair_passes \
    -skip_last_gasp -verbose
detailed_placement
route_again $out/congestion_final.rpt

# Antennas are left to the rounds after detailed routing. On the congested
# block the antenna repair's own reroute of 7,594 nets had not ended after
# 18 minutes (run r19).

# Draw the repaired layout with the overflow of its last route
write_def $out/$synth_top.def
exec $::env(PYTHON_EXE) [file dirname [info script]]/layout_image.py --overflow $out/congestion_final.rpt \
    $out/$synth_top.def $out/congestion.png $kit_tech_lef $kit_cell_lef {*}$kit_sram_lefs >@ stdout 2>@ stderr
file delete $out/$synth_top.def

# Report timing on the global routes, setup at the slow corner and hold
# at the fast corner
estimate_parasitics -global_routing
set report [open $out/timing_global.rpt w]
puts $report [format "worst setup slack at %s before repair: %.3f ns" $kit_corner $before]
foreach {corner side label} [list $kit_corner max setup $cts_hold_corner min hold] {
    set slack [worst_slack -$side -scene $corner]
    puts $report [format "worst %s slack at %s: %.3f ns" $label $corner $slack]
    puts [format "grt: worst %s slack at %s %.3f ns" $label $corner $slack]
}
close $report
foreach {corner side} [list $kit_corner max $cts_hold_corner min] {
    report_checks -scenes $corner -path_delay $side -group_path_count 10 -format end >> $out/timing_global.rpt
}

write_db $out/$synth_top.odb
