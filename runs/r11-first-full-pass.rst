r11: first full pass to GDS and the whole sign-off
==================================================

Run r11 rebuilt the block from a clean build folder through every stage of
``make`` (synthesis to GDS) on the frozen RTL of ac510d4: synthesis to global
route with the scripts of commit 29624b7, detailed routing and finishing with
those of ea4bd4b, and the route report with those of 4423c9b (its first
attempt stopped in a timing report while its script was being edited, and the
second ran clean). The finishing stage of ea4bd4b drew its picture without
wires; the picture below was drawn afterwards from the same DEF by the
``--wires`` option of 4423c9b, which the finishing stage now uses. The run
then ran ``signoff run signoff/ferrol_mme.toml --out build/signoff/full -j 10
--record`` in full on the result (the command that ``make signoff`` runs) and
the project's own checks beside it, by the commands that ``make checks``
runs. ``make signoff`` itself was not run as one command in r11. Stages through global route ran at 8 threads,
detailed routing at its pinned 12, finishing and reports at 4. The routing is
a dirty first pass: the point of the run was to know every miss. The verdict
was ``SIGNOFF FAIL``, since the misses were not yet in ``signoff/pending``
when it ran; every one of them is listed there now.

.. figure:: images/r11-final.png

   The routed block (``build/final/ferrol_mme.def``, drawn by
   ``flow/layout_image.py --wires``): macros grey, spare cells red, wires of
   met1 blue, met2 red, met3 green and met4 violet; standard cells and fill
   are left out. Wires run across the SRAMs, whose met1 to met4 are
   obstructions, and into the notch outside the outline: these are the
   router's shorts.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - synthesis
     - 124,452 cells, 4,554 buffers, 2 ties, 8,395 flops; 119,896 cells
       without buffers and ties
     - about 1 min
   * - placement
     - 8,395 flops swapped for scan flops on 16 chains (15 of 557 or 558 on
       clk_core, one of 379 on clk_rtr); utilization 45.47% (core
       4,144,255 um2, macros 2,279,368 um2, standard cells 847,882 um2);
       worst setup slack +2.224 ns, TNS 0, at placement parasitics
     - about 20 min with the stages before
   * - clock trees
     - setup +1.748 ns at ss_100C_1v60, hold +0.044 ns at ff_n40C_1v95; 346
       hold buffers; 33 buffers and 48 resizes for 53 slew and 26
       capacitance misses
     - 
   * - global route
     - overflow 83,900 (met1 30,459, met2 30,213, met3 12,539, met4 10,689;
       use 76.53%, 71.49%, 63.49% and 40.75%), wirelength 8.26 m; setup
       -2.909 ns at ``u_lane[1].pp_high[34]``, hold -0.147 ns
     - about 4 min
   * - detailed route
     - two passes; 484,723 markers after the first and 419,751 after the
       second; 0 unrouted nets; wirelength 6.35 m
     - 62 min on 12 threads
   * - route report
     - antenna check 1,181 nets and 1,507 pins; after extraction setup
       -14.857 ns at ss_100C_1v60 and hold -0.350 ns at ff_n40C_1v95;
       43,318 slew and 1,169 capacitance misses
     - 7 min
   * - finishing
     - fill, final database, netlist, DEF, SPEF at ss_100C_1v60,
       ff_n40C_1v95 and tt_025C_1v80, GDS with the SRAM layouts merged
       (157 MB)
     - about 3 min

Clock latency and skew (the project's count over every register and SRAM
clock pin, ``build/cts/clock.rpt``):

::

   corner         clock     sinks        pins   min ns  mean ns   max ns  skew ns
   ss_100C_1v60   clk_core  registers    8364    2.379    3.057    3.473    1.094
   ss_100C_1v60   clk_rtr   registers     379    1.711    2.041    2.092    0.381
   ss_100C_1v60   clk_core  srams          18    2.797    3.080    3.286    0.488
   ff_n40C_1v95   clk_core  registers    8364    0.924    1.202    1.420    0.496
   ff_n40C_1v95   clk_rtr   registers     379    0.674    0.801    0.836    0.162
   ff_n40C_1v95   clk_core  srams          18    1.093    1.219    1.344    0.251

