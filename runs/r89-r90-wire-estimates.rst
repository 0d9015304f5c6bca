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

Not done in r89
---------------

- The ECO was not routed; its estimate after one round (961 buffers, 5,054
  cells resized, 13,897 nets to route again) was not tried.
- The tt_025C_1v80 corner was not calibrated; no stage repairs there.
- The SPEFs are of an unfinished route (3,347 markers); the shorts among
  its wires change little of its capacitance, and nothing here measures
  how much.
