# B1 patch rehearsal

set root [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(BUILD_DIR)]} {
    set ::env(BUILD_DIR) $root/build
}
set build_dir $::env(BUILD_DIR)
source $root/flow/settings.tcl
set db_path $build_dir/route/$synth_top.odb
if {[info exists ::env(ECO_DB)]} {
    set db_path $::env(ECO_DB)
}
set report_path $build_dir/eco/b1_rehearsal.rpt
if {[info exists ::env(ECO_REPORT)]} {
    set report_path $::env(ECO_REPORT)
}

foreach path [list $db_path $kit_cell_lib] {
    if {![file exists $path]} {
        puts "b1: FAIL $path is missing"
        exit 1
    }
}

# Read the database and the cell functions. Nothing is written back.
puts "b1: reading $db_path"
read_db $db_path
read_liberty $kit_cell_lib
set block [ord::get_db_block]

source $root/eco/b1_netlist.tcl
source $root/eco/b1_mapping.tcl

# Report
set summary {}
foreach {change title} {clamp "Saturation clamp" flag "Overflow flag"} {
    lassign [gate_table $change] rows beyond_reach long_wires
    set gates [set $change]
    set wanted [expr {[llength $gates] / 5}]
    set mapped_gates 0
    set cell_count 0
    set group_list {}
    dict for {name entry} $realized {
        if {[lindex $entry 0] eq $change} {
            incr mapped_gates
            incr cell_count [llength [lindex $entry 5]]
            lappend group_list [lindex $entry 4]
        }
    }
    set fits [expr {$mapped_gates == $wanted && $beyond_reach == 0}]
    lappend summary [format "%-18s %d of %d gates mapped to %d cells in %d groups, %d cells beyond reach: %s" $title \
        $mapped_gates $wanted $cell_count [llength [lsort -unique $group_list]] $beyond_reach [expr {$fits ? "fits" : "does not fit"}]]
    note $title
    note [string repeat = [string length $title]]
    note "Cells as instance, type, then pin=net (Manhattan distance in um to the nearest pin of that net,"
    note "or to the patch cell that drives it). An output that takes over a flop pin names the net it replaces."
    note ""
    foreach row $rows {
        note $row
    }
    note ""
    if {[llength $long_wires]} {
        note "Patch wires longer than the reach of $reach um:"
        foreach wire $long_wires {
            note [format "  b1_%-22s to %-22s %6.0f um" {*}$wire]
        }
        note ""
    }
}

set check_lines {}
foreach {label rows} $checks {
    lappend check_lines [format "  %-28s %s" $label [expr {$rows ? "matches on $rows input combinations" : "FAILS"}]]
}

lappend summary [format "%-18s moves u_config.id_stepping from the %s to the %s output of u_config.u_stepping_tie, no spare cells" \
    Stepping [lindex $kit_tie 2] [lindex $kit_tie 1]]

set channel_lines {}
lappend channel_lines "B1 rehearsal on $db_path"
lappend channel_lines ""
lappend channel_lines "Summary"
lappend channel_lines "======="
foreach line $summary {
    lappend channel_lines "  $line"
}
lappend channel_lines "  [llength $failures] failures"
foreach failure $failures {
    lappend channel_lines "    $failure"
}
lappend channel_lines ""
lappend channel_lines "Logic check"
lappend channel_lines "==========="
set channel_lines [concat $channel_lines $check_lines [list ""] $lines]

file mkdir [file dirname $report_path]
set channel [open $report_path w]
puts $channel [join $channel_lines \n]
close $channel
foreach line $summary {
    puts "b1: $line"
}
puts "b1: report written to $report_path"
if {[llength $failures]} {
    puts "b1: FAIL [llength $failures] failures"
    exit 1
}
puts "b1: every named net and spare is present and the logic check passes"
exit 0
