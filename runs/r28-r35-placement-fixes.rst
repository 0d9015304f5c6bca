r28 to r35: scan order, capture registers, the notch and its strip
==================================================================

Runs r28 to r35 were ``make grt`` in fresh clones of the repository at
eight threads, each with one more change for a cause that r27 or the run
before it had found. Each reused r26's synthesis (same inputs, so make
started at the floorplan or at global placement), and ``make check-skew``
followed each but r31. Run r29 (the capture registers alone) was stopped in
global placement when the notch fix was ready, and both ran as r30. A first
launch of r33 from a wrongly amended commit was stopped in the same stage.

Three commits of this series first carried wrong messages: a revert that
had failed left the solver-link pin move of r31 in place, so r32 and r33
ran on r31's pins, not on r30's as their first messages said. The commits
were rewritten before they were published, and the table gives each run's
real base.

Changes
-------

r28, commit a3d9ca9
   The scan chains were stitched along bands 27 um high that ran across
   the whole width, so a chain stepped over a macro wherever a band met
   one. They now follow a Hilbert curve, which stays local and starts and
   ends on the south edge. On r26's flop positions the scan wires fell from
   211 to 138 mm and those over a macro from 91 to 38. A scan shift of all
   16 chains (``scripts/scan_shift.py``) passed on r28's global-route
   netlist (8,830 flops, 75 s).

r30, commits 4b2a01a and ddfd667
   Two causes found on r28's databases:

   - The SRAM read-data capture registers, which the architecture places at
     the macro's pins, were left to the placer. It put them far away: the
     median distance from their data pin was 1,054 um for
     ``u_coef[1].rw_rdata``, 586 um for ``u_coef[0].rd_data`` and 419 to
     563 um for the upper macros' port 0. Each such wire runs from a macro
     face across the next macro, and r28's clock skew check failed on
     exactly these pairs (``u_coef[5].u_macro/clk0`` to
     ``u_coef[5].rw_rdata[25]_reg``, 0.478 ns against 0.40 ns). The 576
     registers are now placed beside their pins, outside the halo, and held
     during global placement.
   - The global placer stops with a tenth of the cell area still
     overlapping, and in r28 it left 94 cells in the notch, most of them
     ``u_state``'s port-0 write path. Legalization then dragged them up to
     1,022.7 um to the nearest row, so their wires ran back along the north
     edge and through the notch. The cells left in the notch are now moved
     to the middle of the pins they connect to elsewhere, and
     legalization's largest move fell to 203.7 um.

r31, commit 09ee5d4 (taken back in 22965ca)
   In r30 the solver-link pins spread along the whole lower band of the west
   edge. The link logic filled the 50 um strips beside ``u_coef[0]`` and
   ``u_coef[3]``, and its wires to the transforms crossed those macros
   (``inj_data`` 419 and ``flit_data`` 133 overflow over macros). r31 put
   the ``sol_in`` pins where the spine meets the west edge, and the
   ``sol_out`` pins where the channel under the upper macros meets it. The
   overflow beside the upper half of ``u_coef[3]`` fell (from 1,727 to 627
   in the square x = 0 to 400 um, y = 800 to 1,200 um), but more rose in
   the spine, and the first route overflowed 16,380.

r32, commit bc3a280, on r31's pins
   The 40 um strip between the second macro row and the notch is a channel
   under 45 um, which the floorplan otherwise blocks softly. In r30 it held
   notch-corner cells, and the port-0 wires of ``u_coef[5]`` ran through the
   notch. Blocked, the overflow over the notch fell from 1,647 to 680 and
   the first route from 16,380 to 13,515.

r33, commit 0b0483d, on r31's pins (taken back in 1eefba6)
   Global placement leaves some cells over a macro or its halo (325 in
   r30), and legalization moves each to the nearest side, often the far
   side from its nets. r33 moved them to the side where the span of their
   nets is least (221 cells). The first route overflowed 16,324 against
   r31's 16,380, so the move gains nothing.

r34, commit 22965ca
   r30's flow with the strip under the notch blocked (r32's change without
   r31's pins).

r35, commit 6eccbbb (taken back in e917f10)
   r34 with only the ``sol_out`` half of r31's pin move, the half that had
   lowered the overflow west of the hub: the link output pins face the
   channel under the upper macros, where the inverse transforms lie. The
   first route overflowed 12,079 against r34's 8,996, with the largest
   rise where the spine meets ``u_coef[3]`` at the west edge (930 in the
   square x = 0 to 200 um, y = 600 to 800 um, against 17).

Results
-------

