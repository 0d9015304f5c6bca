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

# Connections to existing nets and pins must stay within the reach of a
# spare group (Manhattan distance)
set reach $place_spare_reach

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

set failures {}
set lines {}
proc note {text} {
    global lines
    lappend lines $text
}
proc fail {text} {
    global failures
    lappend failures $text
    puts "b1: FAIL $text"
}
proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Look up nets and instances by their plain hierarchical names
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}
proc plain {name} {
    return [string map {\\ {}} $name]
}
proc find_net {name} {
    global block
    return [$block findNet [escaped $name]]
}
proc find_inst {name} {
    global block
    return [$block findInst [escaped $name]]
}
proc short_master {inst} {
    return [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
}

# Pin and cell positions in microns
proc pin_point {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [um $x] [um $y]]
}
proc cell_point {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc is_buffer {inst} {
    return [regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]
}

# Nets that carry the same value as a net, through the buffers that
# synthesis and repair put in. A patch can tap any of them.
proc same_value_nets {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $found [$current getName]]} {
            continue
        }
        dict set found [$current getName] $current
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![is_buffer $inst]} {
                continue
            }
            foreach other [$inst getITerms] {
                if {([$other isInputSignal] || [$other isOutputSignal]) && [$other getNet] ne "NULL"} {
                    lappend queue [$other getNet]
                }
            }
        }
    }
    return [dict values $found]
}
proc net_points {net} {
    set points {}
    foreach member [same_value_nets $net] {
        set name [plain [$member getName]]
        foreach iterm [$member getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                lappend points [list {*}[pin_point $iterm] $name]
            }
        }
        foreach bterm [$member getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [um [$box xMin]] [um [$box yMin]] $name]
        }
    }
    return $points
}
proc nearest {points point} {
    set best {}
    set best_distance 1e30
    foreach candidate $points {
        set distance [manhattan $candidate $point]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $candidate
        }
    }
    return [list $best $best_distance]
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc is_register {inst} {
    return [string match *df* [[$inst getMaster] getName]]
}

# Collect the registers and ports in the fan-in of a net
proc support {net} {
    set found {}
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        if {[llength [$current getBTerms]]} {
            lappend found port:[plain [$current getName]]
        }
        set driver [driver_of $current]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[is_register $inst]} {
            lappend found [plain [$inst getName]]
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
    return [lsort -unique $found]
}

# Follow a clock pin back through buffers to its source
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
        if {[llength [$net getBTerms]]} {
            return port:[[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs $pin
            }
        }
        if {[llength $inputs] != 1} {
            return gate:[plain [$inst getName]]
        }
        set net [[lindex $inputs 0] getNet]
    }
    return none
}

