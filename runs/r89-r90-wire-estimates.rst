r89 and r90: wire estimates against extraction
==============================================

Run r89 measured r88's detailed route with extracted parasitics before the
route had finished, to see what the route ECO and sign-off would face. It
found that every stage before extraction estimated a third of the wire
capacitance that extraction finds, and the clock tree a third of its wire
delay. Run r90 tried the flow with estimates calibrated from that
measurement, from global placement to global route.

What r89 ran
------------

All of r89 ran in a clone of commit b5de525 at 1 to 3 threads, on copies
of r88's databases: the global route (``build/grt``) and part 3 of the
detailed route (router row 15, 3,347 markers, every net routed).

1. The route ECO stage, stopped before its first route:
   ``ROUTE_ECO_DB=<part 3> ROUTE_ECO_STOP_BEFORE_ROUTE=1`` with
   ``flow/route_eco.tcl`` at 3 threads. It extracted part 3 at
   ss_100C_1v60 (max rules) and ff_n40C_1v95 (min rules) and ran one
   round of repair on the extracted parasitics. Its ``rounds.rpt``:

   ::

                          round  setup ss_100C_1v60  hold ss_100C_1v60  setup ff_n40C_1v95  hold ff_n40C_1v95   slew  cap  fanout  added  resized  rerouted
                         routed              -4.628             -0.670               5.535             -0.275  38594  383       0      -        -         -
      1 (estimated, not routed)               0.057              0.153               5.594              0.050   1743   19       0    961     5054     13897

   At r88's global route, with the flow's estimates, setup was -0.041 ns,
   hold -0.079 ns and 833 pins missed the 0.75 ns slew limit.

2. The own clock-skew check (``scripts/check_skew.tcl``) on part 3 with
   the extracted SPEF of ss_100C_1v60 in place of the placement estimate
   (the option ``CHECK_SKEW_SPEF``, added with this record; r89 ran a
   copy of the script with the same lines, and the script as committed
   gave the same lines again; ``make check-skew-final`` runs it on the
   final database in ``make checks``):

   ::

      check_skew: clk_core spread over 8410 register clock pins 1.130 ns, from 4.232 ns at u_coef[1].rd_data[2]_reg/CLK to 5.362 ns at u_lane[2].mul_base[29]_reg/CLK
      check_skew: clk_core capture earliest -1.022 ns, u_lane[2].round_dest[1]_reg/CLK (rise) to spare_244_flop/CLK (rise)
      check_skew: clk_core capture latest   +1.240 ns, u_coef[4].u_macro/clk1 (fall) to u_coef[4].rd_data[25]_reg/CLK (rise)
      check_skew: FAIL clk_core: local skew 1.240 ns, budget 0.40 ns, 1984 of 18750 pairs over (802 capture early, 1182 late)
      check_skew: pass clk_rtr: local skew 0.112 ns, budget 0.60 ns

   At the clock-tree stage of r88 the same check, on the estimate, gave
   clk_core 0.376 ns.

3. The calibration (``scripts/calibrate_wire_rc.tcl`` and
   ``scripts/calibrate_wire_rc.py``, added with this record): the
   estimated wire capacitance of each net on r88's global-route database,
   against the extracted capacitance and resistance of the same net in
   part 3. ``calibrate_wire_rc.py`` was seen to fail on a SPEF whose
   capacitance unit was changed to FF and on a cell LEF given in place of
   the technology LEF.

Diagnosis
---------

The flow set ``set_wire_rc -signal -layer met2`` and ``-clock -layer
met3`` in every stage, and global-route estimates took each layer's rules
from the technology LEF. Those are the rules of a bare wire: area and edge
capacitance, no neighbours, and the nominal sheet resistance. Extraction
with the kit's max rules adds the coupling to the dense neighbours of a
routed block, and the route is longer than the Steiner tree. Over the
nets with more than 20 fF of estimated wire (the ones whose wire sets
their delay), ``calibrate_wire_rc.py`` printed:

.. list-table::
   :header-rows: 1

   * - Estimate (LEF rules)
     - Corner
     - Nets
     - Extracted / estimated capacitance
     - Extracted resistance over the LEF's
   * - global route, signal
     - ss_100C_1v60
     - 4,158
     - 2.554
     - 1.251
   * - global route, signal
     - ff_n40C_1v95
     - 4,158
     - 2.090
     - 0.832
   * - global route, clock
     - ss_100C_1v60
     - 203
     - 2.420
     - 6.186 (met3)
   * - placement, signal
     - ss_100C_1v60
     - 3,224
     - 3.362
     - 1.593
   * - placement, signal
     - ff_n40C_1v95
     - 3,224
     - 2.760
     - 1.046
   * - placement, clock
     - ss_100C_1v60
     - 132
     - 3.028
     - 5.230 (met3)

