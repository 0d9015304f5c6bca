# Ferrol-MME

Ferrol-MME is the electrical-machine model engine of a real-time grid and drive simulator chip.
In every 5 us time step the network solver sends each of 16 machines its three terminal phase
voltages, and the engine returns a Norton current injection for the next step. Six 27x18
multiply-accumulate lanes run the trapezoidal state update of a five-state synchronous machine or a
four-state induction machine, with Clarke and Park transforms, magnetic saturation and the swing
equation around them. A 32-bit router port on its own clock carries configuration packets in and
monitor packets out. The block is closed flat on sky130hd at 75 MHz with nine SRAMs, in an L-shaped
outline whose northeast corner holds the chip's packet router.

![Routed block](runs/images/r11-final.png)

The picture is the routed block of run r11: macros grey, spare cells red, and the wires of met1
(blue), met2 (red), met3 (green) and met4 (violet). Wires over the SRAMs and in the notch are the
router's shorts (see below).

The specification is [doc/specification.rst](doc/specification.rst), the ports, packets and
registers are in [doc/interface.rst](doc/interface.rst), and the review findings with their tests
are in [doc/design_review.rst](doc/design_review.rst). The runs and their records are in
[runs/](runs/runs.rst).

## Status

**Not signed off.** Run r11 took the full-size design from synthesis to GDS and ran the whole
sign-off on it: `SIGNOFF FAIL`, with 21 checks passed and routing, antenna, drc, lvs, slack, clocks and electrical failed (size open). Every miss is listed in `signoff/pending`, and the record is
[runs/r11-first-full-pass.rst](runs/r11-first-full-pass.rst).

The routing is a dirty first pass. The nine SRAMs take 55% of the core and block met1 to met4, the
only signal layers, so global routing leaves 83,900 overflow and detailed routing ends with
419,751 markers, most of them shorts over the SRAMs and in the notch. After extraction the worst
setup slack is -14.857 ns, on one net of lane 1's multiplier that the router ran a long way round;
at global route it was -2.909 ns. The floorplan has to give the traffic across the macro field
room before the next pass.

**RTL freeze.** The RTL is frozen as of commit ac510d4, the last change to `rtl/`. A later change to
the RTL needs a reason from a report, a review or a failing test, stated in its commit message.
The outline is fixed from the frozen netlist at 45% utilization after placement (45.47% in r11):
a 2728.72 x 1806.08 um bounding box less a 1091.12 x 631.04 um notch in the northeast corner,
**die area 4,239,746 um2**, core area 4,144,255 um2. Coverage runs in CI (`make ci`) from the
freeze on.

## Targets and measured results

