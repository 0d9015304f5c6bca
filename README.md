# Ferrol-MME

Ferrol-MME is the electrical-machine model engine of a real-time grid and drive simulator chip.
In every 5 us time step the network solver sends each of 16 machines its three terminal phase
voltages, and the engine returns a Norton current injection for the next step. Six 27x18
multiply-accumulate lanes run the trapezoidal state update of a five-state synchronous machine or a
four-state induction machine, with Clarke and Park transforms, magnetic saturation and the swing
equation around them. A 32-bit router port on its own clock carries configuration packets in and
monitor packets out. The block is closed flat on sky130hd at 75 MHz with nine SRAMs, in an L-shaped
outline whose northeast corner holds the chip's packet router.

![Routed block](runs/images/r12-final.png)

The picture is the routed block of run r12: macros grey, spare cells red, and the wires of met1
(blue), met2 (red), met3 (green) and met4 (violet). Wires over the SRAMs and in the notch are the
router's shorts (see below).

The specification is [doc/specification.rst](doc/specification.rst), the ports, packets and
registers are in [doc/interface.rst](doc/interface.rst), and the review findings with their tests
are in [doc/design_review.rst](doc/design_review.rst). The runs and their records are in
[runs/](runs/runs.rst).

## Status

**Not signed off.** Run r12 was `make signoff` in a clean clone of commit 757a199: it built the
full-size design from the RTL to GDS and ran the whole sign-off and the own checks on it. Every miss
of the design is open in `signoff/pending` (routing, antenna, drc, lvs, electrical, size), and 21
checks passed. The tool's verdict was still `SIGNOFF FAIL`, because two rows of that list had been
written from the earlier run r11 and matched nothing in r12, and `runs/signoff.csv` was not yet
committed. The list and `runs/signoff.csv` now hold r12's figures, and a rerun of slack, clocks,
size and record on r12's build showed every failing item open. The records are
[runs/r11-first-full-pass.rst](runs/r11-first-full-pass.rst) and
[runs/r12-make-signoff.rst](runs/r12-make-signoff.rst).

The routing of r12 is a dirty first pass. The nine SRAMs take 55% of the core and block met1 to
met4, the only signal layers, so global routing left about 83,000 overflow and detailed routing
ended with about 415,000 markers, most of them shorts over the SRAMs and in the notch. After
extraction the worst setup slack was -14.221 ns.

**Where it stands.** The current flow has not routed clean. Global routing of the hub floorplan
still overflows at the share of tracks that it leaves to the detailed router: run r88, `make grt`
of the flow as it stands (the build of the working checkout), left 723 overflow at its first route
and 1,058 after repair (1,489 and 1,703 in r70, 3,205 and 3,858 in r51, 6,447 and 7,654 in r42,
8,996 and 10,424 in r34, 17,593 in r26), most of it at the notch corner east of `u_satcurve` and
where the hub meets the spine east of it. Setup at global route after the bounded repair is
-0.041 ns at ss_100C_1v60 and hold -0.079 ns at ff_n40C_1v95 on scan inputs; clk_core's local
skew after the tree is 0.376 ns, within its 0.40 ns budget, the floorplan check passes and both B1
changes fit the spare groups on r88's global route. The overflow halved when the power grid's met4
straps were set four times as far apart (108.56 um), and OpenROAD's estimate of the static drop
rose from 0.31% to 1.06%, within the 3% limit
([runs/r66-r72-power-grid.rst](runs/r66-r72-power-grid.rst)). With the whole track count, r70's
placement left 15 overflow, in three gcells at SRAM data pins (r76), so the demand fits the
tracks that exist and the overflow is the reserve used up at the hub's mouths and the notch corner.
Against the flow's rule, which waits for a global route without overflow, detailed routing was
started on r70's global route to see whether it converges (r78,
[runs/r73-r82-detailed-route.rst](runs/r73-r82-detailed-route.rst)), and then routed in parts that
a later `make route` goes on from (`make route-parts`; r83 and r84,
[runs/r83-route-parts.rst](runs/r83-route-parts.rst),
[runs/r84-route-parts.rst](runs/r84-route-parts.rst)): 16,644 markers after the router's row 6,
5,530 after row 15, 3,803 after row 24 and 5,242 after row 27, the rip-up-all rows raising them
for a while. All but one box fell row by row; that box of 80 by 40 um, where the hub turns west
into the channel under the upper macros at the corner of `u_coef[3]`, kept 2,230 to 3,338 markers
in every part, all between signal nets on met1 to met3, where r70's global route had cut across
the macro. So the global placer now holds that corner to 40% of its sites (r86 and r88,
[runs/r85-r87-corner-blockages.rst](runs/r85-r87-corner-blockages.rst)): 14 congested gcells over
`u_coef[3]` against 273, and the overflow above. r88's detailed route was started on that global
route, again against the flow's rule ([runs/r88-route-parts.rst](runs/r88-route-parts.rst)): 15,306
markers after row 6, 9,820 after row 9, 4,504 after row 12, 3,347 after row 15, 1,899 after row 24
and 2,797 after the rip-up-all row 27 (r83 and r84: 16,644, 11,927, 7,106, 5,530, 3,803 and 5,242),
with none left in the corner box that held r83's 2,274 at row 12. From row 27 on, 84% to 91% of the
markers lay in one cluster of `u_sequencer`'s logic where the hub meets the spine, the block's
densest in signal pins, while the rest fell to 175; it held 1,756 of 1,953 after row 36, where the
route was stopped ([runs/r93-r94-spine-cluster.rst](runs/r93-r94-spine-cluster.rst)). Leaving the
detailed router more of the tracks there raised the first global route's overflow from 723 to 3,321
(r93), so the cluster's own pins need them. The global placer now holds the cluster to 50% of its
sites (r94): the first global route overflowed 1,019 (723 in r88) with 1 congested gcell in the
cluster's box, more of it over `u_satcurve`, setup after repair at global route is -0.034 ns and hold
+0.003 ns, clk_core's local skew after the tree 0.378 ns, the floorplan check passes and both B1
changes fit. Its detailed route (r95, [runs/r93-r94-spine-cluster.rst](runs/r93-r94-spine-cluster.rst))
had 8,984 markers after the router's row 6, 1,173 after row 15, 389 after row 24, 153 after row 42, 105 after row 48 and 90 after row 54
(r88: 15,306, 3,347, 1,899 and 1,953 after row 36), with 2 left in the cluster's box. From row 12 on,
two thirds of what was left lay inside the macros' outlines: 38 nets of r94's global route have
guides across an SRAM's obstruction (`scripts/macro_crossings.tcl`), where global routing ran them
through gcells of no capacity, and the detailed router cannot take them round a macro. The route
stage now routes those nets again, alone, before its antenna rounds: on a copy of r95's part 7 the
markers fell to 83 after six rows, none inside a macro, against r95's 302 (r98), and on a copy of
part 10 to 63 (r99) ([runs/r96-r100-route-eco-and-crossings.rst](runs/r96-r100-route-eco-and-crossings.rst)). r95
was stopped after row 54 when its machine was replaced, and its databases are lost. The route ECO, as
written, is not viable at this size: one round took the wires off 13,927 nets of r88's route, and
the detailed router's first pass over them left 332,707 markers (r96), so the repair that the
extracted wires need has to come before detailed routing. Done at the global-route stage on
calibrated estimates (r100), it added 3,050 buffers and resized 7,068 cells, the overflow rose from
1,330 to 1,972, and setup still missed by 2.588 ns, in a chain of fourteen `xor2` cells of
`u_saturation`'s adders: with wires priced as extraction prices them, the block misses its 75 MHz
clock by about 2.5 ns after the flow's repair, which the stage bounds at 150 passes. Allowed 3,000
passes on the same database (r102), the repair reached -0.639 ns with 2,772 cells sized up and 476
buffers, on a path whose capture clock arrives 0.452 ns before its launch clock; legalized and routed
globally again, the same database fell back to -3.583 ns with 2,358 overflow.

