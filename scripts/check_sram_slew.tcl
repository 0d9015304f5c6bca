# SRAM pin slew against the views' own limit

source [file dirname [info script]]/../flow/settings.tcl
set database $::env(BUILD_DIR)/final/$synth_top.odb
set spef $::env(BUILD_DIR)/final/$synth_top.$kit_corner.spef
foreach path [list $database $spef {*}$kit_sram_libs] {
    if {![file exists $path]} {
        puts "check_sram_slew: FAIL cannot run, $path is missing"
        exit 2
    }
}

# Read the final database with the flow's copies of the SRAM views, which give
# every pin other than address and mask the view's default limit of its own
puts "check_sram_slew: reading $database at $kit_corner"
define_corners $kit_corner
read_liberty -corner $kit_corner $kit_cell_lib
foreach lib $kit_sram_libs {
    read_liberty -corner $kit_corner $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $spef

# Judge every SRAM input pin but address, mask and supply
set judged 0
set over 0
set worst 0.0
set worst_pin none
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram*" *]] {
    set name [get_full_name $pin]
    if {[get_property $pin direction] ne "input" || [regexp {/(addr0|wmask0|addr1|vccd1|vssd1)} $name]} {
        continue
    }
    incr judged
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
    }
    if {$slew > 0.5} {
        incr over
    }
}
if {$judged == 0} {
    puts "check_sram_slew: FAIL cannot run, no SRAM pin found"
    exit 2
}
puts [format "check_sram_slew: %d SRAM pins judged, %d over 0.5 ns, worst %.3f ns at %s" $judged $over $worst $worst_pin]
if {$over} {
    puts "check_sram_slew: FAIL"
    exit 1
}
puts "check_sram_slew: pass"
