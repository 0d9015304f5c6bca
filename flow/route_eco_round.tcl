# Ferrol-MME route ECO round

source [file dirname [info script]]/settings.tcl
set out $::env(BUILD_DIR)/route_eco
set round $::env(ROUTE_ECO_ROUND)
set input $::env(ROUTE_ECO_ROUND_DB)
set repair $::env(ROUTE_ECO_REPAIR)
set stop_before_route [expr {[info exists ::env(ROUTE_ECO_STOP_BEFORE_ROUTE)] && $::env(ROUTE_ECO_STOP_BEFORE_ROUTE)}]
set route_threads $drt_threads
if {[info exists ::env(ROUTE_ECO_DRT_THREADS)]} {
    set route_threads $::env(ROUTE_ECO_DRT_THREADS)
}
set started [clock seconds]
proc progress {text} {
    global started round
    puts [format "route-eco: session %d: %s (%d s)" $round $text [expr {[clock seconds] - $started}]]
}

# Read the views of each corner and the database
define_corners {*}$route_eco_corners
foreach corner $route_eco_corners {
    read_liberty -corner $corner $kit_cells/lib/sky130_fd_sc_hd__$corner.lib
    foreach lib $kit_sram_libs {
        read_liberty -corner $corner $lib
    }
}
read_db $input
set db [ord::get_db]
set block [ord::get_db_block]
progress "read $input, [llength [$block getInsts]] instances"

# Set up timing and routing as for detailed routing
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
set_dont_use $kit_dont_use
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_placement_padding -masters [lindex $kit_tie 0] -left 1 -right 1
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
source [file dirname [info script]]/sram_antenna.tcl

# Estimate every net from the placement, then read the extracted
# parasitics over the estimates. Repair then estimates the nets that it
# changes from the placement. Without the estimates it had no source for
# them (EST-0027).
estimate_parasitics -placement
foreach corner $route_eco_corners {
    read_spef -corner $corner $out/$synth_top.$corner.spef
}

# Measure worst setup and hold slack at each corner and count the slew,
# capacitance and fanout misses. The list of misses is written first,
# because the fanout count crashes until a report has set up the checks.
proc measure {} {
    global route_eco_corners out
    set figures {}
    foreach corner $route_eco_corners {
        dict set figures setup,$corner [worst_slack -max -scene $corner]
        dict set figures hold,$corner [worst_slack -min -scene $corner]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
    dict set figures slew [sta::max_slew_violation_count]
    dict set figures capacitance [sta::max_capacitance_violation_count]
    dict set figures fanout [sta::max_fanout_violation_count]
    return $figures
}

proc misses {figures} {
    set found {}
    dict for {key value} $figures {
        if {[string match setup,* $key] || [string match hold,* $key]} {
            if {$value < 0} {
                lappend found [format "%s slack %.3f ns" [string map {, " at "} $key] $value]
            }
        } elseif {$value > 0} {
            lappend found "$value $key misses"
        }
    }
    return $found
}

# Report the worst paths at each corner
proc report_paths {} {
    global route_eco_corners out
    set channel [open $out/timing.rpt w]
    foreach corner $route_eco_corners {
        puts $channel [format "worst setup slack at %s: %.3f ns" $corner [worst_slack -max -scene $corner]]
        puts $channel [format "worst hold slack at %s: %.3f ns" $corner [worst_slack -min -scene $corner]]
    }
    close $channel
    foreach corner $route_eco_corners {
        foreach side {max min} {
            report_checks -scenes $corner -path_delay $side -group_path_count 20 -format end >> $out/timing.rpt
            report_checks -scenes $corner -path_delay $side -format full_clock_expanded \
                -fields {slew capacitance fanout} -digits 3 >> $out/timing.rpt
        }
    }
}

# Write what this session found and changed for the stage to read
proc write_result {result} {
    global out round
    set channel [open $out/session_$round.result w]
    puts $channel $result
    close $channel
}

set figures [measure]
set found [misses $figures]
progress "[expr {[llength $found] ? [join $found {, }] : {no miss}}]"

# End the stage's last session with the reports and the netlist
if {!$repair || ![llength $found]} {
    report_paths
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
    }
    write_verilog $out/session_$round.v
    write_result [list figures $figures misses $found unrouted $unrouted seconds [expr {[clock seconds] - $started}]]
    progress "$unrouted unrouted nets, reports written"
    exit 0
}