The resistance column sums every resistor of a net, vias included, per um
of estimated length; for clock nets the via stacks down to each flop's pin
dominate it. So repair at placement and global route saw a third of the
load on every long net, the clock tree builder balanced branches whose wire
delay it underrated by the same factor, and the setup, hold, slew and skew
figures of r88 before routing were optimistic: the extracted block missed
setup by 4.6 ns, slew on 38,594 pins and the skew budget by 0.84 ns.

The calibrated estimates
------------------------

``scripts/wire_rc_trial.tcl`` (``set_estimated_rc``) holds the
calibration as two tables:

- ``place_layer_rc_scale``: each routing layer's LEF capacitance and
  resistance per um times 2.55 and 1.25 at ss_100C_1v60 and 2.09 and 0.83
  at ff_n40C_1v95 (``set_layer_rc``), for global-route estimates: the
  first two columns of the table above;
- ``place_wire_rc``: resistance and capacitance per um for placement
  estimates and the clock-tree builder (``set_wire_rc``): signal 1.42
  ohm/um and 0.262 fF/um at ss_100C_1v60, 0.934 ohm/um and 0.215 fF/um at
  ff_n40C_1v95; clock 0.969 ohm/um and 0.207 fF/um, and 0.739 ohm/um and
  0.169 fF/um, the clock figures per um of global-route length.

The same tools with ``CAL_RULES=trial``, on r88's global-route database:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup (ns)
     - Hold, worst of both corners (ns)
     - Slew misses
     - clk_core setup skew (report_clock_skew, ns)
     - Extracted / estimated capacitance, signal nets above 20 fF, ss and ff
   * - global-route estimate, LEF rules (the flow)
     - -0.041
     - -0.079
     - 833
     - 2.396
     - 2.554, 2.090
   * - placement estimate, LEF rules (the flow)
     - +0.431
     - +0.050
     - 2
     - 2.324
     - 3.362, 2.760
   * - global-route estimate, calibrated
     - -4.488
     - -0.688
     - 44,300
     - 3.350
     - 0.970, 0.966
   * - placement estimate, calibrated
     - -5.033
     - -0.046
     - 42,127
     - 2.874
     - 0.976, 0.970
   * - extraction of part 3 (item 1)
     - -4.628
     - -0.670
     - 38,594
     - 3.334
     - 1

On the same database the calibrated estimates give the extracted block's
figures within a few percent. The calibration is from one placement of one
floorplan; another placement may need it measured again with the same two
scripts.

r90: the flow with the calibrated estimates
-------------------------------------------

r90 was ``make grt THREADS=3`` in a clone of b5de525 with its own build
folder, started from copies of r88's synthesis, floorplan and power grid,
with every stage's ``set_wire_rc -signal -layer met2`` and ``-clock -layer
met3`` replaced by ``set_estimated_rc`` of the calibrated set (the same
tables and procedure as ``scripts/wire_rc_trial.tcl``, there in
``flow/wire_rc.tcl`` and ``flow/settings.tcl``; global placement, placement,
the clock tree, global routing, the route stages and the skew check). It
ran beside r88's detailed route at 12 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - r88 (LEF estimates)
     - r90 (calibrated)
   * - Repair at placement (``repair_design``)
     - +0.9% area, 2,259 resized, 1,454 buffers in 2,240 nets
     - +4.5% area, 8,370 resized, 6,824 buffers in 8,070 nets
   * - Density of the hub / lanes after placement
     - 64.2% / 49.0%
     - 72.5% / 55.8%
   * - Setup after placement (``place: worst slack``)
     - -0.102 ns
     - -3.530 ns
   * - clk_core latency at ss_100C_1v60, min / mean / max, spread (tree stage)
     - 2.722 / 2.920 / 3.136, 0.414 ns
     - 3.919 / 4.348 / 4.764, 0.844 ns
   * - Setup and hold after the tree
     - +0.082 ns, +0.044 ns
     - -1.888 ns, +0.037 ns
   * - First global route: overflow
     - 723
     - 10,955 (met1 2,997, met2 4,159, met3 2,579, met4 1,220)
   * - Setup on the first global route, before repair
     - -0.535 ns
     - -32.492 ns
   * - Pins over the slew limit on the first global route
     - not counted
     - 208,113

