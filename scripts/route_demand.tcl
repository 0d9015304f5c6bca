# Global routing of a database alone, as the flow's first route does it, to
# write its guides for scripts/route_demand.py. Diagnostic only: it writes
# no database and is not part of the flow.
#
#   BUILD_DIR=build DEMAND_DB=build/cts/ferrol_mme.odb DEMAND_OUT=/tmp/demand \
#       openroad -exit scripts/route_demand.tcl

source [file dirname [info script]]/../flow/settings.tcl
set out $::env(DEMAND_OUT)
file mkdir $out
read_db $::env(DEMAND_DB)
set block [ord::get_db_block]
source [file dirname [info script]]/../flow/sram_antenna.tcl
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
    -congestion_report_file $out/congestion.rpt
write_guides $out/guides.txt
