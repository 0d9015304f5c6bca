# Ferrol-MME functional mode

source /opt/signoff/sdc.tcl

# Core clock, 75 MHz
create_clock -name clk_core -period 13.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.40 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Router clock, 50 MHz
create_clock -name clk_rtr -period 20.0 [get_ports clk_rtr]
set_clock_uncertainty -setup 0.60 [get_clocks clk_rtr]
set_clock_uncertainty -hold 0.05 [get_clocks clk_rtr]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so their own delays are derated by
# 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# Test controls are held off in functional mode: scan_en selects the
# functional inputs of every scan flop and lets the clock gates follow
# their enables, and test_mode puts the reset synchronisers in line.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads at every port
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Electrical limits. The SRAM address and mask pins carry a 0.04 ns slew
# limit in their view that no cell can meet; they are held to this one.
set_max_transition 0.75 [current_design]

# Solver links
set core_outside [at_mean_arrival clk_core]
set solver_inputs [get_ports {sol_in_valid sol_in_data[*] sol_out_ready}]
set solver_outputs [get_ports {sol_in_ready sol_out_valid sol_out_data[*]}]
set_input_delay {*}$core_outside -max 6.0 $solver_inputs
set_input_delay {*}$core_outside -min 0.0 $solver_inputs
set_output_delay {*}$core_outside -max 5.3 $solver_outputs
set_output_delay {*}$core_outside -min 0.0 $solver_outputs

# Router port
set router_outside [at_mean_arrival clk_rtr]
set router_inputs [get_ports {rtr_in_valid rtr_in_data[*] rtr_out_ready}]
set router_outputs [get_ports {rtr_in_ready rtr_out_valid rtr_out_data[*]}]
set_input_delay {*}$router_outside -max 8.0 $router_inputs
set_input_delay {*}$router_outside -min 0.0 $router_inputs
set_output_delay {*}$router_outside -max 8.0 $router_outputs
set_output_delay {*}$router_outside -min 0.0 $router_outputs

# Scan chains. They are timed in functional mode too, because the flops at
# their ends are functional registers. Chains 0 to 14 run on clk_core and
# chain 15 on clk_rtr.
set core_chain_inputs {}
set core_chain_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_chain_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_chain_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 5.0 $core_chain_inputs
set_input_delay {*}$core_outside -min 0.0 $core_chain_inputs
set_output_delay {*}$core_outside -max 5.0 $core_chain_outputs
set_output_delay {*}$core_outside -min 0.0 $core_chain_outputs
set_input_delay {*}$router_outside -max 5.0 [get_ports {scan_in[15]}]
set_input_delay {*}$router_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$router_outside -max 5.0 [get_ports {scan_out[15]}]
set_output_delay {*}$router_outside -min 0.0 [get_ports {scan_out[15]}]

# Clock crossings. The two clocks are asynchronous and every crossing
# passes a Gray-coded FIFO pointer or a two-flop synchroniser. Each is
# bounded to one core period so that the bits of a pointer arrive within
# one cycle of either clock, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rtr] 13.333
set_max_delay -ignore_clock_latency -from [get_clocks clk_rtr] -to [get_clocks clk_core] 13.333
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rtr]
set_false_path -hold -from [get_clocks clk_rtr] -to [get_clocks clk_core]

# Resets. A pin clears its own domain, and the core reset the router
# port too, without a clock, and both reach clocked synchronisers in the
# core domain as data. Through the clear arcs an assertion reaches only
# registers that the same reset clears and the first registers of the
# crossings that give it a cycle to settle (make check-rdc), so each pin is
# bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_rtr_n}] 13.333
set_false_path -hold -from [get_ports {rst_core_n rst_rtr_n}]

# Give each reset pin an arrival at its own domain's clock, so that its
# paths into the data inputs of the clocked synchronisers are timed.
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_rtr [get_ports rst_rtr_n]
