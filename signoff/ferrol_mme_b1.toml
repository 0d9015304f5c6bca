include = "signoff/ferrol_mme.limits.toml"
name = "ferrol_mme_b1"
design = "build/b1/src/design.json"
patience = 4

# B1's layout from the metal-only ECO, and B1's RTL synthesized for the
# equivalence check
[files]
synth = "build/b1/synth/ferrol_mme.v"
odb = "build/b1/final/ferrol_mme.odb"
gds = "build/b1/final/ferrol_mme.gds"

# A metal-only revision of A0's final layout. B1 may change mcon, met1 to
# met4 and the vias between them, so the layers listed here, which must
# not change, are li1 and the supply's via4 and met5.
[frozen]
start = "build/final/ferrol_mme.odb"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
layers = ["li1", "via4", "met5"]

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
model = ["build/b1/src/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["build/b1/src/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_in.publish_gray", "u_fifo_out.publish_gray"]
reason = "The committed write pointer moves at most one place a cycle and crosses in Gray code through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_in.rd_gray", "u_fifo_out.rd_gray"]
reason = "The read pointer moves at most one place a cycle and crosses in Gray code through a two-flop synchronizer"

# FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_fifo_in.storage*", "u_fifo_out.storage*"]
reason = "A word is read only when the synchronized write pointer shows it written, and the writer leaves it alone until the synchronized read pointer has passed it"

# Core ready handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_config.core_ready_reg", "u_router_port.core_ready_echo_reg"]
reason = "Level flags of the inbound flush handshake, each through a two-flop synchronizer"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "Asserted at once and released through a reset synchronizer in each domain, and also asserted and released at clock edges by a two-flop synchronizer in the core domain for the SRAM port-0 selects and STATUS.router_reset"

[[crossing]]
scheme = "reset"
from = ["rst_rtr_n"]
modes = ["func"]
reason = "Asserted at once and released through a reset synchronizer in the router domain, and asserted and released at clock edges by a two-flop synchronizer in the core domain"

# Reset pins in scan shift
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "test_mode hands the pin straight to the core flops and to the router flops that the core reset clears, and the tester holds it inactive while shifting"

[[crossing]]
scheme = "other"
from = ["rst_rtr_n"]
modes = ["shift"]
reason = "test_mode hands the pin straight to the router flops and to the core flops that the router reset clears, and the tester holds it inactive while shifting"

# Reserved flit header bits
[[allow]]
what = "constant_output"
names = ["sol_out_data[76]", "sol_out_data[77]", "sol_out_data[78]", "sol_out_data[79]"]
reason = "Bits 79:76 of an injection flit are reserved and always sent as 0"

[[allow]]
what = "unread_input"
names = ["sol_in_data[76]", "sol_in_data[77]", "sol_in_data[78]", "sol_in_data[79]"]
reason = "Bits 79:76 of a voltage flit are reserved and ignored"

# Scan logic added at placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops are swapped for scan flops and stitched after global placement, and function holds scan_en and test_mode at 0"

# SRAM address and mask inputs: the typical view limits their input slew
# to 0.04 ns, which no cell of the kit drives, so they are held to the
# SDC's 0.75 ns. Every other SRAM pin keeps its view's 0.5 ns.
[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/wmask0*", "*.u_macro/addr1*"]
reason = "The SRAM view gives addr0, wmask0 and addr1 a 0.04 ns input slew limit, below what any kit cell drives; the SDC's 0.75 ns limit applies to them"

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