# Named nets of the plan
puts "b1: checking the named nets"
note "Named nets"
note "=========="
set named_checks {}
for {set lane 0} {$lane < 6} {incr lane} {
    lappend named_checks u_lane\[$lane\].sat_add \
        [list u_lane\[$lane\].align_valid_reg] [list u_lane\[$lane\].align_* u_lane\[$lane\].aligned* u_lane\[$lane\].acc_*]
    lappend named_checks u_lane\[$lane\].sat_round \
        [list u_lane\[$lane\].round_acc_reg] [list u_lane\[$lane\].round_acc_reg u_lane\[$lane\].acc_*]
    lappend named_checks u_lane\[$lane\].sum_last \
        [list u_lane\[$lane\].sum_last_reg] [list u_lane\[$lane\].sum_last_reg]
}
set beyond_support {}
for {set bit 30} {$bit <= 35} {incr bit} {
    lappend beyond_support u_saturation.x\[$bit\]_reg
}
lappend named_checks u_saturation.sat_beyond $beyond_support $beyond_support
for {set bit 0} {$bit < 10} {incr bit} {
    lappend named_checks u_saturation.sat_frac_carry\[$bit\] {} [concat $beyond_support [list u_saturation.x*]]
}
set access {u_config.access_reg_en_reg u_config.host_we_reg u_config.access_addr[0]_reg u_config.access_addr[1]_reg u_config.access_addr[2]_reg}
lappend named_checks u_config.status_write $access [concat $access [list u_config.access_addr*]]
foreach {name required allowed} $named_checks {
    set net [find_net $name]
    if {$net eq "NULL"} {
        set leaf [lindex [split $name .] end]
        set similar {}
        foreach other [$block getNets] {
            if {[string match *[escaped $leaf]* [plain [$other getName]]]} {
                lappend similar [plain [$other getName]]
            }
        }
        fail "named net $name is missing (similar: [expr {[llength $similar] ? [lrange $similar 0 4] : {none}}])"
        note "  $name: missing"
        continue
    }
    set cone [support $net]
    set stray {}
    foreach register $cone {
        set ok 0
        foreach pattern $allowed {
            if {[string match [escaped $pattern] $register]} {
                set ok 1
            }
        }
        if {!$ok} {
            lappend stray $register
        }
    }
    set absent {}
    foreach register $required {
        if {$register ni $cone} {
            lappend absent $register
        }
    }
    set load_count [llength [loads_of $net]]
    if {[llength $stray] || [llength $absent] || ![llength $cone]} {
        fail "named net $name does not carry its function (extra: $stray, absent: $absent)"
        note "  $name: merged or changed, fan-in [llength $cone] registers, extra $stray, absent $absent"
    } else {
        note [format "  %-34s present, fan-in of %3d registers, %d loads" $name [llength $cone] $load_count]
    }
}
note ""

# Collect the register pins that a net reaches through logic
proc reached {net} {
    set found {}
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        foreach iterm [loads_of $current] {
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                lappend found [plain [$inst getName]]/[[$iterm getMTerm] getName]
                continue
            }
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    lappend queue [$pin getNet]
                }
            }
        }
    }
    return [lsort -unique $found]
}

# Tie nets that B1 moves: each must come from its tie's low output and
# reach the read flops of its bits
puts "b1: checking the tie nets"
note "Tie nets"
note "========"
set tie_nets [list \
    u_config.status_overflow u_config.u_overflow_tie \
        {u_config.read2_reg_data[4]_reg u_config.resp_data[4]_reg u_monitor.wr_data[4]_reg} \
    u_config.id_stepping u_config.u_stepping_tie \
        {u_config.read2_reg_data[0]_reg u_config.read2_reg_data[8]_reg}]
foreach {name tie flops} $tie_nets {
    set net [find_net $name]
    set inst [find_inst $tie]
    if {$net eq "NULL" || $inst eq "NULL"} {
        fail "tie net $name or its tie $tie is missing"
        note "  $name: missing"
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [$driver getInst] ne $inst || [[$driver getMTerm] getName] ne [lindex $kit_tie 2]} {
        fail "tie net $name is not driven by the [lindex $kit_tie 2] output of $tie"
        note "  $name: other driver"
        continue
    }
    set high [[$inst findITerm [lindex $kit_tie 1]] getNet]
    if {$high ne "NULL" && [llength [loads_of $high]]} {
        fail "the [lindex $kit_tie 1] output of $tie already drives [$high getName]"
    }
    set pins [reached $net]
    set absent {}
    foreach flop $flops {
        if {"$flop/D" ni $pins} {
            lappend absent $flop
        }
    }
    if {[llength $absent]} {
        fail "tie net $name does not reach $absent"
        note "  $name: does not reach $absent"
    } else {
        note [format "  %-34s from %s, %d loads, reaches %s" $name $tie [llength [loads_of $net]] [join $flops ", "]]
    }
}
note ""

