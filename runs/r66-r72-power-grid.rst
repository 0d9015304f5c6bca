r66 to r72: the power grid's met4 straps and the global-route overflow
=====================================================================

Runs r66 to r69 were ``make grt`` in fresh clones of 5cb1cd7 with one change
each, on a copy of r57's build (r69 on r67's), so that make started at the
power grid (r66 to r68) or at placement (r69). r70 was ``make grt`` in a
fresh clone of 66441a6, the commit that lands r69's flow, with an empty
build. r66, r68 and r70 ran at eight threads, r67 and r69 at seven. r71 and
r72 were ``make grt`` in fresh clones of 66441a6 with one change each, on a
copy of r70's build, at eight and seven threads.

Cause
-----

The power grid joins the met1 rails to the met5 straps through met4 straps,
1.6 um wide at a pitch of 27.14 um, with a via stack from met1 to met4 at
every rail under every strap (one every 2.72 um). The straps take met4
tracks, and the via stacks take met2 and met3 along each strap. Both are
routing obstructions to the global router, so they lower the capacity
exactly where r57's demand map found the hub short of vertical tracks
(``runs/r57-r65-density.rst``). The static drop leaves room: OpenROAD's own
analysis (``scripts/ir_estimate.tcl``, tt_025C_1v80, the timer's default
activity, 514 mW, supplies at the met5 pins) put it at 0.31% on VDD and
0.23% on VSS on r57's clock-tree database, against the 3% limit. Sign-off
measured 0.049% at 133.1 mW on r12.

The runs
--------

r66, r67 and r68 set the met4 strap pitch to two, four and eight times
27.14 um (54.28, 108.56 and 217.12 um); nothing else changed, and the
placement and clock trees were the same as r57's (the same slack after
placement, +0.195 ns, and after the tree, +0.082 ns). r69 added to r67 a
buffer on each of ``u_satcurve``'s port-0 read-data nets, at the corner of
the macro's keep-out that leads the net round it to the configuration unit
(``flow/detour.tcl``, 31 buffers), since those nets were the largest
crossing left in r67. r70 is r69's flow from an empty build.

The first global route's resources and overflow by layer (``GRT-0096``):

.. list-table::
   :header-rows: 1

   * - Layer
     - r57 (27.14 um)
     - r66 (54.28 um)
     - r67 (108.56 um)
     - r68 (217.12 um)
   * - met1 resource, overflow
     - 379,839, 756
     - 379,837, 458
     - 380,061, 388
     - 380,061, 373
   * - met2
     - 362,934, 1,334
     - 390,376, 897
     - 402,307, 753
     - 407,933, 571
   * - met3
     - 325,877, 598
     - 335,879, 435
     - 340,478, 343
     - 342,707, 241
   * - met4
     - 208,375, 517
     - 228,173, 180
     - 236,683, 134
     - 240,888, 253
   * - total
     - 1,277,025, 3,205
     - 1,334,265, 1,970
     - 1,359,529, 1,618
     - 1,371,589, 1,438

.. list-table:: Global route (overflow at the first route, after repair of slew and capacitance, after setup repair; setup at ss_100C_1v60 before and after repair, hold at ff_n40C_1v95 after; static drop estimate on the clock-tree database)
   :header-rows: 1

   * - Run
     - Overflow
     - Wirelength, first route
     - Setup before / after, hold (ns)
     - Drop, VDD and VSS
   * - r57
     - 3,205, 3,900, 3,858
     - 6.420 m
     - -0.406 / +0.020, -0.014
     - 0.31%, 0.23%
   * - r66
     - 1,970, 2,251, 2,234
     - 6.312 m
     - -0.428 / -0.100, -0.050
     - 
   * - r67
     - 1,618, 1,836, 1,895
     - 6.296 m
     - -0.419 / +0.052, -0.069
     - 0.86%, 1.06%
   * - r68
     - 1,438, 1,797, 1,739
     - 6.276 m
     - -0.396 / -0.065, -0.069
     - 3.30%, 2.43%
   * - r69
     - 1,489, 1,702, 1,703
     - 6.269 m
     - -0.429 / -0.099, -0.087
     - as r67
   * - r70
     - 1,489, 1,702, 1,703
     - 6.269 m
     - -0.429 / -0.099, -0.087
     - as r67

