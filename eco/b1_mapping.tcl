# B1 patch mapping

# Connections to existing nets and pins must stay within the reach of a
# spare group (Manhattan distance)
set reach $place_spare_reach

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
            # Measure from the cell that the gate would take in this group,
            # not from the group's tie cell: a group spreads over up to
            # 30 um, and on run r49's global route the flag's last buffer
            # stood 89 um from the pin it takes over while its group's tie
            # was within reach
            if {[dict exists $free $group]} {
                foreach form [dict get $forms $function] {
                    set index [lsearch -index 0 [dict get $free $group] [lindex $form 0 0]]
                    if {$index >= 0} {
                        set point [cell_point [lindex [dict get $free $group] $index 1]]
                        break
                    }
                }
            }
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

# What each input pin of a mapped cell connects to: the group's tie
# (tie), the cell before it (chain), another patch gate (patch) or the
# copy of an existing net nearest to the cell (net). Each entry is pin,
# kind, target, distance in um and the report's text.
proc cell_inputs {name position} {
    global realized placed
    lassign [dict get $realized $name] change function inputs takes group cells
    lassign [lindex $cells $position] inst pins out
    set here [cell_point $inst]
    set entries {}
    foreach {pin argument} $pins {
        switch -glob $argument {
            HI - LO {
                set ref $argument
            }
            t {
                set source [lindex [lindex $cells [expr {$position - 1}]] 0]
                set length [manhattan $here [cell_point $source]]
                lappend entries [list $pin chain [expr {$position - 1}] $length \
                    [format "%s=b1_%s_%d (%.0f)" $pin $name [expr {$position - 1}] $length]]
                continue
            }
            default {
                set ref [lindex $inputs [lsearch {a b c} $argument]]
            }
        }
        if {$ref in {HI LO}} {
            set side [expr {$ref eq "HI" ? "high" : "low"}]
            lappend entries [list $pin tie $side 0.0 "$pin=spare_${group}_$side"]
        } elseif {[lindex $ref 0] eq "gate" && ![dict exists $placed [lindex $ref 1]]} {
            lappend entries [list $pin unmapped [lindex $ref 1] 0.0 "$pin=b1_[lindex $ref 1] (not mapped)"]
        } elseif {[lindex $ref 0] eq "gate"} {
            set length [manhattan $here [dict get $placed [lindex $ref 1]]]
            lappend entries [list $pin patch [lindex $ref 1] $length [format "%s=b1_%s (%.0f)" $pin [lindex $ref 1] $length]]
        } else {
            set net [input_net $ref]
            lassign [nearest [net_points $net] $here] point length
            lappend entries [list $pin net [lindex $point 3] $length [format "%s=%s (%.0f)" $pin [lindex $point 2] $length]]
        }
    }
    return $entries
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
            foreach input [cell_inputs $name $position] {
                lassign $input pin kind target length text
                lappend parts $text
                if {$kind eq "patch" && $length > $reach} {
                    lappend long_wires [list $target $name $length]
                } elseif {$kind eq "net"} {
                    set worst [expr {max($worst, $length)}]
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

