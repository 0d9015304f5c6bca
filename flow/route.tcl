# Ferrol-MME detailed routing
#
# The router runs in parts, each in this one OpenROAD session, and each
# part writes its database (part_N.odb) with a stamp of the stage's inputs.
# A stage that is stopped, by a time limit or a lost machine, goes on from
# its last complete part when make runs it again; a part whose stamp does
# not match the stage's inputs is routed again, with those after it. The
# first part is the router's own run of the first rows of its schedule.
# Each later part loads the database that the part before wrote and runs
# the next rows of the same schedule one step at a time (drt_schedule.tcl),
# so that a part goes on with the costs where the last one stopped instead
# of starting the schedule again. The result depends on the part bounds and
# the thread count, which settings.tcl pins.

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/drt_schedule.tcl
set out $::env(BUILD_DIR)/route
file mkdir $out

# The stamp of this stage's inputs, which make writes before it runs
set stamp_file $out/inputs.sha
if {![file exists $stamp_file]} {
    puts "route: FAIL $stamp_file is missing"
    exit 1
}
set channel [open $stamp_file]
set stamp [read $channel]
close $channel

# The rows of the router's schedule that each part runs
set parts [list [list 0 $drt_first_part_end]]
for {set first [expr {$drt_first_part_end + 1}]} {$first <= $drt_end_iteration} {incr first $drt_part_rows} {
    lappend parts [list $first [expr {min($first + $drt_part_rows - 1, $drt_end_iteration)}]]
}

# The last complete part of these inputs, and its marker count
proc part_stamp {index} {
    global stamp parts drt_threads
    return "$stamp\npart $index rows [lindex $parts $index] threads $drt_threads\n"
}
set done -1
set markers -1
for {set index 0} {$index < [llength $parts]} {incr index} {
    set sha $out/part_$index.sha
    if {![file exists $sha] || ![file exists $out/part_$index.odb]} {
        break
    }
    set channel [open $sha]
    set text [read $channel]
    close $channel
    if {![string equal -length [string length [part_stamp $index]] $text [part_stamp $index]]} {
        break
    }
    if {![regexp -line {^markers (\d+)$} $text -> count]} {
        puts "route: FAIL $sha has no marker count"
        exit 1
    }
    set done $index
    set markers $count
    if {$count == 0} {
        break
    }
}
# Parts after the last valid one are stale
foreach path [glob -nocomplain $out/part_*.odb $out/part_*.sha] {
    if {[regexp {part_(\d+)\.} [file tail $path] -> index] && $index > $done} {
        file delete $path
    }
}

# Read the views at the setup and hold corners
define_corners $kit_corner $cts_hold_corner
read_liberty -corner $kit_corner $kit_cell_lib
read_liberty -corner $cts_hold_corner $kit_cells/lib/sky130_fd_sc_hd__$cts_hold_corner.lib
foreach lib $kit_sram_libs {
    read_liberty -corner $kit_corner $lib
    read_liberty -corner $cts_hold_corner $lib
}
if {$done < 0} {
    read_db $::env(BUILD_DIR)/grt/$synth_top.odb
} else {
    puts "route: going on from part $done (rows [join [lindex $parts $done] -]), $markers markers"
    read_db $out/part_$done.odb
}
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
set_thread_count $drt_threads

# Route in detail, part by part, until no marker is left or the schedule
# ends (the router's own limit of 64 rows)
for {set index [expr {$done + 1}]} {$index < [llength $parts] && $markers != 0} {incr index} {
    lassign [lindex $parts $index] first last
    puts "route: part $index, rows $first to $last, started [clock format [clock seconds] -gmt 1 -format {%Y-%m-%d %H:%M:%S}] UTC"
    if {$index == 0} {
        detailed_route -droute_end_iter $last -output_drc $out/drc.rpt -drc_report_iter_step 4 -verbose 1
    } else {
        # A loaded database holds the wires but not the router's markers:
        # one incremental step over the whole block checks every window and
        # routes what is open, as the router's own loop does on a routed
        # database in its first rows, before the schedule goes on
        detailed_route -single_step_dr -output_drc $out/drc.rpt -verbose 1
        drt::step_dr {*}[lreplace [drt_schedule_row 0] 7 7 3]
        puts "route: check step, Number of violations = [detailed_route_num_drvs]"
        for {set row $first} {$row <= $last} {incr row} {
            drt::step_dr {*}[drt_schedule_row $row]
            puts "route: row $row, Number of violations = [detailed_route_num_drvs]"
            if {[detailed_route_num_drvs] == 0} {
                break
            }
        }
        drt::step_end
    }
    set markers [detailed_route_num_drvs]
    puts "route: part $index, Number of violations = $markers"
    write_db $out/part_$index.odb.tmp
    file rename -force $out/part_$index.odb.tmp $out/part_$index.odb
    set channel [open $out/part_$index.sha.tmp w]
    puts -nonewline $channel [part_stamp $index]
    puts $channel "markers $markers"
    close $channel
    file rename -force $out/part_$index.sha.tmp $out/part_$index.sha
    if {[file exists $out/drc.rpt]} {
        file copy -force $out/drc.rpt $out/part_$index.drc.rpt
    }
}

puts "route: after the parts, Number of violations = $markers"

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
