r46 to r54: the host port-0 write network
=========================================

Runs r46 to r54 were ``make grt`` in fresh clones of commit 35e28dd (r46 to
r50), 556acb5 (r51, r52) and 9f23b33 (r53, r54), reusing r43's synthesis, floorplan and power
grid (same inputs, so make started at global placement), with one change
each to ``flow/place_global.tcl``. r46 to r48 ran at eight threads, r49 to
r54 at seven, two side by side. Before them, the overflow of r43's first
global route was taken apart by global routing alone on r43's clock-tree
database, in separate OpenROAD sessions at four threads (not part of the
flow).

Diagnosis on r43's database
---------------------------

The flow's first global route (same layers, adjustments and ten rip-up
rounds) gave 6,524 overflow there (6,447 in the flow's own run, which also
loads the timing views). Each line below changed one thing:

.. list-table::
   :header-rows: 1
   :widths: 58 14 28

   * - Change
     - Overflow
     - Wirelength (m)
   * - none
     - 6,524
     - 6.48
   * - ``global_route -use_cugr`` (the other global router)
     - 180,169 wire overflow, 60,608 nets with overflow
     - 7.37
   * - 50 rip-up rounds instead of 10
     - 8,506
     - 7.25
   * - macros moved by up to 3.4 um so that each read-data face lies 0.8 um
       into its edge gcell (6.9 um), and the coefficient macros' sides on
       gcell lines, as the tool's notes on SRAMs at size describe
     - 6,770
     - 6.51
   * - the same with the read-data faces on gcell lines
     - 6,404
     - 6.50
   * - the same with the faces 3.6 um into their gcells
     - 6,576
     - 6.48
   * - the host port-0 network taken out (737 nets: every net on a port-0
       pin of a macro, through the buffers on it)
     - 1,387
     - 5.94
   * - its read data only taken out (288 nets)
     - 6,564
     - 6.47
   * - its write side only taken out (449 nets)
     - 1,288
     - 5.96

The other router, more rounds and the macro edges' place on the gcell grid
did not change the overflow beyond the spread of single runs (or raised it).
The write side of the host port-0 network did: without it four fifths of the
overflow went. That side is 41 buses (``host_wdata[31:0]`` and
``host_addr[8:0]``) from the configuration unit, each to the port-0 pins of
the six coefficient macros and ``u_satcurve`` and to the write multiplexers
of ``u_state`` and ``u_sine``: pins on three faces, the first row's in the
south channel, the second row's under the upper band and the upper row's in
the north channel. Their Steiner trees ran straight across the macro rows,
and placement's repair put buffers on them (named ``wire`` and
``load_slew``) that legalization moved to either side of a macro, for
example ``load_slew2982`` above ``u_coef[4]`` driving ``wire2981`` below it.
The configuration unit itself stood in the channel under the upper macros
above the hub's east side (about 1,850 of its cells at x 1,200 to 1,400 um),
not at the notch corner.

The runs
--------

Each run holds buffers at fixed points during global placement, as the
capture registers are held, and releases them for legalization.

.. list-table::
   :header-rows: 1
   :widths: 8 52 14 26

   * - Run
     - Change
     - First route
     - After repair, setup / hold at global route
   * - r43
     - none (the flow of r42)
     - 6,447
     - 7,654, -0.047 / -0.018 ns
   * - r46
     - each write bus gets a buffer for the second row at the top of the
       lane gap east of the hub, under the notch, which drives the second
       row and a buffer for the first row at the gap's south end, and a
       buffer for the upper units in the north channel beside the notch
       (122 buffers)
     - 4,168
     - 4,789, -0.047 / -0.070 ns
   * - r47
     - the two row buffers at the hub's north-east and south-east corners
       instead, so that the trunk runs down the hub, and a buffer on every
       port-0 net of the upper macros in the opening east of each and on
       the first row's read data at the hub (400 buffers)
     - 6,292
     - stopped
   * - r48
     - r46's row buffers with r47's buffers on the upper macros' port-0
       nets (304 buffers)
     - 6,603
     - stopped
   * - r49
     - r46 with the second row's buffer where the strip under the notch
       meets the channel under the upper macros, west of the notch
     - 3,205
     - 3,858, +0.020 / -0.014 ns
   * - r50
     - r46 with a buffer on each of ``u_satcurve``'s port-0 read-data nets
       in the channel between it and the notch
     - 4,450
     - stopped
   * - r51
     - r49 as landed (commit 556acb5)
     - 3,205
     - 3,858, +0.020 / -0.014 ns: the same placement and global route as
       r49
   * - r52
     - r51 with r50's read-data buffers
     - 3,171
     - stopped
   * - r53
     - r51 with a buffer on each of the first row's port-0 read-data nets
       (after the capture registers) in the south channel at the hub's
       south-east corner, so that they rise through the hub (96 buffers)
     - 3,021
     - 3,447, -0.029 / -0.006 ns
   * - r54
     - r51 with ``u_satcurve`` upright (R0), so that its port 0 faces the
       channel beneath it and the configuration unit, and its pins joined to
       the second row's write buffer
     - 3,166
     - stopped

