# Ferrol-MME limits from the specification
kind = "block"
kit = "sky130hd"
# Planned size at LANES = 6, corrected to the first synthesis count
cells = 120000

# Scan shift at 25 MHz on both clock pins
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = "clk_rtr"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.60]

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = "clk_rtr"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

# Solver links
[[timing.port]]
name = "sol_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 5.3]

# Router port
[[timing.port]]
name = "rtr_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

# Sixteen machines in the solver's window
[[goal]]
figure = "bench_step_cycles"
max = 300

[[goal]]
figure = "bench_injection_latency_cycles"
max = 44

# Outline fixed at RTL freeze: the L's bounding box, 2728.72 x 1806.08 um,
# which 45% utilization gives for the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 4928300
