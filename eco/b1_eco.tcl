# B1 metal-only ECO

set root [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(BUILD_DIR)]} {
    set ::env(BUILD_DIR) $root/build
}
set build_dir $::env(BUILD_DIR)
source $root/flow/settings.tcl
set started [clock seconds]
proc progress {text} {
    global started
    puts [format "b1-eco: %s (%d s)" $text [expr {[clock seconds] - $started}]]
}

# Start from A0's routed database after its timing ECO, ahead of the
# finish stage. Fill only
# goes into the sites that cells leave empty, and no cell moves here, so
# the B1 finish places the same fill, and the router meets the layout
# that routed A0.
set db_path $build_dir/route_eco/$synth_top.odb
if {[info exists ::env(ECO_DB)]} {
    set db_path $::env(ECO_DB)
}
set eco_dir $build_dir/b1/route
file mkdir $eco_dir

# Stop after the incremental global route, for a trial on a database
# without detailed routes. The make targets never set this.
set skip_detailed [expr {[info exists ::env(ECO_SKIP_DETAILED_ROUTE)] && $::env(ECO_SKIP_DETAILED_ROUTE)}]

foreach path [concat [list $db_path $kit_cell_lib] $route_sram_lefs] {
    if {![file exists $path]} {
        puts "b1-eco: FAIL $path is missing"
        exit 1
    }
}

# Read A0 and the cell functions
progress "reading $db_path"
read_db $db_path
read_liberty $kit_cell_lib
set block [ord::get_db_block]
set wired 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr wired
    }
}
progress "$wired nets have detailed routes"

# Map both changes as the rehearsal does
source $root/eco/b1_netlist.tcl
source $root/eco/b1_mapping.tcl
if {[llength $failures]} {
    puts "b1-eco: FAIL [llength $failures] failures in the named nets, the mapping or its logic, nothing changed"
    exit 1
}
set summary {}
set beyond_total 0
foreach {change title} {clamp "Saturation clamp" flag "Overflow flag"} {
    lassign [gate_table $change] rows beyond_reach long_wires
    set mapped_gates 0
    set cell_count 0
    dict for {name entry} $realized {
        if {[lindex $entry 0] eq $change} {
            incr mapped_gates
            incr cell_count [llength [lindex $entry 5]]
        }
    }
    set wanted [expr {[llength [set $change]] / 5}]
    if {$mapped_gates != $wanted} {
        fail "$change: $mapped_gates of $wanted gates mapped"
    }
    incr beyond_total $beyond_reach
    lappend summary [format "%-18s %d gates on %d cells, %d cells beyond reach" $title $mapped_gates $cell_count $beyond_reach]
    lappend summary {*}$rows
}
if {[llength $failures]} {
    puts "b1-eco: FAIL [llength $failures] failures in the mapped cells, nothing changed"
    exit 1
}
progress "both changes mapped and their logic checked"
if {$beyond_total} {
    puts "b1-eco: $beyond_total cells lie beyond the reach of $reach um (see $eco_dir/b1_eco.rpt)"
}

# Name the output net of each mapped cell. A spare flop keeps its scan
# net, and a gate that takes over an output pin drives that pin's net.
set outputs {}
dict for {name entry} $realized {
    lassign $entry change function inputs takes group cells
    set last [expr {[llength $cells] - 1}]
    for {set position 0} {$position <= $last} {incr position} {
        lassign [lindex $cells $position] inst pins out
        set net [[$inst findITerm $out] getNet]
        if {$function eq "FLOP" && $net ne "NULL"} {
            dict set outputs $name,$position [list net $net]
        } elseif {$position == $last && [llength $takes] && [[[find_inst [lindex $takes 0]] findITerm [lindex $takes 1]] isOutputSignal]} {
            dict set outputs $name,$position [list net [[[find_inst [lindex $takes 0]] findITerm [lindex $takes 1]] getNet]]
        } elseif {$position == $last} {
            dict set outputs $name,$position [list new b1_$name]
        } else {
            dict set outputs $name,$position [list new b1_${name}_$position]
        }
    }
    dict set outputs $name [dict get $outputs $name,$last]
}

