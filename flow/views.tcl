# Ferrol-MME hand-off views

source [file dirname [info script]]/settings.tcl
set out $::env(BUILD_DIR)/views
file mkdir $out
set database $::env(BUILD_DIR)/final/$synth_top.odb
if {[info exists ::env(VIEWS_DB)]} {
    set database $::env(VIEWS_DB)
}
set source [file dirname $database]
set session $::env(VIEWS_SESSION)
set estimate [expr {[info exists ::env(VIEWS_ESTIMATE)] && $::env(VIEWS_ESTIMATE)}]

# Layout views: abstract, netlists, and the finished GDS and parasitics
if {$session eq "layout"} {
    read_db $database
    set block [ord::get_db_block]

    # Find the notch at the L's inner corner
    set die [$block getDieArea]
    set points [[$block getDieAreaPolygon] getPoints]
    set notch {}
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        if {[$point x] > [$die xMin] && [$point x] < [$die xMax] && [$point y] > [$die yMin] && [$point y] < [$die yMax]} {
            set notch [list [$point x] [$point y] [$die xMax] [$die yMax]]
        }
    }
    if {![llength $notch]} {
        puts "views: the die of $database is not an L"
        exit 1
    }

    # Clear the notch before writing the abstract, since the abstract is the
    # bounding box and its obstructions would give the router's place to the
    # block. Resetting the die to its bounding box removes the obstructions
    # that an L-shaped die keeps over the notch, and the floorplan's own are
    # deleted here. The database is not written back.
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] >= $notch_x0 && [$box yMin] >= $notch_y0 && [$box xMax] <= $notch_x1 && [$box yMax] <= $notch_y1} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    write_abstract_lef $out/$synth_top.lef
    puts "views: $out/$synth_top.lef"
    write_verilog -remove_cells $finish_fill_cells $out/$synth_top.v
    puts "views: $out/$synth_top.v"

    # Copy the synthesized netlist and the finished layout
    set copies [list $::env(BUILD_DIR)/synth/$synth_top.v $out/$synth_top.synth.v $source/$synth_top.gds $out/$synth_top.gds]
    foreach {corner rules} $finish_rcx_corners {
        lappend copies $source/$synth_top.$corner.spef $out/$synth_top.$corner.spef
    }
    foreach {from to} $copies {
        if {![file exists $from]} {
            puts "views: $from is missing"
            exit 1
        }
        file copy -force $from $to
        puts "views: $to"
    }
    exit 0
}

# Timing sessions read one corner's views alone. With several corners
# loaded, write_timing_model gives every view the slow clock-to-output.
if {$session in {func shift}} {
    set corner $kit_corner
    set sdc $::env([expr {$session eq "func" ? "SDC_FUNC" : "SDC_SHIFT"}])
} else {
    set corner $session
    set sdc $::env(SDC_FUNC)
}
set cell_lib $kit_cells/lib/sky130_fd_sc_hd__$corner.lib
if {![file exists $cell_lib]} {
    puts "views: no cell library for $corner"
    exit 1
}
read_liberty $cell_lib
foreach lib $kit_sram_libs {
    read_liberty $lib
}
read_db $database

# Parasitics of this corner from the final extraction, or estimated from
# placement for a trial on an unrouted database
set spef $source/$synth_top.$corner.spef
if {[file exists $spef]} {
    read_spef $spef
} elseif {$estimate} {
    set_wire_rc -signal -layer met2
    set_wire_rc -clock -layer met3
    estimate_parasitics -placement
    puts "views: parasitics of $corner estimated from placement, not extracted"
} else {
    puts "views: $spef is missing"
    exit 1
}

# Write each mode's constraints as timed on the built trees
set ::clock_tree_built 1
if {$session in {func shift}} {
    read_sdc $sdc
    write_sdc $out/$synth_top.$session.sdc
    puts "views: $out/$synth_top.$session.sdc"
    exit 0
}

# Read the functional constraints without a driver on the clock ports,
# because write_timing_model adds the clock driver's delay to every arc
set clock_ports {clk_core clk_rtr}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    global clock_ports
    set ports {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend ports $port
        }
    }
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
read_sdc $sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

set model $out/$synth_top.$corner.lib
write_timing_model -library_name ${synth_top}_$corner -cell_name $synth_top $model

# State the SRAMs' typical-only view at the head of the model
set channel [open $model]
set text [read $channel]
close $channel
set channel [open $model w]
puts $channel "/* Timing model of $synth_top at $corner, written by flow/views.tcl with write_timing_model."
puts $channel "   The SRAMs have only a typical view (TT, 1.8 V, 25 C), which this corner reads as well,"
puts $channel "   so any figure that rests on SRAM timing is an estimate. */"
puts -nonewline $channel $text
close $channel
puts "views: $model"
