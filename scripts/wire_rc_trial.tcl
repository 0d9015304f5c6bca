# Ferrol-MME trial: wire estimates calibrated against extraction
#
# Not read by the flow's stages, which estimate with the technology LEF's
# bare-wire rules (set_wire_rc -layer met2 and met3). Run r89 measured those
# estimates at a third of the extracted wire capacitance; run r90 tried the
# flow with every stage's set_wire_rc lines replaced by this file and
# set_estimated_rc. scripts/calibrate_wire_rc.tcl reads it with
# CAL_RULES=trial. Needs flow/settings.tcl (kit_corner) first.
#
# Measured on run r89: r88's detailed route after row 15, extracted with
# the max rules at ss_100C_1v60 and the min rules at ff_n40C_1v95, against
# the estimates of the same nets from its global route and its placement,
# over the nets above 20 fF of estimated wire. Global-route estimates:
# each layer's LEF capacitance and resistance times these factors.
set place_layer_rc_scale {
    ss_100C_1v60 {2.55 1.25}
    ff_n40C_1v95 {2.09 0.83}
}
# Placement estimates, per um of Steiner length: resistance in kohm/um
# and capacitance in pF/um, for signal and clock wires. The signal values
# include the routes' detours over the Steiner length; the clock values
# are per um of global-route length.
set place_wire_rc {
    ss_100C_1v60 {signal {1.42e-3 2.62e-4} clock {0.969e-3 2.07e-4}}
    ff_n40C_1v95 {signal {0.934e-3 2.15e-4} clock {0.739e-3 1.69e-4}}
}

# set_estimated_rc CORNERS sets, for each corner named:
#  - global-route estimates (estimate_parasitics -global_routing): each
#    routing layer's LEF capacitance and resistance per um times
#    place_layer_rc_scale (set_layer_rc);
#  - placement estimates (estimate_parasitics -placement) and the clock
#    tree builder: place_wire_rc per um (set_wire_rc).
# With no corner, for a session with one corner, it sets the values of
# kit_corner for every corner.

proc set_estimated_rc {{corners {}}} {
    global place_wire_rc place_layer_rc_scale kit_corner
    set tech [[ord::get_db] getTech]
    set sessions $corners
    if {[llength $corners] == 0} {
        set sessions [list $kit_corner]
    }
    foreach corner $sessions {
        if {![dict exists $place_wire_rc $corner] || ![dict exists $place_layer_rc_scale $corner]} {
            puts "wire-rc: FAIL no estimate of wire parasitics for corner $corner"
            exit 1
        }
        set flag [expr {[llength $corners] ? [list -corner $corner] : {}}]
        lassign [dict get $place_layer_rc_scale $corner] scale_c scale_r
        foreach name {met1 met2 met3 met4 met5} {
            set layer [$tech findLayer $name]
            if {$layer eq "NULL"} {
                puts "wire-rc: FAIL the technology has no layer $name"
                exit 1
            }
            # LEF: capacitance in pF per um2 and pF per um of edge,
            # resistance in ohm per square; set_layer_rc takes pF and
            # kohm per um of wire of the layer's width.
            set width [expr {[$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
            set c [expr {([$layer getCapacitance] * $width + 2 * [$layer getEdgeCapacitance]) * $scale_c}]
            set r [expr {[$layer getResistance] / $width / 1000.0 * $scale_r}]
            set_layer_rc {*}$flag -layer $name -capacitance $c -resistance $r
        }
        foreach kind {signal clock} {
            lassign [dict get $place_wire_rc $corner $kind] r c
            set_wire_rc {*}$flag -$kind -resistance $r -capacitance $c
        }
    }
}
