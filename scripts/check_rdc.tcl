# Reset-domain crossing netlist

yosys -import
source [file dirname [info script]]/../flow/settings.tcl

# Read the kit as black boxes
read_liberty -lib $kit_cell_lib
foreach master $kit_sram_masters {
    read_liberty -lib $kit_srams/lib/${master}_TT_1p8V_25C.lib
}

# Elaborate as synthesis does, then flatten at word level
puts "check_rdc: reading [llength $::env(RTL_FILES)] RTL files"
read_slang --keep-hierarchy --top $::env(RDC_TOP) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(RDC_TOP)
yosys proc
flatten
opt_clean

# Write the netlist
write_json $::env(RDC_NETLIST)
