r93 and r94: the u_sequencer cluster where the hub meets the spine
=================================================================

r88's detailed route kept 84 to 91% of its markers in one box of 180 by
110 um (920 to 1,100 um by 600 to 710 um) from row 27 to row 36, while the
rest of the block fell to 175 (``runs/r88-route-parts.rst``). The box holds
1,759 of ``u_sequencer``'s cells; its area is no fuller than the hub's or
the lanes' (62% against 63% and 75%), but it has the most signal pins per
area (0.360 per um2 against 0.321 and 0.283), its markers are met1 and met2
shorts between ``u_sequencer``'s own nets, and global routing saw only 4
of its 564 congested gcells there. Two changes were tried at global route.

r93: more of the tracks left to the detailed router in the box
---------------------------------------------------------------

r93 was ``make grt THREADS=12`` in a clone of c5570de on copies of r88's
databases up to the clock tree (their stamps matched, so only the global
route ran), with ``set_global_routing_region_adjustment`` over the box at
0.6 on met1, 0.5 on met2 and 0.2 on met3 (the flow leaves 0.3, 0.25 and 0.1
everywhere), set in ``flow/global_route.tcl`` from a new table in
``flow/settings.tcl``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r88
     - r93
   * - First global route: overflow
     - 723
     - 3,321
   * - After repair
     - 1,058
     - 3,904
   * - Congested gcells in the box, first route
     - 4
     - 625
   * - Congested gcells over ``u_satcurve``, first route
     - 79
     - 317
   * - Setup at ss_100C_1v60 before and after repair
     - -0.535, -0.041 ns
     - -0.551, -0.325 ns
   * - Hold at ff_n40C_1v95 after repair
     - -0.079 ns
     - -0.076 ns

.. image:: images/r93-congestion.png

The box's own pins need the tracks that r93 took from global routing: its
demand did not move elsewhere, it overflowed in the box, and the nets that
pass through spilled over ``u_satcurve``. Not kept.

r94: the cluster held below the placer's density
------------------------------------------------

r94 was ``make grt THREADS=12`` in a clone of c6a847b with its own build
folder, started from copies of r88's synthesis, floorplan and power grid,
with a third region in ``place_partial_blockages``: the box (920 to 1,100
um by 600 to 710 um) may take cells on 50% of its sites during global
placement, as r86 held the hub's north-west corner at 40%. Half of the
sites brings the box's 62% of cell area and 0.36 signal pins per um2 to
about the hub's and the lanes' pin density (0.32 and 0.28).

.. list-table::
   :header-rows: 1

   * - Figure
     - r88
     - r94
   * - Density after placement: hub / lanes / upper / west
     - 64.2% / 49.0% / 46.3% / 58.4%
     - 63.2% / 49.3% / 46.4% / 59.0%
   * - Setup after placement
     - -0.102 ns
     - +0.011 ns
   * - clk_core spread at ss_100C_1v60 (tree stage); local skew (own check)
     - 0.414 ns; 0.376 ns
     - 0.456 ns; 0.378 ns
   * - Setup and hold after the tree
     - +0.082 ns, +0.044 ns
     - +0.024 ns, +0.048 ns
   * - First global route: overflow
     - 723
     - 1,019
   * - After repair
     - 1,058
     - 1,330
   * - Congested gcells of the first route: cluster box / over ``u_satcurve`` / east of it to the notch / elsewhere
     - 4 / 79 / 96 / 366
     - 1 / 245 / 120 / 411
   * - Setup at ss_100C_1v60 on the global routes, before and after repair
     - -0.535, -0.041 ns
     - -0.856, -0.034 ns
   * - Hold at ff_n40C_1v95 after repair
     - -0.079 ns
     - +0.003 ns

On r94's databases the floorplan check passed (``make check-floorplan``:
45.23% at global placement), the skew check passed (clk_core 0.378 ns,
clk_rtr 0.050 ns, on the tree stage's estimate) and ``eco/b1_rehearsal.tcl``
on the global route found both B1 changes fitting (clamp 24 gates on 30
cells in 9 groups, flag 35 gates on 35 cells in 30 groups, none beyond
reach).

``scripts/calibrate_wire_rc.tcl`` with ``CAL_RULES=trial`` on the global
routes (the estimate that matched r88's extraction within a few percent,
``runs/r89-r90-wire-estimates.rst``) gave setup -5.238 ns, hold -0.124 ns,
44,530 slew misses and a clk_core setup skew of 3.020 ns
(``report_clock_skew``), against -4.488 ns, -0.688 ns, 44,300 and 3.350 ns
on r88's global routes: the route ECO will face about what r89 measured.

.. image:: images/r94-congestion.png

The box is clear at global route, and timing after repair is no worse.
The overflow rose by 296, most of it over ``u_satcurve`` and where the
spine leaves the hub eastward, and the markers that r88 kept over
``u_satcurve``'s north-east corner are the ones that break LVS in r92, so
that corner is where r94's detailed route needs watching. The rule was
landed so that the next detailed route, started in the working build from
r94's global route (copied, with matching stamps), tests it; whether the
cluster routes clean is not yet known.

r95: detailed route of r94
--------------------------

r95 is ``make route-parts THREADS=12`` in the working build of e659df9,
started at 01:01:50 UTC from r94's global route (copied into the build;
only the route-parts stamp changed). Part 0 (rows 0 to 6 in the router's
own loop) took 1 h 22 min, as r88's did.

