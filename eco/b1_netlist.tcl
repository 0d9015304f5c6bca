# B1 netlist helpers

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
                lappend points [list {*}[pin_point $iterm] $name $member]
            }
        }
        foreach bterm [$member getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [um [$box xMin]] [um [$box yMin]] $name $member]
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

# Inputs of a check on a patched database. Each named net of the A0
# database, with every buffered copy of it, reads as the variable given
# with it: a name in the truth table, or {context FLOP} for the old net
# of a flop pin that the patch took over.
proc leaves_of {source_block names} {
    set leaves {}
    foreach {name variable} $names {
        set net [$source_block findNet [escaped $name]]
        if {$net eq "NULL"} {
            error "net $name is missing"
        }
        foreach member [same_value_nets $net] {
            dict set leaves [$member getName] $variable
        }
    }
    return $leaves
}

# Evaluate a net of the database through its cells, down to the leaves,
# registers (their state variables) and tie cells. Anything else in the
# cone, such as a register that the truth table does not name, is an
# error, so that a check cannot pass on a cone larger than intended.
proc net_value {net leaves values context {depth 0}} {
    global kit_tie
    set name [$net getName]
    if {[dict exists $leaves $name]} {
        set variable [dict get $leaves $name]
        if {[lindex $variable 0] eq "context"} {
            return [dict get $context [lindex $variable 1]]
        }
        return [dict get $values $variable]
    }
    if {$depth > 32} {
        error "the cone of [plain $name] is deeper than 32 cells"
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        error "[plain $name] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {$master eq [lindex $kit_tie 0]} {
        return [expr {$pin eq [lindex $kit_tie 1] ? 1 : 0}]
    }
    if {[is_register $inst]} {
        set key state:[plain [$inst getName]]
        if {![dict exists $values $key]} {
            error "[plain $name] comes from [plain [$inst getName]], which the check does not name"
        }
        return [dict get $values $key]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[$iterm getNet] eq "NULL"} {
            error "[plain [$inst getName]]/[[$iterm getMTerm] getName] is not connected"
        }
        dict set inputs [[$iterm getMTerm] getName] [net_value [$iterm getNet] $leaves $values $context [expr {$depth + 1}]]
    }
    return [cell_output $master $pin $inputs]
}

# Leaves and registers that the cone of a net reaches
proc cone_inputs {net leaves} {
    global kit_tie
    set found {}
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set name [$current getName]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        if {[dict exists $leaves $name]} {
            lappend found [dict get $leaves $name]
            continue
        }
        set driver [driver_of $current]
        if {$driver eq "NULL"} {
            lappend found undriven:[plain $name]
            continue
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq [lindex $kit_tie 0]} {
            continue
        }
        if {[is_register $inst]} {
            lappend found register:[plain [$inst getName]]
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

# Value of a checked output: the next state of a mapped flop, a mapped
# gate (both in b1_mapping.tcl), or a net of the database evaluated
# through its cells
proc output_value {output values context} {
    switch [lindex $output 0] {
        flop {
            return [flop_next [lindex $output 1] $values $context]
        }
        gate {
            return [gate_value [lindex $output 1] $values $context]
        }
        net {
            return [net_value [lindex $output 1] [lindex $output 2] $values $context]
        }
    }
    error "no output of kind [lindex $output 0]"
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
            set got [output_value $output $values $context_now]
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

# Clock and reset of the flops taken
proc flop_clock_ok {inst} {
    set source [clock_source [$inst findITerm CLK]]
    return [list [expr {$source eq "port:clk_core"}] $source]
}
