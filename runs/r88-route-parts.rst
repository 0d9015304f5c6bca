r88: detailed routing in parts on the placement with the held corner
====================================================================

``make grt`` and then ``make route-parts`` of commit 630c8d1 in the
working checkout's build (synthesis, floorplan and power grid as in r70,
their stamps unchanged), ``make`` at 12 threads and the router at its
pinned 12. The placement holds the hub's north-west corner and the channel
beside it to 40% of their sites during global placement (r86).

Global route
------------

The same figures as r86, which ran the same flow files at three threads in
another clone: 723 overflow at the first route, 1,074 after the design's
repair and 1,058 after the timing repair (``GRT-0096``), 6.343 m of wire
at the first route; setup -0.535 ns before repair and -0.041 ns after at
ss_100C_1v60, hold -0.079 ns at ff_n40C_1v95. After placement setup was
-0.102 ns, after the clock trees +0.082 ns (hold +0.044 ns).

Other checks on this build:

- ``make check-floorplan``: all checks passed (utilization 45.30% at
  global placement; keep-outs, pins, layers, 16 chains).
- ``make check-skew``: clk_core local skew 0.376 ns (budget 0.40 ns),
  clk_rtr 0.037 ns (budget 0.60 ns).
- ``eco/b1_rehearsal.tcl`` with ``ECO_DB`` set to the global-route
  database: both changes fit (clamp 24 gates on 32 cells in 6 groups, flag
  35 gates on 35 cells in 26 groups, none beyond reach).

What is left of the overflow: of the first route's 564 congested gcells,
190 lie at the notch corner and east of ``u_satcurve`` (1,400 to 1,760,
1,180 to 1,500 um; 138 of them vertical). Their reports name
``u_fifo_in``'s nets 429 times, then ``u_satcurve``'s read data (72),
``in_rd_data`` (58) and a clock leaf (36). The input FIFO's 1,430 cells lie
between x = 1,426 and 1,627 um and y = 1,207 and 1,501 um: in the strip of
about 56 um between ``u_satcurve`` and the notch and in the channel below
them. This was read from the congestion report and the database and not
tried against; it is where the next placement change would look.

Detailed routing starts on a global route that still overflows, against
the flow's rule, as r78 and r83 did, to measure whether the route now
converges at the corner that held r84's markers.

Markers by row
--------------

The router's own count (``DRT-0199``) after each row, with r83's on r70's
placement beside it (r84's from row 19, where r84 went on from r83's
part 4).

.. list-table::
   :header-rows: 1

   * - Row
     - r88
     - r83
   * - 0
     - 101,993
     - 106,016
   * - 1
     - 79,327
     - 81,380
   * - 2
     - 76,138
     - 76,379
   * - 3
     - 37,460
     - 39,690
   * - 4
     - 24,304
     - 25,642
   * - 5
     - 18,427
     - 19,845
   * - 6 (end of part 0)
     - 15,306
     - 16,644
   * - part 1's check step
     - 15,321
     - 16,647
   * - 7
     - 12,646
     - 14,432
   * - 8
     - 11,223
     - 12,847
   * - 9 (end of part 1)
     - 9,820
     - 11,927
   * - part 2's check step
     - 9,831
     - 11,941
   * - 10
     - 6,933
     - 9,333
   * - 11
     - 5,412
     - 7,871
   * - 12 (end of part 2)
     - 4,504
     - 7,106
   * - part 3's check step
     - 4,501
     - 7,111
   * - 13
     - 4,056
     - 6,682
   * - 14
     - 3,503
     - 5,948
   * - 15 (end of part 3)
     - 3,347
     - 5,530
   * - 16
     - 3,104
     - 5,289
   * - 17 (rips up every net of each window)
     - 7,324
     - 10,557
   * - 18 (end of part 4)
     - 4,188
     - 6,507
   * - 19
     - 3,210
     - 5,800 (r84)
   * - 20
     - 2,707
     - 5,070 (r84)
   * - 21 (end of part 5)
     - 2,474
     - 4,582 (r84)
   * - 22
     - 2,177
     - 4,089 (r84)
   * - 23
     - 2,170
     - 4,069 (r84)
   * - 24 (end of part 6)
     - 1,899
     - 3,803 (r84)
   * - 25 (rips up every net of each window)
     - 5,208
     - 8,898 (r84)
   * - 26
     - 3,449
     - 6,411 (r84)
   * - 27 (end of part 7)
     - 2,797
     - 5,242 (r84)
   * - 28
     - 2,370
     - 
   * - 29
     - 2,151
     - 
   * - 30 (end of part 8)
     - 2,141
     - 
   * - 31
     - 1,773
     - 
   * - 32
     - 1,639
     - 
   * - 33 (rips up every net of each window; end of part 9)
     - 3,081
     - 
   * - 34
     - 2,034
     - 
   * - 35
     - 2,020
     - 
   * - 36 (end of part 10; the route was stopped here)
     - 1,953
     - 

