# Static IR drop estimate of a placed database

# OpenROAD's own analysis at tt_025C_1v80, with the timer's default
# activity and the met5 supply pins as sources. Sign-off measures the drop
# itself on the final database; this estimate only compares power grids
# before routing.
#
#   BUILD_DIR=build SDC_FUNC=constraints/ferrol_mme.func.sdc IR_DB=build/cts/ferrol_mme.odb \
#       openroad -exit scripts/ir_estimate.tcl

source [file dirname [info script]]/../flow/settings.tcl
read_liberty $kit_cells/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib $kit_sram_libs {
    read_liberty $lib
}
read_db $::env(IR_DB)
read_sdc $::env(SDC_FUNC)
set_wire_rc -signal -layer met2
estimate_parasitics -placement

# Analyze both rails
foreach {net voltage} [list $kit_power_net 1.8 $kit_ground_net 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $voltage
    analyze_power_grid -net $net
}
