# Ferrol-MME extraction for the route ECO

source [file dirname [info script]]/settings.tcl
read_db $::env(ROUTE_ECO_EXTRACT_DB)
set out $::env(ROUTE_ECO_EXTRACT_DIR)

# Extract each corner with its own rules
define_process_corner -ext_model_index 0 X
foreach corner $::env(ROUTE_ECO_EXTRACT_CORNERS) {
    set rules [dict get $finish_rcx_corners $corner]
    extract_parasitics -ext_model_file $route_rcx_rules.$rules.calibre
    write_spef $out/$synth_top.$corner.spef
    puts "route-eco: $out/$synth_top.$corner.spef from the $rules rules"
}
