# Ferrol-MME: after a route part has stopped, decide whether it runs again
#
# usage: tclsh route_parts_retry.tcl DIR
#
# The detailed router stops a step with DRT-1231 ("Pin ... does not have
# access point") where a pin's shape reaches into a window that holds none
# of its access points while a wire of its net ends on it there (run r84:
# the RESET_B pin of a scan flop, 3.7 um long, crossed a window edge by
# 0.055 um). The part that stopped so runs again with the wires of each
# such pin's net taken off, and its first step routes those nets anew
# (route_parts.tcl). This script reads the stopped part's log
# (DIR/part_session.log) and adds the pins to DIR/reroute_N.txt for part N,
# headed by the stamp of the database that the part starts from, so that
# the list is dropped once that database changes. Exit status 0: the part
# runs again. Status 1: it does not, since the log shows no part, no
# DRT-1231, or a pin that is already listed (its net's wires were taken off
# once, and the router stopped on it again).

if {[llength $argv] != 1} {
    puts "route-parts-retry: usage: tclsh route_parts_retry.tcl DIR"
    exit 1
}
set dir [lindex $argv 0]
set log $dir/part_session.log
if {![file exists $log]} {
    puts "route-parts-retry: FAIL $log is missing"
    exit 1
}
set channel [open $log]
set text [read $channel]
close $channel

if {![regexp -line {^route-parts: part (\d+), rows (\d+) to (\d+), started} $text -> part]} {
    puts "route-parts-retry: FAIL $log names no part that started; not run again"
    exit 1
}
set pins {}
foreach {-> pin} [regexp -all -inline -line {^\[ERROR DRT-1231\] Pin (\S+) does not have access point$} $text] {
    if {$pin ni $pins} {
        lappend pins $pin
    }
}
if {![llength $pins]} {
    puts "route-parts-retry: FAIL part $part stopped without DRT-1231; not run again"
    exit 1
}

# The database that the part starts from, by its stamp
if {$part == 0} {
    set basis_file $dir/inputs.sha
} else {
    set basis_file $dir/part_[expr {$part - 1}].sha
}
if {![file exists $basis_file]} {
    puts "route-parts-retry: FAIL $basis_file is missing"
    exit 1
}
set channel [open $basis_file]
set basis [read $channel]
close $channel

# Pins listed already for this start
set file $dir/reroute_$part.txt
set listed {}
if {[file exists $file]} {
    set channel [open $file]
    set old [read $channel]
    close $channel
    set marker [string first "\n--- pins\n" $old]
    if {$marker >= 0 && [string range $old 0 $marker] eq $basis} {
        foreach line [split [string range $old [expr {$marker + 10}] end] \n] {
            if {[regexp {^pin (\S+)$} $line -> pin]} {
                lappend listed $pin
            }
        }
    }
}
foreach pin $pins {
    if {$pin in $listed} {
        puts "route-parts-retry: FAIL part $part stopped with DRT-1231 at $pin again, after its net's wires had been taken off"
        exit 1
    }
}
set channel [open $file.tmp w]
puts -nonewline $channel $basis
puts $channel "--- pins"
foreach pin [concat $listed $pins] {
    puts $channel "pin $pin"
}
close $channel
file rename -force $file.tmp $file
puts "route-parts-retry: part $part stopped with DRT-1231 at [join $pins {, }]; it runs again with the wires of [expr {[llength $pins] == 1 ? {that pin's net} : {those pins' nets}}] taken off"
exit 0
