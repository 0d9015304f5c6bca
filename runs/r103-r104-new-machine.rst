r103, r104 and r108: the flow again on a new machine, and a detailed route with the macro nets routed first
===========================================================================================================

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

The global router's first route left 925 overflow against r94's 1,019,
although every check before it gave r94's figures. The stage's first route,
run again alone at one thread on r103's tree database, gave the same 925
overflow and the same 6,399,066 um of wire as at twelve threads, so the
global router does not depend on the thread count here. r94's tree database
was built from copies of r88's synthesis, floorplan and grid, and the tool on
the earlier machine may have differed; which of the two made the difference
was not found, since r94's databases are lost. The
congestion lies where r94's did, over ``u_satcurve``'s east half, east of it
to the notch and where the hub meets the spine.

.. image:: images/r103-congestion.png

The global-route stage was then run again (r108, ``make grt THREADS=3``) in a
clone at another path, from copies of r103's databases up to the tree, with
only the global-route stamp changed. It printed r103's figures line for line
(925, 1,314 and 1,320 overflow, -1.005 and -0.062 ns, hold -0.004 ns), and its
database and congestion report are byte for byte r103's::

   bbd0057c88ed39d24db43ac47c410da2  build/grt/ferrol_mme.odb (r108, 3 threads)
   bbd0057c88ed39d24db43ac47c410da2  build/grt/ferrol_mme.odb (r103, 12 threads)

So the stage, its repair included, gives one result whatever the thread
count and the checkout's path. The variation of the setup repair that r106
saw came between scratch sessions set up in different ways, not within the
flow's stage.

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

Part 0 (rows 0 to 6 in the router's own loop) took 1 h 21 min, from 08:14 to
09:35 UTC, as r95's did (1 h 22 min). The router's counts against r95's:

.. list-table::
   :header-rows: 1

   * - Row
     - r104
     - r95
   * - 0
     - 98,439
     - 99,506
   * - 1
     - 76,201
     - 76,794
   * - 2
     - 73,459
     - 73,698
   * - 3
     - 33,784
     - 33,935
   * - 4
     - 19,846
     - 19,076
   * - 5
     - 12,863
     - 12,159
   * - 6 (end of part 0)
     - 9,157
     - 8,984

By ``scripts/route_markers.py`` on part 0's report with ``runs/regions.txt``
and ``runs/r70-macros.txt``, 25 of the 9,157 markers lie inside a macro's
outline (``u_coef[4]`` 8, ``u_coef[1]`` 6, ``u_satcurve`` 6, ``u_coef[3]``
5), and 7 of them name the macro's obstruction. Most of the rest lie where
the hub meets the second macro row (2,253), the spine east of the hub
(1,848), the hub at the spine (1,378) and the channel under the upper
macros (2,357 over its three parts).

.. image:: images/r104-markers-part0.png

Part 1 stopped once with DRT-1231 at ``u_sequencer.bus_slot[1]_reg/RESET_B``,
and ``flow/route_parts_retry.tcl`` took the wires off its net (``net2723``)
and ran the part again from 09:39 UTC, as it is written to do.

Parts 1 to 10 took 23 (after the retry), 18, 15, 19, 12, 17, 40, 18, 11 and
12 minutes. Part 7 includes a hold of about 13 minutes (SIGSTOP from 11:47 UTC)
while a clean-clone CI run had the machine. The router's counts, from the
stage's log (``route-parts: row N``), against r95's:

.. list-table::
   :header-rows: 1

   * - Row
     - r104
     - r95
   * - 7
     - 7,658
     - 7,043
   * - 8
     - 6,490
     - 5,548
   * - 9 (end of part 1)
     - 5,509
     - 4,715
   * - 10
     - 3,485
     - 3,247
   * - 11
     - 2,513
     - 2,132
   * - 12 (end of part 2)
     - 2,122
     - 1,648
   * - 13
     - 1,437
     - 1,499
   * - 14
     - 1,289
     - 1,331
   * - 15 (end of part 3)
     - 1,121
     - 1,173
   * - 16
     - 988
     - 1,093
   * - 17 (rips up every net of each window)
     - 1,817
     - 1,602
   * - 18 (end of part 4)
     - 803
     - 881
   * - 19
     - 612
     - 713
   * - 20
     - 488
     - 582
   * - 21 (end of part 5)
     - 409
     - 482
   * - 22
     - 363
     - 442
   * - 23
     - 363
     - 428
   * - 24 (end of part 6)
     - 317
     - 389
   * - 25 (rips up every net of each window)
     - 872
     - 1,102
   * - 26
     - 354
     - 477
   * - 27 (end of part 7)
     - 283
     - 436
   * - 28
     - 280
     - 380
   * - 29
     - 264
     - 360
   * - 30 (end of part 8)
     - 264
     - 299
   * - 31
     - 249
     - 254
   * - 32
     - 219
     - 219
   * - 33 (rips up every net of each window; end of part 9)
     - 219
     - 302
   * - 34
     - 203
     - 241
   * - 35
     - 187
     - 210
   * - 36 (end of part 10)
     - 187
     - 197

After row 33, ``scripts/route_markers.py`` finds none of the 219 markers
inside a macro's outline (r95 after row 33: 302, about two thirds of them
inside). Of the 219, 104 lie in the spine east of the hub, in the mouth of
the channel between ``u_coef[1]`` and ``u_coef[4]``, 53 where the hub meets
the spine and 26 in the hub beside the second row, all on met1 and met2 and
one mcon. From row 18 on, r104 has fewer markers than r95 at every row but
row 32, where both had 219.

.. image:: images/r104-markers-part9.png

Part 10 ended with 187 markers after row 36 (r95: 197). Part 11 (rows 37 to
39) started at 12:43 UTC and was still running when the session that ran it
ended. The machine was then replaced again, and r104's build was lost with
it, so neither the last parts nor ``make route`` ran on r103's global route.
The RTL has since changed (r109 and r110).