# Spare groups: a gate is free while all its inputs sit on the group's
# tie net and its output drives nothing
puts "b1: collecting spare groups"
set groups {}
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(.+)$} [$inst getName] -> group member]} {
        continue
    }
    dict lappend groups $group $inst
}
set group_points {}
set group_ties {}
set free_count 0
dict for {group members} $groups {
    set tie [find_inst spare_${group}_tie]
    if {$tie eq "NULL"} {
        continue
    }
    set low [[$tie findITerm [lindex $kit_tie 2]] getNet]
    set high [[$tie findITerm [lindex $kit_tie 1]] getNet]
    dict set group_ties $group [list $low $high]
    dict set group_points $group [cell_point $tie]
    foreach inst $members {
        if {$inst eq $tie} {
            continue
        }
        set available 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {[short_master $inst] ne [regsub {^sky130_fd_sc_hd__} $place_spare_flop {}] && $net ne "NULL" && [llength [loads_of $net]]} {
                    set available 0
                }
            } elseif {[$iterm isInputSignal]} {
                set pin [[$iterm getMTerm] getName]
                if {$pin in {CLK SCD SCE}} {
                    continue
                }
                if {$pin eq "RESET_B"} {
                    if {$net ne $high} {
                        set available 0
                    }
                } elseif {$net ne $low} {
                    set available 0
                }
            }
        }
        if {$available} {
            dict lappend free $group [list [short_master $inst] $inst]
            incr free_count
        }
    }
}
puts "b1: [dict size $group_points] spare groups, $free_count free cells"
if {![dict size $group_points]} {
    fail "the database holds no spare groups"
}

# Ways to build each logical gate from cells of the spare mix. A cell pin
# takes an argument (a, b, c), the group's tie (HI, LO) or the previous
# cell's output (t). Two-cell forms pair an inverting gate with any form
# of an inverter.
set inverters {{inv_1 {A t} Y} {nand2_1 {A t B HI} Y} {nor2_1 {A t B LO} Y} {xor2_1 {A t B HI} X}}
set nor_forms {{nor2_1 {A a B b} Y} {o21ai_1 {A1 a A2 b B1 HI} Y} {a21oi_1 {A1 a A2 HI B1 b} Y}}
set nand_forms {{nand2_1 {A a B b} Y} {a21oi_1 {A1 a A2 b B1 LO} Y} {o21ai_1 {A1 a A2 LO B1 b} Y}}
proc pairs {firsts seconds} {
    set result {}
    foreach first $firsts {
        foreach second $seconds {
            lappend result [list $first $second]
        }
    }
    return $result
}
set forms [dict create \
    AND2 [concat {{{and2_1 {A a B b} X}} {{mux2_1 {A0 LO A1 a S b} X}}} [pairs $nand_forms $inverters]] \
    OR2 [concat {{{or2_1 {A a B b} X}} {{mux2_1 {A0 a A1 HI S b} X}}} [pairs $nor_forms $inverters]] \
    NAND2 [lmap form $nand_forms {list $form}] \
    NOR2 [lmap form $nor_forms {list $form}] \
    INV [lmap form [string map {t a} $inverters] {list $form}] \
    A21OI {{{a21oi_1 {A1 a A2 b B1 c} Y}}} \
    BUF {{{buf_4 {A a} X}}} \
    FLOP {{{sdfrtp_1 {D a RESET_B b} Q}}}]

# Patch netlists. Each gate: name, function, inputs, the flop pin that
# its output takes over (or none) and the cells or pins it should sit
# near (otherwise its inputs). An input is {net NAME}, {pin INST PIN}
# (the net now on that pin), {gate NAME} or HI/LO.

# Saturation clamp
set clamp {}
lappend clamp clamp_on AND2 {{net u_saturation.at[34]} {net u_saturation.sat_beyond}} {} {}
lappend clamp clamp_off NAND2 {{net u_saturation.at[34]} {net u_saturation.sat_beyond}} {} {}
lappend clamp clamp_on_buf BUF {{gate clamp_on}} {} {}
lappend clamp clamp_off_buf BUF {{gate clamp_off}} {} {}
for {set bit 0} {$bit < 20} {incr bit} {
    set flop u_saturation.frac\[$bit\]_reg
    if {$bit < 10} {
        lappend clamp clamp_frac$bit OR2 [list [list pin $flop D] {gate clamp_on_buf}] [list $flop D] [list [list pin $flop D]]
    } else {
        lappend clamp clamp_frac$bit AND2 [list [list pin $flop D] {gate clamp_off_buf}] [list $flop D] [list [list pin $flop D]]
    }
}

