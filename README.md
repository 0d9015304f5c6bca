# Ferrol-MME

Ferrol-MME is the electrical-machine model engine of a real-time grid and drive simulator chip.
In every 5 us time step the network solver sends each of 16 machines its three terminal phase
voltages, and the engine returns a Norton current injection for the next step. Six 27x18
multiply-accumulate lanes run the trapezoidal state update of a five-state synchronous machine or a
four-state induction machine, with Clarke and Park transforms, magnetic saturation and the swing
equation around them. A 32-bit router port on its own clock carries configuration packets in and
monitor packets out. The block is closed flat on sky130hd at 75 MHz with nine SRAMs, in an L-shaped
outline whose northeast corner holds the chip's packet router.

![Placed block](runs/images/place.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports, packets and
registers are in [doc/interface.rst](doc/interface.rst), and the review findings with their tests
are in [doc/design_review.rst](doc/design_review.rst). The runs and their records are in
[runs/](runs/runs.rst).

## Status

This is the trial netlist: the full-size RTL with its testbench and reference model, constraints for
both modes, and the flow through placement, with first clock trees. Global routing on met1 to met4
does not yet converge (run r06), so detailed routing, GDS and the full sign-off run are not done, and
the block is not signed off. Open items are listed in `signoff/pending`.

## Targets and measured results

Figures name the run that made them. Timing through the SRAMs rests on their
typical-only view (derated 10%) and is an estimate. Nothing below has been
through routing or extraction yet. After the clock tree (r06) setup slack is
+0.198 ns at ss_100C_1v60 and hold slack +0.039 ns at ff_n40C_1v95.

| target | specification | measured | run |
|---|---|---|---|
| core clock at ss_100C_1v60 | 75 MHz (13.333 ns), 0.40 ns setup uncertainty, 5% OCV | +0.700 ns worst setup slack at placement, TNS 0 (ideal clocks) | r05 |
| router clock | 50 MHz, 0.60 ns setup uncertainty | met at placement (no failing endpoint) | r05 |
| scan shift | 25 MHz on both clock pins | constraints pass `signoff --early`; not timed after placement | r05 |
| sixteen machines per step | at most 300 cycles | 283 cycles (`FIGURE step_cycles`) | testbench `workload`, commit ac510d4 |
| injection latency | at most 44 cycles | 43 cycles | testbench `workload`, commit ac510d4 |
| size | about 37,000 instances (locked planned size 74,000) | 124,513 cells after synthesis, LANES = 6 | r04 |
| utilization | 45% at global placement, with spares | 45.66% | r05 |
| outline | L, router in the northeast 40% x 35% | 2728.72 x 1806.08 um bounding box, notch 1091.12 x 631.04 um, core 4.144 mm2 | r05 |
| pin edges | solver links west, router port on the notch's inner edges, clocks, resets and scan south | all 272 ports on their edges | r05, `scripts/check_floorplan.tcl` |
| spare cells | at least 3% of cell area, no cell over 80 um from a group | 381 groups, 4.81% of standard-cell area | r05 |
| scan | full scan, 16 chains (15 on clk_core, one on clk_rtr) | 8,776 flops on 16 chains, core chains of 559 to 560 | r05 |
| layers | met1 to met4 for signals, met5 for the supply | settings and pins only; not routed | r05 |
| static IR drop | 3% per rail at 6 mW per SRAM | not measured | |
| discrete time constants | within 1% of the continuous ones | worst 0.16% (field mode, 11.50 s) | model tests |
| coverage | 90% of lines and branches | 99.9% of lines, 98.8% of branches | `signoff --only coverage`, commit ac510d4 |
| mutants | 85% of 30, 70% of 20 in control logic | 29 of 30 (96.7%), 16 of 20 (80%) | `signoff --only mutants`, commit ac510d4 |

The run records are in [runs/runs.rst](runs/runs.rst).

## Using the repository

You need the installed `signoff` command (the project's sign-off tool), Yosys with its built-in
`read_slang`, OpenROAD, Verilator, Python 3 with numpy, and the sky130A PDK under `$PDK_ROOT`
with its SRAM macros.

The test command, which CI runs, is:

    make ci

It runs the model's tests, checks that the committed vectors are what the model writes, runs
`signoff run signoff/ferrol_mme.toml --only lock,design,bench,coverage,mutants`, builds the flow
through placement, runs `signoff run --early` on the placed database and holds the placed design
to the floorplan and scan targets with `scripts/check_floorplan.tcl`.

Other targets:

| target | result |
|---|---|
| `make vectors` | regenerates `tests/cases/` from the model |
| `make model-test` | the model's own tests |
| `make synth`, `make floorplan`, `make pdn`, `make place` | one stage of the flow, in `build/STAGE/` |
| `make check-floorplan` | the floorplan and scan check on the placed database |
| `make cts`, `make route`, `make finish` | clock trees, routing, fill and GDS (routing does not converge yet, see run r06) |

`build/` is not part of the repository. A stage is rebuilt only when the content of its inputs
changes.
