# Ferrol-MME detailed routing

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
read_db $::env(BUILD_DIR)/grt/$synth_top.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Set up timing with the built trees
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
set_dont_use $kit_dont_use
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_placement_padding -masters [lindex $kit_tie 0] -left 1 -right 1
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
source [file dirname [info script]]/sram_antenna.tcl

# Route in detail on the layers set above
set_thread_count $drt_threads
detailed_route -droute_end_iter $drt_end_iteration -output_drc $out/drc.rpt -drc_report_iter_step 4 -verbose 1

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