The stage's repair on the global routes was stopped after 25 minutes
without finishing its first pass over the nets: like ``repair_design`` at
placement, which took about half an hour at 3 threads, it spent the time
rebuilding the Steiner trees of a few large nets (a stack of the process
read with gdb showed ``RepairDesign::repairNet`` in
``EstimateParasitics::updateParasitics`` and ``stt::SteinerTreeBuilder``).
The first global route was then made again in a session of its own from
r90's clock-tree database, with the same settings, to read its worst path
and draw its congestion. The worst path is the core reset's tree from
``u_reset_core.sync_stage2_reg`` through 20 buffers to
``u_transform_inv.queue[2]_reg/RESET_B`` (recovery), with 16.8 ns of clock
latency at its launch: on a route that overflows by 10,955, the clock and
reset nets take long detours, and the calibrated estimates then price them
at their extracted capacitance. The overflow lies where the hub meets the
spine, across the macros beside it and at the notch corner:

.. image:: images/r90-congestion.png

Reading: with estimates that match extraction, repair at placement adds
five times the buffers and a third more resizing, the hub's cells rise
from 64% to 73% of its free area, above the 68% that the tool's notes give
as routing clean on four layers, and global routing overflows fifteen
times as much. The calibrated flow is not kept. The flow goes on
estimating with the LEF's rules, and the repair that the wires need is
left to the route ECO on the extracted layout, whose first round on r88's
part 3 estimated +0.057 ns with 961 buffers and 5,054 resized cells
(item 1). The clock tree is not repaired by the ECO: the skew that the
extraction shows is open, and a tree built on calibrated clock estimates
(r90's tree stage) had 0.844 ns of spread by its own estimate, so the
calibration alone does not give a tree within budget either.

r91: the clock tree on calibrated clock estimates
------------------------------------------------

r91 ran only the clock-tree stage (``make cts THREADS=3`` in a clone of
c79b1da, on a copy of r88's placement, whose stamps matched), with the
clock wires alone at the calibrated values of ``place_wire_rc``
(``set_wire_rc -corner ... -clock``) and the signal wires at the LEF's
rules. ``scripts/check_skew.tcl`` then measured the tree with the
calibrated estimates of r90 (signal and clock), beside r88's tree measured
the same way:

.. list-table::
   :header-rows: 1

   * - Tree
     - clk_core spread (ns)
     - clk_core local skew (ns)
     - Pairs over 0.40 ns
     - clk_rtr local skew (ns)
   * - r88 (built on the LEF's clock rules)
     - 0.797
     - 0.709
     - 534 of 18,812
     - 0.093
   * - r91 (built on the calibrated clock rules)
     - 0.758
     - 0.710
     - 732 of 18,818
     - 0.093
   * - r88's route after row 27, extracted (r92: the finish stage on a copy of part 7)
     - 1.142
     - 1.218
     - 1,966 of 18,747
     - 0.110

The tree stage of r91 gave setup +0.026 ns and hold +0.032 ns, against
r88's +0.082 and +0.044 ns, on their own estimates. Building the tree on
the calibrated clock rules does not lower the skew: the latest sinks are
the same (a spare flop at the end of a long leaf, and the SRAM clock pins
hung on register leaves, whose read-data capture pairs set the local
skew), so the budget needs a change to the tree's structure, not to its
wire model. Routing then adds about half a nanosecond more, where the
clock nets share the congested hub.

Where routing adds it: over r88's 748 clock nets with more than 5 fF of
estimated wire, extraction at ss_100C_1v60 gave a median of 2.6 times the
placement estimate's capacitance (the factor of the signal nets), but the
upper nets of the tree gave 4 to 6.4 times. The global route had already
taken them round: for example (placement estimate, global-route estimate
on the LEF's rules, extraction part 3, in fF) ``clknet_leaf_1_clk_core``
82.9, 206.6 and 533.2; ``clknet_5_28__leaf_clk_core_regs`` 49.7, 113.7 and
296.9; ``clknet_4_15_0_clk_core_regs`` 56.5, 105.7 and 279.2;
``clknet_4_13_0_clk_core_regs`` 67.1, 95.8 and 271.2. The clock nets lose
their non-default rules before global routing (``flow/global_route.tcl``,
since the router did not end with them) and are routed with the signals
on met3 and met4 through the same congested channels, so branches that
the tree builder balanced on straight wires reach their registers at
different times. Giving the tree's upper nets their routes ahead of the
signals is not tried yet.

Not done
--------

- The ECO was not routed; its estimate after one round (961 buffers, 5,054
  cells resized, 13,897 nets to route again) was not tried.
- The tt_025C_1v80 corner was not calibrated; no stage repairs there.
- The SPEFs are of an unfinished route (3,347 markers); how much the
  shorts among its wires change its capacitance was not measured.
- r90's repair on the global routes did not finish, and r90 was not
  routed in detail; its setup after that repair is not known.
