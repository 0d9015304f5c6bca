# B1 patch check

set root [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(BUILD_DIR)]} {
    set ::env(BUILD_DIR) $root/build
}
set build_dir $::env(BUILD_DIR)
source $root/flow/settings.tcl
set a0_path $build_dir/route_eco/$synth_top.odb
if {[info exists ::env(B1_CHECK_A0)]} {
    set a0_path $::env(B1_CHECK_A0)
}
set b1_path $build_dir/b1/route/$synth_top.odb
if {[info exists ::env(B1_CHECK_DB)]} {
    set b1_path $::env(B1_CHECK_DB)
}
set report_path [file rootname $b1_path].check.rpt
if {[info exists ::env(B1_CHECK_REPORT)]} {
    set report_path $::env(B1_CHECK_REPORT)
}
foreach path [list $a0_path $b1_path $kit_cell_lib] {
    if {![file exists $path]} {
        puts "b1-check: FAIL $path is missing"
        exit 1
    }
}

# Read A0 into a database of its own, and B1 as the design
puts "b1-check: reading A0 from $a0_path"
set a0_db [odb::dbDatabase_create]
odb::read_db $a0_db $a0_path
set a0_block [[$a0_db getChip] getBlock]
puts "b1-check: reading B1 from $b1_path"
read_db $b1_path
read_liberty $kit_cell_lib
set block [ord::get_db_block]
source $root/eco/b1_netlist.tcl