# Overflow flag. The lane capture flops keep their reset pin on the tie. Both sources
# are cleared by the core reset, so the flops hold 0 from the first clock
# edge inside every reset.
set flag {}
for {set lane 0} {$lane < 6} {incr lane} {
    set unit u_lane\[$lane\]
    lappend flag lane${lane}_round AND2 [list [list net $unit.sat_round] [list net $unit.sum_last]] {} {}
    lappend flag lane${lane}_round_seen FLOP [list [list gate lane${lane}_round] HI] {} [list [list gate lane${lane}_round]]
    lappend flag lane${lane}_add_seen FLOP [list [list net $unit.sat_add] HI] {} {}
    lappend flag lane${lane}_quiet NOR2 [list [list gate lane${lane}_round_seen] [list gate lane${lane}_add_seen]] {} {}
}
for {set column 0} {$column < 3} {incr column} {
    lappend flag column${column}_quiet AND2 [list [list gate lane${column}_quiet] [list gate lane[expr {$column + 3}]_quiet]] {} {}
}

# Gather the lanes and hold the flag
lappend flag lanes_quiet AND2 {{gate column0_quiet} {gate column1_quiet}} {} {}
lappend flag lanes_seen NAND2 {{gate lanes_quiet} {gate column2_quiet}} {} {}
lappend flag lanes_seen_buf BUF {{gate lanes_seen}} {} {}
lappend flag clear_n NAND2 {{net u_config.status_write} {net host_wdata[4]}} {} {}
lappend flag overflow FLOP {{gate overflow_next} {pin u_config.steps[0]_reg RESET_B}} {} {{gate clear_n} {pin u_config.steps[0]_reg RESET_B}}
lappend flag overflow_next_n A21OI {{gate overflow} {gate clear_n} {gate lanes_seen_buf}} {} {{gate overflow}}
lappend flag overflow_next INV {{gate overflow_next_n}} {} {{gate overflow}}

# STATUS bit 4: the flag's buffer takes the place of the tie's low output
# on the tie net, which reaches all three read paths
lappend flag overflow_buf BUF {{gate overflow}} {u_config.u_overflow_tie LO} {{gate overflow}}

# Resolve an input to an existing net
proc input_net {ref} {
    global block
    switch [lindex $ref 0] {
        net {
            return [find_net [lindex $ref 1]]
        }
        pin {
            set inst [find_inst [lindex $ref 1]]
            if {$inst eq "NULL"} {
                return NULL
            }
            set iterm [$inst findITerm [lindex $ref 2]]
            if {$iterm eq "NULL"} {
                return NULL
            }
            return [$iterm getNet]
        }
    }
    return NULL
}

