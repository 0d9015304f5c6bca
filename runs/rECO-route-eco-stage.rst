rECO: the route ECO stage
=========================

Run rECO tried the timing and electrical ECO that follows detailed routing
(``make route-eco``, ``flow/route_eco.tcl`` with its round and extraction
sessions). No clean routed database of the current RTL exists and detailed
routing of the full design takes hours, so the stage ran in full on a small
routed test design, and only its extraction and repair ran at full size, on
the routed database of run r11. The figures below are from the scripts of
commit b7f5534. Every run used at most 4 threads, detailed routing of the
test design included (``ROUTE_ECO_DRT_THREADS=4`` in place of the pinned 12).

Test design
-----------

The test design was written for this run in a scratch build folder and is
not part of the repository. Its top is a module named ``ferrol_mme`` with a
registered 8x8 multiplier, an eight-stage shift register, and the two B1
tie cells ``u_config.u_overflow_tie`` and ``u_config.u_stepping_tie`` as
instances of ``conb_1``. ``flow/synth.tcl`` mapped it to 653 cells. A
script built it with the kit, settings and spare groups of the flow
(``flow/kit.tcl``, ``flow/settings.tcl``, ``flow/spares.tcl``) on a
320 x 320 um die: taps, rails and straps, global placement, 11 spare groups,
the clock tree with the flow's settings, global routing with antenna repair,
and detailed routing as ``flow/route.tcl`` does it. It ran no timing repair,
so that the misses were left for the ECO, and it pulled the flop
``u_mul.p[5]_reg`` into the far corner to give it a 300 um wire. The routed
database had 2,112 instances and 0 router markers.

The test constraints have the project's derates, drivers, loads and 0.75 ns
slew limit, a 0.40 ns setup uncertainty, and inputs with a minimum delay of
0 ns. The hold uncertainty is 0.30 ns instead of 0.05 ns, so that the
flop-to-flop paths of the shift register miss hold.

Each result below was written by the stage into ``rounds.rpt``. The passing
run is ``make route-eco`` with the test's database and constraints and a
clock period of 8.0 ns:

::

    round  setup ss_100C_1v60  hold ss_100C_1v60  setup ff_n40C_1v95  hold ff_n40C_1v95  slew  cap  fanout  added  resized  rerouted  markers  antenna  minutes
   routed              -0.668             -1.060               4.989             -0.597   164    1       0      -        -         -        -        -        -
        1              -0.222              0.977               5.168              0.115     9    0       0     43       17       105        0        0      0.5
        2               0.064              0.976               5.206              0.115     0    0       0      0        4        10        0        0      0.2

   PASS after 2 routed rounds: no timing, slew, capacitance or fanout miss, 0 router markers, 0 unrouted nets

The first round added 42 ``dlygate4sd3_1`` delay cells for hold and one
``buf_16``. The target took 46 s, and a second ``make route-eco`` rebuilt
nothing. With an impossible clock of 2.0 ns the stage ran its three rounds
and failed:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at ss_100C_1v60 (ns)
     - Hold at ff_n40C_1v95 (ns)
     - Slew misses
     - Result
   * - 8.0 ns, as routed
     - -0.668
     - -0.597
     - 164
     -
   * - 8.0 ns, after the ECO
     - +0.064
     - +0.115
     - 0
     - PASS in 2 rounds, exit 0
   * - 2.0 ns, as routed
     - -6.668
     - -0.597
     - 164
     -
   * - 2.0 ns, after the ECO
     - -6.466
     - -0.242
     - 0
     - FAIL after 3 rounds, exit 1, ``ferrol_mme.failed.odb`` kept and no
       ``ferrol_mme.odb``

At 2.0 ns hold repair left hold misses, since it does not insert a delay
cell that breaks setup. A scratch comparison of each output database with
its input found no spare or tie cell resized, moved or reconnected, no
unchanged cell moved, and no clock net with a pin added or lost other than
the antenna diode that antenna repair put on ``clk_core``. The same
comparison failed on a copy with one spare flop moved by a site.

Problems found on the way
-------------------------

