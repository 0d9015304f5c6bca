# Ferrol-MME clock trees

source [file dirname [info script]]/settings.tcl
set out $::env(BUILD_DIR)/cts
file mkdir $out

# Read the views at the setup and hold corners. The SRAMs have only the
# typical view, which serves at both.
define_corners $kit_corner $cts_hold_corner
read_liberty -corner $kit_corner $kit_cell_lib
read_liberty -corner $cts_hold_corner $kit_cells/lib/sky130_fd_sc_hd__$cts_hold_corner.lib
foreach lib $kit_sram_libs {
    read_liberty -corner $kit_corner $lib
    read_liberty -corner $cts_hold_corner $lib
}
read_db $::env(BUILD_DIR)/place/$synth_top.odb
set block [ord::get_db_block]

# Set up timing and routing
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
set_routing_layers -signal $place_signal_layers -clock $place_clock_layers
set_dont_use $kit_dont_use
read_sdc $::env(SDC_FUNC)
set_placement_padding -masters [lindex $kit_tie 0] -left 1 -right 1

# Take the SRAM clock pins off the tree builder's list. It would give them
# a macro tree of their own, clocked well ahead of the registers that
# capture their read data, so they are hung on the register tree instead.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $kit_sram_masters} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk0 clk1}} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend sram_clock_pins $iterm [$net getName]
            $iterm disconnect
        }
    }
}
puts "cts: [expr {[llength $sram_clock_pins] / 2}] SRAM clock pins taken off the tree"

# Build the trees. The clock gates' branches get trees of their own below
# each gate, balanced against the free branches.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets

# Name every register clock pin as the database spells it. The timer's
# names drop the escapes before the brackets of bus bits, so they match
# only registers without brackets.
set register_names {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set register_names [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
}

# Move the register clock pins that the tree builder left on the upper
# nets of a tree to the nearest leaf of that tree, a net at the tree's leaf
# level that drives registers and no tree buffer. Run r14's tree had
# 250 register pairs over the skew budget, all with one register on an
# upper net, which sees the clock 0.3 to 0.4 ns before the leaves. Each
# clock gate's output is the root of a tree of its own, so that a pin
# stays below its gate.
set tree_masters [concat $cts_buffers $cts_root_buffer]
set roots {}
foreach clock_port {clk_core clk_rtr} {
    lappend roots [[$block findBTerm $clock_port] getNet]
}
foreach inst [$block getInsts] {
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
        lappend roots [[$inst findITerm GCLK] getNet]
    }
}
set moved 0
set moved_short 0
set stranded 0
set leaf_nets_all {}
foreach root $roots {
    set upper {}
    set leaf_nets {}
    set branches {}
    set level_pins {}
    set queue [list $root 0]
    while {[llength $queue]} {
        set queue [lassign $queue net level]
        set drives_buffer 0
        set registers 0
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {![$load isInputSignal]} {
                continue
            }
            if {[[$inst getMaster] getName] in $tree_masters} {
                set next [[$inst findITerm X] getNet]
                if {$next ne "NULL"} {
                    lappend queue $next [expr {$level + 1}]
                    set drives_buffer 1
                }
            } elseif {![string match *dlclkp* [[$inst getMaster] getName]]
                    && [dict exists $register_names [$inst getName]/[[$load getMTerm] getName]]} {
                incr registers
            }
        }
        if {$drives_buffer} {
            lappend upper $net
        } elseif {$registers} {
            lappend branches $net $level
            dict incr level_pins $level $registers
        }
    }

    # Take the level that holds most register clock pins as the tree's
    # leaf level. The tree builder hangs a sink that joins no cluster on the
    # branch above, one buffer early, and a branch with only such sinks
    # drives no tree buffer, so it is told from a leaf by its level.
    set leaf_level [lindex [lsort -integer -stride 2 -index 1 -decreasing $level_pins] 0]
    set short {}
    foreach {net level} $branches {
        if {$level < $leaf_level} {
            lappend upper $net
            dict set short [$net getName] 1
        } else {
            lappend leaf_nets $net
            lappend leaf_nets_all $net
        }
    }
    foreach net $upper {
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {![$load isInputSignal] || [string match *dlclkp* [[$inst getMaster] getName]]
                    || ![dict exists $register_names [$inst getName]/[[$load getMTerm] getName]]} {
                continue
            }
            lassign [$load getAvgXY] found x y
            set best NULL
            set best_distance 1e30
            foreach leaf $leaf_nets {
                foreach driver [$leaf getITerms] {
                    if {[$driver isOutputSignal]} {
                        lassign [$driver getAvgXY] found dx dy
                        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                        if {$distance < $best_distance} {
                            set best $leaf
                            set best_distance $distance
                        }
                    }
                }
            }
            if {$best eq "NULL"} {
                incr stranded
                continue
            }
            $load disconnect
            $load connect $best
            if {[dict exists $short [$net getName]]} {
                incr moved_short
            } else {
                incr moved
            }
        }
    }
}
puts "cts: $moved register clock pins moved from upper nets and $moved_short from short branches of [llength $roots] trees to leaves, $stranded left for want of a leaf"