# Map the gates onto free spare cells, one change after the other
set placed {}
set realized {}
proc map_change {change gates} {
    global forms free group_points group_ties placed realized reach
    set count 0
    foreach {name function inputs takes near} $gates {
        incr count
        set anchors {}
        set soft {}
        set missing 0
        foreach ref [concat $inputs $near] {
            switch [lindex $ref 0] {
                net -
                pin {
                    set net [input_net $ref]
                    if {$net eq "NULL"} {
                        fail "$change: $name needs [lrange $ref 1 end], which is missing"
                        set missing 1
                    } elseif {[lindex $ref 0] eq "pin" && $ref in $near} {
                        lappend anchors [list [pin_point [[find_inst [lindex $ref 1]] findITerm [lindex $ref 2]]]]
                    } else {
                        lappend anchors [net_points $net]
                    }
                }
                gate {
                    if {![dict exists $placed [lindex $ref 1]]} {
                        continue
                    }
                    if {$ref in $near} {
                        lappend anchors [list [dict get $placed [lindex $ref 1]]]
                    } else {
                        lappend soft [list [dict get $placed [lindex $ref 1]]]
                    }
                }
            }
        }
        if {[llength $takes]} {
            set inst [find_inst [lindex $takes 0]]
            if {$inst eq "NULL" || [$inst findITerm [lindex $takes 1]] eq "NULL"} {
                fail "$change: $name takes over [join $takes /], which is missing"
                set missing 1
            } else {
                lappend anchors [list [pin_point [$inst findITerm [lindex $takes 1]]]]
            }
        }
        if {$missing} {
            continue
        }

        # Try the groups from the nearest, and in each the forms in order.
        # Existing nets and pins weigh more than other patch cells, which
        # can still move.
        set ranked {}
        set weight [expr {[llength $anchors] ? 0.1 : 1.0}]
        dict for {group point} $group_points {
            set cost 0.0
            set worst 0.0
            foreach points $anchors {
                set distance [lindex [nearest $points $point] 1]
                set cost [expr {$cost + $distance}]
                set worst [expr {max($worst, $distance)}]
            }
            foreach points $soft {
                set cost [expr {$cost + $weight * [lindex [nearest $points $point] 1]}]
            }
            if {$worst > $reach} {
                set cost [expr {$cost + 1e6}]
            }
            lappend ranked [list $cost $group]
        }
        set chosen {}
        foreach entry [lsort -real -index 0 $ranked] {
            set group [lindex $entry 1]
            if {![dict exists $free $group]} {
                continue
            }
            foreach form [dict get $forms $function] {
                set pool [dict get $free $group]
                set cells {}
                foreach cell $form {
                    set index [lsearch -index 0 $pool [lindex $cell 0]]
                    if {$index < 0} {
                        set cells {}
                        break
                    }
                    lappend cells [list [lindex [lindex $pool $index] 1] {*}[lrange $cell 1 end]]
                    set pool [lreplace $pool $index $index]
                }
                if {[llength $cells]} {
                    dict set free $group $pool
                    set chosen [list $group $cells]
                    break
                }
            }
            if {[llength $chosen]} {
                break
            }
        }
        if {![llength $chosen]} {
            fail "$change: no free spare cells for $name ($function)"
            continue
        }
        lassign $chosen group cells
        dict set placed $name [cell_point [lindex [lindex $cells end] 0]]
        dict set realized $name [list $change $function $inputs $takes $group $cells]
    }
    puts "b1: $change mapped, $count gates"
}
puts "b1: mapping the saturation clamp"
map_change clamp $clamp
puts "b1: mapping the overflow flag"
map_change flag $flag

# Evaluate a cell output from the liberty function of its pin
set functions {}
proc cell_function {master pin} {
    global functions
    set key $master/$pin
    if {![dict exists $functions $key]} {
        set port [lindex [get_lib_pins */$master/$pin] 0]
        set text [$port function]
        set text [string map {* && + || ^ ^} $text]
        regsub -all {\m([A-Z][A-Z0-9_]*)\M} $text {$v(\1)} text
        dict set functions $key $text
    }
    return [dict get $functions $key]
}
proc cell_output {master pin values} {
    array set v $values
    return [expr [cell_function $master $pin]]
}

# Evaluate a patch gate. Flop outputs and existing nets are free
# variables, and the old net on a taken-over pin is the value that A0
# gives it there.
proc gate_value {name values context} {
    global realized
    if {[dict exists $values gate:$name]} {
        return [dict get $values gate:$name]
    }
    lassign [dict get $realized $name] change function inputs takes group cells
    if {$function eq "FLOP"} {
        return [dict get $values state:$name]
    }
    set arguments {}
    foreach ref $inputs letter {a b c} {
        if {$ref eq ""} {
            break
        }
        dict set arguments $letter [ref_value $ref $values $context]
    }
    dict set arguments HI 1
    dict set arguments LO 0
    set previous {}
    foreach cell $cells {
        lassign $cell inst pins out
        set master [[$inst getMaster] getName]
        set inputs_now {}
        foreach {pin argument} $pins {
            if {$argument eq "t"} {
                dict set inputs_now $pin $previous
            } else {
                dict set inputs_now $pin [dict get $arguments $argument]
            }
        }
        set previous [cell_output $master $out $inputs_now]
    }
    return $previous
}
proc ref_value {ref values context} {
    switch [lindex $ref 0] {
        net {
            return [dict get $values [lindex $ref 1]]
        }
        pin {
            return [expr [dict get $context [lindex $ref 1]]]
        }
        gate {
            return [gate_value [lindex $ref 1] $values $context]
        }
    }
}
proc flop_next {name values context} {
    global realized
    set ref [lindex [lindex [dict get $realized $name] 2] 0]
    return [ref_value $ref $values $context]
}