The stage reached its present form through these failures, each seen in a
run on the test design or on r11's database:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Message
     - Cause and fix
   * - ``DRT-1010`` Unsupported non-orthogonal wire
     - Extraction had rewritten the router's patches as diagonal wires in
       the session that then routed. Each database is now extracted in a
       session of its own.
   * - ``EST-0027`` no estimated parasitics
     - With only the SPEF read, repair had no estimate for the nets that it
       changed and could not buffer (``RSZ-0075``). Every net is now
       estimated from the placement before the SPEF is read.
   * - ``GRT-0703`` no segment connects to the pin position
     - Setup repair removed buffers, which merges nets inside the
       incremental global route. Setup repair now keeps every buffer.
   * - ``RSZ-0074`` failed to build tree from global routes
     - In the second round, rebuffering read global routes that missed a
       pin that the first round had moved. It stopped the same way in a
       fresh session, so setup repair now skips rebuffering, and each round
       runs in sessions of its own.
   * - Crash in the fanout count
     - ``sta::max_fanout_violation_count`` crashed until a report had set up
       the checks, so the stage writes ``electrical.rpt`` first.
   * - ``ODB-0373`` connect iterm to dont_touch net ``clk_core``
     - Antenna repair put a diode on a held clock net. The clock nets are
       now held during repair only.
   * - ``RSZ-3006`` failed to insert buffer before loads
     - On r11's database, repair_design stopped on a scan net whose load was
       a spare flop held dont_touch. The spare flops stay free, and a spare
       cell that a repair resizes gets its own master back after that
       repair. On r11's database repair_design resized 22 spare cells.

Extraction and repair at full size
----------------------------------

The stage ran on r11's routed database (RTL of ac510d4, 156,485
instances, 419,751 router markers) with ``ROUTE_ECO_DB`` pointing at it and
``ROUTE_ECO_STOP_BEFORE_ROUTE=1``, which stops each round after legalization
and the removal of the changed nets' wires. The database has neither B1 tie
cell, since it predates commit 8bca3b0, and the stage noted that. The run
took 5 min at a peak of 3.5 GB.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Extraction, ss_100C_1v60 (max) and ff_n40C_1v95 (min)
     - 103 s
     - two SPEF files
   * - Reading, estimates, SPEF and measurement
     - 74 s
     - the figures of r11's route report: setup -14.857 ns, hold -0.350 ns
       at ff_n40C_1v95, 43,318 slew and 1,169 capacitance misses; hold
       -0.835 ns at ss_100C_1v60, as r11's sign-off found
   * - ``repair_design``
     - 65 s
     - 7,640 slew misses found, 6,023 cells resized, 663 buffers
   * - ``repair_timing -setup``
     - 21 s
     - 104 endpoints, 63 cells resized, 10 pin swaps, -0.024 ns left
   * - ``repair_timing -hold``
     - 9 s
     - 590 endpoints, 474 hold buffers, +0.050 ns
   * - Legalization with the unchanged cells locked
     - 10 s
     - 1,184 cells added (518 ``dlygate4sd3_1``, 7 ``dlymetal6s2s_1``), 6,064
       resized
   * - Wire removal
     - 4 s
     - 17,423 nets

The stage's report of the stopped round:

::

                       round  setup ss_100C_1v60  hold ss_100C_1v60  setup ff_n40C_1v95  hold ff_n40C_1v95   slew   cap  fanout  added  resized  rerouted  markers  antenna  minutes
                      routed             -14.857             -0.835               3.521             -0.350  43318  1169       0      -        -         -        -        -        -
   1 (estimated, not routed)              -0.024              0.052               4.216              0.050   1613   194       0   1184     6064     17423        -        -      5.0

The second row is not a result. Every net that repair changed lost its
extracted parasitics for a placement estimate, so the router's detours on
those nets, which made most of the -14.857 ns, are gone from it. On the test
design the first round's setup repair estimated +0.116 ns, and the routed
and extracted result was -0.222 ns. The 1,613 slew misses left are on nets
that kept their extracted parasitics, most of them around the sequencer, the
inverse transform and the coefficient macros' port-0 pins.

The first trial, with the spare flops held, stopped in repair_design after
4 min (``RSZ-3006``). The second, with spares restored once after hold
repair, ended with hold at -0.044 ns at ss_100C_1v60 after hold repair had
reached +0.050 ns, because the 22 restored spares had been resized before
it. Restoring after each repair gave the figures above.

What failed or went unchecked
-----------------------------

* Detailed routing, antenna repair and the rounds after the first were not
  run at full size, so the time of a full round and the stage's result on
  the block are not known. The incremental global route after repair was
  not run at full size either, and at global routing it did not end on
  r18's congested layout.
* No clean routed database of the current RTL exists, so the stage has not
  run on the design it is for, and ``make finish`` and ``make signoff`` will
  stop at ``make route-eco`` until timing closes there.
* The test design's output was not judged by the sign-off tool. The stage's
  own extraction gave the same figures as r11's route report on the same
  database, which is the only cross-check made.
* Setup repair skips rebuffering, so a long wire on a critical path is
  repaired only by ``repair_design`` and by sizing.
* The stage has not yet met a database that needs no round, where it takes
  the route stage's marker count from ``route.log``, nor one that the router
  leaves with markers. A missing input was seen to fail.
* The tt_025C_1v80 corner is not extracted or repaired by the stage.
* ``scripts/check_layout.tcl`` was not run on an ECO database. The cells that
  the ECO adds count in its spare reach like any other cell.
* The B1 ECO and its check now read the route ECO's database, and were not
  run on one.
