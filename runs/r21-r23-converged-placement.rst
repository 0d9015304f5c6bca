r21 to r26: clean clones to global route, and a global placement that converges
================================================================================

Runs r21, r23, r25 and r26 were ``make grt`` in fresh clones with an empty
environment, at eight threads. r21 ran commit f4f67c7 (the stage of r19,
the clock tree of r20 and the spare groups of r22). r23 ran commit 9c3b4fd,
which differs from it in one setting of the global placer.

The global placer diverged
--------------------------

Every global placement at 45% utilization up to r22 ended the same way::

   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0695834, HPWL increase: 48.1644%.
   [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
   [WARNING GPL-0999] Revert to iter:  445 overflow: 0.168 HPWL: 3540796725

The placer stopped near iteration 450 and went back to a snapshot with a
density overflow of 0.17 instead of its target of 0.10, so legalization had
to spread cells that still overlapped. With the revert turned off, the
placer stopped with ``GPL-0307`` and the advice to lower ``max_phi_coef``,
its largest step of the density penalty. At 1.0 in place of 1.05 it ran
2,225 iterations to an overflow of 0.0997 with no divergence, and its HPWL
fell from 3.54 m to 3.32 m. The flow now sets ``place_max_phi_coef``.

Trials at a bare global route
-----------------------------

As in r19, each trial placed r18's power-grid database and ran a bare
global route (no repair, no tree, nets of more than 500 pins left out).

.. list-table::
   :header-rows: 1

   * - Trial
     - Placer
     - Overflow
     - Wirelength
   * - ref (r19)
     - density 0.70, step 1.05, reverted at 0.17
     - 44,272
     - 7.10 m
   * - phi100
     - density 0.70, step 1.0, converged
     - 35,383
     - 6.47 m
   * - phi100d060
     - density 0.60, step 1.0, converged
     - 40,349
     - 7.00 m

The lower density still spread the units further apart and routed worse,
as in r19, so the density stays at 0.70.

The flow from clean clones
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r21 (f4f67c7)
     - r23 (9c3b4fd)
   * - Utilization at global placement
     - 45.33%
     - 45.55%
   * - Setup after placement (ss_100C_1v60)
     - -0.419 ns
     - -0.281 ns
   * - clk_core local skew (``make check-skew``)
     - 0.357 ns, pass
     - 0.493 ns, 2 of 18,363 pairs over (fail)
   * - Setup and hold after the tree
     - +0.050 ns, +0.049 ns
     - +0.144 ns, +0.050 ns
   * - First global route: overflow, wirelength
     - 25,162, 7.13 m
     - 17,536, 6.86 m
   * - Setup at global route before repair
     - -1.647 ns
     - -0.923 ns
   * - Last global route: overflow, wirelength
     - 26,765, 7.43 m
     - 18,932, 6.96 m
   * - Setup and hold at global route after repair
     - -0.402 ns, -0.080 ns
     - +0.026 ns, +0.010 ns

Run r25 repeated r23 in a clean clone with one change, the global placer's
routability mode, which had lowered the bare route of the converged placer
from 35,383 to 32,225 overflow (6.70 m against 6.47 m). Through the whole
flow it changed little and cost timing, so the flow keeps it off:

.. list-table::
   :header-rows: 1

   * - Figure
     - r23
     - r25 (routability mode)
   * - Setup after placement, after the tree
     - -0.281 ns, +0.144 ns
     - +0.082 ns, +0.148 ns
   * - First global route: overflow, wirelength
     - 17,536, 6.86 m
     - 17,410, 7.08 m
   * - Last global route: overflow, wirelength
     - 18,932, 6.96 m
     - 18,733, 7.21 m
   * - Setup and hold at global route after repair
     - +0.026 ns, +0.010 ns
     - -0.244 ns, -0.027 ns

In r23 the setup repair at global route met timing (18 endpoints, all
repaired with 10 resized cells and 4 buffers removed), and the full route
after it kept the slack positive. The overflow fell by 30%. It lies over
the second macro row where the spine meets the upper band and the notch
corner, over the west end of the second row, where the lane field reaches
the upper band through the 50 um west strip, and over the notch.

.. figure:: images/r23-congestion.png

   r23's last global route: the overflow (orange) over the second macro
   row, the west strip and the notch.

r23's two skew pairs start at spare flip-flops, whose clocks arrive
earliest (spare_162_flop at 2.534 ns against a mean of 2.902 ns), and end
on scan inputs: the worst is spare_169_flop to u_saturation.md[15]_reg
(+0.493 ns, capture late).

The flow as landed
------------------

Run r26 was ``make grt`` and ``make check-skew`` in a clean clone of commit
6f6dd55, which adds the clock-tree fix of r24 to r23's flow. Placement is
r23's. After the tree, setup is +0.144 ns and hold +0.050 ns, and clk_core's
local skew is 0.342 ns (clk_rtr 0.057 ns), within budget. The first global
route left 17,593 overflow, the last 18,653, and setup and hold at global
route after repair are +0.012 ns and +0.034 ns.

.. figure:: images/r26-congestion.png

   r26's last global route, the flow as landed.

What failed or went unchecked
-----------------------------

* Global routing still overflows, so detailed routing was not started.
* clk_core's local skew failed on r23's placement; the fix of r20 had
  been judged on r18's placement. Run r24 found the cause (three spare flops
  alone on a branch above the leaf level) and closed it at 0.342 ns.
* Legalization moved one cell by 1,022.7 um in r23 (``max displacement``
  in the placement log); the cell was not traced.
* The spare groups take 5.79% of the standard-cell area in r23, above the
  5% with which the outline is sized; utilization is within the one-point
  tolerance.
