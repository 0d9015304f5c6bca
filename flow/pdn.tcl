# Ferrol-MME power grid

source [file dirname [info script]]/kit.tcl
set out $::env(BUILD_DIR)/pdn
file mkdir $out
read_db $::env(BUILD_DIR)/floorplan/$synth_top.odb

# Connect cells and macros to the two supplies
add_global_connection -net $kit_power_net -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net $kit_ground_net -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net $kit_power_net -pin_pattern {^vccd1$} -power
add_global_connection -net $kit_ground_net -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power $kit_power_net -ground $kit_ground_net

# Rails and met4 straps in the cell areas, met5 straps over the whole
# block. The met5 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $pdn_strap_width -pitch $pdn_met4_pitch -offset [expr {$pdn_met4_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $pdn_strap_width -pitch $pdn_met5_pitch -offset [expr {$pdn_met5_pitch / 2}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the macros' met4 supply pins to the met5 straps that cross them
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $kit_sram_masters \
    -halo [list $pdn_macro_halo $pdn_macro_halo $pdn_macro_halo $pdn_macro_halo] -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}

pdngen

# Check that every supply pin reaches the grid
foreach net [list $kit_power_net $kit_ground_net] {
    check_power_grid -net $net
}

# Write the checkpoint
write_db $out/$synth_top.odb
write_verilog $out/$synth_top.v
