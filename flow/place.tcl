# Ferrol-MME placement: port buffers, repair of slew, capacitance and
# fanout, and legalization of the global placement

source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/detour.tcl
set out $::env(BUILD_DIR)/place
file mkdir $out
read_db $::env(BUILD_DIR)/place_global/$synth_top.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Set up timing and routing
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
set_routing_layers -signal $place_signal_layers -clock $place_clock_layers
set_dont_use $kit_dont_use
read_sdc $::env(SDC_FUNC)

# Buffer the ports. Inputs held by case analysis are skipped by
# buffer_ports, so they get their buffers by name.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
foreach port {scan_en test_mode} {
    set net [[$block findBTerm $port] getNet]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets [$net getName]] -buffer_name ${port}_buffer
}

# Repair slew, capacitance and fanout, then legalize. The test controls
# are freed meanwhile, so that scan_en and test_mode get their buffer
# trees like any other net.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Lead u_satcurve's port-0 read data round the macro
set halo [[odb::dbDoubleProperty_find $block "macro halo"] getValue]
puts "place: [detour_nets $block $halo sky130_fd_sc_hd__buf_4 satcurve_rw_rdata*] buffers on u_satcurve's read data"

# Keep a site free on each side of the tie cells, as in the later stages,
# since conb_1 next to some cells breaks npc.2
set_placement_padding -masters [lindex $kit_tie 0] -left 1 -right 1

# Let legalization move cells far. The notch is blocked for placement, but
# cells can still land between the L-shaped rows and a macro halo.
detailed_placement -max_displacement {1000 200}
optimize_mirroring
check_placement -verbose

# Report the region table by location
set halo [[odb::dbDoubleProperty_find $block "macro halo"] getValue]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
            [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
    }
}
set report [open $out/regions.rpt w]
set header [format "%-8s %8s %12s %12s %8s" region cells "area um2" "free um2" density]
puts $report $header
puts "place: $header"
foreach {region patterns} $floorplan_regions {
    set rects [[odb::dbStringProperty_find $block "region $region"] getValue]
    set free 0.0
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        set free [expr {$free + ($x1 - $x0) * ($y1 - $y0)}]
        foreach keepout $keepouts {
            lassign $keepout a0 b0 a1 b1
            set dx [expr {min($x1, $a1) - max($x0, $a0)}]
            set dy [expr {min($y1, $b1) - max($y0, $b0)}]
            if {$dx > 0 && $dy > 0} {
                set free [expr {$free - $dx * $dy}]
            }
        }
    }
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {[um [$box xMin]] + [um [$box getDX]] / 2}]
        set y [expr {[um [$box yMin]] + [um [$box getDY]] / 2}]
        foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                incr cells
                set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
                break
            }
        }
    }
    set line [format "%-8s %8d %12.0f %12.0f %7.1f%%" $region $cells $area $free [expr {100.0 * $area / $free}]]
    puts $report $line
    puts "place: $line"
}
close $report

# Time the placed design at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $out/timing.rpt
report_tns -digits 3 >> $out/timing.rpt
set channel [open $out/timing.rpt a]
set listed 0
puts $channel [format "\n%-8s  %-48s %s" slack startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    if {[incr listed] > 20} {
        break
    }
    puts $channel [format "%8.3f  %-48s %s" [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $channel
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 >> $out/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
puts "place: worst slack [format %.3f [worst_slack -max]] ns, total negative slack [format %.3f [total_negative_slack -max]] ns"

# Refuse a design with unconstrained paths. The reset pins have no input
# delay on purpose: their bound is a set_max_delay.
check_setup -verbose -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $out/check_setup.rpt
if {[file size $out/check_setup.rpt] > 0} {
    puts "place: check_setup reports problems, see $out/check_setup.rpt"
    exit 1
}

# Write the checkpoint and a picture
write_db $out/$synth_top.odb
write_verilog $out/$synth_top.v
write_def $out/$synth_top.def
exec $::env(PYTHON_EXE) [file dirname [info script]]/layout_image.py $out/$synth_top.def $out/$synth_top.png \
    $kit_tech_lef $kit_cell_lef {*}$kit_sram_lefs >@ stdout 2>@ stderr