**The reset change (r109 and r110).** Since commit 0662cf8 a core reset stops the router port at
once, and no reset's asynchronous assertion reaches a register or SRAM word that it does not clear
(the bench's `core_reset` run and `make check-rdc`; the interface and the specification give the
behaviour). Since 874ca76 the flow holds the SRAM pins other than address and mask to their view's
0.5 ns, which sign-off judges since 6e916f6. No layout of the RTL before the change remains (r104's
build was lost with the machine). r110 took the change from an empty build to global route
([runs/r109-r110-reset-change.rst](runs/r109-r110-reset-change.rst), with r111): 98,410 cells, setup +0.065 ns
and hold +0.046 ns after the tree, clk_core local skew 0.470 ns after the tree (over the 0.40 ns
budget; 0.378 ns in r103), global-route overflow 1,226 first and 1,610 after repair, setup -0.073 ns
and hold -0.105 ns at global route, every SRAM pin other than address and mask within 0.5 ns on
placement estimates, and both B1 changes fitting the spare groups. Its detailed route had 9,745
router markers after part 0 (row 6; r104: 9,157), 2,586 after row 12, 1,862 after row 15, 913 after
row 21, 728 after row 24, 515 after row 30, 404 after row 39 and 524 after row 42 (r104: 1,121
after row 15, 317 after row 24, 219 after row 33), and was still running when this was written. On the extraction of part 5 (row 21), setup is -4.792 ns and
hold -0.226 ns (r115): 544 endpoints fail, half inside the transform and mechanical units' one-cycle
multiplier steps and half from the coefficient capture registers into the lanes, so a finished
route alone does not meet the clock. Both B1 changes still fit the spare groups on that part (r116).
The tool's whole sign-off on part 6 (row 24, 728 markers) taken through the finish stage (r117) gave
`SIGNOFF OPEN`: 23 checks passed, and routing, antenna, drc, lvs, slack, electrical and record failed
only on items of `signoff/pending` (setup -4.792 ns, hold -0.475 ns, 934 antenna nets, 74 LVS shorts,
153 DRC markers; r111 on part 0: 472 LVS shorts and 2,201 DRC markers). The tool's whole sign-off on part 0 taken through the finish stage (r111) passed
crossings, equiv, structure, placement, grid, ir, bench, coverage, gatesim and rtl among others, and
found clock slew and port skew met and no wire touching an SRAM's inner met1. It left setup
(-4.665 ns), hold (-0.245 ns), slew, capacitance, antennas, routing and LVS shorts open on that
unfinished route, and failed record, whose committed figures are r12's. Its timer holds the SRAM pins other than address and mask to the
SDC's 0.75 ns, since it reads no library default, so `make check-sram-slew` judges them against
0.5 ns in its place (259 of 333 over on r111's layout; see `signoff/pending`); `make signoff` runs it
on A0's final database in `make checks` and on B1's in `make signoff-b1`. Run with those stages of
`make signoff` on r111's layout (r113, [runs/r112-r117-sram-slew-notch-route.rst](runs/r112-r117-sram-slew-notch-route.rst)),
it failed them, beside check-skew, check-skew-final and check-views-lef. check-views-lef found 47
shapes of the abstract in the notch (met1 and met2): global routing with overflow allowed ran a few
nets across the notch's obstruction, and their wires stay there as shorts (70 of the 2,003 markers
after row 18 of r110's route, on two nets). The route stage now routes those nets again alone; on a
copy of that part neither kept a wire in the notch (r114). The route stage has not yet run on it
(see `signoff/pending`).

**On a new machine (r103 to r108).** `make grt` from an empty build (r103,
[runs/r103-r104-new-machine.rst](runs/r103-r104-new-machine.rst)) gave r94's figures up to the clock
tree (setup +0.024 ns, hold +0.048 ns, clk_core local skew 0.378 ns, both B1 changes fitting
alike), and a global route with 925 overflow at its first route and 1,320 after repair, setup
-0.062 ns and hold -0.004 ns. Run again in a clone at another path at three threads (r108), the
global-route stage gave r103's database byte for byte. The route-parts stage now routes the nets whose global routes cross a
macro's obstruction again, alone, before its first part (39 nets, none left across a macro). Its
detailed route (r104) had 9,157 markers after the router's row 6, 1,121 after row 15, 317
after row 24, 219 after row 33 and 187 after row 36 (r95: 8,984, 1,173, 389, 302 and 197), none of
them inside a macro's outline after row 33, and was still routing when this was written. A census of the misses on the calibrated estimates (r105,
[runs/r105-r106-repair-fallback.rst](runs/r105-r106-repair-fallback.rst)) found the logic fitting the
period by itself: timed with no wires, every endpoint passes (+1.832 ns), and the wires add 38% to
the 500 worst data paths. Of those paths, 65% run from the coefficient capture registers to lanes
that the placer keeps near the hub, up to 1,300 um away, and most of the rest are adder trees in
`u_mechanical`, `u_saturation` and `u_transform_inv`. The repair's gain is lost in legalization,
which pushed 9,513 cells up to 150 um after r102's heavy repair (-0.876 ns fell to -6.869 ns), and
after a lighter repair in the full reroute of a few long nets. A length bound in
`repair_design` (r106) split every net spanning more than 1 mm but left the worst slack where it
was (-2.504 ns against -2.419 ns without it), and showed the stage's setup repair stopping by
itself at a point that differs between sessions on the same database (-1.233 and -2.236 ns).

