r73 to r82: the global router's reserve, and detailed routing started
=====================================================================

Every run here started from a copy of r70's clone and build (``make grt`` in
a fresh clone of 66441a6 from an empty build, the flow as landed), with one
change to that copy's flow, so that make restarted at global routing
(r73 to r77, r80, r81) or at detailed routing (r78, r79). No placement or
clock tree changed: every run has r70's placement and trees (+0.195 ns after
placement, +0.082 ns after the tree). r73 to r77 ran ``make grt`` at three or
four threads; r78 to r81 ran ``make route`` with the router's thread count set
to 7 instead of 12, two runs side by side. r82 is a test of the router
itself, on r70's global-route database.

The question
------------

r70 left 1,489 overflow at its first global route and 1,703 after repair. The
global router counts overflow against each layer's tracks less a share that
it leaves to the detailed router (``route_layer_adjustments``: 0.3, 0.25,
0.1 and 0.1 on met1 to met4). So two things were measured: how much of the
overflow is that reserve, and whether the detailed router converges on
r70's global routes.

Global routing
--------------

.. list-table:: Total overflow (``GRT-0096``), first route / after repair, and
   slack at global route after repair (setup at ss_100C_1v60, hold at
   ff_n40C_1v95)
   :header-rows: 1

   * - Run
     - Change to r70
     - First route
     - After repair
     - Setup, hold (ns)
     - Wire (m, first)
   * - r70
     - none (met1 0.3, met2 0.25, met3 0.1, met4 0.1)
     - 1,489
     - 1,703
     - -0.099, -0.087
     - 6.269
   * - r73
     - antenna repair on the global routes (5 iterations, margin 30)
     - 1,489
     - 1,703
     - -0.398, -0.079 (after 5,410 diodes and 392 jumpers)
     - 6.269
   * - r74
     - the other global router (``-use_cugr``)
     - 161,632
     - stopped: ``GRT-0076`` (u_config.reg_clk has no guides)
     - \-
     - 16.30
   * - r75
     - 50 rip-up rounds instead of 10
     - 1,842
     - not waited for
     - \-
     - 6.728
   * - r76
     - no reserve: adjustments 0 on every layer
     - 15
     - 14
     - +0.004, +0.024
     - 5.845
   * - r77
     - met1 0.15, met2 0.15, met3 0.05, met4 0.05
     - 188
     - 286
     - -0.106, -0.058
     - 6.093
   * - r80
     - the reserve of the sign-off tool's closing notes ("sky130hd at size"): met1 0.6, met2 0.45, met3 0.2, met4 0.15
     - 45,554
     - 49,969
     - -0.719, -0.051
     - 6.652
   * - r81
     - met1 0.5, met2 0.25, met3 0.1, met4 0
     - 6,406
     - 8,140
     - -0.083, -0.060
     - 6.603

