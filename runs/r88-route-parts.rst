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
placement beside it.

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

A part stopped by the router
----------------------------

Part 1's check step stopped with DRT-1231 at another flop's reset pin,
``u_transform_fwd.vd\[1\]_reg/RESET_B``, as r84's part 5 had. ``make``
ran ``flow/route_parts_retry.tcl`` on the stopped part's log, which listed
the pin, and ran the part again from part 0's database with the wires of
its net (``net2690``) taken off: the path of the flow that r84 added, taken
here without a hand step. The stop and the retry cost about four minutes.
