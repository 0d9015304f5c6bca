r83: detailed routing in parts
==============================

``make route`` of the flow at commit b09c818 on r70's global route (the
build of r70, made by ``make grt`` in a fresh clone of 66441a6 from an
empty build; no stage before detailed routing changed since). The router
ran at its pinned 12 threads. The run was stopped during part 5, when the
working session ended; parts 0 to 4 are complete and a new ``make route``
goes on from part 4.

What changed
------------

Detailed routing took longer than a working session (r78: eleven
iterations in about five hours at seven threads), and a stopped route was
lost. The route-parts stage (``flow/route_parts.tcl``) now writes a
database after the router's rows 0 to 6 and after every three rows that
follow, each stamped with the stage's inputs and its marker count, and a
later part goes on from the last with one incremental check step over the
block and then the next rows of the router's default schedule
(``flow/drt_schedule.tcl``), one ``drt::step_dr`` each.

The first version ran the parts in one OpenROAD process (commits ae5483c
and 18ba909). There the check step of part 1 counted 33,291
markers against part 0's 16,644: the router kept part 0's markers beside
those that the check found again. The run was stopped, each part now runs
in a process of its own, and part 0's database, made by the same commands
on the same inputs, was kept: its stamp file was written again by hand for
the new stage's inputs (``make route-parts`` would otherwise have routed
it again, about 1 h 50 min). A clean build routes part 0 itself.

Markers by row
--------------

The router's own count (``DRT-0199``) after each row. Rows 0 to 6 match r78
at seven threads marker for marker; from row 7 the steps differ from the
router's own loop, which also widens the window of a row while markers
grow.

.. list-table::
   :header-rows: 1

   * - Part
     - Rows
     - Check step after loading
     - After each row
     - Time (started, UTC)
   * - 0
     - 0 to 6
     - \-
     - 106,016; 81,380; 76,379; 39,690; 25,642; 19,845; 16,644
     - 09:36, 1 h 50 min
   * - 1
     - 7 to 9
     - 16,647
     - 14,432; 12,847; 11,927 (r78: 14,499; 12,398; 10,828)
     - 12:05, 45 min
   * - 2
     - 10 to 12
     - 11,941
     - 9,333; 7,871; 7,106 (r78 row 10: 7,949 after 74 min)
     - 12:50, 36 min
   * - 3
     - 13 to 15
     - 7,111
     - 6,682; 5,948; 5,530
     - 13:26, 29 min
   * - 4
     - 16 to 18
     - 5,535
     - 5,289; 10,557 (row 17 rips up every net of each window); 6,507
     - 13:55, 45 min
   * - 5
     - 19 to 21
     - \-
     - stopped in row 19 by the end of the working session
     - 14:40, not complete

Reading
-------

The markers fall by 5% to 15% a row from row 7 on, with rows of 9 to 20
minutes, against r78's 27 to 74 minutes for rows 8 to 10 in the router's own
loop. Row 17, the first rip-up-all row after row 2, doubled them, and row 18
brought them back to 6,507. Whether the route reaches zero is not yet
known: 5,530 markers remain after part 3, in the places that r78 showed
(where the hub meets the spine, at the hub's mouth under the upper macros,
on the guides over ``u_satcurve`` and ``u_coef[3]``). Not run: antenna
repair, the route ECO, finishing and sign-off.

The tool's lines are in ``build/route_parts/route_parts.log`` of this build
(not part of the repository).