# Check a patch output against its intended function over every input
# combination. A check that cannot be evaluated fails.
proc truth_check {label variables given context output intended} {
    set rows [expr {1 << [llength $variables]}]
    set tried 0
    set wrong 0
    for {set row 0} {$row < $rows} {incr row} {
        set values {}
        set index 0
        foreach variable $variables {
            dict set values $variable [expr {($row >> $index) & 1}]
            incr index
        }
        set v $values
        if {![expr [string map [list @ \$v] $given]]} {
            continue
        }
        set context_now {}
        dict for {pin text} $context {
            dict set context_now $pin [expr [string map [list @ \$v] $text]]
        }
        if {[catch {
            if {[lindex $output 0] eq "flop"} {
                set got [flop_next [lindex $output 1] $values $context_now]
            } else {
                set got [gate_value [lindex $output 1] $values $context_now]
            }
        } message]} {
            fail "$label: cannot evaluate ($message)"
            return 0
        }
        set want [expr {[expr [string map [list @ \$v] $intended]] ? 1 : 0}]
        incr tried
        if {$got != $want} {
            incr wrong
        }
    }
    if {$wrong || !$tried} {
        fail "$label: $wrong of $tried input combinations differ from the intended function"
        return 0
    }
    return $tried
}
proc value {name} {
    return "\[dict get @ {$name}\]"
}

puts "b1: checking the patch logic"
set checks {}
set complete 1
foreach name [dict keys $realized] {
    set mapped($name) 1
}
foreach {name function inputs takes near} [concat $clamp $flag] {
    if {![info exists mapped($name)]} {
        set complete 0
    }
}
if {$complete} {
    set at [value u_saturation.at\[34\]]
    set beyond [value u_saturation.sat_beyond]
    for {set bit 0} {$bit < 20} {incr bit} {
        set flop u_saturation.frac\[$bit\]_reg
        set hold [value state:$flop]
        if {$bit < 10} {
            set load [value x$bit]
            set rows [truth_check "clamp frac\[$bit\]" [list u_saturation.at\[34\] u_saturation.sat_beyond x$bit state:$flop] 1 \
                [dict create $flop "$at ? $load : $hold"] [list gate clamp_frac$bit] "$at ? ($load || $beyond) : $hold"]
        } else {
            set load [value carry$bit]
            set rows [truth_check "clamp frac\[$bit\]" [list u_saturation.at\[34\] u_saturation.sat_beyond carry$bit state:$flop] \
                "$beyond || !$load" [dict create $flop "$at ? $load : $hold"] [list gate clamp_frac$bit] "$at ? 0 : $hold"]
        }
        lappend checks "clamp frac\[$bit\]" $rows
    }

    set any_lane 0
    set lane_states {}
    for {set lane 0} {$lane < 6} {incr lane} {
        set unit u_lane\[$lane\]
        lappend checks "lane $lane rounding clamp" [truth_check "lane $lane rounding clamp" \
            [list $unit.sat_round $unit.sum_last] 1 {} [list flop lane${lane}_round_seen] "[value $unit.sat_round] && [value $unit.sum_last]"]
        lappend checks "lane $lane adder clamp" [truth_check "lane $lane adder clamp" \
            [list $unit.sat_add] 1 {} [list flop lane${lane}_add_seen] [value $unit.sat_add]]
        lappend lane_states state:lane${lane}_round_seen state:lane${lane}_add_seen
        append any_lane " || [value state:lane${lane}_round_seen] || [value state:lane${lane}_add_seen]"
    }
    lappend checks "any lane" [truth_check "any lane" $lane_states 1 {} {gate lanes_seen_buf} $any_lane]

    set variables {u_config.status_write host_wdata[4] state:overflow gate:lanes_seen_buf}
    set clear "[value u_config.status_write] && [value host_wdata\[4\]]"
    lappend checks "overflow flag" [truth_check "overflow flag" $variables 1 {} [list flop overflow] \
        "[value gate:lanes_seen_buf] || ([value state:overflow] && !($clear))"]
    lappend checks "STATUS bit 4" [truth_check "STATUS bit 4" {state:overflow} 1 {} {gate overflow_buf} \
        [value state:overflow]]
} else {
    fail "the logic check cannot run, because not every gate is mapped"
}

