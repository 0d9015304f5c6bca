r37: detailed routing of r34 with global-route overflow left
==========================================================

Run r37 was ``make route`` on r34's build (the clean clone of 22965ca; the
flow files of that commit are those of the head at the time), from r34's
global-route database with its 10,424 overflow after repair. The flow's rule
is to start detailed routing only once global routing shows no overflow. The
overflow had stood through more than three attempts (``signoff/pending``,
row ``global-route-overflow``), so this run measured what the detailed router
makes of it, and whether a routed A0 for the B1 ECO and the hand-off views
could come from this floorplan. It was stopped by hand after five passes,
because it was not converging, and it wrote no database.

Router log
----------

The router ran at its pinned 12 threads (``drt_threads``), with up to 64
passes (``drt_end_iteration``). Its lines after each pass
(``Number of violations`` and the pass's elapsed time):

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Elapsed
   * - 0
     - 164,811
     - 11 min 36 s
   * - 1
     - 131,838
     - 12 min 46 s
   * - 2
     - 126,617
     - 12 min 53 s
   * - 3
     - 87,478
     - 27 min 52 s
   * - 4
     - 68,011
     - 22 min 6 s

Each pass removed a fifth to a third of the violations and the later passes
took twice as long as the first, so at that rate the router would not have
reached zero within its 64 passes and the session. Run r10, with 83,291
overflow, had 404,053 violations after two passes.

Where the markers lie
---------------------

The router wrote ``drc.rpt-4.rpt`` after pass 4 (20,204 marker records; the
router's count of 68,011 counts each violation on each of its shapes). By type
and layer: met1 shorts 6,697 and spacing 5,730, met2 shorts 2,378 and spacing
2,032, met3 spacing 1,657 and shorts 745, met4 spacing 581 and shorts 180,
mcon cut spacing 135, and 64 others.

.. figure:: images/r37-markers.png

   r34's global-route database with r37's router markers after pass 4 in
   orange.

By 250 um square, 11,177 of the records (55%) lie in the three squares of the
spine between x = 750 and 1,500 um and y = 500 and 750 um, where the hub opens
into the spine and the lanes of the second column begin; 2,487 lie in the
square x = 1,250 to 1,500 um, y = 1,000 to 1,250 um, where the hub, the
strip over ``u_coef[4]`` and the upper channel meet under the notch corner;
and the vertical lines over ``u_coef[3]`` and ``u_coef[4]`` are wires
routed over the macros and shorted against their met4 obstruction (for
example ``flit_data[74]``, ``inj_data[23]`` and ``sin_rd_data[8]`` on met4 at
x = 63 to 65 um, just inside the west edge of ``u_coef[3]``). The markers are
thus where global routing left its overflow, and in the spine around the
hub's mouth, where the floorplan's region table puts the hub's logic at 78%
of its free area (r34's ``floorplan.log``) against the 68% that routes clean
on four layers.

What follows
------------

Detailed routing of this floorplan does not converge, so it stays gated on
the global-route overflow. Runs r38 and r39 took the two causes that this
run shows: the local density around the hub, and the 50 um west strip that
the links fill while the wires between the upper band and the west of the
spine also need it.
