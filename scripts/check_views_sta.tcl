# Timing view check

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
source $root/scripts/views_ports.tcl
set started [clock seconds]

set read $::env(VIEWS_READ)
set name check_views_sta
if {[info exists ::env(VIEWS_CORNER)]} {
    set corner $::env(VIEWS_CORNER)
}
if {[info exists ::env(VIEWS_MODE)]} {
    set mode $::env(VIEWS_MODE)
}

proc fail {message} {
    global name
    puts "$name: FAIL $message"
    exit 1
}

proc finish {ok detail} {
    global name started
    set seconds [expr {[clock seconds] - $started}]
    if {!$ok} {
        puts "$name: FAIL $detail, $seconds s"
        exit 1
    }
    puts "$name: pass $detail, $seconds s"
    exit 0
}

# Run a command and return what it printed
proc captured {command} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$status} {
        fail "[lindex $command 0] stopped: $message"
    }
    return $text
}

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

# Clock of each port's domain, as the constraints give it
proc port_clock {port} {
    if {[regexp {^(rtr_|scan_(in|out)\[15\]$|rst_rtr_n$)} $port]} {
        return clk_rtr
    }
    return clk_core
}

# Bits 79:76 of the solver flits are reserved, an unread input and a
# constant output
set reserved {}
foreach bit {76 77 78 79} {
    lappend reserved "sol_in_data\[$bit\]" "sol_out_data\[$bit\]"
}

# Link a one-instance top on the timing models and constrain its ports
# with zero external delay in their clock's domain
proc link_top {ports top_path} {
    global synth_top
    write_top $ports $synth_top $top_path
    read_verilog $top_path
    if {![link_design ${synth_top}_top]} {
        fail "the top that instantiates $synth_top does not link"
    }
    create_clock -name clk_core -period 13.333 [get_ports clk_core]
    create_clock -name clk_rtr -period 20.0 [get_ports clk_rtr]
    set_clock_groups -asynchronous -group clk_core -group clk_rtr

    # Propagate the clocks as a chip with built trees does. With ideal
    # clocks the models' clock-tree arcs are taken out of every
    # clock-to-output.
    set_propagated_clock [all_clocks]
    foreach bit [port_bits $ports] {
        if {$bit in {clk_core clk_rtr}} {
            continue
        }
        set port [get_ports $bit]
        if {[get_property $port direction] eq "input"} {
            set_input_delay 0.0 -clock [port_clock $bit] $port
        } else {
            set_output_delay 0.0 -clock [port_clock $bit] $port
        }
    }
}

# The netlist's ports, for the models' pins and the top
proc read_ports {} {
    global netlist_path
    if {![file exists $netlist_path]} {
        fail "$netlist_path is missing"
    }
    set ports [netlist_ports $netlist_path]
    if {![llength $ports]} {
        fail "$netlist_path declares no ports"
    }
    return $ports
}

# Read the block's netlist on the kit's cells and the SRAMs' views
proc read_block {corner} {
    global kit_cells kit_sram_libs netlist_path synth_top name
    set cell_lib $kit_cells/lib/sky130_fd_sc_hd__$corner.lib
    foreach path [list $cell_lib {*}$kit_sram_libs $netlist_path] {
        if {![file exists $path]} {
            fail "$path is missing"
        }
    }
    read_liberty $cell_lib
    foreach lib $kit_sram_libs {
        read_liberty $lib
    }
    puts "$name: reading $netlist_path"
    read_verilog $netlist_path
    if {![link_design $synth_top]} {
        fail "$netlist_path does not link"
    }
}

