r09 and r10: routing split into stages, and why they stopped
============================================================

These two runs took the design from placement through global routing and
into detailed routing for the first time. Neither gave a routed database. Their
failures shaped the routing stages that run r11 then went through to GDS
(`r11 <r11-first-full-pass.rst>`_).

r09 (commit 94fbafe)
--------------------

Placement at a target density of 0.70 with spare groups beside the B1 stages
(commit 94fbafe), on the frozen RTL of ac510d4.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - worst setup slack +2.224 ns, utilization 45.38%, 334 spare groups,
       4.25% of standard-cell area
   * - clock trees
     - setup +1.737 ns at ss_100C_1v60, hold +0.045 ns at ff_n40C_1v95
   * - global route
     - first attempt: more than 90 congestion iterations without an end
   * - global route, clock non-default rules taken off
     - overflow 82,743, wirelength 8.24 m; setup -3.311 ns, hold -0.158 ns
       on global-route parasitics

Cause of the long global route. With overflow left, the global router took
the clock tree's non-default rules off a few nets at a time and started its
iterations over after each round. Fix (commit 586b79e): the global-route
stage takes the rules off all 35 clock nets before it starts. The stage then
took about 4 minutes.

The detailed route of r09 was stopped by hand in favour of r10, which had the
spare-group change below.

r10 (commit 0f68dce for placement and trees, 29624b7 for routing)
------------------------------------------------------------------

A check of the r06 netlist with ``scripts/check_layout.tcl`` found three
repair buffers 80.4 to 81.1 um from the nearest spare group. Commit 0f68dce
laid the groups out for 72 um, leaving 8 um for buffers that repair adds
after placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - worst setup slack +1.991 ns, utilization 45.45%, 346 spare groups,
       4.39% of standard-cell area
   * - clock trees
     - setup +1.375 ns, hold +0.045 ns, 354 hold buffers; clk_core register
       skew 0.840 ns at ss_100C_1v60 and 0.389 ns at ff_n40C_1v95
   * - global route
     - overflow 83,291 (met1 76.39%, met2 71.46%, met3 63.48%, met4 40.68%
       of resources used), wirelength 8.26 m, 3 min 53 s; setup -2.378 ns at
       ``u_lane[1].pp_high`` (the first stage of lane 1's multiplier), hold
       -0.160 ns
   * - detailed route (12 threads, two passes)
     - 53 minutes; 404,053 router markers, antenna check 1,227 nets and
       1,573 pins

.. figure:: images/r10-place.png

   r10 after placement.

.. figure:: images/r10-congestion.png

   r10 global route: routing cells with overflow in orange.

What failed. Three faults stopped the routing scripts in turn, each only
after the stage before had run:

#. ``detailed_route`` refused ``-bottom_routing_layer`` (DRT-0509); the layers
   now come from ``set_routing_layers`` alone (commit 7a09c15).
#. Antenna repair before detailed routing, and a second detailed route after
   it, would have doubled the time of a congested route; antennas are now
   repaired only after the first detailed route, and with a congested route
   the count is reported rather than repaired (commits 5af3ae1 and b329122).
#. After the detailed route of r10, the script that counted unrouted nets
   asked each wire for its length, which this database returns as a pointer,
   and stopped. Make then deleted the routed database, since its recipe had
   failed. The count no longer reads the length (commit 29624b7), and the
   reports now run in a stage of their own (``make route-report``), so that
   a failure there keeps the routed database.

Not checked in r10: extraction, timing after routing, fill and GDS, none of
which ran.