# Find the leaf nets of each free tree, the ones that reach registers
# without a clock gate on the way
set leaves {}
foreach {iterm name} $sram_clock_pins {
    if {[dict exists $leaves $name]} {
        continue
    }
    set found {}
    set queue [list [$block findNet $name]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set reaches_register 0
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            if {[[$inst getMaster] getName] in [concat $cts_buffers $cts_root_buffer]} {
                set next [[$inst findITerm X] getNet]
                if {$next ne "NULL"} {
                    lappend queue $next
                }
            } elseif {[dict exists $register_names [$inst getName]/[[$load getMTerm] getName]]} {
                set reaches_register 1
            }
        }
        if {$reaches_register && $net in $leaf_nets_all} {
            lappend found $net
        }
    }
    dict set leaves $name $found
}

# Hang each SRAM clock pin on the leaf whose driver is nearest
foreach {iterm name} $sram_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set best NULL
    set best_distance 1e30
    foreach net [dict get $leaves $name] {
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                lassign [$driver getAvgXY] found dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq "NULL"} {
        puts "cts: no leaf of $name found for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        exit 1
    }
    $iterm connect $best
    puts [format "cts: %-40s on %-32s %6.1f um from its driver" \
        [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# Time the built trees. The constraints are read again, so that the ports'
# budgets follow the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

# Repair slew and capacitance outside the trees
repair_design

# Legalize the tree and the new buffers
detailed_placement
estimate_parasitics -placement

# Repair setup at the slow corner and hold at the fast corner. The test
# controls are freed meanwhile, as in placement, so that the paths of
# scan shift are repaired too.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $cts_hold_margin -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Legalize the repairs
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Measure the latency of each clock at one corner over a list of clock
# pins. A pin's latency is the midpoint of its early and late arrivals, so
# that the derates cancel.
proc clock_latencies {corner pins} {
    set early {}
    set late {}
    foreach pin $pins {
        set name [get_full_name $pin]
        set vertex [lindex [$pin vertices] 0]
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock] || $scene ne $corner} {
                    continue
                }
                set time [sta::time_sta_ui [$path arrival]]
                if {$side eq "min"} {
                    dict set early $clock $name $time
                } else {
                    dict set late $clock $name $time
                }
            }
            $paths finish
        }
    }
    set latencies {}
    dict for {clock times} $late {
        dict for {name time} $times {
            dict lappend latencies $clock [expr {($time + [dict get $early $clock $name]) / 2}]
        }
    }
    return $latencies
}

# Report the insertion delay and skew of each clock at both corners, over
# the clock pins of every register and of the SRAMs apart
set sram_pins {}
set sram_names {}
foreach {iterm name} $sram_clock_pins {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend sram_pins $pin
    lappend sram_names [get_full_name $pin]
}
set register_pins {}
foreach pin [all_registers -clock_pins] {
    if {[get_full_name $pin] ni $sram_names} {
        lappend register_pins $pin
    }
}
set groups [list registers $register_pins srams $sram_pins]

# Update the timing first, since the path iterators only read the arrivals
# that are stored
worst_slack -max
set report [open $out/clock.rpt w]
set header [format "%-14s %-9s %-10s %6s %8s %8s %8s %8s" corner clock sinks pins "min ns" "mean ns" "max ns" "skew ns"]
puts $report $header
puts "cts: $header"
foreach corner [list $kit_corner $cts_hold_corner] {
    foreach {group pins} $groups {
        dict for {clock times} [clock_latencies $corner $pins] {
            set least [tcl::mathfunc::min {*}$times]
            set most [tcl::mathfunc::max {*}$times]
            set line [format "%-14s %-9s %-10s %6d %8.3f %8.3f %8.3f %8.3f" $corner $clock $group [llength $times] \
                $least [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $most [expr {$most - $least}]]
            puts $report $line
            puts "cts: $line"
        }
    }
}
close $report

# Report setup at the slow corner and hold at the fast corner, each in its
# own scene
set report [open $out/timing.rpt w]
foreach {corner side label} [list $kit_corner max setup $cts_hold_corner min hold] {
    set slack [worst_slack -$side -scene $corner]
    puts $report [format "worst %s slack at %s: %.3f ns" $label $corner $slack]
    puts [format "cts: worst %s slack at %s %.3f ns" $label $corner $slack]
}
close $report
foreach {corner side} [list $kit_corner max $cts_hold_corner min] {
    report_checks -scenes $corner -path_delay $side -group_path_count 20 -format end >> $out/timing.rpt
    report_checks -scenes $corner -path_delay $side -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 >> $out/timing.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# Write the checkpoint
write_db $out/$synth_top.odb
write_verilog $out/$synth_top.v
