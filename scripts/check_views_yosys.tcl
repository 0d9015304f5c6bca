# Timing model and netlist check in Yosys

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/scripts/views_ports.tcl
set started [clock seconds]
set read $::env(VIEWS_READ)

set views $::env(BUILD_DIR)/views
if {[info exists ::env(VIEWS_DIR)]} {
    set views $::env(VIEWS_DIR)
}
set work $::env(BUILD_DIR)/checks/views
if {[info exists ::env(VIEWS_CHECK_DIR)]} {
    set work $::env(VIEWS_CHECK_DIR)
}
set netlist_path $views/$synth_top.v
file mkdir $work

proc require {paths} {
    global name
    foreach path $paths {
        if {![file exists $path]} {
            puts "$name: FAIL $path is missing"
            exit 1
        }
    }
}

# A Yosys command that fails ends the run with its own error and status 1.
# Errors of the script itself are caught here.
proc run {body} {
    global name
    if {[catch {uplevel 1 $body} message]} {
        puts "$name: FAIL $message"
        exit 1
    }
}

# Timing model as a black box, instantiated in a top with every port of
# the netlist. hierarchy -check stops on a port that the model lacks.
if {$read eq "liberty"} {
    set corner $::env(VIEWS_CORNER)
    set name "check_views_yosys liberty $corner"
    set lib_path $views/$synth_top.$corner.lib
    require [list $lib_path $netlist_path]
    set ports [netlist_ports $netlist_path]
    set top_path $work/${synth_top}_top.yosys.$corner.v
    write_top $ports $synth_top $top_path
    puts "$name: reading $lib_path"
    run {
        yosys read_liberty -lib $lib_path
        yosys read_verilog $top_path
        yosys hierarchy -check -top ${synth_top}_top
        yosys select -assert-count 1 t:$synth_top
    }
    puts "$name: pass the top links one instance of $synth_top on its [llength [port_bits $ports]] port bits, [expr {[clock seconds] - $started}] s"
    exit 0
}

# Synthesized and final netlists on the kit's cells and the SRAMs, as a
# chip simulation reads them, with the same ports
if {$read eq "netlists"} {
    set name "check_views_yosys netlists"
    set cell_models $kit_cells/verilog/sky130_fd_sc_hd__blackbox.v
    set synth_path $views/$synth_top.synth.v
    require [list $netlist_path $synth_path $cell_models {*}$kit_sram_libs]
    set lists {}
    foreach path [list $synth_path $netlist_path] {
        puts "$name: reading $path"
        run {
            yosys design -reset
            yosys read_verilog -lib $cell_models
            foreach lib $kit_sram_libs {
                yosys read_liberty -lib $lib
            }
            yosys read_verilog $path
            yosys hierarchy -check -top $synth_top
        }
        lappend lists [lsort [netlist_ports $path]]
    }
    lassign $lists synth_ports final_ports
    if {![llength $final_ports] || $synth_ports ne $final_ports} {
        puts "$name: FAIL the synthesized netlist has [llength $synth_ports] ports and the final netlist [llength $final_ports], and they differ"
        exit 1
    }
    puts "$name: pass both link on the kit's cells and the SRAMs, with the same [llength $final_ports] ports ([llength [port_bits $final_ports]] bits), [expr {[clock seconds] - $started}] s"
    exit 0
}

set name check_views_yosys
puts "$name: FAIL VIEWS_READ is $read, not liberty or netlists"
exit 1