The clk_core register skew at the slow corner (1.094 ns) is wider than in
r10 (0.840 ns), from the same scripts; the placement of r11 differs from
r10's (45.47% against 45.45%), which was not traced further.

Router markers after the second pass, by type and layer (``route.log``):

::

   Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
   Cut Spacing        498      0    103      0    126      0    279      0
   Metal Spacing        0  34863      0  12850      0  17424      0   9532
   Min Hole             0     12      0      2      0      0      0      0
   NS Metal             0      1      0      3      0      0      0      0
   Recheck              0     24      0     21      0     19      0      3
   Short                0 181308    451  73776    467  52717   1534  33738

.. figure:: images/r11-congestion.png

   Global route: routing cells with overflow (orange) over the placement. The
   router reported the first 80,000.

.. figure:: images/r11-place.png

   Placement: standard cells blue, spare cells red.

Worst setup path after extraction (``build/route_report/timing.rpt``)
-----------------------------------------------------------------------

From ``u_coef[1].rd_data[25]`` to ``u_lane[1].pp_high[34]``, the first
multiply stage of lane 1. One ``nand3_1`` (``u_lane[1].c12825``) drives
0.499 pF, a net that the congested router ran a long way round, and takes
8.5 ns with an output slew of 11.4 ns; the next gate adds 3.2 ns. Without
that net the path would be close to its global-route figure (-2.9 ns), which
was already the worst of the design: lane 1's multiplier cells are spread
over the spine (run r08 found its nets up to 1,233 um long).

The worst hold paths (-0.35 ns) end on scan inputs (``SCD``) of
``u_config`` and ``u_transform_*`` flops at ff_n40C_1v95, after routing
lengthened the clock paths that the tree stage had balanced.

Cause of the dirty route
------------------------

The same as r08's: the nine SRAMs take 55% of the core and block met1 to
met4, the only signal layers, so every net between the west strip, the spine
and the upper row runs through the channels, which cannot carry it. Global
routing left 83,900 overflow, most of it over the macros and in the notch,
where the capacity is zero, and the detailed router then put wires there:
the shorts with the SRAMs' obstructions and the wires outside the outline in
the layout picture. The remedy is a floorplan question (channel width, macro
placement or fewer macro columns in the path of the traffic), left for the
next pass; see ``signoff/pending``.

Sign-off
--------

The whole run took 40 minutes (2,416 s, most of it the DRC deck) on 10 cores.
Its last line:

::

   SIGNOFF FAIL ferrol_mme (not signed off): 21 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical; open: size; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Worst items
   * - lock, design, structure, equiv, bench, crossings, coverage, mutants,
       rtl, gatesim, goals
     - pass
     - lines 99.9%, branches 98.8%; mutants 96.7% of all and 80% in control
       logic, with five survivors (four lost resets and one stuck bit in the
       sequencer and a synchronizer); step 283 cycles, injection latency 43
   * - placement, grid, macros, parasitics, corners, power, ir
     - pass
     - 133.5 mW (87.7 mW of it the SRAMs at 6 mW each), IR drop 0.049%
       (0.88 mV) with the supplies fed at their met5 pins
   * - constrained, exceptions, sdc
     - pass
     - 37,817 timed endpoints, 16 exceptions
   * - size
     - open
     - 1.1989e+05 cells without buffers and ties, against at most 111,000
   * - routing
     - fail, 4 of 24
     - 37,697 router-checker markers (11,506 met1 shorts, 10,823 met1
       spacing); 107,707 shorts in the trace
   * - antenna
     - fail
     - 1,181 nets, worst ``clk_rtr`` on met4 at a ratio of 2,228 (limit 400)
   * - drc
     - fail, 3 of 22
     - 98,287 markers: m1.2 46,404, m2.2 26,720, m3.2 8,175, m1.7 7,031,
       m2.7 5,815, m4.2 2,139
   * - lvs
     - fail, 8 of 11
     - 175,976 and 37,326 faults where wires touch the 2kbyte and 1kbyte
       SRAMs' inner met1; 4,200 shorts
   * - slack
     - fail, 36 of 45
     - setup -14.857 ns at ss_100C_1v60 in func (794 endpoints); hold
       -0.835 ns at ss_100C_1v60, -0.565 ns at tt_025C_1v80 and -0.350 ns at
       ff_n40C_1v95, in both modes, on scan inputs and SRAM address pins;
       removal -0.020 ns at one FIFO pointer flop. Shift setup passes
       (+3.248 ns at ss_100C_1v60), and clk_rtr endpoints pass in func
       (setup +7.290 ns, hold +0.032 ns)
   * - clocks
     - fail, 12 of 16
     - port skew 1.046 ns at ss_100C_1v60 (limit 0.5 ns, 2 of 422 port
       registers); 91 clock pins over 150 ps at tt_025C_1v80, worst 1,662 ps
       at a spare flop
   * - electrical
     - fail, 7 of 19
     - 43,318 slew and 1,169 capacitance misses at ss_100C_1v60

The figures went to ``runs/signoff.csv`` (``--record``). The tool's figures
for area are those of the bounding box: die 4,928,287 um2 and core
4,832,795 um2, utilization 66.3% with macros and taps. The L itself has a die
area of 4,239,746 um2.

Own checks
----------

Run on the same final database: the scan shift through all 16 chains, the
four-state check of control outputs after reset and the floorplan check
passed; the layout check failed on spare reach by 0.9 um (see
`own checks <own_checks.rst>`_). The B1 rehearsal on the routed database is
recorded in ``eco/README.rst``: the clamp fits, and the flag has two cells
just beyond reach.

Views
-----

The five view sessions of ``flow/views.tcl`` (layout, func, shift,
ss_100C_1v60 and ff_n40C_1v95) were run on the final database by hand, with
the environment that make sets, and each exited 0. The views were not read
or checked further.

What failed or went unchecked
-----------------------------

* Every failed check above, each a row of ``signoff/pending``.
* The detailed route stopped after two passes by setting, with 419,751
  markers; neither antenna repair nor timing repair ran after routing.
* Placement in a fresh clone of the same commit gave a different result
  (worst slack +1.991 ns and other region counts, as r10) from the one in
  the working checkout (+2.224 ns, as r09), at the same thread count. The
  cause was not found.
* Five mutants survived in r11's mutants check, although its bars were met:
  ``fetch_valid``, ``since_start`` and ``page_pending`` in the sequencer and
  stage 2 of the core-ready echo synchronizer lose their reset, and
  ``recent_left[8]`` is stuck at 0. After r11 the ``resetpage`` run was
  extended with a core reset in test mode while a page switch is pending
  (commit 3c7902b). A ``signoff run --only bench,coverage,mutants`` on that
  commit caught ``page_pending`` and left the other four. For those, no port
  behaviour that the interface specification requires was found to differ:
  ``fetch_valid`` only reloads a word that every machine start reloads again,
  the echo's stage 2 only delays ``rtr_in_ready`` by a cycle after a router
  reset (the specification gives no bound), ``since_start`` is at or above
  13 before the run bit can be set again, and the stuck bit can only let a
  flit in up to two cycles sooner while all four acceptance conditions hold.
  These four stay as known survivors.
  Follow-up: `mutants-survivors.rst <mutants-survivors.rst>`_ adds bench
  checks that catch the last three (the echo's stage 2, ``since_start`` and
  the stuck bit), with test-mode resets and one pinned acceptance cycle, and
  gives the reason why ``fetch_valid`` still survives.
