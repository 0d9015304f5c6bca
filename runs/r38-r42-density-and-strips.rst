r38 to r45: placement density and the lower band's strips
==========================================================

Runs r38 to r42 were ``make grt`` in fresh clones of commit 509556e (the
flow of r34) with one change each, and r43 to r45 in clones of 5a7f9d1 and
302895d (r42's flow), reusing r34's synthesis (same inputs, so
make started at the floorplan or at global placement). r38, r40, r42,
r43 and r45 ran at eight threads, as r34 did; r39, r41 and r44 ran at seven, beside
them. Each
change took a cause that the detailed route of r37
(``runs/r37-detailed-route.rst``) had shown.

Changes
-------

r38, placement density 0.63 (r34: 0.70)
   r37's markers gathered where the hub opens into the spine, and the
   floorplan's region table puts the hub's own logic at 78% of its free
   area, against the 68% that routes clean on four layers. At 0.63, just
   above the 60.6% that the cells take of the area open to them, the global
   placer diverged (``GPL-0323``) and went back to its iteration 1,974 at an
   overflow of 0.25 (``GPL-0999``), as the trials of r19 had at 0.55.

r39, density 0.63 and the west strip widened
   As r38, with the floorplan change of r40. The global placer converged
   (iteration 2,338) but the wire grew to 7.32 m.

r40, the west strip widened (commit of this record)
   In r34 the 50 um west strip held 27,814 um2 of cells (the links) and the
   89 um east strip of the lower band 9,094 um2, since the notch corner's
   logic sits in the upper band beside the notch. r37's router shorted
   link and sine wires (``flit_data``, ``inj_data``, ``sin_rd_data``) to the
   west edge of ``u_coef[3]``, and r34's global route had them over that
   macro. The east strip now keeps a channel (40 um and the halo, 50.14 um)
   and the west strip takes the rest (89.24 um); the hub and the lane gap
   keep their widths and the macro columns move 39.10 um east.

r41, placement density 0.75
   The other side of r38: a denser placement for shorter wires.

r42, r40 with the lane gap blocked softly (commit of this record)
   See the last section.

Results
-------

.. list-table:: Global route (first route: overflow and wirelength; overflow after the repair of slew and capacitance and after the setup repair; slack at ss_100C_1v60 and ff_n40C_1v95 after both)
   :header-rows: 1

   * - Run
     - Change
     - First route
     - Over macros / notch / elsewhere (listed)
     - After repairs
     - Setup before repair, setup / hold after (ns)
   * - r34
     - flow as landed before this record
     - 8,996, 6.69 m
     - 5,795 / 44 / 2,993
     - 10,083, 10,424
     - -2.232; -0.971 / +0.009
   * - r38
     - density 0.63
     - 12,533, 6.93 m
     - 8,600 / 240 / 3,516
     - 13,881, 13,915
     - -0.777; -0.175 / -0.111
   * - r39
     - density 0.63, wider west strip
     - 19,808, 7.32 m
     - 13,051 / 284 / 5,223
     - 21,331, 21,205
     - -0.905; -0.085 / -0.070
   * - r40
     - wider west strip
     - 7,583, 6.67 m
     - 5,132 / 51 / 2,185
     - 8,492, 8,550
     - -0.778; -0.007 / -0.062
   * - r41
     - density 0.75
     - 11,510, 6.58 m
     - 7,227 / 103 / 3,986
     - 13,170, 13,103
     - -4.306; -0.986 / -0.002
   * - r42
     - r40, lane gap blocked
     - 6,447, 6.48 m
     - 4,124 / 235 / 1,938
     - 7,715, 7,654
     - -0.612; -0.047 / -0.018
   * - r43
     - r42, spare groups also beside the flag's tie cell
     - 6,447, 6.48 m
     - 4,124 / 235 / 1,938
     - 7,715, 7,654
     - -0.612; -0.047 / -0.018
   * - r44
     - r42, lower half of the upper channel west of the hub blocked
     - 7,596, 6.63 m
     - 4,120 / 324 / 2,991
     - 8,788, 8,786
     - -0.474; +0.010 / -0.053
   * - r45
     - r43, repair buffers that cross both macro rows moved to an opening
     - 6,245
     - 4,017 / 185 / 1,930
     - 7,362, 7,385
     - -0.643; -0.127 / -0.005

The split by place counts the cells that the router's congestion report
lists (``congestion_first.rpt``), whose sum is a little below the router's
total. "Over macros" are routing cells of no capacity.

Placement of r40: utilization 45.28% at global placement, 390 spare groups
(5.23% of the standard-cell area), largest legalization move 220.2 um, setup
+0.121 ns after placement and +0.145 ns after the tree (r34: +0.053 and
+0.039 ns). ``make check-floorplan`` passed on r40. ``make check-skew``
failed on r40: clk_core's local skew was 0.542 ns against the budget of
0.40 ns (358 of 18,326 pairs over, the worst between ``spare_323_flop`` and
registers of lane 2; spread 0.589 ns over 8,424 clock pins); clk_rtr's was
0.068 ns. On r34's placement the same check passed at 0.345 ns, and single
runs have ranged from 0.345 to 0.478 ns (runs r28 to r35); this one lies
beyond that range.

.. figure:: images/r40-congestion.png

   r40 global route after repair: routing cells with overflow in orange.

.. figure:: images/r40-place.png

   r40 after placement: macros grey, cells blue, spare cells red.

.. figure:: images/r39-congestion.png

   r39 global route after repair, at density 0.63: the placement spreads
   into the channel under the upper macros and the overflow over the macros
   grows.

Reading
-------

A lower density lengthened the wires (6.93 and 7.32 m against 6.69 and
6.67 m) and the overflow grew with them; a higher one shortened them
(6.58 m) but crowded the hub and the spine, and the overflow grew too. The
global route follows the wire that must cross the macro rows more than the
local density, so 0.70 stays. The wider west strip lowered the overflow over
``u_coef[3]`` (817 listed over it in r40) and the overflow over all macros
from 5,795 to 5,132, and setup at global route after repair went from
-0.971 to -0.007 ns.

In r40 the largest remainder lies over ``u_coef[4]`` (2,661 over it). Read
net by net, most of it is the host port-0 network of the first macro row:
the write data (``host_wdata``) leaves the configuration unit at the notch
corner, reaches the second row's port-0 pins on the top face of
``u_coef[4]``, and runs on to the first row's port-0 pins on the bottom face
of ``u_coef[1]``. The buffers that repair adds at placement follow a Steiner
tree that ignores the macros, so a buffer such as ``wire2995`` lands in the
spine at x = 1,378 um, between ``load_slew2996`` over the top face
(y = 1,110 um) and the pins of the first row, and the wire between them
crosses ``u_coef[4]`` in a straight line. The configuration unit's read
path from the first row comes back the same way (``u_config.c2975`` in the
south channel to ``wire2544`` in the spine and on to ``u_config`` at
y = 1,125 um). Over ``u_satcurve`` the rest is the upper row's share of the
same network (``host_wdata``, ``host_addr``, ``satcurve_rw_rdata``).

r42: the lane gap as a corridor
-------------------------------

The host port-0 network needs a way from the notch corner to the first
row's port-0 faces in the south channel that crosses no macro. The lane gap
east of the hub (63.02 um) joins the strip under the notch, which r34 blocked,
to the south channel, but it was open and filled with lane logic. r42 blocks
it softly, like the channels under 45 um. An empty lane gap had not helped
in r27's plain global routes, when the strip under the notch was still full
of cells, so the corridor had no mouth at its upper end.

The first global route fell from 7,583 to 6,447 overflow and from 6.67 to
6.48 m of wire, and after repair from 8,550 to 7,654; the overflow listed
over macros fell from 5,132 to 4,124. Setup at global route was -0.612 ns
before repair and -0.047 ns after, hold -0.018 ns at ff_n40C_1v95.

On r42's databases:

- placement: utilization 45.29% at global placement, 391 spare groups
  (5.24%), largest legalization move 221.2 um, setup +0.171 ns; after the
  tree +0.066 ns, hold +0.043 ns;
- ``make check-floorplan`` passed;
- ``make check-skew`` passed: clk_core 0.377 ns, clk_rtr 0.014 ns;
- ``eco/b1_rehearsal.tcl`` on the global-route database: both B1 changes
  fit (clamp 24 gates on 34 cells in 6 groups, flag 35 gates on 35 cells in
  25 groups, 0 beyond reach). On r40's the flag did not fit: the buffer that
  takes over ``u_config.u_overflow_tie``'s output lay 87 um from it.

.. figure:: images/r42-congestion.png

   r42 global route after repair: routing cells with overflow in orange.

.. figure:: images/r42-place.png

   r42 after placement: the lane gap east of the hub is free of cells.

Of the overflow that r42's report lists over macros, 1,498 lies over
``u_coef[3]`` (the hub units' wires: of the named nets most are
``u_transform_inv``'s ``id_result`` and ``iq_result`` and ``u_sequencer``'s),
1,274 over ``u_coef[4]`` (mostly nets of buffers that placement added),
742 over ``u_satcurve`` (the upper row's host port-0 network: ``host_wdata``,
``host_addr``, ``satcurve_rw_rdata``), 125 over ``u_coef[1]``, 101 over
``u_state`` and 619 over the other macros.

Read net by net on r42's clock-tree database, the buffer nets over
``u_coef[4]`` are still the host port-0 network to the first row: a
``load_slew`` buffer above the top face of ``u_coef[4]`` drives that macro's
``din0`` pin and a ``wire`` buffer that placement's repair put in the spine
straight below it (for example ``load_slew2899`` and ``wire2898``), and the
configuration unit's read path comes back through ``wire`` buffers in the
spine (``wire2488`` to ``u_config.c3023``). The corridor is free, but the
buffers that repair places on a Steiner tree pin the wire to a straight line
over the macro. Placing those buffers by the macros has not been tried.

r42's flow is the one that landed. The overflow still keeps detailed routing
from starting.

r43 and r44
-----------

r43 added ``u_config.u_overflow_tie`` to the cells that get spare groups
beside them for the B1 status change, since on r40 the flag's buffer lay
87 um from that tie. On r42's placement a status group already lay within
25 um of it, so the groups, the placement and every figure of the global
route were those of r42. The setting stays, so that the tie is covered
wherever the placer puts it.

r44 blocked softly the lower half of the channel under the upper macros
west of the hub (x = 50.12 to 782.46 um, y = 1,106.96 to 1,195.84 um), to
keep the hub's spill from the channel over ``u_coef[3]``, where r42's
overflow lay on the hub units' wires. The first global route rose from
6,447 to 7,596 (2,991 listed away from the macros against 1,938), so it was
not kept.

.. figure:: images/r44-congestion.png

   r44 global route after repair.

r45: repair buffers moved off the straight line
-----------------------------------------------

r45 took the cause found on r42's database: after placement's repair, each
buffer in the spine whose nets reach both above the second macro row's
middle and below the first row's was moved to the nearest opening between
the lower band's macros at its own height (47 buffers), before
legalization. The first global route gave 6,245 overflow against 6,447 and
7,385 after repair against 7,654, with setup at global route after repair
-0.127 ns against -0.047 ns. Single runs have moved by more than that with
small changes (runs r28 to r35), so the gain is not told apart from the
spread of one sample, setup is worse, and the change was not kept. The
script stayed in the run's clone only.
