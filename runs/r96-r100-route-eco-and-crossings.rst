r96 to r102: the route ECO at full size, wires across the macros, and repair on calibrated estimates
====================================================================================================

These runs ran beside r95's detailed route (``make route-parts
THREADS=12`` in the working build), on copies of its databases and of
r88's and r94's, at 1 to 3 threads. r96 tried the route ECO stage with its
routing on a routed database of full size for the first time. r97 to r99
followed the markers that r95 kept inside the macros' outlines
(``runs/r93-r94-spine-cluster.rst``, r95) back to global routing and
tried a cure. r100 tried the repair that r96 showed the ECO cannot route
at the global-route stage, on calibrated estimates, r101 measured
r98's database on its extraction, and r102 let r100's setup repair run on.

r96: the route ECO on r88's part 10
-----------------------------------

``flow/route_eco.tcl`` of commit fa113e7 at 3 threads (``THREADS=3
ROUTE_ECO_DRT_THREADS=3``), in a clone with its own build folder, on
r88's part 10 (router row 36, 1,953 markers, every net routed)
(``ROUTE_ECO_DB``). Its session log, with the times since the round
began:

::

   route-eco: session 0: setup at ss_100C_1v60 slack -4.616 ns, hold at ss_100C_1v60 slack -0.675 ns, hold at ff_n40C_1v95 slack -0.277 ns, 38863 slew misses, 387 capacitance misses (67 s)
   route-eco: session 0: 966 cells added (... 424 dlygate4sd3_1 ...) and 5081 resized, legalized (156 s)
   route-eco: session 0: wires taken off 13927 nets (160 s)
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   route-eco: session 0: incremental global route done (1536 s)

The detailed route that followed took 11 minutes for pin access and then
1 h 11 min for its first pass (router row 0), which ended with 332,707
markers, more than the 99,506 that r95's route of the whole block from
nothing had after the same row. The second pass had 312,456 after 30% of
its windows when the run was stopped, 2 h 7 min after it began, to free
its threads.

