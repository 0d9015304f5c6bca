# Clock skew check

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
set started [clock seconds]

proc fail {message} {
    puts "check_skew: FAIL $message"
    exit 1
}

set db_path $::env(BUILD_DIR)/cts/$synth_top.odb
if {[info exists ::env(CHECK_SKEW_DB)]} {
    set db_path $::env(CHECK_SKEW_DB)
}
set sdc_path $root/constraints/$synth_top.func.sdc
if {[info exists ::env(SDC_FUNC)]} {
    set sdc_path $::env(SDC_FUNC)
}

# Budgets of local skew in ns, from the specification (Clocks and resets).
# CHECK_SKEW_BUDGET replaces some of them, for example "clk_core 0.20".
set budgets {clk_core 0.40 clk_rtr 0.60}
if {[info exists ::env(CHECK_SKEW_BUDGET)]} {
    set budgets [dict merge $budgets $::env(CHECK_SKEW_BUDGET)]
}

# Worst paths taken per clock, for setup and for hold each
set path_count 10000

foreach path [list $db_path $sdc_path $kit_cell_lib {*}$kit_sram_libs] {
    if {![file exists $path]} {
        fail "$path is missing"
    }
}

# Read the slow corner and the database
puts "check_skew: reading $db_path at $kit_corner"
read_liberty $kit_cell_lib
foreach lib $kit_sram_libs {
    read_liberty $lib
}
read_db $db_path
if {[ord::get_db_block] eq "NULL"} {
    fail "$db_path holds no block"
}

# Time the trees as built, with the clock-tree stage's estimates, or with
# the extracted parasitics of a routed database (CHECK_SKEW_SPEF, the
# slow corner's SPEF)
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
set ::clock_tree_built 1
read_sdc $sdc_path
if {[info exists ::env(CHECK_SKEW_SPEF)]} {
    if {![file exists $::env(CHECK_SKEW_SPEF)]} {
        fail "$::env(CHECK_SKEW_SPEF) is missing"
    }
    read_spef $::env(CHECK_SKEW_SPEF)
    puts "check_skew: parasitics from $::env(CHECK_SKEW_SPEF)"
} else {
    estimate_parasitics -placement
    puts "check_skew: parasitics estimated from placement"
}

# Take the latency of an edge at a clock pin midway between its early and
# late arrival, so that the derates cancel. A fall arrival counts from the
# clock's falling edge, which the SRAMs launch their read data on.
proc latency {pin edge} {
    global edge_times
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {$early eq "" || $late eq ""} {
        return ""
    }
    return [expr {($early + $late) / 2 - [dict get $edge_times $edge]}]
}

proc edge_name {tag} {
    if {![regexp {^\S+ \S+ \S+ \S+ ([\^v]) } $tag -> mark]} {
        fail "cannot read the clock edge of path tag $tag"
    }
    return [expr {$mark eq "^" ? "rise" : "fall"}]
}

# Find the register clock pin that launches a start pin
proc launch_pin {start} {
    global launch_pins
    set name [get_full_name $start]
    if {![dict exists $launch_pins $name]} {
        set found ""
        foreach edge [get_timing_edges -to $start] {
            set from [get_property $edge from_pin]
            if {[get_property $from is_register_clock]} {
                set found $from
            }
        }
        dict set launch_pins $name $found
    }
    return [dict get $launch_pins $name]
}
set launch_pins {}

# Read the tool's skew figure of each clock from its report
proc tool_skew {side} {
    sta::redirect_string_begin
    report_clock_skew -$side -digits 3
    set text [sta::redirect_string_end]
    set figures {}
    foreach line [split $text \n] {
        if {[regexp {^Clock (\S+)} $line -> clock]} {
            dict set figures $clock {}
        } elseif {[regexp {^\s*(-?[0-9.]+) (source latency|target latency) (\S+)} $line -> value kind pin]} {
            dict set figures $clock [lindex $kind 0] [list $value $pin]
        } elseif {[regexp {^\s*(-?[0-9.]+) (clock uncertainty|CRPR)} $line -> value kind]} {
            dict set figures $clock [lindex $kind end] $value
        } elseif {[regexp {^\s*(-?[0-9.]+) (setup|hold) skew} $line -> value]} {
            dict set figures $clock skew $value
        }
    }
    return $figures
}

set tool_figures [dict create setup [tool_skew setup] hold [tool_skew hold]]