**Sign-off on an unfinished route (r92).** The tool's sign-off, without the function checks, on a
copy of r88's route after row 27 taken through the finish stage: size, structure, grid, placement,
crossings, equiv, macros, parasitics, corners, power (129.42 mW), static drop (0.05% on each rail,
the first sign-off figure of the present power grid), sdc, constrained and exceptions pass; slack
(setup -4.616 ns, the figure of r89's own extraction), electrical (38,881 slew misses), antenna,
routing, drc and lvs are open, as the unfinished route and the missing route ECO leave them; and the
clocks check fails on clk_core's port skew, 0.611 ns against 0.5 ns
([runs/r92-signoff-rehearsal.rst](runs/r92-signoff-rehearsal.rst)).

**Estimates against extraction (r89).** Part 3 of r88's route (row 15, every net routed) was
extracted and timed by the route ECO stage, stopped before routing: setup -4.628 ns at
ss_100C_1v60, hold -0.670 ns, 38,594 pins over the slew limit, where r88's global route had shown
-0.041 ns, -0.079 ns and 833. The own skew check on the same extraction gave clk_core 1.240 ns of
local skew against the 0.40 ns budget (0.376 ns on the tree stage's estimate). The cause is the
flow's estimates: the technology LEF's bare-wire rules give a third of the capacitance that
extraction finds on this dense block (2.55 times at ss_100C_1v60 on the global-route estimate, 3.36
times on the placement estimate, for nets above 20 fF), and the clock wires a third of their delay.
`scripts/calibrate_wire_rc.tcl` and `scripts/calibrate_wire_rc.py` measure this, and the
calibrated estimates of `scripts/wire_rc_trial.tcl` give the extracted figures within a few percent
on the same database ([runs/r89-r90-wire-estimates.rst](runs/r89-r90-wire-estimates.rst)). With those
estimates in every stage (r90), repair at placement added five times the buffers (6,824 against
1,454), the hub's cells rose from 64% to 73% of its free area, and the first global route overflowed
by 10,955 against 723, so the stages still estimate with the LEF's rules and the wires' repair is
left to the route ECO on the extracted layout: its first round on r88's part 3 estimated +0.057 ns
setup after 961 buffers and 5,054 resized cells. The clock skew is open. So no routed database of the current flow
exists, and routing, DRC, LVS, antennas, timing on extracted parasitics, the B1 metal ECO on a
routed database, the hand-off views of the current flow and release 1.0 have not run on it. Less
reserve for the detailed router (r76, r79), more (r80) or more on met1 alone (r81), the other
global router (r74), more rip-up rounds (r75) and antenna repair on the global routes (r73) were
tried and are not kept. Earlier, r57 to r65
([runs/r57-r65-density.rst](runs/r57-r65-density.rst)) found the cells filling 62% to 81% of the
open regions after repair, and run r37 stopped detailed routing on r34's global route after five
iterations at 68,011 markers ([runs/r37-detailed-route.rst](runs/r37-detailed-route.rst)). The
overflow is open in `signoff/pending` with its attempts and causes. The clock skew moves from run
to run: the same tree stage gave 0.345 ns (r34), 0.478 ns (r28) and 0.542 ns (r40, with only the
west strip changed), so a pass in one run does not yet hold it within budget.

**Since r12** the flow has changed in ways that no complete sign-off run has yet judged, so the
targets table below still gives r12's figures where no later run measured them:

- Synthesis maps the carry-save adders to xor2, maj3 and half-adder cells: 98,225 cells instead of
  124,452 and 10% less routed wire (run r13, [runs/r13-adder-map.rst](runs/r13-adder-map.rst)).
- The floorplan puts the loop's units in a hub between the first two lane columns, open to the spine
  and to the channel under the upper macros. On the same netlist, global routing left 22,435
  overflow instead of 86,915 for the old arrangement (run r14,
  [runs/r14-floorplans.rst](runs/r14-floorplans.rst)). The flow as it stands left 24,991 overflow
  in a clean clone (run r18, [runs/r16-r18-hub-global-route.rst](runs/r16-r18-hub-global-route.rst)),
  most of it where the spine leaves the hub for the four lanes east of it. It does not route clean
  yet, so no detailed routing has run on it, as the specification requires.
- Global routing repairs slew, capacitance and setup, and routes the block again in full after each
  repair; antennas are left to the rounds after detailed routing. The incremental routes that the
  stage used before did not end on this congested layout. Trials of placement density,
  routability-driven placement, the hub's place and width and the router pins' span did not remove
  the overflow; at 30% utilization, beyond the die-area limit, 9,322 overflow remained at the notch
  corner (run r19, [runs/r19-routability.rst](runs/r19-routability.rst)).
- The global placer diverged in every run at 45% and went back to a placement with 17% density
  overflow. With its largest density step at 1.0 it converges, and the first global route fell from
  25,162 to 17,536 overflow (runs r21 and r23).
- The clock-tree stage moves register clock pins off the upper nets of every tree, below the clock
  gates too, which brought clk_core's local skew from 0.649 ns (r12) to 0.314 ns on r18's
  placement, within its budget (run r20, [runs/r20-clock-skew.rst](runs/r20-clock-skew.rst)). It
  also moves pins off a branch above the leaf level that drives only registers, where the tree
  builder hangs sinks that join no cluster. On r23's converged placement this brought clk_core
  from 0.493 ns to 0.342 ns (run r24, [runs/r24-clock-skew.rst](runs/r24-clock-skew.rst)).
- A timing and electrical ECO stage follows detailed routing (`make route-eco`). It repairs on
  extracted parasitics and routes the changed nets again, up to three rounds, and the finish stage
  reads its database. It has run in full on a small test design only, and its extraction and repair
  on r11's routed database ([runs/rECO-route-eco-stage.rst](runs/rECO-route-eco-stage.rst)).
- Placement no longer changes from run to run. The cause was the net numbering of synthesis, not the
  checkout's path ([runs/repeatability.rst](runs/repeatability.rst)).
- The hand-off views add the Liberty model at tt_025C_1v80 and the synthesized netlist, and the
  abstract leaves the notch free of obstructions. `make check-views` reads every view back. On
  r12's final database 11 of its 12 checks passed, and the abstract check failed on r12's own
  wires in the notch and router pins beyond 200 um of its corner (run rV,
  [runs/rV-views.rst](runs/rV-views.rst)).
- Four fixes at placement cut the first global route's overflow from 17,593 to 8,996 (runs r28 to
  r34). The scan chains follow a Hilbert curve instead of bands across the whole width, which had
  stepped over macros. The SRAM read-data capture registers are placed beside their data pins, as
  the architecture places them, instead of up to a millimetre away. Cells that global placement
  leaves in the notch are moved to the middle of their nets before legalization, which had dragged
  them up to 1,023 um. The 40 um strip between the second macro row and the notch is blocked
  softly like every channel under 45 um. Moving the solver-link pins and moving cells off the
  macros to the side of their nets made things worse and were taken back
  ([runs/r28-r35-placement-fixes.rst](runs/r28-r35-placement-fixes.rst)).
- The west strip of the lower band is 89 um wide instead of 50, and the east strip, which the notch
  corner's logic left nearly empty, keeps a 50 um channel. The links and the wires between the upper
  band and the west of the spine now fit there: the first global route fell from 8,996 to 7,583 and
  setup at global route after repair from -0.971 to -0.007 ns (run r40). The lane gap east of the
  hub is blocked softly as a corridor for the host port-0 network from the notch corner to the first
  row's port-0 faces, which had crossed two macros in straight lines: the first route fell to 6,447
  (run r42). Placement densities of 0.63 and 0.75 and a blockage over the lower half of the channel
  west of the hub under the upper macros all raised the overflow (runs r38, r39, r41, r44). Moving
  the repair buffers that cross both macro rows to an opening gave 6,245, within the spread of
  single runs, and was not kept (run r45). Detailed routing of r34 did not converge (run r37)
  ([runs/r38-r42-density-and-strips.rst](runs/r38-r42-density-and-strips.rst)).
- The host port-0 write network is built along the openings: each bit of the host write data and
  address gets three buffers held at fixed points during global placement, one for the second macro
  row where the strip under the notch meets the channel under the upper macros, one for the first
  row in the south channel at the lane gap's south end and one for the upper units in the north
  channel. Its Steiner trees had run straight across the macro rows; with it taken out, global routing
  of r43's database fell from 6,524 to 1,288 overflow. The first global route fell from
  6,447 to 3,205, and setup at global route after repair is met (runs r46 to r51). The other
  global router, more rip-up rounds and macro edges aligned to the routing grid did not help, nor
  did buffers on the upper macros' port-0 nets or on read data, a trunk down the hub or `u_satcurve`
  upright (runs r47, r48, r50, r52 to r54)
  ([runs/r46-r54-host-network.rst](runs/r46-r54-host-network.rst)).
- The B1 mapping ranks a spare group by the cell that a gate would take there: ranked by the
  group's tie cell, it put the flag's last buffer 89 um from its pin on r49's global route.
- The power grid's met4 straps stand at 108.56 um instead of 27.14 um, and `u_satcurve`'s port-0
  read data gets buffers that lead it round the macro: the first global route fell from 3,205 to
  1,489 overflow (runs r66 to r70, [runs/r66-r72-power-grid.rst](runs/r66-r72-power-grid.rst)).
- CI runs the flow through global placement only, in about 9 to 11 minutes.

**RTL freeze.** The RTL was frozen at commit ac510d4. A later change to the RTL needs a reason from
a report, a review or a failing test, stated in its commit message; the one change since (8bca3b0)
keeps the nets that B1's metal patch needs. The floorplan script derives the outline from the
netlist at 45% utilization at global placement. r12's outline was a 2728.72 x 1806.08 um bounding
box less a 1091.12 x 631.04 um notch (die area 4,239,746 um2; the sign-off tool reports the
bounding box, 4,928,287 um2, which the specification now keeps as the limit). With the adder map
the outline is 2731.48 x 1765.28 um less a 1092.50 x 617.44 um notch, **die area 4,147,274 um2**,
bounding box 4,821,827 um2 (runs r16 to r18). Coverage runs in CI (`make ci`) from the freeze on.

## Targets and measured results

Figures name the run that made them; r12 ran the RTL of ac510d4 with the flow of commit 502c723.
Timing through the SRAMs rests on their typical-only view (derated 10%) and is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock at ss_100C_1v60 | 75 MHz (13.333 ns), 0.40 ns setup uncertainty, 5% OCV | r12: after the tree +1.375 ns; global route -2.559 ns; sign-off -14.221 ns, 836 endpoints (miss). r88 (current flow, not routed): after placement -0.102 ns, after the tree +0.082 ns, at global route -0.535 ns before repair and -0.041 ns after (r70, before the corner was held lower: -0.099 ns; r51, with the old power grid: +0.020 ns); on the extraction of r88's route after row 15, before the route ECO: -4.628 ns (r89), and -4.616 ns by sign-off on its route after row 27 (r92). r94 (the flow as landed): +0.011 ns after placement, +0.024 ns after the tree, -0.856 ns at global route before repair and -0.034 ns after r100 (repair at global route on estimates calibrated to extraction, not kept): -2.588 ns after repair, TNS -461 ns; r102, the same repair allowed 3,000 passes: -0.639 ns, TNS -21 ns, and -3.583 ns once legalized and routed globally again. r103 (the flow rebuilt on a new machine): -1.005 ns at global route before repair and -0.062 ns after; on calibrated estimates -6.626 ns before repair, and every endpoint passes when timed with no wires (r105); a 733 um wire bound in the repair (r106): -2.504 ns after the stage's repair on calibrated estimates (-2.419 ns without it). r110 (the reset change): -0.073 ns at global route after repair; sign-off on part 6 of its route, before the route ECO (r117): -4.792 ns, 544 endpoints (miss) | r12, r51, r70, r88, r89, r92, r94, r100, r102, r103, r105, r106, r110, r117 |
| hold | no violation at any corner | r12: after the tree +0.045 ns at ff_n40C_1v95; sign-off -0.346 ns at ff_n40C_1v95, -0.820 ns at ss_100C_1v60, on scan inputs (miss). r88: +0.044 ns after the tree and -0.079 ns at global route, at ff_n40C_1v95 (r70: +0.045 and -0.087 ns); sign-off on r88's route after row 27, before the route ECO: -0.675 ns at ss_100C_1v60, -0.277 ns at ff_n40C_1v95, on scan inputs fed by spare flops (r92). r94: +0.048 ns after the tree, +0.003 ns at global route. r103: +0.048 ns after the tree, -0.004 ns at global route (miss). r117 (sign-off on part 6 of r110's route, before the route ECO): -0.475 ns at ss_100C_1v60, -0.226 ns at ff_n40C_1v95, spare flop to a scan input (miss) | r12, r70, r88, r92, r94, r103, r117 |
| router clock | 50 MHz, 0.60 ns setup uncertainty | met at sign-off in r11: worst clk_rtr endpoint setup +7.290 ns at ss_100C_1v60, hold +0.032 ns at ff_n40C_1v95 (the tool's `sta.tsv`); port skew 0.404 ns in r12 | r11, r12 |
| scan shift | 25 MHz on both clock pins | setup met at sign-off (+3.248 ns at ss_100C_1v60 in r11); hold misses as in func | r11, r12 |
| slew, capacitance and fanout | the kit's limits at every corner; the SRAM address and mask pins at the SDC's 0.75 ns, every other SRAM pin at its view's 0.5 ns | r12 sign-off: 43,156 pins over the slew limit at ss_100C_1v60 (miss). r110 at global route, placement estimates: all 333 SRAM input pins other than address and mask within 0.5 ns (worst 0.499 ns); 110 over, worst 0.745 ns, in r109, before the flow held them to 0.5 ns. r111 (sign-off on part 0 of r110's route, no route ECO): 38,223 pins over at ss_100C_1v60 (miss); `make check-sram-slew`, which stands in for sign-off on the SRAM pins: 259 of 333 over 0.5 ns, worst u_coef[3] din0[17] at 4.770 ns (miss); on part 5 of r110's route (r115): 232 over, worst 4.176 ns (miss) | r12, r109, r110, r111, r115 |
| machine rate | a machine every 96/LANES cycles, rounded up: 16 at LANES = 6, 14 at LANES = 7 | 16 cycles at LANES = 6, the shipped design (the bench takes every flit at full rate exactly 16 cycles after the last). LANES = 7 keeps the same 16-cycle start rhythm and misses the 14 cycles that 96/7 rounded up asks for (miss by design, not built) | r12 sign-off `bench` |
| sixteen machines per step | at most 300 cycles | 283 cycles (`FIGURE step_cycles`) | r12 sign-off `bench` |
| injection latency | at most 44 cycles | 43 cycles | r12 sign-off `bench` |
| size | planned size 120,000 cells at LANES = 6 (the first full-size synthesis count), at most 1.5 times that | 124,452 cells after synthesis, 119,896 without buffers and ties; sign-off counted 1.1989e+05 (r12, against the earlier bar of 111,000) | r12 |
| utilization | 45% at global placement, with spares | 45.45% at global placement; 49.51% on the final database (r12). 45.24% at global placement (r51, r70), 45.30% (r88), 45.23% (r94, the flow as landed) | r12, r51, r70, r88, r94, `scripts/check_layout.tcl` |
| outline | L, router in the northeast 40% x 35%; bounding box at most 4,928,300 um2 | r70 (current flow): 2731.48 x 1765.28 um bounding box (4,821,827 um2), notch 1092.50 x 617.44 um, die 4,147,274 um2 (floorplan log). r12: 2728.72 x 1806.08 um, notch 1091.12 x 631.04 um, die 4,239,746 um2 | r12, r70 |
| pin edges | solver links west, router port on the notch's inner edges, clocks, resets and scan south | all 272 ports on their edges | r12, `scripts/check_floorplan.tcl` |
| spare cells | at least 3% of cell area, no cell over 80 um from a group | r12: 346 groups, 4.40% of standard-cell area; one repair buffer at 81.0 um (miss). r51 and r70: 366 groups, 4.91% at global placement; reach not yet measured on a final database | r12, r51, `scripts/check_layout.tcl` |
| scan | full scan, 16 chains (15 on clk_core, one on clk_rtr) | 8,741 flops on 16 chains, core chains of 557 to 558; all 16 shift on the final netlist (r12). Along a Hilbert curve: 8,809 flops, all 16 chains shift on r34's global-route netlist | r12, r34, `scripts/scan_shift.py` |
| layers | met1 to met4 for signals, met5 for the supply | 0 nets above met4 and 0 above met5 for the supplies (sign-off `routing`, items top_layer and top_supply_layer); 0 open nets | r12 |
| routing | no router marker, no open or short | 415,275 router markers after two passes; sign-off: 38,182 checker markers and 106,121 shorts (miss). r78 (current flow, detailed routing started on r70's global route): 7,949 router markers after eleven iterations, still routing when recorded. r83 and r84 (in parts): 5,530 after row 15, 3,803 after row 24, 5,242 after row 27, stopped; r88, on the placement that holds the hub's north-west corner lower: 15,306 after row 6, 9,820 after row 9, 4,504 after row 12, 3,347 after row 15, 1,899 after row 24, 2,797 after row 27, 1,953 after row 36, stopped there with 90% of them in one u_sequencer cluster (r83 and r84: 16,644, 11,927, 7,106, 5,530, 3,803 and 5,242 after rows 6 to 27); r95, with that cluster held lower in placement: 8,984 after row 6, 1,173 after row 15, 389 after row 24, 153 after row 42, 105 after row 48, 90 after row 54, more than half of them inside the macros on wires that global routing ran across their obstructions, still routing when recorded; the route stage now routes those nets again: 83 after row 33 with none inside a macro on a copy of r95's part 7 (r98), 63 on a copy of part 10 (r99); sign-off on r88's route after row 27 (r92): 734 shorts, drc and lvs open on the router's markers; r104 (the flow rebuilt on a new machine, with the 39 nets across a macro routed again first): 9,157 after row 6, 1,121 after row 15, 317 after row 24, 219 after row 33 (r95: 302), none inside a macro's outline, still routing when recorded; r110 (the reset change): 9,925 after row 6, 1,862 after row 15, 728 after row 24, 515 after row 30, 404 after row 39, 524 after row 42, still routing when recorded; sign-off on part 6 (r117): 668 router-checker markers, 468 of them shorts, and 206 shorts in the trace (miss) | r12, r78, r83, r84, r88, r92, r95, r98, r99, r104, r110, r117 |
| antennas | no violation | 1,228 nets (miss). r117 (sign-off on part 6 of r110's route, before the route stage's antenna repair): 934 nets (miss) | r12 sign-off `antenna`, r117 |
| DRC and LVS | clean | DRC 98,879 markers over 20 rules; LVS 4,308 shorts and wires touching the SRAMs (miss). r117 (sign-off on part 6 of r110's route): DRC 153 markers over 7 rules (m1.2 98, m2.2 40), LVS 74 shorts (miss) | r12, r117 |
| static IR drop | 3% per rail at 6 mW per SRAM | 0.049% at 133.1 mW, SRAMs at 6 mW each (r12, met4 straps at 27.14 um). Current grid (met4 at 108.56 um): not yet measured by sign-off; OpenROAD's estimate 0.86% on VDD and 1.06% on VSS at 511 mW (r67) | r12, r67 |
| clock skew | local skew at most 0.40 ns on clk_core and 0.60 ns on clk_rtr at ss_100C_1v60 | r12: local skew 0.649 ns on clk_core (95 register pairs over, miss) and 0.330 ns on clk_rtr, spread over all registers 0.840 ns and 0.346 ns. r20, with every register clock pin moved off the upper tree nets: 0.314 ns on clk_core (no pair over), 0.041 ns on clk_rtr, spread 0.327 ns and 0.043 ns. r24, on r23's converged placement with pins also moved off branches above the leaf level: 0.342 ns on clk_core (no pair over, 0.493 ns before), 0.057 ns on clk_rtr, spread 0.390 ns and 0.058 ns. r34, with the capture registers at their SRAM pins: 0.345 ns on clk_core and 0.087 ns on clk_rtr (r28, before that fix: 0.478 ns, miss). r40, with the west strip widened: 0.542 ns on clk_core (358 pairs over, miss) and 0.068 ns on clk_rtr. r42: 0.377 ns on clk_core and 0.014 ns on clk_rtr. r51: 0.352 ns on clk_core and 0.052 ns on clk_rtr. r70: 0.346 ns on clk_core and 0.052 ns on clk_rtr. r88, the flow as it stands: 0.376 ns on clk_core and 0.037 ns on clk_rtr on the tree stage's estimate; on the extraction of r88's route after row 15 (r89): 1.240 ns on clk_core (1,984 pairs over, miss) and 0.112 ns on clk_rtr; sign-off's port skew on r88's route after row 27: 0.611 ns against 0.5 ns (r92, miss). r94 (the flow as landed): 0.378 ns on clk_core and 0.050 ns on clk_rtr on the tree stage's estimate r101, on the extraction of r95's route (r98's copy of part 7, 83 markers): clk_core 1.878 ns (miss), clk_rtr 0.135 ns. r110 (the reset change), on the tree stage's estimate: 0.470 ns on clk_core (22 of 18,320 pairs over, miss) and 0.048 ns on clk_rtr. | r12, r20, r24, r34, r40, r42, r51, r70, r88, r89, r92, r94, `scripts/check_skew.tcl`, r101, r110 |
| B1 rehearsal | both changes on spare cells within 80 um | r11 routed database, earlier plan: clamp fits (24 gates on 35 cells in 5 groups); flag does not fit (54 gates in 31 groups, 2 cells beyond reach). rB1 placed database with the kept STATUS nets: clamp 1 cell beyond reach (85 um); flag fits (35 gates on 35 cells in 23 groups). r22 global placement with groups within 25 um of the B1 stages and beside the lanes' capture points: both fit (clamp 33 cells in 6 groups, flag 35 cells in 26 groups). r34 global-route database (after repair): both fit (clamp 34 cells in 7 groups, flag 35 cells in 27 groups). r40: the flag did not fit (one buffer 87 um from the tie whose output it takes over). r42: both fit (clamp 34 cells in 6 groups, flag 35 cells in 25 groups). r46 and r49: the flag did not fit (its last buffer 109 and 89 um from the tie), until the mapping ranked groups by the cell taken; with it, r51: both fit (clamp 33 cells in 8 groups, flag 35 cells in 24 groups); r70: both fit (clamp 33 cells in 8 groups, flag 35 cells in 24 groups); r88: both fit (clamp 32 cells in 6 groups, flag 35 cells in 26 groups); r94: both fit (clamp 30 cells in 9 groups, flag 35 cells in 30 groups); r110 (the reset change): both fit (clamp 32 cells in 7 groups, flag 35 cells in 26 groups); not yet measured on a routed database | r11, rB1, r22, r34, r40, r42, r51, r70, r88, r94, r110, `eco/b1_rehearsal.tcl` |
| B1 bench | every run passes on B1's RTL | 16 of 16 items (`make b1-bench`); the same bench fails on A0's RTL in 4 runs. 16 of 16 items again with the reset change and the patches made again against it (`make b1-bench` at 57871e4, beside r110) | rB1, r110 |
| B1 layout | metal-only, with no cell added or moved and the layers through li1 as in A0 | a trial ECO on r18's clock-tree database, up to the incremental global route, rewired 198 pins and added, removed or moved no cell. Its 35 logic checks match, and sign-off's `equiv` proved it equal to B1's synthesized RTL. It is not routed in detail, since no routed A0 database exists | r18 trial, [eco/README.rst](eco/README.rst) |
| discrete time constants | within 1% of the continuous ones | worst 0.16% (field mode, 11.50 s) | model tests |
| coverage | 90% of lines and branches | 99.9% of lines, 98.8% of branches | r12 sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control logic | 29 of 30 (96.7%), 16 of 20 (80%); survivors listed in the r11 record | r12 sign-off `mutants` |

The run records are in [runs/runs.rst](runs/runs.rst).

## Using the repository

You need the installed `signoff` command (the project's sign-off tool; only its SIGNOFF PASS signs
the block off), Yosys with its built-in `read_slang`, OpenROAD, KLayout with its Python module,
Icarus Verilog, Verilator, Python 3 with numpy, and the sky130A PDK under `$PDK_ROOT` with its SRAM
macros.

The test command, which CI runs, is:

    make ci

It runs the function checks, the model's tests (which also check that the committed vectors are what
the model writes), the reset-domain crossing check of the RTL, the bench from random register
starts, the self-tests of the adder map, the
base-layer check and the route-parts stage's decisions, and the flow through global placement side
by side. The function checks are `signoff run signoff/ferrol_mme.toml` with
`--only lock,design,bench`, `--only coverage` and `--only mutants`, three runs so that their
Verilator builds overlap, and coverage and mutants run on every change. On the global-placement
database it then runs `signoff run --early` and `scripts/check_floorplan.tcl`, which holds the
design to the floorplan and scan targets. Cells in the macro halos are judged only after
legalization, so repair, legalization and that part of the check are left to `make signoff`. The
bench, coverage and early runs take one core each, and the mutants run takes `SIGNOFF_JOBS` less two
(CI sets 8). In a clean clone with `SIGNOFF_JOBS=4`, beside other jobs, `.ci/run` took 11 min 20 s,
the time of the mutants run. The bench run took 6.7 min, coverage 8.0, the flow to global placement
4.4 and the early run 3.0.

