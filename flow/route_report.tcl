# Ferrol-MME reports on the routed database: antennas, placement, router
# markers, unrouted nets, and timing on extracted parasitics

source [file dirname [info script]]/settings.tcl
set routed $::env(BUILD_DIR)/route
set out $::env(BUILD_DIR)/route_report
file mkdir $out

# Read the views at the setup and hold corners
define_corners $kit_corner $cts_hold_corner
read_liberty -corner $kit_corner $kit_cell_lib
read_liberty -corner $cts_hold_corner $kit_cells/lib/sky130_fd_sc_hd__$cts_hold_corner.lib
foreach lib $kit_sram_libs {
    read_liberty -corner $kit_corner $lib
    read_liberty -corner $cts_hold_corner $lib
}
read_db $routed/$synth_top.odb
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

set antenna_nets [check_antennas -report_file $out/antenna.rpt]
check_placement -verbose

# Count the router's markers: its own last count from the stage's log, and
# those that it wrote to drc.rpt, which holds at most 10,000 of each type
set markers "missing"
if {[file exists $routed/route.log]} {
    set channel [open $routed/route.log]
    foreach {line count} [regexp -all -inline -line {Number of violations = (\d+)} [read $channel]] {
        set markers $count
    }
    close $channel
}
set listed "missing"
if {[file exists $routed/drc.rpt]} {
    set channel [open $routed/drc.rpt]
    set listed [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
set report [open $out/route.rpt w]
foreach {label value} [list "router markers" $markers "markers in drc.rpt" $listed "antenna nets" $antenna_nets "unrouted nets" $unrouted] {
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

# A count that could not be read fails the stage
if {$markers eq "missing" || $listed eq "missing"} {
    puts "route: the router's marker count is missing from route.log or drc.rpt"
    exit 1
}