What it shows: the ECO, as written, takes the wires off every net whose
pins changed or moved, which after one round of repair on the extracted
parasitics is 13,927 nets (13% of the block's 104,927), and routes them
again into a routed block whose channels are full. Its first pass leaves
the block worse than a route from nothing, so the stage would cost at
least another full detailed route a round, with three rounds allowed.
The ECO's repair has to move ahead of detailed routing, where routing
again is a global route: run r89 found that the stages' estimates give a
third of the extracted capacitance, and run r90 that calibrated estimates
in every stage overfill the block. Repair at the global-route stage alone
on calibrated estimates is not tried yet.

r97: global-routing probes on r94's clock-tree database
-------------------------------------------------------

Each probe read ``build/cts/ferrol_mme.odb`` (r94's tree), took the
clock nets' non-default rules off and set the routing layers and layer
adjustments as ``flow/global_route.tcl`` does, ran a bare global route at
1 or 2 threads, and counted the nets with guides across a macro's
obstruction. ``scripts/macro_crossings.tcl``, added with this record,
counts them: a guide on a layer where the macro's abstract obstructs the
area that the guide covers, more than one gcell inside the outline. It was
seen to fail on a database without guides (the tree stage's). On r94's
global route (``build/grt``, after the stage's repair) it gives:

::

   macro_crossings: u_coef\[1\].u_macro 3 nets
   macro_crossings: u_coef\[3\].u_macro 9 nets
   macro_crossings: u_coef\[4\].u_macro 10 nets
   macro_crossings: u_satcurve.u_macro 16 nets
   macro_crossings: 38 nets have guides across a macro's obstruction (796146 guides read)

Among them are two roots of the clock trees, ``clknet_0_clk_core_regs``
across ``u_coef[4]`` and ``clknet_0_clk_rtr`` across ``u_satcurve``.
The probes (the first two counts by an inline copy of the same test on
met1 to met3):

.. list-table::
   :header-rows: 1

   * - Probe
     - Time
     - Overflow
     - Nets across a macro
     - Result
   * - FastRoute as the flow runs it (10 congestion iterations)
     - 67 s
     - 928
     - 27
     - the baseline
   * - FastRoute with 50 congestion iterations
     - 524 s
     - 776
     - 23
     - fewer, not none
   * - CUGR (``global_route -use_cugr``)
     - 16 s
     - 165,110
     - 64
     - not usable as set up: it reported 0 clock nets
   * - the baseline, then ``-start_incremental``, the crossing nets made
       dirty (a pin taken off and put back; a cell moved and moved back;
       layer adjustments at 0), ``-end_incremental``
     - about 2 min
     - 928
     - 27
     - nothing routed again (GRT-0009: rerouting 0 nets)
   * - the baseline, then only the crossing nets routed again
       (``grt::add_net_to_route``, as ``set_nets_to_route`` does, and
       ``global_route``)
     - about 1 min
     - (their own route only)
     - 0 of those routed again
     - routed alone, the nets take the shortest way round the macros;
       the other nets' guides stay

The last probe, written as ``reroute_macro_crossings`` in
``flow/macro_crossings.tcl``, routed the 38 nets of r94's final global
route again with none left across a macro (796,146 guides before, 794,933
after). On a database without detailed wires those nets see no other
net's demand.

r98: the markers' nets routed again on a copy of r95's part 7
--------------------------------------------------------------

A trial script (not part of the flow) read a copy of r95's part 7 (row 27,
436 markers), took the nets that its report names in a marker beside a
macro's instance (8 nets: ``sat_rd_addr[7]``, ``sat_rd_addr[5]``,
``net3106``, ``net3119``, ``u_config.c1367``, ``net2665``, ``net2066`` and
the clock root ``clknet_0_clk_core_regs``), took their wires off, routed
them globally alone (18,181 um; with the block's wires in place the global
router's capacity was 562,399 against 1,359,463 on the empty block, so
the other nets' wires counted as blockages), and ran the router's check
step and rows 28 to 33 as a route part does, at 3 threads. Against r95's
own part 8 and 9 from the same part 7:

.. list-table::
   :header-rows: 1

   * - Row
     - r98
     - r95
   * - check step
     - 781
     - 438
   * - 28
     - 151
     - 380
   * - 29
     - 134
     - 360
   * - 30
     - 134
     - 299
   * - 31
     - 108
     - 254
   * - 32
     - 83
     - 219
   * - 33 (rips up every net of each window)
     - 83
     - 302

After row 33, ``scripts/route_markers.py`` finds no marker inside any
macro's outline (r95 after row 33: 204), 11 in the cluster's box and 72
elsewhere, all on met1 and met2:

.. image:: images/r98-markers.png

The flow takes this up in the route stage (``flow/route.tcl``), which
runs after the last route part: the nets that the last part's report
names beside a macro are routed again globally alone and then in detail,
from the check step and row 28 (``cure_first_row``) until no marker is
left or the rows run out, ahead of the antenna rounds. The route parts
(``flow/route_parts.tcl``) are not changed, so that r95 goes on under the
same stamps. Routing the crossing nets again before the first detailed
pass, with ``reroute_macro_crossings`` in the route parts' part 0, would
keep the markers from arising at all; it changes the route parts' inputs
and is left for the next route from global routing.

r99: the route stage's new step on a copy of r95's part 10
-----------------------------------------------------------

``flow/route.tcl`` of commit ce1ce77, in a clone whose only other change
was ``drt_threads`` at 3 instead of the pinned 12, on copies of r95's
part 10 (row 36, 197 markers) and its report, with a ``done`` file that
named that part. The stage routed again the 7 nets that the report names
beside a macro (part 7's eight less ``net2066``), and then:

::

   route: detailed route of part 10 (rows 34 to 36), Number of violations = 197
   route: 7 nets in markers beside a macro routed again globally: u_config.c1367 net3119 {sat_rd_addr\[7\]} net3106 clknet_0_clk_core_regs {sat_rd_addr\[5\]} net2665
   route: check step, Number of violations = 813
   route: row 28, Number of violations = 74
   route: row 29, Number of violations = 65
   route: row 30, Number of violations = 65
   route: row 31, Number of violations = 63
   route: row 32, Number of violations = 63
   route: row 33, Number of violations = 63
   route: row 34, Number of violations = 63

It was stopped there, after 39 minutes, to free its threads; its rows
took 4 to 6 minutes each at 3 threads, and it wrote no report of the 63
markers. In r95's part 12 (row 42), 55 of its 153 markers lay outside the
macros: 30 in a patch of ``u_mechanical``'s logic at about x = 1,050 to
1,120 um and y = 770 to 840 um (met1 shorts between its own nets), 11 at
x = 1,260 um, y = 525 um just north of ``u_coef[1]``, and 6 at the corner
of the hub and ``u_coef[3]``. Whether these clear in the later rows is not
yet known.

r100: the global-route stage's repair on calibrated estimates
--------------------------------------------------------------

A copy of ``flow/global_route.tcl`` of commit a14beda in which the two
``set_wire_rc`` lines were replaced by ``scripts/wire_rc_trial.tcl`` and
``set_estimated_rc`` for ss_100C_1v60 and ff_n40C_1v95 (so that every
estimate of the stage, repair's included, takes the calibrated wire
parasitics), on r94's clock-tree database, at 3 threads, into a scratch
folder. Placement and the tree were r94's, built on the LEF's rules. The
stage ran in about 25 minutes (r94's: 8 minutes at 12 threads). Against r94's own global-route stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - r94 (the LEF's rules)
     - r100 (calibrated)
   * - setup at ss_100C_1v60 before repair (the stage's own estimate)
     - -0.856 ns
     - -6.470 ns
   * - repair_design
     - 793 slew and 1 capacitance misses found; 751 cells resized, no
       buffer, +0.1% area
     - 7,547 slew and 28 capacitance misses found; 7,068 cells resized,
       3,050 buffers, +2.3% area
   * - overflow: first route, after repair_design, final
     - 1,019; 1,192; 1,330
     - 921; 1,934; 1,972
   * - setup at ss_100C_1v60 after the bounded setup repair
     - -0.034 ns
     - -2.588 ns (TNS -461 ns)
   * - hold at ff_n40C_1v95
     - +0.003 ns
     - -0.093 ns
   * - slew misses at ss_100C_1v60, calibrated estimate
     - 44,530 (r94's database measured on the calibrated estimate, r89)
     - 1,651

The worst path after repair runs inside ``u_saturation``, from
``at[32]_reg`` to ``sum[20]_reg``: a 0.93 ns clock-to-output, three
buffers of a fanout tree, and then a carry-save and final-adder chain of
about twenty cells, fourteen of them ``xor2`` in series, each 0.4 to
0.75 ns with slews of 0.3 to 0.63 ns on nets of 7 to 55 fF; it arrives at
19.615 ns against 17.027 ns required. The setup repair stopped at its
pass limit with -2.501 ns, having resized 940 cells and inserted 149
buffers. So with wires priced as extraction prices them, the block misses
the 75 MHz clock by about 2.5 ns after the flow's repair, in the adder
chains rather than on long wires. The route ECO's first round on r88's
part 3 had estimated +0.057 ns (r89), but the nets that it took the
wires off were then estimated on the LEF's rules, a third of their
capacitance, so that figure was too good. Repair at the global-route
stage on calibrated estimates is not kept in the flow: its overflow rose
by half, and setup still misses by 2.5 ns.

The stage's congestion picture (1,523 congested routing cells in its last
route's report):

.. image:: images/r100-congestion.png

r101: r98's database on its extraction
---------------------------------------

``flow/route_eco.tcl`` of commit a14beda at 3 threads, stopped before
routing (``ROUTE_ECO_STOP_BEFORE_ROUTE=1``), on r98's database (r95's
part 7 with the macro nets routed again and rows 28 to 33, 83 markers),
into a scratch folder, and ``scripts/check_skew.tcl`` on the same database
with the extraction of ss_100C_1v60 that the stage wrote
(``CHECK_SKEW_SPEF``). The stage's ``rounds.rpt``:

::

                       round  setup ss_100C_1v60  hold ss_100C_1v60  setup ff_n40C_1v95  hold ff_n40C_1v95   slew  cap  fanout  added  resized  rerouted
                      routed              -5.845             -1.208               5.432             -0.512  38283  378       0      -        -         -
   1 (estimated, not routed)              -0.080              0.158               5.408              0.051   1582   18       0   1435     5388     15661

The estimate after repair prices the 15,661 nets whose wires it takes
off on the LEF's rules (r100), so it is too good. The skew check:

::

   check_skew: clk_core spread over 8399 register clock pins 2.009 ns, from 4.392 ns at u_lane[0].aligned[33]_reg/CLK to 6.402 ns at spare_358_flop/CLK
   check_skew: clk_core capture earliest -1.780 ns, spare_279_flop/CLK (rise) to u_config.satsel[23]_reg/CLK (rise)
   check_skew: clk_core capture latest   +1.878 ns, u_satcurve.u_macro/clk0 (fall) to u_satcurve.rw_rdata[31]_reg/CLK (rise)
   check_skew: FAIL clk_core: local skew 1.878 ns, budget 0.40 ns, 4518 of 18970 pairs over (1901 capture early, 2617 late)
   check_skew: pass clk_rtr: local skew 0.135 ns, budget 0.60 ns

On r88's route after row 15 the same check had given 1.240 ns and setup
-4.628 ns (r89). r94's placement and tree, routed by r95, are worse on
extraction in both, although r94's tree stage had measured 0.378 ns on
its estimate; the worst pairs run from spare flops and from the SRAMs'
clock pins, as in r89. The skew and the setup on extraction stay open.

Where the tree's delay grows on that extraction: a trial script (not part
of the flow) read r98's database with r101's SPEF and took, for each
clock net, the latest arrival at its loads less the arrival at its
driver. The root of the register tree stands out: ``clknet_0_clk_core_regs``,
from ``clkbuf_0_clk_core_regs`` at (1,222.7, 903.0) um, just west of
``u_coef[4]``, to its two children at (879.1, 900.3) and (1,572.7,
666.4) um, takes 0.614 ns to its later child and 0.417 ns more than to its
earlier one. It is one of the nets that r94's global route ran across
``u_coef[4]`` and that r98 routed again round the macro. The next nets, the
leaves of the fifth level, take 0.03 to 0.15 ns. This was read, not
repaired; a tree whose root branches do not straddle a macro is not tried.

r102: r100's setup repair, run on
---------------------------------

A trial script (not part of the flow) read r100's global-route database
with the calibrated estimates of both corners (``set_estimated_rc``) and
ran ``repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes
3000`` at 3 threads, without legalizing or routing again afterwards:

::

   e16: start setup -2.588 ns, tns -461.1
       final |      24 |    2772 |      476 |      3 |   599 |    +0.4% |   -0.639 |      -56.9 |      -21.4 |    124 | u_lane\[1\].pp_high\[23\]_reg/D
   e16: after repair_timing setup -0.639 ns, tns -21.4, 627 s

It removed 24 buffers, resized 2,772 cells (all up), inserted 476 buffers
and swapped pins on 599 cells, for 0.4% more area. The flow's global-route
stage bounds its setup repair at 150 passes (``route_repair_passes``),
where r100 stopped at -2.501 ns. The worst path left runs from
``u_coef[1].rd_data[9]_reg`` through lane 1's multiplier to
``pp_high[23]_reg``, and its capture clock arrives 0.452 ns before its
launch clock (4.252 against 4.704 ns), so the clock skew takes most of
what is left.

The same script run again with the repair followed by ``detailed_placement``
and a full global route with the stage's settings (the clock nets' rules
taken off, the layer adjustments, 10 congestion iterations), measured
on the calibrated estimates of the new routes:

::

   e16: after repair_timing setup -0.639 ns, tns -21.4, 444 s
   e16: after legalizing and routing again setup -3.583 ns, tns -251.7, hold -0.195 ns
   e16: slew misses 2197
   e16: 65 nets across a macro

with an overflow of 2,358 (r100: 1,972; r94: 1,330). The gain does not
survive legalization and a new global route: the sized-up cells and new
buffers are pushed aside and the routes detour further, so setup falls
back to -3.583 ns. Repair on estimates alone, however far it runs, does
not close this block; the slack has to come from wiring that is shorter
or less crowded, or from the clock tree's skew.
