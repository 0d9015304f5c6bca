# Detailed routing of a database for a bounded number of the router's
# iterations, writing the database that it reaches, so that a long
# detailed route can go on from there in a later OpenROAD session. The
# router keeps the wires that a database holds: on a database from this
# script it repeats the markers in its first three iterations (about a
# minute each) and repairs from the fourth on (run r82). Diagnostic only:
# the flow's route stage does not use it.
#
#   BUILD_DIR=build PART_DB=build/grt/ferrol_mme.odb PART_OUT=/tmp/part1.odb \
#   PART_END_ITER=1 PART_THREADS=7 openroad -exit scripts/route_part.tcl
#
# PART_END_ITER is the router's -droute_end_iter (1 runs iterations 0 and 1).
# The router's marker report goes beside PART_OUT.

source [file dirname [info script]]/../flow/settings.tcl
foreach name {PART_DB PART_OUT PART_END_ITER PART_THREADS} {
    if {![info exists ::env($name)]} {
        puts "route_part: FAIL $name is not set"
        exit 1
    }
}
if {![file exists $::env(PART_DB)]} {
    puts "route_part: FAIL $::env(PART_DB) is missing"
    exit 1
}
define_corners $kit_corner
read_liberty -corner $kit_corner $kit_cell_lib
foreach lib $kit_sram_libs {
    read_liberty -corner $kit_corner $lib
}
read_db $::env(PART_DB)
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
source [file dirname [info script]]/../flow/sram_antenna.tcl
set_thread_count $::env(PART_THREADS)
detailed_route -droute_end_iter $::env(PART_END_ITER) -output_drc [file rootname $::env(PART_OUT)].drc.rpt -verbose 1
write_db $::env(PART_OUT)
puts "route_part: wrote $::env(PART_OUT)"