# Liberty model: its pins against the netlist's ports, then a top that
# instantiates the block, timed at each port
if {$read eq "liberty"} {
    set name "check_views_sta liberty $corner"
    set lib_path $views/$synth_top.$corner.lib
    if {![file exists $lib_path]} {
        fail "$lib_path is missing"
    }
    set ports [read_ports]
    puts "$name: reading $lib_path"
    if {[catch {read_liberty $lib_path} message] || $message eq "0"} {
        fail "$lib_path does not read: $message"
    }
    set cells [get_lib_cells -quiet */$synth_top]
    if {[llength $cells] != 1} {
        fail "$lib_path holds [llength $cells] cells named $synth_top, not one"
    }
    set library [get_name [get_property $cells library]]
    if {$library ne "${synth_top}_$corner"} {
        fail "$lib_path names its library $library, not ${synth_top}_$corner"
    }

    # Pins, with the bus pins and the supply pins that the model adds
    set expected [concat [port_bits $ports] [lmap port $ports {if {[lindex $port 2] eq ""} continue; lindex $port 1}] VDD VSS]
    set pins [lmap pin [get_lib_pins $library/$synth_top/*] {get_name $pin}]
    set missing [lmap bit $expected {if {$bit in $pins} continue; set bit}]
    set extra [lmap pin $pins {if {$pin in $expected} continue; set pin}]
    if {[llength $missing]} {
        fail "[llength $missing] port bits of the netlist have no pin, first [lindex $missing 0]"
    }
    if {[llength $extra]} {
        fail "[llength $extra] pins have no port in the netlist, first [lindex $extra 0]"
    }
    puts "$name: [llength [port_bits $ports]] pins are the netlist's port bits, with VDD and VSS beside them"

    link_top $ports $work/${synth_top}_top.$corner.v

    # Every output timed from a clock, and every data input checked
    # against one. The clocks, the test controls, which the constraints hold
    # at a constant, and the reserved bits may go without.
    set exempt [concat {clk_core clk_rtr scan_en test_mode} $reserved]
    set untimed {}
    foreach bit [port_bits $ports] {
        if {$bit in $exempt} {
            continue
        }
        set port [get_ports $bit]
        set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        if {![llength [find_timing_paths $option $port -path_delay max]]} {
            lappend untimed $bit
        }
    }
    # Take each path's figures before the next search, which frees it
    set worst {}
    foreach delay {max min} {
        set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            fail "report_checks finds no $delay path through $synth_top"
        }
        lappend worst [get_property [lindex $ends 0] slack] [get_full_name [get_property [lindex $ends 0] endpoint]]
    }
    puts [format "%s: worst setup slack %.3f ns to %s, hold slack %.3f ns to %s, with zero external delay (reported, not judged)" \
        $name {*}$worst]
    report_checks -path_delay max -format end -group_path_count 3
    finish [expr {![llength $untimed]}] \
        [expr {[llength $untimed] ? "[llength $untimed] ports without a timing arc, [join $untimed {, }]" : "every port but the clocks, scan_en, test_mode and the reserved solver bits is timed through the model"}]
}

# Liberty models side by side: the fast corner's clock-to-output must lie
# below the typical's, and the typical's below the slow's, at every output
if {$read eq "corners"} {
    set name "check_views_sta corners"
    set corners {ff_n40C_1v95 tt_025C_1v80 ss_100C_1v60}
    set ports [read_ports]
    define_corners {*}$corners
    foreach corner $corners {
        set lib_path $views/$synth_top.$corner.lib
        if {![file exists $lib_path]} {
            fail "$lib_path is missing"
        }
        if {[catch {read_liberty -corner $corner $lib_path} message] || $message eq "0"} {
            fail "$lib_path does not read: $message"
        }
    }
    link_top $ports $work/${synth_top}_top.corners.v
    set disordered {}
    set outputs 0
    foreach bit [port_bits $ports] {
        set port [get_ports $bit]
        if {[get_property $port direction] ne "output" || $bit in $reserved} {
            continue
        }
        incr outputs
        set arrivals {}
        foreach corner $corners {
            set ends [find_timing_paths -to $port -corner $corner -path_delay max]
            if {![llength $ends]} {
                fail "$bit has no path at $corner"
            }
            lappend arrivals [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
        }
        lassign $arrivals fast typical slow
        if {$bit eq "sol_out_valid"} {
            puts [format "%s: sol_out_valid arrives %.3f, %.3f and %.3f ns after clk_core at %s" $name $fast $typical $slow [join $corners {, }]]
        }
        if {!($fast < $typical && $typical < $slow)} {
            lappend disordered [format "%s (%.3f, %.3f, %.3f ns)" $bit $fast $typical $slow]
        }
    }
    finish [expr {![llength $disordered]}] \
        [expr {[llength $disordered] ? "[llength $disordered] of $outputs outputs do not arrive soonest at the fast corner and latest at the slow, first [lindex $disordered 0]" : "all $outputs outputs arrive soonest at ff_n40C_1v95 and latest at ss_100C_1v60"}]
}

# Parasitics on the final netlist. A driver whose net reaches no load is
# not extracted (spare cells, the tree's dummy loads, unused tie outputs
# and the reserved input bits), so only drivers with a load must be
# annotated.
if {$read eq "spef"} {
    set name "check_views_sta spef $corner"
    set spef_path $views/$synth_top.$corner.spef
    if {![file exists $spef_path]} {
        fail "$spef_path is missing"
    }
    read_block $corner
    puts "$name: reading $spef_path"
    set text [captured [list read_spef $spef_path]]
    set warnings [regexp -all -line {^Warning} $text]
    if {$warnings} {
        puts $text
    }
    set text [captured {report_parasitic_annotation -report_unannotated}]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        fail "report_parasitic_annotation gave no counts"
    }
    set loaded {}
    set kinds {}
    foreach line [split $text \n] {
        if {![regexp {^ (\S+)$} $line -> driver]} {
            continue
        }
        set pin [get_pins -quiet $driver]
        set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $driver]}]
        if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
            lappend loaded $driver
        }
        dict incr kinds [regsub -all {\d+} [lindex [split $driver /] 0] N]
    }
    set common [lrange [lsort -stride 2 -index 1 -integer -decreasing $kinds] 0 7]
    puts "$name: $unannotated drivers without parasitics, $partial partly annotated; most by name: [join [lmap {kind count} $common {format {%s %d} $kind $count}] {, }]"
    finish [expr {!$warnings && !$partial && ![llength $loaded]}] \
        "read_spef gave $warnings warnings, $partial drivers partly annotated, [llength $loaded] drivers with a load unannotated[expr {[llength $loaded] ? ", first [lindex $loaded 0]" : ""}]"
}

# Constraints on the final netlist. The reset pins have no input delay,
# because the constraints bound them with set_max_delay from the port, so
# check_setup may name them and nothing else.
if {$read eq "sdc"} {
    set name "check_views_sta sdc $mode"
    set sdc_path $views/$synth_top.$mode.sdc
    if {![file exists $sdc_path]} {
        fail "$sdc_path is missing"
    }
    read_block $kit_corner
    puts "$name: reading $sdc_path"
    set text [captured [list read_sdc $sdc_path]]
    set warnings [regexp -all -line {^(Warning|Error)} $text]
    if {$warnings} {
        puts $text
    }
    set text [captured {check_setup -verbose}]
    set problems {}
    set expected_list {}
    foreach line [split $text \n] {
        if {[regexp {^Warning: There are 2 input ports missing set_input_delay\.$} $line]} {
            set expected_list missing_input_delay
        } elseif {$expected_list ne "" && [regexp {^  (rst_core_n|rst_rtr_n)$} $line]} {
            continue
        } elseif {[string trim $line] ne ""} {
            set expected_list ""
            lappend problems [string trim $line]
        }
    }
    if {[llength $problems]} {
        puts $text
    }
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    finish [expr {!$warnings && ![llength $problems] && $clocks eq {clk_core clk_rtr}}] \
        "read_sdc gave $warnings warnings, check_setup [llength $problems] items beyond the reset pins' input delay[expr {[llength $problems] ? " (first [lindex $problems 0])" : ""}], clocks [join $clocks {, }]"
}

fail "VIEWS_READ is $read, not liberty, corners, spef or sdc"