The full sign-off is:

    make signoff

It builds the block from the RTL to GDS, writes the route report, runs
`signoff run signoff/ferrol_mme.toml` in full on the final database and GDS, and then the own
checks (`make checks`) and the hand-off views with their checks (`make views check-views`). It then builds B1's layout and netlist and runs
`signoff run signoff/ferrol_mme_b1.toml` with `make check-sram-slew-b1` on B1's layout (`make signoff-b1`). It fails if any of these fails,
and A0's and B1's verdict lines and own-check results are repeated at the end. Because the finish stage reads the route
ECO's database, `make signoff` stops at `make route-eco` while the block still misses timing or the
router leaves markers. B1's run has not been made yet.
In run r12 it took about 2 h 25 min after synthesis, 72 minutes of it in detailed routing and 37 in the tool's run, with other jobs on the machine. `SIGNOFF_JOBS` (default
8) sets the tool's cores and `SIGNOFF_FLAGS=--record` adds its figures to `runs/signoff.csv`.

Other targets:

| target | result |
|---|---|
| `make vectors` | regenerates `tests/cases/` from the model |
| `make model-test` | the model's own tests |
| `make synth`, `floorplan`, `pdn`, `place-global`, `place`, `cts`, `grt`, `route`, `finish` | one stage of the flow and those before it, each in `build/STAGE/` with its database |
| `make route-parts` | detailed routing in parts, in `build/route_parts/`: one OpenROAD process a part, each part's database `part_N.odb` with its stamp and marker count in `part_N.sha`, and `done` once no marker is left or the router's schedule has ended. Run again after a stop, it goes on from the last complete part (see the specification, Flow); a second run started while one is routing fails at once on the folder's lock. A part that the router stops with DRT-1231 (a pin without access point in a window) runs again with the wires of that pin's net taken off, once a pin (`flow/route_parts_retry.tcl`, `reroute_N.txt`). `make route` takes the last part, repairs antennas and writes `build/route/` |
| `make route-parts-test` | the route-parts stage's own decisions on made-up files in `build/checks/route_parts/`, with no routing: done at no marker, a part of another thread count routed again, a stamp without a marker count refused, a stale pin list dropped, and the retry after DRT-1231 taken once a pin; a few seconds |
| `make route-eco` | the timing and electrical ECO on the routed database, in `build/route_eco/`: each round extracts ss_100C_1v60 and ff_n40C_1v95, repairs slew, capacitance, fanout, setup and hold, and routes the changed nets again, for up to three rounds, with each round's figures in `rounds.rpt`. It fails while a miss or a router marker is left, and `finish` reads its database |
| `make route-report` | antennas, router markers, unrouted nets, and timing on extracted parasitics of the routed database, in `build/route_report/` |
| `make check-floorplan` | the floorplan and scan check on the legalized database, with utilization from the global placement |
| `make check-floorplan-global`, `signoff-early` | the floorplan and scan check, and `signoff run --early`, on the global placement, as CI runs them |
| `make checks` | every own check: `check-floorplan`, `check-x` (four-state simulation, no control output unknown after reset), `check-random-start`, `check-scan` (a shift through every chain of the final netlist), `check-layout` (utilization of the L at global placement with the final figure beside it, spare area and reach, pin edges, spare flops on chains), `check-sram-slew`, `check-adder-map`, `check-skew` (local clock skew of register pairs on the clock-tree database against the specification's budget), `check-skew-final` (the same on the final database with its ss_100C_1v60 extraction) and `check-base-layers-test`; it runs each and fails if any fails |
| `make views` | hand-off views in `build/views/`: GDS, abstract LEF with the notch free, final and synthesized netlists, SPEF and Liberty at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, and SDC for each mode, each corner in an OpenROAD session of its own |
| `make check-views`, `check-views-b1` | reads every view of `build/views` (or `build/b1/views`) as its reader does: the abstract in OpenROAD beside a stand-in for the router, the GDS in KLayout, the netlists in Yosys, the Liberty models in OpenSTA and Yosys, and the SPEF and SDC in OpenSTA on the final netlist (see the integration notes, Hand-off views); about 2.5 min |
| `make eco-rehearsal` | maps both B1 changes onto spare cells of the routed database, `build/eco/b1_rehearsal.rpt` (see [eco/README.rst](eco/README.rst)) |
| `make b1-rtl`, `b1-vectors`, `b1-model-test`, `b1-bench` | the B1 tree in `build/b1/src` (A0 with the patches of `eco/` applied), its vectors from B1's model, the model's tests there, and the sign-off tool's bench check of B1 in `build/b1/bench` |
| `make b1-nets` | checks that the synthesized A0 netlist holds the nets that the B1 patch taps, `build/eco/b1_nets.rpt` |
| `make b1-route` | the B1 metal-only ECO on A0's routed database, then its check against A0, `build/b1/route/` (see [eco/README.rst](eco/README.rst)) |
| `make b1-check` | the check alone: the patched registers evaluated through the cells of B1's database against the B1 functions, and every cell and port compared with A0 |
| `make b1-finish`, `views-b1` | B1's fill, netlist, SPEF and GDS in `build/b1/final/`, and its hand-off views in `build/b1/views/`, from the same scripts as A0's |
| `make b1-synth` | B1's RTL synthesized with the flow's script, `build/b1/synth/ferrol_mme.v`, for the equivalence check |
| `make signoff-b1` | `signoff run signoff/ferrol_mme_b1.toml` on B1's layout, with A0's final database as the frozen start, and then `make check-sram-slew-b1`; it fails if either fails, and repeats both verdicts |
| `make check-b1-xor` | XORs every layer below mcon of B1's final GDS against A0's with `scripts/check_base_layers.py` into `build/b1/xor.rpt`, after building both final databases (see [eco/README.rst](eco/README.rst)) |
| `make check-random-start` | every run of the bench in Verilator with all registers and memories started from random values, on seeds 3 and 4 (`RANDOM_START_SEEDS`), in `build/checks/random_start/`; about 1 min to build and 20 s to run |
| `make check-sram-slew`, `check-sram-slew-b1` | the slew at every SRAM input pin other than address and mask against its view's 0.5 ns, on A0's (or B1's) final database with the extracted ss_100C_1v60 parasitics; it stands in for sign-off's electrical check on those pins, whose timer holds them to the SDC's 0.75 ns (see `signoff/pending`). `make checks` runs the first and `make signoff-b1` the second |
| `make check-rdc` | the structural reset-domain crossing check of the RTL in `build/checks/rdc/` (part of `make ci`): every path from a register that a reset pin asserts asynchronously to a synchronous input of a register that the pin does not clear, or to an SRAM macro input, other than into the first stage of a two-flop synchronizer, less the destinations waived with their reasons in `scripts/rdc_waivers.txt`. `rdc.rpt` lists each crossing with one path; about 3 s |
| `make check-base-layers-test` | runs the base-layer check on three small layouts in `build/checks/base_layers/`, which must pass on a met1 change and fail on a moved li1 shape |

The routing-layer target (met1 to met4 for signals) is measured by the sign-off tool's `routing`
check (`top_layer = "met4"` in the specification's limits), so no own script repeats it;
`scripts/check_floorplan.tcl` holds the flow's layer settings and the pins to it before routing.
Each own check was seen to fail once on a bad input ([runs/own_checks.rst](runs/own_checks.rst)).

`build/` is not part of the repository. A stage is rebuilt only when the content of its inputs
changes. Detailed routing, in the route-parts and route stages and in the route ECO, runs on 12 threads whatever `THREADS` says, since its result depends on
the count; the other stages take `THREADS` (default 8).