.. list-table::
   :header-rows: 1

   * - Row
     - r95
     - r88
   * - 0
     - 99,506
     - 101,993
   * - 1
     - 76,794
     - 79,327
   * - 2
     - 73,698
     - 76,138
   * - 3
     - 33,935
     - 37,460
   * - 4
     - 19,076
     - 24,304
   * - 5
     - 12,159
     - 18,427
   * - 6 (end of part 0)
     - 8,984
     - 15,306

By ``scripts/route_markers.py`` on part 0's report (which this time holds
the router's count, 8,984): the cluster's box 645 (r88's part 0: 5,181),
the corner of the hub and ``u_coef[3]`` 116 (36), over ``u_satcurve`` 226
(58), east of it to the notch 103 (43), elsewhere 7,887. The markers over
``u_satcurve`` are about four times r88's, in a band along its east half,
where r94's global route overflowed.

.. image:: images/r95-markers-part0.png

Parts 1 to 16 ran in a new working session from the kept part 0 (``make
route-parts THREADS=12``, no stamp changed), from 02:35 UTC. Parts 1, 5, 7
and 13 each stopped once with DRT-1231 (a pin without an access point:
``u_config.packet_addr[15]_reg/RESET_B``,
``u_config.packet_remaining[3]_reg/RESET_B``,
``u_mechanical.te_new[20]_reg/RESET_B`` and
``u_sequencer.recent_left[4]_reg/RESET_B``), and
``flow/route_parts_retry.tcl`` took the wires off that pin's net
(``net2629``, ``u_config.link_rst_n``, ``net2719``, ``net2708``) and ran
the part again, as it is written to do. The stops cost 3, 5, 14 and 7
minutes (part 7 stopped late in row 25). The router's counts, from the stage's
log, against r88's:

.. list-table::
   :header-rows: 1

   * - Row
     - r95
     - r88
   * - 7
     - 7,043
     - 12,646
   * - 8
     - 5,548
     - 11,223
   * - 9 (end of part 1)
     - 4,715
     - 9,820
   * - 10
     - 3,247
     - 6,933
   * - 11
     - 2,132
     - 5,412
   * - 12 (end of part 2)
     - 1,648
     - 4,504
   * - 13
     - 1,499
     - 4,056
   * - 14
     - 1,331
     - 3,503
   * - 15 (end of part 3)
     - 1,173
     - 3,347
   * - 16
     - 1,093
     - 3,104
   * - 17 (rips up every net of each window)
     - 1,602
     - 7,324
   * - 18 (end of part 4)
     - 881
     - 4,188
   * - 19
     - 713
     - 3,210
   * - 20
     - 582
     - 2,707
   * - 21 (end of part 5)
     - 482
     - 2,474
   * - 22
     - 442
     - 2,177
   * - 23
     - 428
     - 2,170
   * - 24 (end of part 6)
     - 389
     - 1,899
   * - part 7's check step
     - 418
     - (not recorded)
   * - 25 (rips up every net of each window)
     - 1,102
     - 5,208
   * - 26
     - 477
     - 3,449
   * - 27 (end of part 7)
     - 436
     - 2,797
   * - 28
     - 380
     - 2,370
   * - 29
     - 360
     - 2,151
   * - 30 (end of part 8)
     - 299
     - 2,141
   * - 31
     - 254
     - 1,773
   * - 32
     - 219
     - 1,639
   * - 33 (rips up every net of each window; end of part 9)
     - 302
     - 3,081
   * - 34
     - 241
     - 2,034
   * - 35
     - 210
     - 2,020
   * - 36 (end of part 10)
     - 197
     - 1,953 (the route was stopped here)
   * - 37
     - 169
     -
   * - 38
     - 158
     -
   * - 39 (end of part 11)
     - 152
     -
   * - 40
     - 148
     -
   * - 41 (rips up every net of each window)
     - 188
     -
   * - 42 (end of part 12)
     - 153
     -
   * - 43
     - 149
     -
   * - 44
     - 134
     -
   * - 45 (end of part 13)
     - 118
     -
   * - 46
     - 111
     -
   * - 47
     - 107
     -
   * - 48 (end of part 14)
     - 105
     -
   * - 49 (rips up every net of each window)
     - 820
     -
   * - 50
     - 135
     -
   * - 51 (end of part 15)
     - 112
     -
   * - 52
     - 93
     -
   * - 53
     - 90
     -
   * - 54 (end of part 16)
     - 90
     -

Parts 1 to 16 took 20, 14, 11, 17, 9, 13, 17, 11, 7, 9, 10, 10, 26, 13,
54 and 15 minutes, the stopped runs left out (r88: 22 to 29 each). Part 15
(rows 49 to 51) was held (SIGSTOP) for ten minutes from 06:31 UTC while a
clean-clone CI run used eight threads.

Where the markers are
~~~~~~~~~~~~~~~~~~~~~

``scripts/route_markers.py`` on each part's report (which holds the
router's count). From part 1 on, the script also counts the markers inside
each macro's outline and those of them that name the macro's instance (an
obstruction of the SRAM) among their sources; that count was added to the
script for this record.

.. list-table::
   :header-rows: 1

   * - Part (row)
     - All
     - Cluster's box
     - Over ``u_satcurve`` (its obstruction)
     - Over ``u_coef[1]``, ``[3]``, ``[4]`` (their obstructions)
     - Outside the macros
   * - 1 (9)
     - 4,715
     - 376
     - 188 (137)
     - 133 (95)
     - 4,394
   * - 2 (12)
     - 1,648
     - 150
     - 175 (126)
     - 103 (77)
     - 1,370
   * - 3 (15)
     - 1,173
     - 121
     - 167 (119)
     - 90 (67)
     - 916
   * - 4 (18)
     - 881
     - 76
     - 253 (189)
     - 73 (56)
     - 555
   * - 5 (21)
     - 482
     - 34
     - 167 (133)
     - 64 (48)
     - 251
   * - 6 (24)
     - 389
     - 30
     - 126 (105)
     - 66 (49)
     - 197
   * - 7 (27)
     - 436
     - 24
     - 187 (154)
     - 88 (64)
     - 161
   * - 8 (30)
     - 299
     - 11
     - 115 (103)
     - 40 (33)
     - 144
   * - 9 (33)
     - 302
     - 11
     - 157 (153)
     - 47 (40)
     - 98
   * - 10 (36)
     - 197
     - 5
     - 92 (92)
     - 31 (24)
     - 74
   * - 11 (39)
     - 152
     - 3
     - 72 (72)
     - 23 (19)
     - 57
   * - 12 (42)
     - 153
     - 2
     - 74 (74)
     - 24 (24)
     - 55
   * - 13 (45)
     - 118
     - 2
     - 52 (52)
     - 12 (12)
     - 54
   * - 14 (48)
     - 105
     - 2
     - 48 (48)
     - 12 (12)
     - 45
   * - 15 (51)
     - 112
     - 2
     - 55 (55)
     - 12 (12)
     - 45
   * - 16 (54)
     - 90
     - 2
     - 48 (48)
     - 12 (12)
     - 30

The markers outside the macros fall row by row (4,394 to 197), and the
cluster's box, which kept 84 to 91% of r88's markers from row 27 on, holds
30. The markers inside the macros' outlines do not fall below about 190:
they are shorts and spacing misses on met1 to met3 between signal wires
and the SRAMs' obstructions (none on met4). The SRAM abstracts obstruct
met1 and met2 over the whole macro and met3 over nearly all of it, so no
wire may cross them there. These wires follow their global routes: r94's
global route gave 41 nets guides on met1 to met3 across ``u_coef[1]``,
``u_coef[3]``, ``u_coef[4]`` and ``u_satcurve`` (for example ``net3106``,
a horizontal met1 guide from x = 1,421 to 1,524 um at y = 1,435 um, inside
``u_satcurve``), where global routing, with overflow allowed, ran them
through gcells of no capacity. The detailed router's windows (seven gcells,
48 um) cannot take such a wire round a macro 400 to 680 um wide, so these
markers are expected to stay to the end of the route.

.. image:: images/r95-markers-part6.png

From row 42 on, the markers inside the macros (60 to 98) are more than
half of those left (60 of 90 after row 54), and the route goes on to the schedule's last row,
since the parts end only at no marker. Part 17 was running when this was
recorded; the route goes on from part 16 in the working build with ``make
route-parts THREADS=12``, and ``make route`` then routes the macro nets
again (r98, r99).