Part 0 (rows 0 to 6 in the router's own loop) took 1 h 22 min from its
start at 17:47:58 UTC, against 1 h 50 min in r83.

Where the markers are after part 0
----------------------------------

``scripts/route_markers.py`` on part 0's report with the boxes of
``runs/r84-regions.txt``. As in r83, the report that ``detailed_route
-output_drc`` wrote for part 0 holds fewer markers than the router's last
count (14,566 against 15,306, and 14,327 against 16,644 in r83); the
figures below are the report's.

.. list-table::
   :header-rows: 1

   * - Box
     - r88, part 0
     - r83, part 0
   * - Corner of the hub and ``u_coef[3]`` (760 to 840, 1,080 to 1,120 um)
     - 36
     - 2,507
   * - Hub at the spine (850 to 1,100, 600 to 720 um)
     - 5,181
     - 4,329
   * - Over ``u_coef[3]``, south-west of the corner
     - 9
     - 64
   * - Over ``u_satcurve``
     - 58
     - 290
   * - East of ``u_satcurve`` to the notch
     - 43
     - 118
   * - The channel under the upper macros west of the corner (100 to 760,
       1,097 to 1,294 um; counted with the same reading of the report)
     - 1,130
     - 670
   * - All
     - 14,566
     - 14,327

The corner that kept r84's markers is nearly clean after part 0, and the
markers over the macros fell; the channel west of the corner, which took
the cells that the corner no longer holds, has more.

.. image:: images/r88-markers-part0.png

After part 1 (row 9), by the same boxes (all figures from the reports,
which here match the router's counts):

.. list-table::
   :header-rows: 1

   * - Box
     - r88, part 1
     - r83, part 1
   * - Corner of the hub and ``u_coef[3]``
     - 28
     - 2,517
   * - Hub at the spine
     - 4,206
     - 3,786
   * - Over ``u_coef[3]``, south-west of the corner
     - 3
     - 77
   * - Over ``u_satcurve``
     - 46
     - 236
   * - East of ``u_satcurve`` to the notch
     - 62
     - 106
   * - The channel under the upper macros west of the corner
     - 617
     - 424
   * - Elsewhere
     - 5,475
     - 5,205
   * - All
     - 9,820
     - 11,927

.. image:: images/r88-markers-part1.png

Part 1 took 31 min from its second start (19:13:56 to 19:45:15 UTC),
against r83's 45 min.

After part 2 (row 12), 4,504 markers against r83's 7,106: the corner box
12 (r83: 2,274), the hub at the spine 2,087 (r83: 2,328), over
``u_satcurve`` 29 (217), east of ``u_satcurve`` 20 (25), the channel west
of the corner 133 (83), elsewhere 2,353 (2,187). Part 2 took 25 min
(19:45:15 to 20:10:14 UTC), against r83's 36.

.. image:: images/r88-markers-part2.png

After part 3 (row 15), 3,347 markers against r83's 5,530: the corner box
12 (r83: 2,230), the hub at the spine 1,823 (1,528), over ``u_satcurve``
24 (198), east of ``u_satcurve`` 12 (17), elsewhere 1,474 (1,478). Part 3
took 21 min (20:10:14 to 20:31:06 UTC), against r83's 29.

.. image:: images/r88-markers-part3.png

Parts 4 to 7 ran in a new working session from the kept part 3
(``make route-parts THREADS=12``, no stamp changed). By the same boxes
(from the reports, which match the router's counts):

.. list-table::
   :header-rows: 1

   * - Box
     - Part 4 (row 18)
     - Part 5 (row 21)
     - Part 6 (row 24)
     - Part 7 (row 27)
   * - Corner of the hub and ``u_coef[3]``
     - 2
     - 0
     - 0
     - 0
   * - Hub at the spine
     - 2,676
     - 1,659
     - 1,283
     - 2,274
   * - Over ``u_satcurve``
     - 33
     - 26
     - 25
     - 33
   * - East of ``u_satcurve`` to the notch
     - 0
     - 0
     - 0
     - 0
   * - Elsewhere
     - 1,477
     - 789
     - 591
     - 490
   * - All
     - 4,188
     - 2,474
     - 1,899
     - 2,797
   * - Start (UTC) and time
     - 20:51, 28 min
     - 21:19, 22 min
     - 21:41, 29 min
     - 22:10, 29 min

.. image:: images/r88-markers-part7.png

Parts 8 (rows 28 to 30, from 22:42 UTC) and 9 (rows 31 to 33, from
23:10 UTC) followed. During part 9, from about 23:17 to 23:45 UTC, a
mistaken ``make`` in a trial clone started a detailed route of its own at
12 threads beside it, so part 9's time is not comparable; its result is
not affected: at a fixed thread count, which the flow pins, the
router's result does not depend on the machine's load. After row 30 the hub at the spine held 1,802 of 2,141 markers (84%)
and elsewhere 312; after the rip-up-all row 33, 2,801 of 3,081 (91%) and
252.

.. image:: images/r88-markers-part9.png

After part 10 (row 36, from 23:26 UTC), 1,953 markers: the hub at the
spine 1,756 (90%), over ``u_satcurve`` 22, elsewhere 175. The cluster held
1,283 after row 24, 1,802 after row 30 and 1,756 after row 36, while the
rest of the block fell from 616 to 197. The route was stopped at 00:12 UTC
after part 10, with parts 0 to 10 kept outside the build folder, to free
the machine for a change aimed at the cluster (run r93).

.. image:: images/r88-markers-part10.png

After row 27 the markers lie in one cluster in the hub where it meets
the spine (81% of them), with a few over ``u_satcurve``'s north-east
corner; the rest of the block fell from 1,477 to 490 over these four
parts. The hub cluster falls between the rip-up-all rows and rises at
each of them (rows 17 and 25), as the corner box did in r83 and r84.

What the cluster is
-------------------

A script read part 8's database (not committed; it counted the placed
cells whose origin lies in a box, their area and their signal pins). In
the box of 180 by 110 um at 920 to 1,100 and 600 to 710 um, which holds the
cluster: 2,024 cells, 1,759 of them ``u_sequencer``'s, 62.2% of the area,
0.360 signal pins per um2. Two reference boxes of the same size gave 63.1%
and 0.321 (the hub at 850 to 1,030, 750 to 860 um) and 74.9% and 0.283
(the lanes at 1,300 to 1,480, 560 to 670 um). The cluster is not fuller
than the rest, but it has the most pins per area, and 1,586 of its 2,274
markers after row 27 are shorts, 1,602 on met1 and 610 on met2, between
``u_sequencer``'s own nets and ``res_st[77]``. Global routing saw little
there: 4 of the first route's 564 congested gcells and 12 of the repaired
route's 805 lie in the box, so the router reserve that global routing left
on met1 and met2 (30% and 25%) is what the pins of this logic use up.

Reading
-------

With the corner held lower, the box that kept 2,230 to 3,338 markers in
every part of r83 and r84 holds 36, 28 and 12 after parts 0 to 2, and the
total after row 12 is 37% below r83's (4,504 against 7,106). What is left
lies where the hub meets the spine (2,087, 46%) and spread over the hub
(the "elsewhere" column); the channel west of the corner, which took the
corner's cells, holds a little more than in r83 (133 against 83 after
row 12). Whether the route reaches zero is not yet known: the hub at the
spine fell by half from part 1 to part 2, and in r83 the same box fell
from 3,786 to 958 by row 24.

Not run: rows 37 on (the route was stopped after part 10),
antenna repair, the route ECO, finishing and sign-off. Run r89 extracted
part 3 and measured what the route ECO and sign-off would face
(``runs/r89-r90-wire-estimates.rst``). Parts 0 to 10 are
kept on the working machine outside the build folder; they are not part
of the repository, and a clean build remakes them from part 0.

A part stopped by the router
----------------------------

Part 1's check step stopped with DRT-1231 at another flop's reset pin,
``u_transform_fwd.vd\[1\]_reg/RESET_B``, as r84's part 5 had. ``make``
ran ``flow/route_parts_retry.tcl`` on the stopped part's log, which listed
the pin, and ran the part again from part 0's database with the wires of
its net (``net2690``) taken off: the path of the flow that r84 added, taken
here without a hand step. The stop and the retry cost about four minutes.