set failures 0
foreach clock [dict keys $budgets] {
    set budget [dict get $budgets $clock]
    set clock_object [get_clocks -quiet $clock]
    if {$clock_object eq ""} {
        fail "clock $clock is not defined by $sdc_path"
    }
    set edge_times {}
    foreach edge {rise fall} {
        dict set edge_times $edge [sta::time_sta_ui [$clock_object time $edge]]
    }

    # Spread of clock arrival over every register clock pin
    set latencies {}
    set least ""
    set most ""
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        foreach edge {rise fall} {
            set time [latency $pin $edge]
            if {$time eq ""} {
                fail "$clock: no $edge arrival at $name"
            }
            dict set latencies $name $edge $time
        }
        set time [dict get $latencies $name rise]
        if {$least eq "" || $time < [lindex $least 0]} {
            set least [list $time $name]
        }
        if {$most eq "" || $time > [lindex $most 0]} {
            set most [list $time $name]
        }
    }
    if {[dict size $latencies] == 0} {
        fail "$clock reaches no register clock pin"
    }
    puts [format "check_skew: %s spread over %d register clock pins %.3f ns, from %.3f ns at %s to %.3f ns at %s" \
        $clock [dict size $latencies] [expr {[lindex $most 0] - [lindex $least 0]}] \
        {*}$least {*}$most]

    # Collect the start, capture pin and edges of the worst paths. Nothing
    # else is asked of the timer meanwhile, since a new query can free the
    # paths that it returned.
    set records {}
    set skipped {port 0 gate 0 other 0}
    set path_total 0
    foreach {side delay} {setup max hold min} {
        set ends [find_timing_paths -path_delay $delay -path_group $clock -group_path_count $path_count -sort_by_slack]
        set path_total [expr {$path_total + [llength $ends]}]
        puts "check_skew: $clock $side, [llength $ends] paths"
        foreach end $ends {
            set start [get_property $end startpoint]
            if {[get_property $start is_port] || [get_property [get_property $end endpoint] is_port]} {
                dict incr skipped port
                continue
            }
            set target [sta::PathEnd_target_clk_path $end]
            if {![$end is_check] || $target eq "NULL"} {
                dict incr skipped other
                continue
            }
            set capture [get_full_name [$target pin]]
            if {![dict exists $latencies $capture]} {
                dict incr skipped gate
                continue
            }
            lappend records [list [get_full_name $start] [edge_name [[[sta::PathEnd_path $end] start_path] tag]] \
                $capture [edge_name [$target tag]]]
        }
    }

    # Local skew of each launch and capture pair
    set pairs {}
    foreach record $records {
        lassign $record start launch_edge capture capture_edge
        set launch [launch_pin [get_pins $start]]
        if {$launch eq "" || ![dict exists $latencies [get_full_name $launch]]} {
            dict incr skipped other
            continue
        }
        set launch [get_full_name $launch]
        dict set pairs [list $launch $launch_edge $capture $capture_edge] \
            [expr {[dict get $latencies $capture $capture_edge] - [dict get $latencies $launch $launch_edge]}]
    }
    if {[dict size $pairs] == 0} {
        fail "$clock: no register-to-register path among $path_total"
    }
    puts [format "check_skew: %s %d launch and capture pairs; paths left out: %d at ports, %d at clock gates, %d other" \
        $clock [dict size $pairs] {*}[dict values $skipped]]

    # Worst pairs in each direction
    set ranked [lsort -real -stride 2 -index 1 $pairs]
    foreach {label pair} [list "capture earliest" [lrange $ranked 0 1] "capture latest" [lrange $ranked end-1 end]] {
        lassign $pair key skew
        lassign $key launch launch_edge capture capture_edge
        puts [format "check_skew: %s %-16s %+.3f ns, %s (%s) to %s (%s)" $clock $label $skew \
            $launch $launch_edge $capture $capture_edge]
    }
    set local [expr {max(-[lindex $ranked 1], [lindex $ranked end])}]

    # The tool's figures, which include the uncertainty and the clock gates
    foreach side {setup hold} {
        if {![dict exists $tool_figures $side $clock skew]} {
            fail "report_clock_skew -$side gave no figure for $clock"
        }
        set figure [dict get $tool_figures $side $clock]
        puts [format "check_skew: %s report_clock_skew -%s %.3f ns: source %s ns at %s, target %s ns at %s, uncertainty %s, CRPR %s" \
            $clock $side [dict get $figure skew] {*}[dict get $figure source] {*}[dict get $figure target] \
            [dict get $figure uncertainty] [dict get $figure CRPR]]
    }

    # Judge the own figure
    set early 0
    set late 0
    foreach skew [dict values $pairs] {
        if {[format %.3f [expr {-$skew}]] > $budget} {
            incr early
        } elseif {[format %.3f $skew] > $budget} {
            incr late
        }
    }
    if {$early + $late == 0} {
        puts [format "check_skew: pass %s: local skew %.3f ns, budget %.2f ns" $clock $local $budget]
    } else {
        puts [format "check_skew: FAIL %s: local skew %.3f ns, budget %.2f ns, %d of %d pairs over (%d capture early, %d late)" \
            $clock $local $budget [expr {$early + $late}] [dict size $pairs] $early $late]
        incr failures
    }
}

set elapsed [expr {[clock seconds] - $started}]
if {$failures} {
    puts "check_skew: FAIL $failures of [dict size $budgets] clocks over budget, $elapsed s"
    exit 1
}
puts "check_skew: pass all [dict size $budgets] clocks within budget, $elapsed s"