# Resolve every connection before the first edit, since the taps and the
# taken-over pins must read the nets of A0
set edits {}
dict for {name entry} $realized {
    lassign $entry change function inputs takes group cells
    lassign [dict get $group_ties $group] low high
    set position 0
    foreach cell $cells {
        lassign $cell inst pins out
        lappend edits [list $inst $out [dict get $outputs $name,$position]]
        foreach input [cell_inputs $name $position] {
            lassign $input pin kind target length text
            switch $kind {
                tie {
                    set side [expr {$target eq "high" ? $high : $low}]
                    if {$side eq "NULL"} {
                        fail "spare group $group has no $target tie net"
                        continue
                    }
                    lappend edits [list $inst $pin [list net $side]]
                }
                chain {
                    lappend edits [list $inst $pin [dict get $outputs $name,$target]]
                }
                patch {
                    lappend edits [list $inst $pin [dict get $outputs $target]]
                }
                net {
                    lappend edits [list $inst $pin [list net $target]]
                }
                default {
                    fail "$name: [$inst getName]/$pin has no source ($text)"
                }
            }
        }
        incr position
    }
    if {[llength $takes]} {
        set taken [find_inst [lindex $takes 0]]
        if {[[$taken findITerm [lindex $takes 1]] isOutputSignal]} {
            lappend edits [list $taken [lindex $takes 1] disconnect]
        } else {
            lappend edits [list $taken [lindex $takes 1] [dict get $outputs $name]]
        }
    }
}

# Move the ID stepping net to the tie's high output
set stepping_tie [find_inst u_config.u_stepping_tie]
set stepping_net [find_net u_config.id_stepping]
set stepping_high [[$stepping_tie findITerm [lindex $kit_tie 1]] getNet]
if {$stepping_high ne "NULL" && [llength [$stepping_high getITerms]] > 1} {
    fail "the [lindex $kit_tie 1] output of u_config.u_stepping_tie already drives [plain [$stepping_high getName]]"
}
lappend edits [list $stepping_tie [lindex $kit_tie 2] disconnect]
lappend edits [list $stepping_tie [lindex $kit_tie 1] [list net $stepping_net]]
if {[llength $failures]} {
    puts "b1-eco: FAIL [llength $failures] failures while resolving the connections, nothing changed"
    exit 1
}
progress "[llength $edits] pin connections resolved"

# Set up routing as for A0
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
source $root/flow/sram_antenna.tcl

# Open the incremental global route, so that it sees every edit
global_route -start_incremental
progress "incremental global routing started"

# Connect the spare cells and move the two tie nets. No cell is added,
# removed, resized or moved.
set created {}
set touched {}
set changes {}
proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] $net
    }
}

# The spare and tie cells are dont_touch, so that repair leaves them
# alone. Lift that around the edits and set it again after them.
set guarded {}
foreach edit $edits {
    lassign $edit inst pin target
    set objects [list $inst [[$inst findITerm $pin] getNet]]
    if {[lindex $target 0] eq "net"} {
        lappend objects [lindex $target 1]
    }
    foreach object $objects {
        if {$object ne "NULL" && [$object isDoNotTouch] && ![dict exists $guarded $object]} {
            dict set guarded $object 1
            $object setDoNotTouch 0
        }
    }
}
foreach edit $edits {
    lassign $edit inst pin target
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$target eq "disconnect"} {
        if {$old ne "NULL"} {
            $iterm disconnect
            touch $old
            lappend changes [format "  %-40s %s -> (open)" [plain [$inst getName]]/$pin [plain [$old getName]]]
        }
        continue
    }
    if {[lindex $target 0] eq "new"} {
        set name [lindex $target 1]
        if {![dict exists $created $name]} {
            if {[$block findNet $name] ne "NULL"} {
                puts "b1-eco: FAIL net $name already exists, so the database is not A0's"
                exit 1
            }
            dict set created $name [odb::dbNet_create $block $name]
        }
        set net [dict get $created $name]
    } else {
        set net [lindex $target 1]
    }
    if {$old eq $net} {
        continue
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        touch $old
    }
    $iterm connect $net
    touch $net
    lappend changes [format "  %-40s %s -> %s" [plain [$inst getName]]/$pin \
        [expr {$old eq "NULL" ? "(open)" : [plain [$old getName]]}] [plain [$net getName]]]
}
dict for {object flag} $guarded {
    $object setDoNotTouch 1
}
progress "[llength $changes] pins connected, [dict size $created] nets created, [dict size $touched] nets touched"

