# Scan chains by location

# Sort the flops by clock domain
set domain_of {}
set domain_flops {}
foreach domain $place_scan_domains {
    dict set domain_flops $domain {}
    foreach cell [all_registers -clock $domain -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match *__sdf* [[$inst getMaster] getName]]} {
            continue
        }
        if {[dict exists $domain_of [$inst getName]]} {
            puts "scan: [$inst getName] is clocked by two domains"
            exit 1
        }
        dict set domain_of [$inst getName] $domain
        dict lappend domain_flops $domain $inst
    }
}
foreach inst [$block getInsts] {
    if {[string match *__sdf* [[$inst getMaster] getName]] && ![dict exists $domain_of [$inst getName]]} {
        puts "scan: [$inst getName] has no clock domain"
        exit 1
    }
}

# Find the flop that a flop's output reaches at its D pin, if there is exactly one
proc sampled_by {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set readers {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] ne $inst} {
            lappend readers [$iterm getInst]
        }
    }
    if {[llength $readers] != 1} {
        return {}
    }
    return [lindex $readers 0]
}

# Tell whether a flop samples another domain or a constant, as the first
# stage of a synchronizer does
proc samples_foreign {inst domain} {
    global domain_of kit_tie
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        if {[[$driver getMaster] getName] eq [lindex $kit_tie 0]} {
            return 1
        }
        if {[dict exists $domain_of [$driver getName]] && [dict get $domain_of [$driver getName]] ne $domain} {
            return 1
        }
    }
    return 0
}

# A chain must not end on a flop that samples another domain, a port or a
# constant, such as the first stage of a synchronizer
proc may_end_chain {inst domain} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return 0
    }
    return [expr {![samples_foreign $inst $domain]}]
}

# Find a location's place along a Hilbert curve over a grid of 2^order
proc hilbert_index {x y order} {
    set size [expr {1 << $order}]
    set index 0
    for {set step [expr {$size >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$size - 1 - $x}]
                set y [expr {$size - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# Order each domain's flops along a Hilbert curve over the die. Bands that
# ran across the whole width joined flops on both sides of a macro (91 scan
# wires over a macro in run r26); the curve stays local and starts and ends
# on the south edge, where the scan ports are.
set die [$block getDieArea]
set grid_order 12
set grid_scale [expr {double((1 << $grid_order) - 1) / max([$die dx], [$die dy])}]
set chains {}
set chain_domains {}
set first_stages {}
foreach domain $place_scan_domains {
    set keyed {}
    foreach inst [dict get $domain_flops $domain] {
        lassign [$inst getLocation] x y
        lappend keyed [list [hilbert_index [expr {int($x * $grid_scale)}] [expr {int($y * $grid_scale)}] $grid_order] $inst]
    }
    set ordered [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]

    # Keep each synchronizer's second stage right behind its first stage, so
    # that the first stage drives nothing else. A scan wire to another flop
    # would load the first stage and take settling time from it.
    set second_stages {}
    foreach inst $ordered {
        if {![samples_foreign $inst $domain]} {
            continue
        }
        set next [sampled_by $inst]
        if {$next ne "" && [dict exists $domain_of [$next getName]] && [dict get $domain_of [$next getName]] eq $domain
                && ![samples_foreign $next $domain]} {
            dict set first_stages [$inst getName] $next
            lappend second_stages [$next getName]
        }
    }
    set groups {}
    foreach inst $ordered {
        if {[$inst getName] in $second_stages} {
            continue
        }
        if {[dict exists $first_stages [$inst getName]]} {
            lappend groups [list $inst [dict get $first_stages [$inst getName]]]
        } else {
            lappend groups [list $inst]
        }
    }
    puts "scan: $domain has [llength $ordered] flops and [llength $second_stages] synchronizers"

    # Cut the domain into chains of nearly equal length, one for the router domain
    set count [expr {$domain eq [lindex $place_scan_domains 0] ? $place_scan_chains : 1}]
    set total [llength $ordered]
    set pieces {}
    set piece {}
    set placed 0
    set chain 0
    foreach group $groups {
        lappend piece $group
        incr placed [llength $group]
        if {$placed >= ($chain + 1) * $total / $count && $chain < $count - 1} {
            lappend pieces $piece
            set piece {}
            incr chain
        }
    }
    lappend pieces $piece

    set located {}
    foreach piece $pieces {
        # End the chain on the last group whose last flop may end it
        set last [expr {[llength $piece] - 1}]
        while {$last >= 0 && ![may_end_chain [lindex $piece $last end] $domain]} {
            incr last -1
        }
        if {$last < 0} {
            puts "scan: no flop may end chain [llength $located] of $domain"
            exit 1
        }
        set flops [concat {*}[lreplace $piece $last $last] [lindex $piece $last]]
        set sum 0
        foreach inst $flops {
            set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
        }
        lappend located [list [expr {$sum / max(1, [llength $flops])}] $flops]
    }

    # Number the chains from west to east, as their pins are on the south edge
    foreach item [lsort -real -index 0 $located] {
        lappend chains [lindex $item 1]
        lappend chain_domains $domain
    }
}

# Stitch the chains between their ports
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $out/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s  %-40s %s" chain clock flops "first" "last"]
set chain 0
foreach piece $chains domain $chain_domains {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $piece {
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
    }

    # Drive scan_out through the buffer that held it low
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match *buf* [[$driver getMaster] getName]]} {
        puts "scan: scan_out\[$chain\] is not driven by a buffer"
        exit 1
    }
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous

    # Remove the tie cell once nothing else uses it
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        set used 0
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $tie_net} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }

    set line [format "%-6d %-9s %7d  %-40s %s" $chain $domain [llength $piece] [[lindex $piece 0] getName] [[lindex $piece end] getName]]
    puts $report $line
    puts "scan: $line"
    incr chain
}
close $report

# Check that every first stage feeds its second stage and no other flop
set faults 0
dict for {name next} $first_stages {
    foreach iterm [[[[$block findInst $name] findITerm Q] getNet] getITerms] {
        set reader [$iterm getInst]
        if {[$iterm isInputSignal] && $reader ne $next && [string match *__sdf* [[$reader getMaster] getName]]} {
            puts "scan: $name feeds [$reader getName]/[[$iterm getMTerm] getName] beside its second stage"
            incr faults
        }
    }
}
if {$faults} {
    exit 1
}
puts "scan: [dict size $first_stages] synchronizer first stages feed only their second stages"
