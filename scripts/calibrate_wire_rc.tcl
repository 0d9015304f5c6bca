# Wire-estimate calibration: the estimated wire capacitance of every net
#
# Reads a database at the flow's two repair corners, estimates wire
# parasitics from its global routes (CAL_ESTIMATE=global_routing) or its
# placement (CAL_ESTIMATE=placement) and writes one line a net: name,
# signal type, and the wire capacitance in pF at each corner. With
# CAL_RULES=lef the estimates use the technology LEF's bare-wire rules
# (met2 for signals, met3 for clocks), as the flow's stages do; with
# CAL_RULES=trial the calibrated ones of scripts/wire_rc_trial.tcl. It
# also prints the worst slack, the number of slew misses and the clock
# skew that the estimate gives.
# scripts/calibrate_wire_rc.py compares the file with the extraction.
#
#   CAL_DB=... CAL_ESTIMATE=global_routing CAL_RULES=lef CAL_OUT=caps.txt \
#       openroad -exit scripts/calibrate_wire_rc.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/scripts/wire_rc_trial.tcl
foreach name {CAL_DB CAL_ESTIMATE CAL_RULES CAL_OUT} {
    if {![info exists ::env($name)]} {
        puts "calibrate: FAIL $name is not set"
        exit 1
    }
}
set corners [list $kit_corner $cts_hold_corner]
define_corners {*}$corners
read_liberty -corner $kit_corner $kit_cell_lib
read_liberty -corner $cts_hold_corner $kit_cells/lib/sky130_fd_sc_hd__$cts_hold_corner.lib
foreach lib $kit_sram_libs {
    read_liberty -corner $kit_corner $lib
    read_liberty -corner $cts_hold_corner $lib
}
read_db $::env(CAL_DB)
switch $::env(CAL_RULES) {
    lef {
        set_wire_rc -signal -layer met2
        set_wire_rc -clock -layer met3
    }
    trial {
        set_estimated_rc $corners
    }
    default {
        puts "calibrate: FAIL CAL_RULES is $::env(CAL_RULES), not lef or trial"
        exit 1
    }
}
set ::clock_tree_built 1
set sdc $root/constraints/$synth_top.func.sdc
read_sdc $sdc
switch $::env(CAL_ESTIMATE) {
    global_routing { estimate_parasitics -global_routing }
    placement { estimate_parasitics -placement }
    default {
        puts "calibrate: FAIL CAL_ESTIMATE is $::env(CAL_ESTIMATE)"
        exit 1
    }
}
set scenes {}
foreach corner $corners {
    lappend scenes [sta::find_scene $corner]
}
set channel [open $::env(CAL_OUT) w]
puts $channel "# net type [join $corners { }]"
set count 0
foreach dbnet [[ord::get_db_block] getNets] {
    set type [$dbnet getSigType]
    if {$type ni {SIGNAL CLOCK}} {
        continue
    }
    set net [sta::find_net [$dbnet getName]]
    if {$net eq "NULL" || $net eq ""} {
        continue
    }
    set line "[$dbnet getName] $type"
    foreach scene $scenes {
        # OpenSTA gives farads
        append line " [format %.6g [expr {[$net wire_capacitance $scene max] * 1e12}]]"
    }
    puts $channel $line
    incr count
}
close $channel
if {$count == 0} {
    puts "calibrate: FAIL no net written"
    exit 1
}
puts "calibrate: $count nets written to $::env(CAL_OUT)"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -violators > $::env(CAL_OUT).slew
set channel [open $::env(CAL_OUT).slew]
puts "calibrate: slew misses [regexp -all {VIOLATED} [read $channel]]"
close $channel
report_clock_skew -setup -digits 3
