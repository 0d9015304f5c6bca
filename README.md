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
both modes, and the flow through placement. Clock trees, routing, GDS and the full sign-off run are
not done yet, so the block is not signed off. Open items are listed in `signoff/pending`.

TARGETS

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

`build/` is not part of the repository. A stage is rebuilt only when the content of its inputs
changes.