Where the overflow lay, as listed by the first route's congestion report
(which lists a little less than the total; over a macro means gcells
without tracks; "hub column" is x 782 to 1,242 um outside the macros, from
the south edge to the north edge):

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Place
     - r43
     - r46
     - r47
     - r48
     - r49
     - r50
   * - over ``u_coef[3]``
     - 1,555
     - 661
     - 1,389
     - 659
     - 648
     - 529
   * - over ``u_coef[4]``
     - 1,311
     - 667
     - 436
     - 1,371
     - 345
     - 1,134
   * - over ``u_satcurve``
     - 752
     - 746
     - 642
     - 938
     - 706
     - 464
   * - notch corner (x over 1,637 um, y over 1,140 um)
     - 322
     - 696
     - 77
     - 1,046
     - 192
     - 737
   * - hub column
     - 658
     - 437
     - 2,249
     - 1,090
     - 472
     - 385
   * - elsewhere
     - 1,699
     - 841
     - 1,318
     - 1,372
     - 710
     - 1,065
   * - listed in all
     - 6,297
     - 4,048
     - 6,111
     - 6,476
     - 3,073
     - 4,314

r46 cut the first route by a third. What it left in the notch were the
configuration unit's wires to the second row's buffer under the notch,
which cut through the notch corner (host write data and its repair buffers,
696 there). With that buffer west of the notch (r49) they went, and the first
route fell to 3,205, with setup met at global route after repair. A trunk
down the hub (r47) filled the hub's east side with the first row's trunk and
read data (2,249 in the hub column), and buffers on all port-0 nets of the upper
macros (r47, r48) pulled the configuration unit toward the notch corner, so
that the write buses crossed ``u_coef[4]`` and the notch again (1,371 and
1,046 in r48). Buffers on ``u_satcurve``'s read data alone (r50) lowered the
overflow over ``u_satcurve`` from 746 to 464, but the first route rose to
4,450 with more over ``u_coef[4]`` (1,134) and in the notch corner (737).
On the landed flow (r52) they gave 3,171 against 3,205, with 543 over
``u_satcurve`` against 706 and more over ``u_coef[4]`` (475 against 345),
so their gain was not told apart from the spread of single runs and they
were not kept.

The first row's read data (r53) took the overflow over ``u_coef[4]`` from
345 to 143 and in the notch corner from 192 to 80, which shows where it had
crossed, but the hub column and ``u_coef[3]`` took on more (472 to 578 and
648 to 788). The first route fell from 3,205 to 3,021 and the route after
repair from 3,858 to 3,447, with setup at global route after repair -0.029
ns against +0.020 ns. The first-route gain lies within the spread of single
runs, setup got worse, and the hub, already the fullest region, carried the
difference, so it was not kept.

With ``u_satcurve`` upright (r54) its host read and write data no longer
crossed it, but its port-1 read data to the saturation unit did: the
overflow over it stayed at 699 (225 of it ``sat_rd_data``), and the first
route gave 3,166 against 3,205. The orientation stays mirrored, as the
specification has it, since port 1's read is the timed half-cycle path.

To get a second sample of r51 and r53, both were run again at six threads
(r55, r56, not in the table): each gave exactly the same first route (3,205
and 3,021) and r56 the same route after repair's first step, so placement
and global routing do not depend on the thread count, and the spread of
single runs that the records cite comes from changes to the flow, not from
repeats of one flow.

What is left in r49 and r51: the loop's wires over ``u_coef[3]`` (648, the
inverse transform's results and the sequencer's operand multiplexers
between the hub and the loop cells that placement puts in the channel under
the upper macros west of the hub), ``u_satcurve``'s own read data to the
configuration unit over ``u_satcurve`` (407 of its 706), and 1,182 in the hub column
and elsewhere, most in open gcells of the hub, the spine and the channel
under the upper macros.

r51's checks (as r49's): clk_core local skew 0.352 ns (budget 0.40 ns), clk_rtr 0.052
ns, both pass (``make check-skew``); the floorplan check (``make check-floorplan``)
passed on r46's and r51's placements. The B1 rehearsal on r49's global route: the clamp fitted (24 gates on 33
cells in 5 groups); the flag did not (35 gates on 35 cells in 23 groups, one
cell beyond reach: the mapping put the buffer that takes over the STATUS
bit's tie net in ``spare_281``, 89 um from the tie cell, while the buffer of
``spare_282`` stood 12.8 um from it). On r46 the same buffer lay 109 um away.
The mapping ranked each spare group by its tie cell, and a group spreads
over up to 30 um; commit 9f23b33 ranks it by the cell that the gate would
take there. With that, both changes fit on r42's, r46's, r49's and r51's
global routes (r51: clamp 33 cells in 8 groups, flag 35 cells in 24 groups,
0 beyond reach).

Layout pictures: ``images/r46-congestion.png`` and
``images/r49-congestion.png`` (the repaired layout, overflow in orange).
