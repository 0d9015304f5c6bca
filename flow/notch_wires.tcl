# Ferrol-MME: wires in the notch
#
# The die is an L, and the router block sits in the notch. The floorplan
# obstructs the notch on li1 to met5, but global routing with overflow
# allowed still runs a few nets' guides across it, as it does across the
# SRAMs (macro_crossings.tcl), and the detailed router follows them into
# shorts with the obstruction that stay from row to row (run r110: 70 of
# the 2,003 markers after row 18, on net3372 and the clock net
# clknet_5_28_0_clk_core_regs). notch_box gives the notch from the die
# polygon, and notch_wire_nets lists the nets with a wire shape inside it,
# which the route stage routes again alone.

# The notch as {x0 y0 x1 y1} in database units: the corner of the die's
# bounding box that the polygon leaves out, up to the polygon's inner corner.
# It fails unless the die is an L with one notch.
proc notch_box {block} {
    set die [$block getDieArea]
    set points [[$block getDieAreaPolygon] getPoints]
    set xs [list [$die xMin] [$die xMax]]
    set ys [list [$die yMin] [$die yMax]]
    set corners {}
    set inner {}
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        set x [$point x]
        set y [$point y]
        if {$x in $xs && $y in $ys} {
            lappend corners [list $x $y]
        } elseif {$x ni $xs && $y ni $ys} {
            lappend inner [list $x $y]
        }
    }
    set missing {}
    foreach x $xs {
        foreach y $ys {
            if {[list $x $y] ni $corners} {
                lappend missing [list $x $y]
            }
        }
    }
    set inner [lsort -unique $inner]
    if {[llength $missing] != 1 || [llength $inner] != 1} {
        error "notch_keepout: the die is not an L with one notch ([llength $missing] corners left out, [llength $inner] inner corners)"
    }
    lassign [lindex $missing 0] mx my
    lassign [lindex $inner 0] ix iy
    return [list [expr {min($mx, $ix)}] [expr {min($my, $iy)}] [expr {max($mx, $ix)}] [expr {max($my, $iy)}]]
}

# The nets with a wire shape whose area lies partly inside the notch
proc notch_wire_nets {block} {
    lassign [notch_box $block] x0 y0 x1 y1
    set nets {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set iterator [odb::dbWirePathItr]
        $iterator begin $wire
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        set inside 0
        while {!$inside && [$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
                    set inside 1
                    break
                }
            }
        }
        if {$inside} {
            lappend nets $net
        }
    }
    return $nets
}