# Clock and reset of the flops taken
proc flop_clock_ok {inst} {
    set source [clock_source [$inst findITerm CLK]]
    return [list [expr {$source eq "port:clk_core"}] $source]
}

# Distances from each cell to what it must reach
puts "b1: measuring distances"
proc gate_table {change} {
    global realized placed reach
    set rows {}
    set beyond_reach 0
    set long_wires {}
    dict for {name entry} $realized {
        lassign $entry owner function inputs takes group cells
        if {$owner ne $change} {
            continue
        }
        set position 0
        foreach cell $cells {
            lassign $cell inst pins out
            set here [cell_point $inst]
            set parts {}
            set worst 0.0
            foreach {pin argument} $pins {
                switch -glob $argument {
                    HI {
                        lappend parts "$pin=spare_${group}_high"
                        continue
                    }
                    LO {
                        lappend parts "$pin=spare_${group}_low"
                        continue
                    }
                    t {
                        set source [lindex [lindex $cells [expr {$position - 1}]] 0]
                        set length [manhattan $here [cell_point $source]]
                        lappend parts [format "%s=b1_%s_%d (%.0f)" $pin $name [expr {$position - 1}] $length]
                        continue
                    }
                }
                set ref [lindex $inputs [lsearch {a b c} $argument]]
                if {$ref in {HI LO}} {
                    lappend parts "$pin=spare_${group}_[expr {$ref eq "HI" ? "high" : "low"}]"
                } elseif {[lindex $ref 0] eq "gate" && ![dict exists $placed [lindex $ref 1]]} {
                    lappend parts "$pin=b1_[lindex $ref 1] (not mapped)"
                } elseif {[lindex $ref 0] eq "gate"} {
                    set length [manhattan $here [dict get $placed [lindex $ref 1]]]
                    lappend parts [format "%s=b1_%s (%.0f)" $pin [lindex $ref 1] $length]
                    if {$length > $reach} {
                        lappend long_wires [list [lindex $ref 1] $name $length]
                    }
                } else {
                    set net [input_net $ref]
                    lassign [nearest [net_points $net] $here] point length
                    set worst [expr {max($worst, $length)}]
                    lappend parts [format "%s=%s (%.0f)" $pin [lindex $point 2] $length]
                }
            }
            if {$function eq "FLOP"} {
                lassign [flop_clock_ok $inst] clock_ok clock_from
                lappend parts "CLK=[plain [[[$inst findITerm CLK] getNet] getName]] (from $clock_from)"
                if {!$clock_ok} {
                    fail "$change: [$inst getName] is clocked from $clock_from, not from an ungated clk_core leaf"
                }
            }
            set output "b1_$name"
            if {$position < [llength $cells] - 1} {
                set output "b1_${name}_$position"
            } elseif {[llength $takes]} {
                set pin_here [pin_point [[find_inst [lindex $takes 0]] findITerm [lindex $takes 1]]]
                set length [manhattan $here $pin_here]
                set worst [expr {max($worst, $length)}]
                set old [[[find_inst [lindex $takes 0]] findITerm [lindex $takes 1]] getNet]
                append output [format " -> %s/%s (%.0f, replaces %s)" [lindex $takes 0] [lindex $takes 1] $length [plain [$old getName]]]
            }
            if {$worst > $reach} {
                incr beyond_reach
            }
            set mark [expr {$worst > $reach ? "  BEYOND REACH" : ""}]
            lappend rows [format "  %-26s %-10s %s  %s=%s%s" [$inst getName] [short_master $inst] [join $parts "  "] $out $output $mark]
            incr position
        }
    }
    return [list $rows $beyond_reach $long_wires]
}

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
