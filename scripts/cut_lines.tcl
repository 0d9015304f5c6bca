# Cut-line budget of a placement

read_db $::env(CUT_LINES_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Tracks per um that cross a line on met1 to met4. A horizontal line is
# crossed by the vertical layers and a vertical line by the horizontal ones;
# met1 keeps half its tracks, the rest go to cell pins.
set share {met1 0.5 met2 1.0 met3 1.0 met4 1.0}
set crossing {horizontal 0.0 vertical 0.0}
foreach {name factor} $share {
    set layer [$tech findLayer $name]
    set density [expr {$factor / [um [$layer getPitch]]}]
    if {[$layer getDirection] eq "VERTICAL"} {
        dict set crossing horizontal [expr {[dict get $crossing horizontal] + $density}]
    } else {
        dict set crossing vertical [expr {[dict get $crossing vertical] + $density}]
    }
}

# One line through the middle of every macro row and column
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
set lines {}
foreach macro $macros {
    lassign $macro x0 y0 x1 y1
    lappend lines [list horizontal [format %.1f [expr {($y0 + $y1) / 2}]]]
    lappend lines [list vertical [format %.1f [expr {($x0 + $x1) / 2}]]]
}
set lines [lsort -unique $lines]

# Open length of each line inside the core, between the macros
set core [$block getCoreArea]
set points [[$block getCoreAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [$points size]} {incr index} {
    lappend outline [um [[$points get $index] x]] [um [[$points get $index] y]]
}
proc core_span {outline direction position} {
    # Crossings of the line with the core outline, paired into spans
    set cuts {}
    set count [expr {[llength $outline] / 2}]
    for {set index 0} {$index < $count} {incr index} {
        set ax [lindex $outline [expr {2 * $index}]]
        set ay [lindex $outline [expr {2 * $index + 1}]]
        set next [expr {($index + 1) % $count}]
        set bx [lindex $outline [expr {2 * $next}]]
        set by [lindex $outline [expr {2 * $next + 1}]]
        if {$direction eq "horizontal" && $ax == $bx && $position > min($ay, $by) && $position < max($ay, $by)} {
            lappend cuts $ax
        } elseif {$direction eq "vertical" && $ay == $by && $position > min($ax, $bx) && $position < max($ax, $bx)} {
            lappend cuts $ay
        }
    }
    return [lsort -real $cuts]
}

set report [open $::env(CUT_LINES_OUT) w]
set header [format "%-10s %9s %8s %10s %8s %8s" line "at um" "nets" "open um" tracks "use %"]
puts $report $header
puts "cut_lines: $header"
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            set pin [$iterm getBBox]
            lappend xs [expr {([um [$pin xMin]] + [um [$pin xMax]]) / 2}]
            lappend ys [expr {([um [$pin yMin]] + [um [$pin yMax]]) / 2}]
        } else {
            lappend xs [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
            lappend ys [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
        }
    }
    foreach bterm [$net getBTerms] {
        set pin [$bterm getBBox]
        lappend xs [um [$pin xMin]]
        lappend ys [um [$pin yMin]]
    }
    if {[llength $xs] > 1} {
        lappend nets [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }
}
foreach line $lines {
    lassign $line direction position
    set spans [core_span $outline $direction $position]
    set open 0.0
    foreach {from to} $spans {
        set open [expr {$open + $to - $from}]
    }
    foreach macro $macros {
        lassign $macro x0 y0 x1 y1
        if {$direction eq "horizontal" && $position > $y0 && $position < $y1} {
            set open [expr {$open - ($x1 - $x0)}]
        } elseif {$direction eq "vertical" && $position > $x0 && $position < $x1} {
            set open [expr {$open - ($y1 - $y0)}]
        }
    }
    set count 0
    foreach box $nets {
        lassign $box x0 y0 x1 y1
        if {$direction eq "horizontal" && $y0 < $position && $y1 > $position} {
            incr count
        } elseif {$direction eq "vertical" && $x0 < $position && $x1 > $position} {
            incr count
        }
    }
    set tracks [expr {$open * [dict get $crossing $direction]}]
    set text [format "%-10s %9.1f %8d %10.1f %8.0f %8.1f" $direction $position $count $open $tracks [expr {100.0 * $count / $tracks}]]
    puts $report $text
    puts "cut_lines: $text"
}
close $report