Figures name the run that made them; r11 ran the RTL of ac510d4 with the flow of commits 29624b7 to
4423c9b (see its record). Timing through the SRAMs rests on their typical-only view (derated 10%)
and is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock at ss_100C_1v60 | 75 MHz (13.333 ns), 0.40 ns setup uncertainty, 5% OCV | after the tree +1.748 ns; global route -2.909 ns; extracted route -14.857 ns (project's report); sign-off -14.857 ns (794 endpoints) | r11 |
| hold at ff_n40C_1v95 | no violation | after the tree +0.044 ns; extracted route -0.350 ns; sign-off -0.350 ns at ff_n40C_1v95 and -0.835 ns at ss_100C_1v60, on scan inputs and SRAM address pins (miss) | r11 |
| router clock | 50 MHz, 0.60 ns setup uncertainty | met at sign-off: worst clk_rtr endpoint setup +7.290 ns at ss_100C_1v60, hold +0.032 ns at ff_n40C_1v95 (from the tool's `sta.tsv`) | r11 |
| scan shift | 25 MHz on both clock pins | setup +3.248 ns at ss_100C_1v60 at sign-off; hold misses as in func | r11 |
| sixteen machines per step | at most 300 cycles | 283 cycles (`FIGURE step_cycles`) | testbench `workload`, commit ac510d4 |
| injection latency | at most 44 cycles | 43 cycles | testbench `workload`, commit ac510d4 |
| size | about 37,000 instances (locked planned size 74,000) | 124,452 cells after synthesis, 119,896 without buffers and ties; sign-off counts 1.1989e+05 against at most 111,000 (miss), LANES = 6 | r11 |
| utilization | 45% at global placement, with spares | 45.47% at global placement; 49.47% on the final database | r11, `scripts/check_layout.tcl` |
| outline | L, router in the northeast 40% x 35% | 2728.72 x 1806.08 um bounding box, notch 1091.12 x 631.04 um, die 4,239,746 um2 | r11 |
| pin edges | solver links west, router port on the notch's inner edges, clocks, resets and scan south | all 272 ports on their edges | r11, `scripts/check_floorplan.tcl` |
| spare cells | at least 3% of cell area, no cell over 80 um from a group | 348 groups, 4.42% of standard-cell area; one repair buffer at 80.9 um (miss) | r11, `scripts/check_layout.tcl` |
| scan | full scan, 16 chains (15 on clk_core, one on clk_rtr) | 8,743 flops on 16 chains, core chains of 557 to 558; all 16 shift on the final netlist | r11, `scripts/scan_shift.py` |
| layers | met1 to met4 for signals, met5 for the supply | 0 nets above met4 and 0 above met5 for the supplies (sign-off `routing`, items top_layer and top_supply_layer); 0 open nets | r11 |
| routing | no router marker, no open or short | 419,751 router markers after two passes; sign-off: 37,697 checker markers and 107,707 shorts (miss) | r11 |
| antennas | no violation | 1,181 nets | r11, sign-off `antenna` |
| DRC and LVS | clean | DRC 98,287 markers over 19 rules; LVS 4,200 shorts and wires touching the SRAMs (miss) | r11 |
| static IR drop | 3% per rail at 6 mW per SRAM | 0.049% (0.88 mV) at 133.5 mW, SRAMs at 6 mW each | r11 |
| clock skew | (reported) | clk_core registers 1.094 ns at ss_100C_1v60, 0.496 ns at ff_n40C_1v95; SRAM clock pins 0.488 ns | r11, `build/cts/clock.rpt` |
| B1 rehearsal | both changes on spare cells within 80 um | clamp fits (24 gates on 35 cells in 5 groups); flag does not fit (54 gates in 31 groups, 2 cells beyond reach) | r11 routed database, `eco/b1_rehearsal.tcl` |
| discrete time constants | within 1% of the continuous ones | worst 0.16% (field mode, 11.50 s) | model tests |
| coverage | 90% of lines and branches | 99.9% of lines, 98.8% of branches | r11 sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control logic | 29 of 30 (96.7%), 16 of 20 (80%); five survivors listed in the run record | r11 sign-off `mutants` |

The run records are in [runs/runs.rst](runs/runs.rst).

## Using the repository

You need the installed `signoff` command (the project's sign-off tool; only its SIGNOFF PASS signs
the block off), Yosys with its built-in `read_slang`, OpenROAD, KLayout with its Python module,
Icarus Verilog, Verilator, Python 3 with numpy, and the sky130A PDK under `$PDK_ROOT` with its SRAM
macros.

The test command, which CI runs, is:

    make ci

It runs the model's tests, checks that the committed vectors are what the model writes, runs
`signoff run signoff/ferrol_mme.toml --only lock,design,bench,coverage,mutants` (so coverage and
mutants run on every change), builds the flow through placement, runs `signoff run --early` on the
placed database and holds the placed design to the floorplan and scan targets with
`scripts/check_floorplan.tcl`.

The full sign-off is:

    make signoff

It builds the block from the RTL to GDS, writes the route report, runs
`signoff run signoff/ferrol_mme.toml` in full on the final database and GDS, and then the own
checks (`make checks`). It fails if either fails; the tool's verdict line is repeated at the end.
In run r11 the stages took about 1 h 40 min, an hour of it in detailed routing, and the tool's run 40 minutes. `SIGNOFF_JOBS` (default
8) sets the tool's cores and `SIGNOFF_FLAGS=--record` adds its figures to `runs/signoff.csv`.

Other targets:

| target | result |
|---|---|
| `make vectors` | regenerates `tests/cases/` from the model |
| `make model-test` | the model's own tests |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `finish` | one stage of the flow and those before it, each in `build/STAGE/` with its database |
| `make route-report` | antennas, router markers, unrouted nets, and timing on extracted parasitics of the routed database, in `build/route_report/` |
| `make check-floorplan` | the floorplan and scan check on the placed database |
| `make checks` | every own check: `check-floorplan`, `check-x` (four-state simulation, no control output unknown after reset), `check-scan` (a shift through every chain of the final netlist) and `check-layout` (utilization of the L at global placement with the final figure beside it, spare area and reach, pin edges, spare flops on chains) |
| `make views` | hand-off views in `build/views/`: GDS, abstract LEF, netlist, SPEF for each corner, SDC for each mode, and Liberty for each corner, each corner in an OpenROAD session of its own |
| `make eco-rehearsal` | maps both B1 changes onto spare cells of the routed database, `build/eco/b1_rehearsal.rpt` (see [eco/README.rst](eco/README.rst)) |

The routing-layer target (met1 to met4 for signals) is measured by the sign-off tool's `routing`
check (`top_layer = "met4"` in the specification's limits), so no own script repeats it;
`scripts/check_floorplan.tcl` holds the flow's layer settings and the pins to it before routing.
Each own check was seen to fail once on a bad input ([runs/own_checks.rst](runs/own_checks.rst)).

`build/` is not part of the repository. A stage is rebuilt only when the content of its inputs
changes. Detailed routing runs on 12 threads whatever `THREADS` says, since its result depends on
the count; the other stages take `THREADS` (default 8).