Where the first route's overflow lay (the congestion report's list):

.. list-table::
   :header-rows: 1

   * - Place
     - r57
     - r67
     - r68
     - r69
   * - over ``u_satcurve``
     - 696
     - 461
     - 417
     - 279
   * - over ``u_coef[3]``
     - 636
     - 296
     - 292
     - 356
   * - over ``u_coef[4]``
     - 373
     - 57
     - 36
     - 51
   * - hub column
     - 472
     - 116
     - 101
     - 132
   * - notch corner
     - 235
     - 153
     - 100
     - 162
   * - elsewhere
     - 661
     - 416
     - 420
     - 422
   * - listed in all
     - 3,073
     - 1,499
     - 1,366
     - 1,402

.. figure:: images/r70-congestion.png

   r70 after repair at global route, with the gcells that overflow in
   orange (``build/grt/congestion.png``). Compare r57's picture in
   ``runs/r57-r65-density.rst``.

r70, from an empty build, gave r69's figures exactly. Its other checks:
clk_core's local skew 0.346 ns against the 0.40 ns budget and clk_rtr's
0.052 ns (``make check-skew``), the floorplan check passed on its placement
(``make check-floorplan``), and the B1 rehearsal on its global-route
database fitted both changes (clamp 24 gates on 33 cells in 8 groups, flag
35 gates on 35 cells in 24 groups, none beyond the 80 um reach).

What was decided
----------------

The met4 straps stand at 108.56 um (``pdn_met4_pitch``). With the same
placement the first route's overflow halved, and most of the fall is where
the vertical tracks were short: the hub (472 to 116), over ``u_coef[4]``
(373 to 57) and over ``u_coef[3]`` (636 to 296). The wire shrank by 1.9%,
since fewer wires went round. At 217.12 um the overflow fell by a tenth
more, but the drop estimate at the timer's default activity rose to 3.30%,
over the limit, so the pitch stays at four times the old one, where the
estimate is 1.06% at 511 mW, about four times the power that sign-off took
for the sustained workload in r12. Sign-off has not yet measured the drop
of this grid.

The buffers on ``u_satcurve``'s read data (r69) took the overflow over that
macro from 461 to 279 and the first route from 1,618 to 1,489; some of it
moved over ``u_coef[3]`` (296 to 356). After repair the overflow was 1,703
against 1,895, and setup -0.099 ns against +0.052 ns, on two of the lanes'
multiply-stage registers (``u_lane[5].pp_low[35]``, ``u_lane[1].pp_high[31]``),
away from the buffered nets. The buffers are kept.

Two changes on the landed flow were not kept:

- r71 gave the buffers round the macro to every net with a load that only a
  route across a macro reaches (120 buffers instead of 31). The first route
  again overflowed 1,489, with the places shifted (363 over ``u_coef[3]``,
  271 over ``u_satcurve``), and 1,733 after repair against 1,703; setup
  after repair was -0.048 ns and hold -0.095 ns.
- r72 set the met4 straps at 162.84 um, six times the old pitch. The first
  route fell to 1,286 and the route after repair to 1,620, with setup after
  repair -0.141 ns and hold -0.077 ns. The drop estimate rose to 1.75% on
  ``VDD`` and 1.13% on ``VSS`` at 511 mW. After repair the gain was 5%, setup
  got worse and the margin to the 3% limit on ``VDD`` fell from 2.14 to
  1.25 points, so the pitch stays at 108.56 um until sign-off has measured
  the drop of a routed block.

The overflow is not gone, so detailed routing still waits. What is left is
spread over about a hundred nets over ``u_coef[3]`` and ``u_satcurve`` and
small clusters in the hub, the notch corner and the channel under the upper
macros, with no single cause above 360.
