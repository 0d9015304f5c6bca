r13: carry-save adders on xor2 and maj3 cells
=============================================

Mapped by ABC for delay, each full adder of the multipliers and of the
transforms' and mechanical unit's 3:2 trees took about 20 two-input gates,
and the netlist held 124,452 cells (r12). Run r13 mapped those adders to
kit cells instead, as one attempt to cut the wiring at its source, and
compared four maps on the same RTL (commit d467b80).

Synthesis
---------

``maccmap`` turns the multipliers and the sums of three or more terms into
carry-save trees of ``$fa`` cells with a parallel-prefix final adder, and
``extract_fa -fa`` finds the full adders that the transforms and the
mechanical unit spell out in their RTL. ``flow/adder_map.v`` then maps each
bit. Slack is the worst setup slack at ss_100C_1v60 of the synthesized
netlist, without wires and with ideal clocks (OpenSTA with the ``func``
constraints).

.. list-table::
   :header-rows: 1

   * - Full adder as
     - Cells
     - Cell area (um2)
     - Slack (ns)
     - Worst unit
   * - about 20 gates from ABC (r12)
     - 124,452
     - 729,685
     - +5.05
     - link_out (lanes +5.28)
   * - fa_1
     - 86,785
     - 636,264
     - +0.006
     - lanes
   * - fa_2
     - 86,785
     - 650,628
     - +0.52
     - lanes
   * - two xor2 and a maj3 (kept)
     - 98,225
     - 675,876
     - +2.03
     - mechanical (lanes +2.07)

The kit's full adder takes 1.1 to 1.3 ns from an input to SUM at
ss_100C_1v60, and the lanes' trees are six adders deep, so fa_1 left no
margin for wires. The lane path read::

   u_coef[0].rd_data[9]_reg/Q   0.61
   ... five fa_1 SUM and one COUT stage, 1.02 to 1.34 ns each
   u_lane[0].pp_low[23]_reg/D  12.63   slack 0.01

Two xor2 cells and a maj3 cell per bit kept 2 ns at synthesis for 13% more
cells than fa_1. ``make check-adder-map`` proves the map on a small
multiplier and sum (``runs/own_checks.rst``).

Placement and global routing
----------------------------

The xor2 and maj3 netlist went through the unchanged flow and floorplan of
r12 (the rows arrangement) to global routing, at 4 threads. The outline
shrank with the cell area.

.. list-table::
   :header-rows: 1

   * - Figure
     - r12 (ABC gates)
     - r13 (xor2 and maj3)
   * - Die (um)
     - 2728.72 x 1806.08
     - 2729.64 x 1751.68
   * - Wirelength at global placement (HPWL)
     - 4.24 m
     - 3.83 m
   * - Setup slack after placement
     - +1.991 ns
     - -0.642 ns
   * - Global-route wirelength
     - 8.26 m
     - 7.47 m
   * - Global-route overflow
     - 83,168
     - 86,915
   * - Setup slack at global route
     - -2.559 ns
     - -3.463 ns

.. figure:: images/r13-rows-congestion.png

   Overflow (orange) of r13's global route: over the macros of the middle
   row, the upper macros and the notch, as in r12.

.. figure:: images/r13-rows-units.png

   Units of r13 at global placement (``scripts/unit_map.py``): lanes 0 and 3
   (blue, red) in the west strip, away from their macros, and the sequencer
   (pink) across the spine's west end.

The map cut 21% of the cells and 10% of the routed wire. The overflow did
not fall, because the die shrank with the cells and the overflow lies where
the floorplan sends the traffic, over the macro rows. The worst path after
placement moved to the mechanical unit, whose 3:2 tree is seven adders deep
(``u_mechanical.at[28]_reg`` to ``carry[30]_reg``, -0.642 ns). The map is
kept: the wiring is the block's limit, and the floorplan of r14 and a repair
at global route take the slack back.

What failed or went unchecked
-----------------------------

* The netlist's equivalence to the RTL was not proven. The sign-off tool's
  ``rtl`` and ``equiv`` checks will judge it on the next complete run, and
  the adder-map check proves only the map file.
* A repair at global route on r13's database, with ``repair_design`` run
  inside the incremental mode of the global router, had not ended after 40
  minutes and was stopped. ``flow/global_route.tcl`` now repairs outside
  that mode.
* fa_2 was compared at synthesis only.
