# Ferrol-MME timing and electrical ECO

source [file dirname [info script]]/settings.tcl
set flow [file dirname [info script]]
set out $::env(BUILD_DIR)/route_eco
file mkdir $out
set started [clock seconds]
proc progress {text} {
    global started
    puts [format "route-eco: %s (%d s)" $text [expr {[clock seconds] - $started}]]
}

# Let trials read another database (ROUTE_ECO_DB), and let each round stop
# before routing (ROUTE_ECO_STOP_BEFORE_ROUTE) or route on fewer threads
# (ROUTE_ECO_DRT_THREADS). The make target sets none of these.
set input $::env(BUILD_DIR)/route/$synth_top.odb
if {[info exists ::env(ROUTE_ECO_DB)]} {
    set input $::env(ROUTE_ECO_DB)
}
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

# Clear the results of an earlier run
foreach path [glob -nocomplain -directory $out session_* extract_* $synth_top.* *.rpt] {
    file delete $path
}

# Check the corners and the inputs
foreach corner $route_eco_corners {
    if {![dict exists $finish_rcx_corners $corner]} {
        puts "route-eco: FAIL corner $corner has no extraction rules in finish_rcx_corners"
        exit 1
    }
}
set inputs [list $input $::env(SDC_FUNC) {*}$kit_sram_libs {*}$route_sram_lefs]
foreach corner $route_eco_corners {
    lappend inputs $kit_cells/lib/sky130_fd_sc_hd__$corner.lib $route_rcx_rules.[dict get $finish_rcx_corners $corner].calibre
}
foreach path $inputs {
    if {![file exists $path]} {
        puts "route-eco: FAIL $path is missing"
        exit 1
    }
}

# Run each step in an OpenROAD session of its own. Extraction rewrites the
# router's patches as diagonal wires, which the detailed router then
# refuses (DRT-1010), so a database is extracted in one session and read
# afresh for repair and routing in another.
proc run_session {script log} {
    global flow out threads
    if {[catch {exec openroad -no_init -no_splash -threads $threads -exit -log $out/$log $flow/$script >@ stdout 2>@ stderr} message]} {
        puts "route-eco: FAIL $script stopped ($message), see $out/$log"
        exit 1
    }
}

proc read_result {round} {
    global out
    set path $out/session_$round.result
    if {![file exists $path]} {
        puts "route-eco: FAIL session $round wrote no result"
        exit 1
    }
    set channel [open $path]
    set result [read $channel]
    close $channel
    return $result
}

# Read the marker count that the route stage left in its log, for a
# database that no round routes again
proc logged_markers {} {
    global input
    set log [file dirname $input]/route.log
    if {![file exists $log]} {
        return missing
    }
    set channel [open $log]
    set markers missing
    foreach {line count} [regexp -all -inline -line {Number of violations = (\d+)} [read $channel]] {
        set markers $count
    }
    close $channel
    return $markers
}

proc slack_text {value} {
    if {$value > 1e20} {
        return none
    }
    return [format "%.3f" $value]
}

# Add a line to the rounds table
set columns [list round]
foreach corner $route_eco_corners {
    lappend columns "setup $corner" "hold $corner"
}
lappend columns slew cap fanout added resized rerouted markers antenna minutes
set rows {}
proc add_row {label figures changes minutes} {
    global rows route_eco_corners
    set row [list $label]
    foreach corner $route_eco_corners {
        lappend row [slack_text [dict get $figures setup,$corner]] [slack_text [dict get $figures hold,$corner]]
    }
    lappend row [dict get $figures slew] [dict get $figures capacitance] [dict get $figures fanout]
    foreach key {added resized rerouted markers antenna} {
        lappend row [expr {[dict exists $changes $key] ? [dict get $changes $key] : "-"}]
    }
    lappend row $minutes
    lappend rows $row
    puts "route-eco: [join $row { | }]"
}

proc write_report {status} {
    global out columns rows route_eco_corners
    set widths {}
    foreach column $columns {
        lappend widths [string length $column]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set channel [open $out/rounds.rpt w]
    puts $channel "Route ECO rounds on extracted parasitics, slack in ns"
    puts $channel ""
    foreach line [concat [list $columns] $rows] {
        set cells {}
        foreach cell $line width $widths {
            lappend cells [format "%*s" $width $cell]
        }
        puts $channel [join $cells "  "]
    }
    puts $channel ""
    puts $channel $status
    close $channel
}

# Extract, measure and repair until nothing is left to repair or the
# rounds run out. Session N measures database N and, while rounds are
# left and it finds a miss, repairs and routes it into database N + 1.
set database $input
set changes {}
set markers [logged_markers]
set routed 0
for {set round 0} {1} {incr round} {
    set round_start [clock seconds]
    foreach corner $route_eco_corners {
        file delete $out/$synth_top.$corner.spef
    }
    set ::env(ROUTE_ECO_EXTRACT_DB) $database
    set ::env(ROUTE_ECO_EXTRACT_DIR) $out
    set ::env(ROUTE_ECO_EXTRACT_CORNERS) $route_eco_corners
    run_session route_eco_extract.tcl extract_$round.log
    foreach corner $route_eco_corners {
        if {![file exists $out/$synth_top.$corner.spef]} {
            puts "route-eco: FAIL extraction for $corner gave no parasitics"
            exit 1
        }
    }
    progress "database $round extracted"

    set ::env(ROUTE_ECO_ROUND) $round
    set ::env(ROUTE_ECO_ROUND_DB) $database
    set ::env(ROUTE_ECO_REPAIR) [expr {$round < $route_eco_rounds}]
    run_session route_eco_round.tcl session_$round.log
    set result [read_result $round]
    add_row [expr {$round == 0 ? "routed" : $round}] [dict get $result figures] $changes \
        [expr {$round == 0 ? "-" : $minutes}]
    set minutes [format "%.1f" [expr {([clock seconds] - $round_start) / 60.0}]]

    if {[dict exists $result estimate]} {
        add_row "[expr {$round + 1}] (estimated, not routed)" [dict get $result estimate] [dict get $result changes] $minutes
        write_report "STOPPED before routing (ROUTE_ECO_STOP_BEFORE_ROUTE): the last row is the slack that repair estimates, and nothing is judged"
        puts "route-eco: stopped before routing as ROUTE_ECO_STOP_BEFORE_ROUTE asks; no database written, nothing judged"
        exit 1
    }
    if {![dict exists $result changes]} {
        break
    }
    set changes [dict get $result changes]
    set markers [dict get $changes markers]
    incr routed
    if {$database ne $input} {
        file delete $database
    }
    set database $out/session_[expr {$round + 1}].odb
}

# Judge the last database and write it under the stage's name
set problems [dict get $result misses]
if {$markers eq "missing"} {
    lappend problems "the router's marker count is missing from [file dirname $input]/route.log"
} elseif {$markers > 0} {
    lappend problems "$markers router markers"
}
set unrouted [dict get $result unrouted]
if {$unrouted > 0} {
    lappend problems "$unrouted unrouted nets"
}
set target $out/$synth_top.odb
if {[llength $problems]} {
    set target $out/$synth_top.failed.odb
}
if {$database eq $input} {
    file copy -force $input $target
} else {
    file rename -force $database $target
}
if {[llength $problems]} {
    set status "FAIL after $routed routed rounds: [join $problems {, }]"
    write_report $status
    puts "route-eco: $status; the database is in $target"
    exit 1
}
file rename -force $out/session_$round.v $out/$synth_top.v
set status "PASS after $routed routed rounds: no timing, slew, capacitance or fanout miss, 0 router markers, 0 unrouted nets"
write_report $status
progress $status
