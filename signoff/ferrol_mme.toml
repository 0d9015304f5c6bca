include = "signoff/ferrol_mme.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/ferrol_mme.v"
odb = "build/final/ferrol_mme.odb"
gds = "build/final/ferrol_mme.gds"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/ferrol_mme.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ferrol_mme.shift.sdc"]

# Memories
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# Scan ports, stitched in layout: half of the shift period for the tester
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Functional ports keep their budgets in scan shift
[[timing.port]]
name = "sol_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 5.3]

[[timing.port]]
name = "rtr_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10
