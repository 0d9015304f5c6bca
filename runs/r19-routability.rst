r19: the global-route stage, and what limits the overflow
=========================================================

Run r19 reran the global-route stage on r18's clock-tree database with the
flow of commit e0070b3, and compared placements and floorplans at global
route to find what keeps the overflow from falling. No change tried here
removed the overflow, so detailed routing was still not started.

The global-route stage
----------------------

Up to r18 the stage routed incrementally after each repair. In r18b the
incremental route after the setup repair had not ended after 20 minutes.
With a full route after each repair instead, the repair of antennas on the
global routes was the next step that did not end: its own reroute of 7,594
nets printed nothing for 18 minutes and was stopped::

   [INFO GRT-0012] Found 1765 antenna violations.
   [INFO GRT-0015] Inserted 4816 diodes.
   [INFO GRT-0009] rerouting 7594 nets.

The stage now routes the block again in full after the repair of slew and
capacitance and after the setup repair, and leaves antennas to the rounds
after detailed routing. On r18's clock-tree database it ended in 11 minutes
at four threads (file times of its log), with three routes of about
2.5 minutes each.

.. list-table::
   :header-rows: 1

   * - Route
     - Overflow
     - Wirelength
     - Worst setup at ss_100C_1v60
   * - First
     - 24,991
     - 7.27 m
     - -1.689 ns
   * - After ``repair_design`` (899 cells resized for 976 slew and 14
       capacitance misses)
     - 26,423
     - 7.42 m
     - -1.300 ns before the setup repair
   * - After the setup repair (-0.098 ns, 5 endpoints) and legalization
     - 27,072
     - 7.39 m
     - -1.049 ns; hold -0.103 ns at ff_n40C_1v95

The full route after the setup repair gives the congested nets other
detours, so most of the repair's gain is lost again (-0.098 to -1.049 ns).
Setup at global route is therefore not nearly met either.

.. figure:: images/r19-grt-congestion.png

   r19's last global route: the overflow (orange) lies over the second
   column of coefficient macros, where the spine leaves the hub, and over
   the notch.

Placements and floorplans compared
----------------------------------

Each trial below ran the floorplan (where it changed), the power grid and
global placement of the flow as committed, and then a bare global route of
the placed database (10 rip-up rounds, the flow's layers and adjustments,
no repair, no clock tree, nets of more than 500 pins left out). The bare
route counts fewer met1 tracks than the stage does, so its figures compare
the trials with each other and not with the stage's. The reference is the
flow as committed.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Overflow
     - Wirelength
     - Usage
   * - ref
     - none (hub after the first column, density 0.70)
     - 44,272
     - 7.10 m
     - 66.0%
   * - d055
     - global placement density 0.55, which the placer raises to 0.60
     - 78,077
     - 7.70 m
     - 73.6%
   * - rd060
     - routability-driven global placement at density 0.60
     - 74,378
     - 7.81 m
     - 74.5%
   * - hub2
     - hub after the second column (four lanes west of it, two east)
     - 63,601
     - 7.23 m
     - 67.9%
   * - span600
     - router pins within 600 um of the notch corner instead of 200
     - 43,462
     - 6.87 m
     - 65.0%
   * - eg120, eg200
     - 120 and 200 um taken from the hub and given to the gap east of the
       second column
     - 55,798, 64,330
     - 7.30 m, 7.19 m
     - 68.0%, 68.2%
   * - u035
     - 35% utilization (die 2727.80 x 1996.48 um, beyond the die-area
       limit)
     - 12,356
     - 6.27 m
     - 45.6%
   * - u030
     - 30% utilization (die 2726.88 x 2173.28 um, beyond the die-area
       limit)
     - 9,322
     - 6.14 m
     - 37.7%

The placer reports 59.4% utilization of the area that it may use, since
the macros' halos, the soft blockages on dead-end strips and channels and
the notch take 0.43 mm2 of the 1.77 mm2 that the macros leave. A lower
density has nowhere to spread: at 0.55 it was raised to 0.60, and the
placement spread the lanes and the loop further apart. The routability-driven
placer inflated the cells by 25% and reported 63% of its tiles overflowed
before it gave up. Every trial at 45% reverted to a snapshot after the
placer's divergence check fired at an overflow of about 0.17
(``GPL-0999``). The trials at 35% and 30% did not.

Moving the hub, narrowing it or spreading the router pins moved the
overflow but did not remove it. Where it stays follows from the netlist.
In the bare route of the reference the heaviest gcells lie where the spine
leaves the hub (x = 1200 to 1400 um, y = 400 to 800 um), and a third of all
overflow is spread at 100 to 600 units in every 200 um square of the lane
field and the upper band. Without rip-up rounds the same placement needs
5.88 m of wire, 56% of the tracks, with the horizontal layers at 67% and the
vertical layers at 44%. The ten rounds add 1.45 m of detours.

At 30% utilization, with 37.7% of the tracks in use, 9,322 overflow remains.
It lies at the notch corner, over the east end of the second macro row, and
the nets named there are the outbound FIFO's read multiplexer
(``u_fifo_out``), the coefficient macros' port-0 read data on its way to the
configuration unit (``coef_rw_rdata``, ``port0_dout``) and the host write
data. These units meet at the router port in the corner, and the only way
from the lower band to the corner passes the 40 um strip between the second
macro row and the notch edge.

What limits it
--------------

Global routing overflows for two reasons that add up. At the 45%
utilization that the specification fixes, the nine macros leave 1.77 mm2,
and the netlist needs more than half of its met1 to met4 tracks before any
detour, with the horizontal layers two thirds full. And the traffic of the
configuration unit, the outbound FIFO and the router port meets in the
notch corner, where no arrangement tried so far opens a path wider than the
strip under the notch edge. The first would need more area than the die
limit allows (the trials at 35% and 30% exceed it) or fewer wires; the
second a floorplan in which the configuration and FIFO logic and the
port-0 buses reach the corner from more than one side. Neither was built in
this run.

What failed or went unchecked
-----------------------------

* No trial reached global routing without overflow, so detailed routing
  was not started. The routing and decks rows of ``signoff/pending`` stay
  as measured in r12.
* The bare route leaves out nets of more than 500 pins, which the flow
  buffers at placement, and runs no repair, so its overflow is not the
  stage's. Before nets of that size were left out, the bare route of d055,
  u035 and u030 stopped with ``GRT-0229`` (an edge usage of 65,535).
* The trials started from r18's synthesized netlist and clock-tree or
  power-grid databases; none ran from a clean clone.
* The antenna repair on global routes is no longer part of the stage, so
  the antenna rounds after detailed routing must take all of it.
