r103 and r104: the flow again on a new machine, and a detailed route with the macro nets routed first
======================================================================================================

The machine that held r95's build was replaced, and with it every database of
the earlier runs. r103 rebuilt the flow from the committed files, and r104
started a new detailed route on r103's global route with the route-parts
stage of commit 9850b77, which routes again, alone, the nets whose global
routes cross a macro's obstruction before the first part.

r103: synthesis to global route on the new machine
--------------------------------------------------

r103 was ``make grt THREADS=12`` in the working checkout at ca36acc with an
empty build folder, from 07:31 to 07:56 UTC. The stages from synthesis to the
clock tree gave r94's figures, and the own checks on the tree and on the
global route gave r94's results, so the placement is very likely the same
one. Only the global route differed.

.. list-table::
   :header-rows: 1

   * - Figure
     - r103 (new machine, from nothing)
     - r94 (copies of r88's synthesis, floorplan and grid)
   * - Cells after synthesis
     - 98,231 (8,395 flops)
     - not logged in r94's record; r57's record gives 98,231 and the run table 98,225, the count of r13
   * - Utilization at global placement
     - 45.23%
     - 45.23%
   * - Setup after placement, after the tree
     - +0.011, +0.024 ns
     - +0.011, +0.024 ns
   * - Hold after the tree (ff_n40C_1v95)
     - +0.048 ns
     - +0.048 ns
   * - clk_core local skew, ``scripts/check_skew.tcl`` on the tree
     - 0.378 ns (pass), clk_rtr 0.050 ns
     - 0.378 ns, 0.050 ns
   * - B1 rehearsal on the global route (``eco/b1_rehearsal.tcl``)
     - clamp 30 cells in 9 groups, flag 35 cells in 30 groups, 0 beyond reach
     - the same
   * - Global route overflow, first and after repair
     - 925, 1,320
     - 1,019, 1,330
   * - Setup at global route, before and after repair
     - -1.005, -0.062 ns
     - -0.856, -0.034 ns
   * - Hold at global route (ff_n40C_1v95)
     - -0.004 ns
     - +0.003 ns

The global router's first route left 925 overflow against r94's 1,019 on
what the checks show to be the same tree database, and r97's probes of r94's
tree at one and two threads had left 928. Whether the global router gives a
different route at the same thread count from run to run, or whether the
tool itself differs between the two machines, was not tested: both would
need another full global-route stage, and the cores went to r104. The
congestion lies where r94's did, over ``u_satcurve``'s east half, east of it
to the notch and where the hub meets the spine.

.. image:: images/r103-congestion.png

Hold at global route misses by 4 ps at ff_n40C_1v95, which the stage does not
repair. It is left to the route ECO, with the hold misses that extraction
finds (r101: -0.512 ns at ff_n40C_1v95).

r104: detailed route of r103 with the macro nets routed first
-------------------------------------------------------------

r104 is ``make route-parts THREADS=12`` in the working build, started at
08:14 UTC on r103's global route, against the flow's rule, which waits for a
global route without overflow, as r95 was. Before part 0 the stage found 39
nets whose global routes crossed a macro's obstruction and routed them again
alone::

   route-parts: 39 nets whose global routes crossed a macro's obstruction routed again alone, 0 still cross