# Find what repair must leave alone: the clock nets and B1's tie cells,
# which are held during repair only, since antenna repair must still put
# diodes on clock nets. The spare gates are dont_touch in the database.
# The spare flops are free there, because the tree builder stops on a flop
# that it may not touch, and they stay free here too: held, they stopped
# repair_design on a scan net whose load was a held flop (RSZ-3006). A
# spare flop that repair resizes gets its own master back instead.
set held {}
foreach net [sta::find_all_clk_nets] {
    if {![$net isDoNotTouch]} {
        lappend held $net
    }
}
set clock_nets [llength $held]
foreach name {u_config.u_overflow_tie u_config.u_stepping_tie} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "route-eco: note: the database has no $name"
    } elseif {![$inst isDoNotTouch]} {
        lappend held $inst
    }
}
progress "$clock_nets clock nets and [expr {[llength $held] - $clock_nets}] tie cells held from repair"

# Name every pin of a net, to find the nets that repair changed
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Record each cell and the pins of each net before repair
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] [net_pins $net]
    }
}

# Give the spare cells that a repair resized their own masters back
proc restore_spares {step} {
    global block cells db
    set restored 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match spare_* $name] && [dict exists $cells $name]} {
            set master [lindex [dict get $cells $name] 0]
            if {[[$inst getMaster] getName] ne $master} {
                $inst swapMaster [$db findMaster $master]
                incr restored
            }
        }
    }
    progress "$step done, $restored spare cells given their own masters back"
}

# Repair slew, capacitance and fanout, then setup and hold. The test
# controls are freed meanwhile, as in the clock-tree stage, so that the
# paths of scan shift are repaired too. Setup repair neither removes nor
# rebuffers. Removing a buffer merges two nets, and the incremental global
# router then stopped on routes that it had not loaded (GRT-0703).
# Rebuffering on a database that an earlier round had routed built its
# trees from global routes that missed a moved pin, and stopped (RSZ-0074).
global_route -start_incremental
foreach object $held {
    $object setDoNotTouch 1
}
repair_design -verbose
restore_spares repair_design
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $route_eco_setup_margin -repair_tns 100 \
    -max_passes $route_eco_repair_passes -skip_last_gasp -skip_buffer_removal -skip_buffering -verbose
restore_spares "setup repair"
repair_timing -hold -setup_margin $route_eco_setup_margin -hold_margin $route_eco_hold_margin -verbose
restore_spares "hold repair"
set_case_analysis 0 [get_ports {scan_en test_mode}]
foreach object $held {
    $object setDoNotTouch 0
}


# Legalize the new and resized cells with the others locked in place
set added {}
set resized {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        lappend added $inst
    } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set masters {}
foreach inst $added {
    dict incr masters [[$inst getMaster] getName]
}
set counts [lmap {name count} [lsort -stride 2 $masters] {format "%d %s" $count [regsub {^sky130_fd_sc_hd__} $name {}]}]
progress "[llength $added] cells added[expr {[llength $counts] ? " ([join $counts {, }])" : ""}] and [llength $resized] resized, legalized"

# Take the wires off each net whose pins changed or moved
set touched {}
foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
foreach inst $locked {
    if {[lrange [dict get $cells [$inst getName]] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
progress "wires taken off [dict size $touched] nets"
set changes [list added [llength $added] resized [llength $resized] rerouted [dict size $touched]]

# Stop here for a trial, with the slack that repair estimates
if {$stop_before_route} {
    set estimate [measure]
    report_paths
    write_result [list figures $figures misses $found changes $changes estimate $estimate \
        seconds [expr {[clock seconds] - $started}]]
    progress "stopped before routing"
    exit 0
}

# Route the touched nets globally, then in detail with the flow's
# settings, and repair antennas as the route stage does
global_route -end_incremental -allow_congestion
progress "incremental global route done"
set_thread_count $route_threads
detailed_route -droute_end_iter $drt_end_iteration -output_drc $out/drc.rpt -verbose 1
for {set pass 0} {$pass < $drt_antenna_rounds && [check_antennas -report_file $out/antenna.rpt]} {incr pass} {
    repair_antennas $route_diode -iterations $route_antenna_iterations -ratio_margin $route_antenna_margin
    detailed_route -droute_end_iter $drt_end_iteration -output_drc $out/drc.rpt -verbose 1
}
dict set changes markers [drt::detailed_route_num_drvs]
dict set changes antenna [check_antennas -report_file $out/antenna.rpt]
progress "routed, [dict get $changes markers] router markers, [dict get $changes antenna] antenna nets"

write_db $out/session_[expr {$round + 1}].odb
write_result [list figures $figures misses $found changes $changes seconds [expr {[clock seconds] - $started}]]
progress "$out/session_[expr {$round + 1}].odb written"
