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
