r14: floorplan arrangements compared at global route
====================================================

Runs r12 and r13 left 83,168 and 86,915 overflow at global route, most of
it over the middle row of coefficient macros, the upper macros and the
notch. The unit maps of r13 show why: the loop's units (sequencer,
transforms, mechanical, saturation) sit in the upper band and the west
strip, the lanes in the spine, and the row of macros between them is a
wall with two 63 um gaps. Lanes 0 and 3 filled the west strip, 400 um from
their macros, because the spine was already full. Run r14 compared
arrangements on r13's netlist (xor2 and maj3 adders, commit 0a21814), each
through global routing at 4 threads with 10 rip-up rounds, and chose by the
figures.

Cut lines
---------

``scripts/unit_nets.py`` counts the nets between units: the sequencer
drives 214 nets into all six lanes and 32 into each, each lane returns 36
to the mechanical, saturation and inverse units, and the configuration unit
reaches each coefficient wrapper through 33. ``scripts/cut_lines.tcl``
counts, on the global placement, the nets whose bounding box crosses a line
through the middle of each macro row and column, against the tracks of the
line's openings (2.94 a um for horizontal wires with half of met1, 3.26 for
vertical ones). The worst line of each run is in the table below. Lines
above about 60% overflowed.

Fences
------

The lane fences of r08 had made the global placer diverge, and the cause
was found here. With each lane fenced to its macro's column
(``odb::dbRegion`` of type INCLUSIVE with a group), the placer reported
the same fixed area, 985,778 um2, in every region whatever its size::

   [INFO GPL-0015] Region area:                398995.094 um^2
   [INFO GPL-0017] Fixed instances area:       985777.939 um^2
   [INFO GPL-0019] Utilization:                    -9.314 %

With a negative utilization the region's density target has no meaning, and
the overflow stalled at 1.58 to 1.63 while the density penalty grew to
1e31 (iteration 2,070, stopped). A fence that covers the whole core also
leaves the cells of no unit (ties) without room (GPL-0301). Seeding each
unit's cells in its region and placing from there without the initial
placement converged, but the units drifted back: lane 0 ended centred at
x = 239 um, in the west strip, with its macro at 455 to 1138 um, and the
wirelength rose from 3.83 to 4.41 m. Neither is in the flow. The
arrangement has to place the free area where the placer puts the logic by
itself.

Arrangements
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Arrangement
     - Worst cut line
     - Wirelength
     - Overflow
     - Setup
   * - r13
     - rows (as r12)
     - 107%
     - 7.47 m
     - 86,915
     - -3.463 ns
   * - r14a
     - rows, soft blockages in the gaps and dead-end strips
     - 104%
     - 7.72 m
     - 96,921
     - -2.836 ns
   * - r14b
     - hub after the first lane column, upper macros under the north edge
     - 74%
     - 7.13 m
     - 23,394
     - -1.162 ns
   * - r14c
     - r14b with a 60 um south channel, the south pins under the hub, the
       router outputs near the corner, the notch obstructed on every layer,
       spares sized at 5% and soft blockages
     - 76%
     - 7.21 m
     - 22,435
     - -0.961 ns
   * - r14d
     - hub after the second column, with the second row stepped up 118 um
     - 87%
     - 7.87 m
     - 51,076
     - -0.757 ns
   * - r14e
     - r14d at a placement density of 0.60
     - 90%
     - 7.93 m
     - 58,903
     - -1.135 ns

Wirelength, overflow and setup slack are those of the first global route,
at ss_100C_1v60, before any repair at that stage.

In the hub arrangement the loop's units sit between the first and the
second column of coefficient macros, where the spine opens into them from
both sides and the channel under the upper macros opens above them. The
operand buses and the lane results no longer cross a macro row. Blocking
the gaps and the strips along the core edge in the rows arrangement (r14a)
only pushed lanes 0 and 3 further into the west strip.

.. figure:: images/r14-rows-blocked-congestion.png

   r14a: rows with soft blockages, overflow over the middle row and the
   upper macros.

.. figure:: images/r14-hub1-congestion.png

   r14b: the hub after the first column. What overflow is left lies over the
   second column, where the four lanes east of the hub meet it through a
   spine 193 um tall, and over the notch.

.. figure:: images/r14-hub1-units.png

   r14b at global placement: mechanical (cyan) and sequencer (pink) in the
   hub, lanes 0 and 1 (blue, orange) at its foot, the inverse transform
   (olive) in the channel under the upper macros.

The remaining overflow of r14c was read from the router's report: 16,766 of
its 22,227 listed units lie on cells without capacity, and the nets named
most often are the sequencer's, lanes 1, 2, 4 and 5, the results
(``res_st``, ``res_op``), the outbound FIFO and the host write data. They
cross the second column between the hub and the four lanes east of it.

To widen that mouth, r14d moved the hub after the second column, so that
the four lanes west of it could reach it through a spine made taller by
stepping the second row up into the upper band. The budget on paper was
68% at the hub's west mouth. The step took the channel under the upper
macros down to 100 um, the inverse transform and the saturation logic
there had no room, and the overflow moved over the stepped macros and the
upper row (below). A lower placement density (r14e) spread the cells
further and made it worse.

.. figure:: images/r14-hub2-congestion.png

   r14d: overflow over the stepped second row and the upper macros.

.. figure:: images/r14-hub2-units.png

   r14d at global placement: lanes 1 and 4 (orange, violet) in the hub, the
   sequencer across the tall west spine.

Choice
------

The flow keeps r14c, the hub after the first column, with its fixes. Its
overflow is a quarter of r13's on the same netlist, its wirelength the
lowest, and its setup slack after placement +0.124 ns (r13: -0.642 ns).
Repair at global route then left no endpoint with a setup miss at
ss_100C_1v60 (59 before, ``RSZ-0099``), though the stage stopped before it
wrote its database, on a congestion report that the incremental router
does not write (fixed in ``flow/global_route.tcl``).

What failed or went unchecked
-----------------------------

* No arrangement reached global routing without overflow, so none went on
  to detailed routing.
* The runs used r13's netlist, numbered before the synthesis sort of commit
  815bc1c, so a rebuild places them differently.
* r14c's repaired database was not written, so its hold, slew and
  antenna figures after repair are not known.
* The rows arrangement was not tried with the fixes of r14c.