# Compare the cells. Every A0 instance must be in B1 with its master,
# place and orientation, and B1 must have no other.
puts "b1-check: comparing cells and ports with A0"
note "Cells and ports"
note "==============="
set counts [dict create added 0 removed 0 resized 0 moved 0]
set examples {}
proc differs {kind text} {
    global counts examples
    dict incr counts $kind
    if {[dict get $counts $kind] <= 5} {
        lappend examples "$kind: $text"
    }
}
foreach inst [$a0_block getInsts] {
    set name [$inst getName]
    set other [$block findInst $name]
    if {$other eq "NULL"} {
        differs removed [plain $name]
        continue
    }
    if {[[$inst getMaster] getName] ne [[$other getMaster] getName]} {
        differs resized "[plain $name] [[$inst getMaster] getName] -> [[$other getMaster] getName]"
    }
    if {[$inst getLocation] ne [$other getLocation] || [$inst getOrient] ne [$other getOrient]
            || [$inst getPlacementStatus] ne [$other getPlacementStatus]} {
        differs moved "[plain $name] [$inst getLocation] [$inst getOrient] -> [$other getLocation] [$other getOrient]"
    }
}
foreach inst [$block getInsts] {
    if {[$a0_block findInst [$inst getName]] eq "NULL"} {
        differs added [plain [$inst getName]]
    }
}
proc box_of {bterm} {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ports_changed 0
foreach bterm [$a0_block getBTerms] {
    set other [$block findBTerm [$bterm getName]]
    if {$other eq "NULL" || [box_of $bterm] ne [box_of $other]} {
        incr ports_changed
    }
}
if {[llength [$block getBTerms]] != [llength [$a0_block getBTerms]]} {
    incr ports_changed
}
set instance_count [llength [$a0_block getInsts]]
note [format "  %d instances in A0, %d in B1: %s" $instance_count [llength [$block getInsts]] \
    [join [lmap {kind count} $counts {format "%d %s" $count $kind}] ", "]]
note "  $ports_changed ports differ in name or shape"
foreach example $examples {
    note "    $example"
}
dict for {kind count} $counts {
    if {$count} {
        fail "$count cells $kind"
    }
}
if {$ports_changed} {
    fail "$ports_changed ports differ from A0"
}
note ""

# Check the saturation clamp on the D pins of the frac register. The old
# D net of each flop is read from A0 and stands for A0's function there.
puts "b1-check: checking the saturation clamp"
set checks {}
set clamp_leaves [list u_saturation.at\[34\] u_saturation.at\[34\] u_saturation.sat_beyond u_saturation.sat_beyond]
for {set bit 0} {$bit < 20} {incr bit} {
    set flop u_saturation.frac\[$bit\]_reg
    set a0_flop [$a0_block findInst [escaped $flop]]
    if {$a0_flop eq "NULL" || [find_inst $flop] eq "NULL"} {
        fail "register $flop is missing"
        continue
    }
    lappend clamp_leaves [plain [[[$a0_flop findITerm D] getNet] getName]] [list context $flop]
}
if {[catch {set leaves [leaves_of $a0_block $clamp_leaves]} message]} {
    fail "clamp: $message"
    set leaves {}
}
set at [value u_saturation.at\[34\]]
set beyond [value u_saturation.sat_beyond]
for {set bit 0} {$bit < 20 && [dict size $leaves]} {incr bit} {
    set flop u_saturation.frac\[$bit\]_reg
    set hold [value state:$flop]
    set output [list net [[[find_inst $flop] findITerm D] getNet] $leaves]
    if {$bit < 10} {
        set load [value x$bit]
        set rows [truth_check "clamp frac\[$bit\]" [list u_saturation.at\[34\] u_saturation.sat_beyond x$bit state:$flop] 1 \
            [dict create $flop "$at ? $load : $hold"] $output "$at ? ($load || $beyond) : $hold"]
    } else {
        set load [value carry$bit]
        set rows [truth_check "clamp frac\[$bit\]" [list u_saturation.at\[34\] u_saturation.sat_beyond carry$bit state:$flop] \
            "$beyond || !$load" [dict create $flop "$at ? $load : $hold"] $output "$at ? 0 : $hold"]
    }
    lappend checks "clamp frac\[$bit\]" $rows
}

# Find the flag, the register behind STATUS bit 4 through buffers
puts "b1-check: checking the overflow flag"
proc register_behind {net} {
    for {set hop 0} {$hop < 16 && $net ne "NULL"} {incr hop} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {[is_register $inst]} {
            return $inst
        }
        if {![is_buffer $inst]} {
            return NULL
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}
set status_net [find_net u_config.status_overflow]
set flag_flop NULL
if {$status_net eq "NULL"} {
    fail "net u_config.status_overflow is missing"
} else {
    set flag_flop [register_behind $status_net]
    if {$flag_flop eq "NULL"} {
        fail "u_config.status_overflow is not driven by a register through buffers"
    }
}

# Find the capture flops, the registers in the flag's next state, and
# match each to the sources of exactly one lane clamp
set flag_names [list u_config.status_write u_config.status_write {host_wdata[4]} {host_wdata[4]}]
set roles {}
for {set lane 0} {$lane < 6} {incr lane} {
    foreach source {sat_round sum_last sat_add} {
        lappend flag_names u_lane\[$lane\].$source u_lane\[$lane\].$source
    }
    dict set roles [list u_lane\[$lane\].sat_round u_lane\[$lane\].sum_last] [list $lane rounding]
    dict set roles [list u_lane\[$lane\].sat_add] [list $lane adder]
}
if {[catch {set leaves [leaves_of $a0_block $flag_names]} message]} {
    fail "flag: $message"
    set flag_flop NULL
}
set captures {}
if {$flag_flop ne "NULL"} {
    set flag_name [plain [$flag_flop getName]]
    set found [cone_inputs [[$flag_flop findITerm D] getNet] $leaves]
    set allowed [list u_config.status_write {host_wdata[4]} register:$flag_name]
    foreach item $found {
        if {[string match register:* $item] && $item ne "register:$flag_name"} {
            lappend captures [string range $item 9 end]
        } elseif {$item ni $allowed} {
            fail "the flag's next state depends on $item"
        }
    }
    note "Overflow flag"
    note "============="
    note "  $flag_name drives u_config.status_overflow, [llength $captures] capture flops feed it"
}
set seen_roles {}
foreach capture $captures {
    set inst [find_inst $capture]
    set sources [lsort [cone_inputs [[$inst findITerm D] getNet] $leaves]]
    if {![dict exists $roles $sources]} {
        fail "capture flop $capture takes [join $sources {, }], not the sources of one lane clamp"
        continue
    }
    set role [dict get $roles $sources]
    if {[dict exists $seen_roles $role]} {
        fail "two capture flops for the lane [join $role { }] clamp"
    }
    dict set seen_roles $role [list $capture $sources]
}
set capture_states {}
foreach role [lsort -index 0 -integer [lsort -index 1 [dict keys $seen_roles]]] {
    lassign $role lane kind
    lassign [dict get $seen_roles $role] capture sources
    set output [list net [[[find_inst $capture] findITerm D] getNet] $leaves]
    set intended [join [lmap source $sources {value $source}] " && "]
    lappend checks "lane $lane $kind clamp" [truth_check "lane $lane $kind clamp" $sources 1 {} $output $intended]
    lappend capture_states state:$capture
    note "  $capture captures the lane $lane $kind clamp"
}
if {$flag_flop ne "NULL" && [dict size $seen_roles] != 12} {
    fail "[dict size $seen_roles] of the 12 lane clamps are captured"
}

# Check the flag's next state and STATUS bit 4
if {$flag_flop ne "NULL" && [dict size $seen_roles] == 12} {
    set state [value state:$flag_name]
    set clear "[value u_config.status_write] && [value host_wdata\[4\]]"
    set any [join [lmap name $capture_states {value $name}] " || "]
    lappend checks "overflow flag" [truth_check "overflow flag" \
        [concat $capture_states [list state:$flag_name u_config.status_write host_wdata\[4\]]] 1 {} \
        [list net [[$flag_flop findITerm D] getNet] $leaves] "($any) || ($state && !($clear))"]
    lappend checks "STATUS bit 4" [truth_check "STATUS bit 4" [list state:$flag_name] 1 {} \
        [list net $status_net {}] $state]
}

# Check the clocks and resets of the patch flops
if {$flag_flop ne "NULL"} {
    set core_reset [same_value_nets [[[find_inst u_config.steps\[0\]_reg] findITerm RESET_B] getNet]]
    if {[[$flag_flop findITerm RESET_B] getNet] ni $core_reset} {
        fail "the flag's reset is not the core reset"
    }
    foreach name [concat [list $flag_name] [lmap entry [dict values $seen_roles] {lindex $entry 0}]] {
        set inst [find_inst $name]
        lassign [flop_clock_ok $inst] clock_ok clock_from
        if {!$clock_ok} {
            fail "$name is clocked from $clock_from, not from an ungated clk_core leaf"
        }
        if {$name ne $flag_name && [catch {net_value [[$inst findITerm RESET_B] getNet] {} {} {}} level]} {
            fail "the reset of $name is not a tie ($level)"
        } elseif {$name ne $flag_name && $level != 1} {
            fail "the reset of $name is held active"
        }
    }
}

# Check the read paths and ID stepping
puts "b1-check: checking STATUS bit 4 and ID"
foreach {name flops} {
    u_config.status_overflow {u_config.read2_reg_data[4]_reg u_config.resp_data[4]_reg u_monitor.wr_data[4]_reg}
    u_config.id_stepping {u_config.read2_reg_data[0]_reg u_config.read2_reg_data[8]_reg}
} {
    set net [find_net $name]
    if {$net eq "NULL"} {
        fail "net $name is missing"
        continue
    }
    set pins [reached $net]
    foreach flop $flops {
        if {"$flop/D" ni $pins} {
            fail "$name does not reach $flop"
        }
    }
}
set stepping [find_net u_config.id_stepping]
if {$stepping ne "NULL"} {
    set driver [driver_of $stepping]
    if {$driver eq "NULL" || [plain [[$driver getInst] getName]] ne "u_config.u_stepping_tie"
            || [[$driver getMTerm] getName] ne [lindex $kit_tie 1]} {
        fail "u_config.id_stepping is not driven by the [lindex $kit_tie 1] output of u_config.u_stepping_tie"
        lappend checks "ID stepping" 0
    } else {
        lappend checks "ID stepping" [truth_check "ID stepping" {} 1 {} [list net $stepping {}] 1]
    }
}

# Write the report
set channel_lines [list "B1 patch check of $b1_path against $a0_path" "" "Logic check" "==========="]
foreach {label rows} $checks {
    lappend channel_lines [format "  %-28s %s" $label [expr {$rows ? "matches on $rows input combinations" : "FAILS"}]]
}
lappend channel_lines "" {*}$lines "Failures: [llength $failures]"
foreach failure $failures {
    lappend channel_lines "  $failure"
}
file mkdir [file dirname $report_path]
set channel [open $report_path w]
puts $channel [join $channel_lines \n]
close $channel
puts "b1-check: [expr {[llength $checks] / 2}] logic checks, [dict get $counts moved] cells moved, [dict get $counts added] added, [dict get $counts removed] removed, [dict get $counts resized] resized"
puts "b1-check: report written to $report_path"
if {[llength $failures]} {
    puts "b1-check: FAIL [llength $failures] failures"
    exit 1
}
puts "b1-check: the patched registers follow B1 and every cell is where A0 has it"
exit 0
