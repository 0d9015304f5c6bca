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