.. list-table:: Global route (first route: overflow and wirelength; overflow after the repair of slew and capacitance and after the setup repair; slack at ss_100C_1v60 and ff_n40C_1v95 after both)
   :header-rows: 1

   * - Run
     - Change
     - First route
     - Over macros / notch / elsewhere
     - After repairs
     - Setup / hold (ns)
     - clk_core skew (ns)
   * - r26
     - flow of 6f6dd55
     - 17,593, 6.86 m
     - 11,015 / 2,789 / 3,661
     - 18,653
     - +0.012 / +0.034
     - 0.342, pass
   * - r28
     - Hilbert scan order
     - 15,703, 6.73 m
     - 9,733 / 2,442 / 3,352
     - 16,972, 16,785
     - -0.064 / +0.004
     - 0.478, fail
   * - r30
     - r28, capture registers, notch cells
     - 13,507, 6.67 m
     - 8,740 / 1,337 / 3,275
     - 14,661, 14,786
     - -0.015 / +0.009
     - 0.392, pass
   * - r31
     - r30, both link pin groups moved
     - 16,380, 6.81 m
     - 10,027 / 1,647 / 4,549
     - 18,127, 18,102
     - -0.016 / -0.159
     - not run
   * - r32
     - r31, strip under the notch blocked
     - 13,515, 6.84 m
     - 8,398 / 680 / 4,315
     - 15,160, 15,453
     - -0.371 / -0.003
     - 0.351, pass
   * - r33
     - r31, cells moved off macros
     - 16,324, 6.79 m
     - 10,322 / 1,617 / 4,237
     - 18,073, 17,790
     - -1.319 / -0.158
     - not run
   * - r34
     - r30, strip under the notch blocked
     - 8,996, 6.69 m
     - 5,795 / 44 / 2,993
     - 10,083, 10,424
     - -0.971 / +0.009
     - 0.345, pass
   * - r35
     - r34, link output pins moved
     - 12,079, 6.67 m
     - 8,283 / 163 / 3,510
     - 13,188, 13,228
     - -0.201 / -0.022
     - 0.434, fail

.. list-table:: Placement (largest move of the placement stage's legalization; setup at ss_100C_1v60 after placement and after the tree)
   :header-rows: 1

   * - Run
     - Utilization
     - Spare share
     - Largest move (um)
     - Setup (ns)
   * - r26
     - 45.55%
     - 5.79%
     - 1,022.7
     - -0.281 / +0.144
   * - r28
     - 45.55%
     - 5.79%
     - 1,022.7
     - -0.289 / +0.097
   * - r30
     - 45.32%
     - 5.32%
     - 203.7
     - -0.092 / -0.015
   * - r31
     - 45.27%
     - 5.21%
     - 211.7
     - -0.055 / +0.024
   * - r32
     - 45.22%
     - 5.10%
     - 212.3
     - +0.185 / +0.034
   * - r33
     - 45.17%
     - 5.00%
     - 222.3
     - -0.055 / +0.023
   * - r34
     - 45.43%
     - 5.53%
     - 223.0
     - +0.053 / +0.039
   * - r35
     - 45.27%
     - 5.20%
     - 219.2
     - +0.093 / +0.019

The spare groups fell from 435 (5.79%) in r28 to 397 (5.32%) in r30,
since no cell is left far from the rest to need a group of its own; the
share stays above the 3% rule. Utilization moves with them.

Blocking the strip under the notch helped on both bases: from 16,380 to
13,515 on r31's pins and from 13,507 to 8,996 on r30's, where the overflow
over the notch fell from 1,337 to 44. Setup at global route got worse on
both (-0.016 to -0.371 ns and -0.015 to -0.971 ns). In r34 the setup
repair reached -0.147 ns on its own estimate before the full route that
follows it, which gave lane 1's multiply stage
(``u_coef[1].rd_data[9]_reg`` to ``u_lane[1].pp_low[35]_reg``) other
detours near the hub's east edge, where most of r34's remaining overflow
lies::

   u_lane[1].pp_low[35]_reg/D (sky130_fd_sc_hd__sdfxtp_1)   15.63   16.60   -0.97 (VIOLATED)

Single runs of this flow move by a few thousand overflow with small
changes of the placement, as r31 and r33 show, so each figure above is
one sample. The clock skew check moves as well: clk_core's local skew
ranged from 0.345 to 0.478 ns over these runs, and r28 and r35 missed the
0.40 ns budget (r35 on 14 pairs captured early and one late, worst
``u_sequencer.dbus[26]_reg`` to ``u_lane[1].dbus_lane[26]_reg``, 0.434 ns). r34's flow is the one landed: on the scan check all 16 chains
shift on its global-route netlist (8,809 flops, 45 s), and the B1
rehearsal fits both changes within reach on its global-route database.

.. figure:: images/r30-congestion.png

   r30's last global route.

.. figure:: images/r34-congestion.png

   r34's last global route: nothing left over the notch, the rest over
   ``u_coef[3]`` and the west end of ``u_coef[4]`` beside the hub.

.. figure:: images/r34-place.png

   r34's placement after legalization, spare cells red.

Not done: none of these runs was routed in detail, since overflow remains.