# Take the wires off every touched net, so that both routers route it
# again from its new pins
set destroyed 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
progress "wires taken off $destroyed nets"

global_route -end_incremental -allow_congestion -verbose
progress "incremental global route done"

# Write the report of the mapping and the edits
proc write_report {status} {
    global eco_dir summary changes created touched
    set channel [open $eco_dir/b1_eco.rpt w]
    puts $channel "B1 metal-only ECO: $status"
    puts $channel ""
    puts $channel "Mapping"
    puts $channel "======="
    puts $channel [join $summary \n]
    puts $channel ""
    puts $channel "Connections"
    puts $channel "==========="
    puts $channel [join $changes \n]
    puts $channel ""
    puts $channel "Nets created: [join [lsort [dict keys $created]] {, }]"
    puts $channel ""
    puts $channel "Nets routed again: [dict size $touched]"
    foreach name [lsort [dict keys $touched]] {
        puts $channel "  [plain $name]"
    }
    close $channel
}

if {$skip_detailed} {
    write_db $eco_dir/$synth_top.global.odb
    write_verilog $eco_dir/$synth_top.global.v
    write_report "detailed routing skipped (ECO_SKIP_DETAILED_ROUTE), written to $synth_top.global.odb"
    progress "detailed routing skipped, $eco_dir/$synth_top.global.odb written"
    exit 0
}

# Route in detail with A0's settings. The thread count is A0's too,
# since the router's result depends on it.
set_thread_count $drt_threads
detailed_route -droute_end_iter $drt_end_iteration -output_drc $eco_dir/drc.rpt -verbose 1
set markers [drt::detailed_route_num_drvs]
progress "detailed route done, $markers router markers"

# Repair antennas on the touched nets only by routing them again, since a
# diode would be a new cell
proc antenna_nets {} {
    global touched
    set nets {}
    dict for {name net} $touched {
        if {[check_antennas -net $name] > 0} {
            lappend nets $net
        }
    }
    return $nets
}
set broken [antenna_nets]
for {set round 0} {$round < $drt_antenna_rounds && [llength $broken]} {incr round} {
    progress "routing [llength $broken] nets again for their antennas"
    global_route -start_incremental
    foreach net $broken {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion
    detailed_route -droute_end_iter $drt_end_iteration -output_drc $eco_dir/drc.rpt -verbose 1
    set markers [drt::detailed_route_num_drvs]
    set broken [antenna_nets]
}
set antenna_total [check_antennas -report_file $eco_dir/antenna.rpt]

# Count the nets left without wires
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [plain [$net getName]]
    }
}

set problems {}
if {$markers} {
    lappend problems "$markers router markers"
}
if {[llength $broken]} {
    lappend problems "[llength $broken] touched nets break an antenna rule ([join [lmap net $broken {plain [$net getName]}] {, }])"
}
if {[llength $unrouted]} {
    lappend problems "[llength $unrouted] unrouted nets ([join [lrange $unrouted 0 9] {, }])"
}
puts "b1-eco: antenna check over the whole block, $antenna_total nets"
if {[llength $problems]} {
    write_db $eco_dir/$synth_top.failed.odb
    write_report "FAIL, [join $problems {, }]"
    puts "b1-eco: FAIL [join $problems {, }]; the database is in $eco_dir/$synth_top.failed.odb"
    exit 1
}
write_db $eco_dir/$synth_top.odb
write_verilog $eco_dir/$synth_top.v
write_report "routed, 0 router markers, 0 unrouted nets, no antenna violation on a touched net"
progress "$eco_dir/$synth_top.odb written"
