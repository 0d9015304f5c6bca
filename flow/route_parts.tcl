# Ferrol-MME detailed routing in parts
#
# Each run of this script in a fresh OpenROAD process routes the next part
# and writes its database (part_N.odb) with a stamp of the stage's inputs
# and the part's marker count (part_N.sha), or, once the parts are done,
# writes the file done. make runs it until done exists. A route that is
# stopped, by a time limit or a lost machine, so goes on from its last
# complete part when make runs the stage again; a part whose stamp does not
# match the stage's inputs is routed again, with those after it.
#
# The first part is the router's own run of rows 0 to drt_first_part_end
# of its schedule. A later part loads the database that the part before
# wrote, runs one incremental step over the whole block (a loaded database
# holds the wires but not the router's markers) and then the next
# drt_part_rows rows of the router's default schedule (drt_schedule.tcl),
# one step each, so that the costs go on rising where they stopped. Each
# part runs in its own process: run in the process that routed the part
# before, the router kept that part's markers beside those that the check
# step found again, and its count doubled (16,644 to 33,291, run r83). The
# parts are done at no marker or after the schedule's last row (the
# router's own limit of 64 rows). The result depends on the part bounds and
# the thread count, which settings.tcl pins.

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/drt_schedule.tcl
set out $::env(BUILD_DIR)/route_parts
file mkdir $out
file delete $out/done

# The stamp of this stage's inputs, which make writes before it runs
set stamp_file $out/inputs.sha
if {![file exists $stamp_file]} {
    puts "route-parts: FAIL $stamp_file is missing"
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

# A part's stamp: the stage's inputs and the bounds of the parts up to it
proc part_stamp {index} {
    global stamp parts drt_threads
    return "$stamp\nparts [lrange $parts 0 $index] threads $drt_threads\n"
}

# The last complete part of these inputs, and its marker count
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
    set expected [part_stamp $index]
    if {[string range $text 0 [expr {[string length $expected] - 1}]] ne $expected} {
        break
    }
    if {![regexp -line {^markers (\d+)$} $text -> count]} {
        puts "route-parts: FAIL $sha has no marker count"
        exit 1
    }
    set done $index
    set markers $count
    if {$count == 0} {
        break
    }
}
# Parts after the last valid one are stale, and so are the lists of pins
# whose nets' wires come off (route_parts_retry.tcl) for the parts after
# the next
foreach path [glob -nocomplain $out/part_* $out/reroute_*.txt] {
    if {[regexp {^part_(\d+)\.} [file tail $path] -> index] && $index > $done} {
        file delete $path
    }
    if {[regexp {^reroute_(\d+)\.txt$} [file tail $path] -> index] && $index > $done + 1} {
        file delete $path
    }
}

# The parts are done at no marker or after the last row
if {$done >= 0 && ($markers == 0 || $done == [llength $parts] - 1)} {
    set channel [open $out/done w]
    puts $channel "part $done rows [lindex $parts $done] markers $markers"
    close $channel
    puts "route-parts: done after part $done (rows [join [lindex $parts $done] { to }]), Number of violations = $markers"
    exit 0
}

# Route the next part
set index [expr {$done + 1}]
lassign [lindex $parts $index] first last

# Pins at which an earlier run of this part stopped with DRT-1231, listed
# by route_parts_retry.tcl under the stamp of the database that the part
# starts from; a list under another stamp is stale
set reroute_pins {}
set reroute_file $out/reroute_$index.txt
if {[file exists $reroute_file]} {
    set basis_file [expr {$index == 0 ? $stamp_file : "$out/part_$done.sha"}]
    set channel [open $basis_file]
    set basis [read $channel]
    close $channel
    set channel [open $reroute_file]
    set text [read $channel]
    close $channel
    set marker [string first "\n--- pins\n" $text]
    if {$marker >= 0 && [string range $text 0 $marker] eq $basis} {
        foreach line [split [string range $text [expr {$marker + 10}] end] \n] {
            if {[regexp {^pin (\S+)$} $line -> pin]} {
                lappend reroute_pins $pin
            } elseif {$line ne ""} {
                puts "route-parts: FAIL unparsed line in $reroute_file: $line"
                exit 1
            }
        }
    } else {
        puts "route-parts: $reroute_file belongs to another database; removed"
        file delete $reroute_file
    }
}
define_corners $kit_corner
read_liberty -corner $kit_corner $kit_cell_lib
foreach lib $kit_sram_libs {
    read_liberty -corner $kit_corner $lib
}
if {$index == 0} {
    read_db $::env(BUILD_DIR)/grt/$synth_top.odb
} else {
    puts "route-parts: going on from part $done (rows [join [lindex $parts $done] { to }]), $markers markers"
    read_db $out/part_$done.odb
}
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# Before the first part, route again, alone, the nets whose global routes
# cross a macro's obstruction, so that no wire starts where the detailed
# router cannot take it off (flow/macro_crossings.tcl; run r95 kept 123 to
# 326 markers inside the macros from row 9 to row 36)
if {$index == 0} {
    source [file dirname [info script]]/macro_crossings.tcl
    foreach {layer adjustment} $route_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    lassign [reroute_macro_crossings [ord::get_db_block]] rerouted left
    puts "route-parts: $rerouted nets whose global routes crossed a macro's obstruction routed again alone, $left still cross"
}

# Take off the wires of each listed pin's net; the part's first step routes
# them anew from their global routes
foreach pin $reroute_pins {
    set slash [string last / $pin]
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$slash < 0 || $inst eq "NULL"} {
        puts "route-parts: FAIL no instance for pin $pin of $reroute_file"
        exit 1
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        puts "route-parts: FAIL no net on pin $pin of $reroute_file"
        exit 1
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "route-parts: wires of [$net getName] taken off (DRT-1231 at $pin in an earlier run of this part)"
}
source [file dirname [info script]]/sram_antenna.tcl
set_thread_count $drt_threads
puts "route-parts: part $index, rows $first to $last, started [clock format [clock seconds] -gmt 1 -format {%Y-%m-%d %H:%M:%S}] UTC"
if {$index == 0} {
    detailed_route -droute_end_iter $last -output_drc $out/drc.rpt -verbose 1
} else {
    detailed_route -single_step_dr -output_drc $out/drc.rpt -verbose 1
    drt::step_dr {*}[lreplace [drt_schedule_row 0] 7 7 3]
    puts "route-parts: check step, Number of violations = [detailed_route_num_drvs]"
    for {set row $first} {$row <= $last && [detailed_route_num_drvs] > 0} {incr row} {
        drt::step_dr {*}[drt_schedule_row $row]
        puts "route-parts: row $row, Number of violations = [detailed_route_num_drvs]"
    }
    drt::step_end
}
set markers [detailed_route_num_drvs]
puts "route-parts: part $index, Number of violations = $markers"
write_db $out/part_$index.odb.tmp
file rename -force $out/part_$index.odb.tmp $out/part_$index.odb
if {[file exists $out/drc.rpt]} {
    file copy -force $out/drc.rpt $out/part_$index.drc.rpt
}
set channel [open $out/part_$index.sha.tmp w]
puts -nonewline $channel [part_stamp $index]
puts $channel "markers $markers"
if {[llength $reroute_pins]} {
    puts $channel "rerouted $reroute_pins"
}
close $channel
file rename -force $out/part_$index.sha.tmp $out/part_$index.sha
# Lists for later parts came from databases before this one
foreach path [glob -nocomplain $out/reroute_*.txt] {
    if {[regexp {^reroute_(\d+)\.txt$} [file tail $path] -> later] && $later > $index} {
        file delete $path
    }
}