With the whole track count (r76) the first route left 15 overflow, and the
route after repair 14, in three gcells at SRAM data pins (``u_state``'s
``port0_dout[26]`` and ``[28]``, ``u_coef[1]``'s ``port1_dout[0]`` to ``[2]``),
each one track over. So the demand of r70's placement fits the tracks that
exist; r70's overflow is the reserve being used up at the hub's mouths and
the notch corner. The other router (r74) and more rip-up rounds (r75) did
worse, and antenna repair on the global routes (r73) added 5,410 diodes and
took setup from -0.099 to -0.398 ns, so antennas stay after detailed
routing. The resources of r76's first route: met1 568,774 tracks at 44.4%
use, met2 549,512 at 36.8%, met3 384,383 at 33.6% and met4 274,804 at 16.4%.
At r70's reserve met1 carries 217,478 of the demand (57% of its 380,061) and
met4 only 73,013 (31%).

Detailed routing
----------------

The flow's rule is that detailed routing starts only when global routing
shows no overflow and setup is nearly met at global route. After runs r13
to r72 (r66 to r72 on the present power grid) had not brought the overflow
at the reserve to zero, and r76 showed the demand within the tracks that
exist, detailed routing was started on three global
routes of the same placement to measure whether it converges: r78 on r70's
(the flow as landed), r79 on r76's (no reserve) and r80 on the reserve of
the sign-off tool's closing notes. r81 then tried a reserve on met1 alone, since met1 held
most of r78's markers. This is an exception to the rule, written here and
in the specification; r37 was the last run to make it, on r34's global
route with 10,424 overflow.

Router markers at the end of each iteration (``DRT-0199``), router at seven
threads:

.. list-table::
   :header-rows: 1

   * - Iteration
     - r78 (r70's routes)
     - r79 (no reserve)
     - r80 (notes' reserve)
     - r81 (met1 0.5)
     - r37 (r34's routes, for comparison)
   * - 0
     - 106,016 (16 min)
     - 187,067 (26 min)
     - 139,014
     - 99,616 (17 min)
     - 164,811
   * - 1
     - 81,380 (17 min)
     - stopped
     - stopped
     - 64,675 (19 min)
     -
   * - 2
     - 76,379 (17 min)
     -
     -
     - stopped
     -
   * - 3
     - 39,690 (28 min)
     -
     -
     -
     -
   * - 4
     - 25,642 (20 min)
     -
     -
     -
     - 68,011 (after five)
   * - 5
     - 19,845 (20 min)
     -
     -
     -
     -
   * - 6
     - 16,644 (16 min)
     -
     -
     -
     -
   * - 7
     - 14,499 (16 min)
     -
     -
     -
     -
   * - 8
     - 12,398 (27 min)
     -
     -
     -
     -
   * - 9
     - 10,828 (29 min)
     -
     -
     -
     -
   * - 10
     - 7,949 (74 min; one or two threads busy for its last 20 minutes)
     -
     -
     -
     -

In r78's first iteration, 58,550 of the 106,016 markers were met1 shorts and
13,580 met1 spacing; met2 had 11,289 shorts, met3 7,272 and met4 1,130. By
the fifth the met1 shorts were 14,644. With no reserve (r79) the guides
packed met1 and met2 to their last track and the router made 77% more
markers than on r70's guides.
That reserve (r80) left 45,554 overflow at global route, and the
router's markers rose on met2 to met4 (shorts 20,104, 33,515 and 10,240)
while met1's fell. A reserve on met1 alone (r81) moved met1 demand onto
met3 and met4: 6,406 overflow at global route, 6% fewer markers than r78
after the first iteration and 21% fewer after the second, and setup -0.083
ns at global route. r79, r80 and r81 were stopped to free the cores.

Where the markers are
---------------------

``scripts/route_markers.py`` maps the router's own report of r78's markers
after its ninth iteration (``drc.rpt-8.rpt``, 12,398 markers: met1 8,845,
met2 2,622, met3 667, met4 230), with the regions of ``runs/regions.txt``
and the macro outlines of ``runs/r70-macros.txt``. The script stops on an empty
report and on a line that it cannot read; both were tried once:

.. image:: images/r78-markers-8.png

Grey squares (34.5 um) hold no marker; blue 1 to 4, green to 19, yellow to
49, red to 149, magenta more. By region: where the hub meets the spine
1,868 (15.1%), the hub beside the second row 2,828 (22.8%), the channel
under the upper macros above the hub 1,337 (10.8%) and west of it 959
(7.7%), the spine east of the hub 753 (6.1%); 4,501 (36.3%) lie outside the
listed regions, most of them at the notch corner, over ``u_satcurve`` and
at the corners of ``u_coef[3]`` and ``u_satcurve``. These are the places
where r70's global route overflowed (``images/r70-congestion.png``): the
hub's mouth into the channel under the upper macros at the north-east
corner of ``u_coef[3]``, the hub's junction with the spine, and the guides
that global routing left over ``u_satcurve`` and ``u_coef[3]``, where
met1 to met4 are obstructed. The router's iterations also slowed there:
from the ninth on an iteration took 27 to 29 minutes with three of the
seven threads busy on average, and the eleventh 74 minutes, the last 20 of
them on one or two threads, waiting on the clips at those places.

r76's global route with no reserve, for comparison (no overflow mark outside
three gcells):

.. image:: images/r76-congestion.png

Going on from a saved database (r82)
------------------------------------

A detailed route of this size takes longer than a working session, and the
router writes no database until it ends. r82 ran it in parts, each an
OpenROAD session that reads the last part's database, routes for a bounded
number of iterations and writes its own (the commands of
``scripts/route_part.tcl``; r82 ran them from a scratch copy, and the
committed script was then run once, for one iteration, on r82's second
database, and gave its 81,440 markers again). The first part (iterations 0 and 1 on r70's global route) gave
106,016 and 81,380 markers, the same as r78 at the same thread count. The
second part read that database and repeated its markers (81,440 and 81,426,
about a minute an iteration): the router keeps the wires that a database
holds. The third part (iterations 0 to 4 of the schedule on the second
part's database) repeated them in its first three iterations (81,440,
81,426 and 81,433, about a minute each) and repaired from the fourth: 42,358
markers after 31 minutes, against r78's 39,690 after its fourth iteration
(28 minutes) from 76,379. So a long detailed route can go on in a later
session from a saved database at the cost of loading it, pin access and
three short iterations, about 15 minutes; the flow's route stage still runs
in one session. r82 was stopped after that iteration to free the cores.

What was not done
-----------------

No run reached a routed database of the current flow: r78 was still routing
(its twelfth iteration) when this record was written, and its later
iterations are not recorded here. At a fall of 13% to 27% an iteration and
half an hour or more each, it was not on course to end within a working
session. No antenna repair, extraction, timing on extracted parasitics, ECO,
sign-off run or B1 step ran on any of these runs. The place and the size of
the hot spots point at the density where the hub meets the spine and at
its mouth into the channel under the upper macros; no placement or
floorplan change was tried against them here.
