# Ferrol-MME finishing

source [file dirname [info script]]/settings.tcl
set out $::env(BUILD_DIR)/final
file mkdir $out
set database $::env(BUILD_DIR)/route_eco/$synth_top.odb
if {[info exists ::env(FINISH_DB)]} {
    set database $::env(FINISH_DB)
}
read_db $database
set block [ord::get_db_block]

# Fill the rows and connect the fill to the supplies
filler_placement $finish_fill_cells
global_connect
check_placement -verbose

# Write the database, the netlist without fill and the DEF
write_db $out/$synth_top.odb
write_verilog -remove_cells $finish_fill_cells $out/$synth_top.v
write_def $out/$synth_top.def

# Extract each corner with its own rules
define_process_corner -ext_model_index 0 X
foreach {corner rules} $finish_rcx_corners {
    extract_parasitics -ext_model_file $route_rcx_rules.$rules.calibre
    file delete $out/$synth_top.$corner.spef
    write_spef $out/$synth_top.$corner.spef
    if {![file exists $out/$synth_top.$corner.spef]} {
        puts "finish: extraction with the $rules rules gave no parasitics"
        exit 1
    }
    puts "finish: $out/$synth_top.$corner.spef from the $rules rules"
}

# Stream out the GDS. The cells and SRAMs come from the kit's layouts and
# the wires from the DEF, each on the layer that the kit's map gives.
set cell_layouts [list $kit_cells/gds/sky130_fd_sc_hd.gds]
foreach master $kit_sram_masters {
    lappend cell_layouts $kit_srams/gds/$master.gds
}
exec strm2gds --lefdef-map $finish_layer_map --lefdef-no-implicit-lef \
    --lefdef-lefs [join [concat $kit_tech_lef $kit_cell_lef $kit_sram_lefs] ,] \
    --lefdef-macro-resolution-mode 2 --lefdef-lef-layouts [join $cell_layouts ,] \
    $out/$synth_top.def $out/$synth_top.gds >@ stdout 2>@ stderr
puts "finish: $out/$synth_top.gds"

# Draw the picture of the routed block: macros, spare cells and the wires
# of met1 to met4
exec $::env(PYTHON_EXE) [file dirname [info script]]/layout_image.py --wires $out/$synth_top.def $out/$synth_top.png \
    $kit_tech_lef $kit_cell_lef {*}$kit_sram_lefs >@ stdout 2>@ stderr
