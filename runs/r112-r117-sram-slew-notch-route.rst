r112 to r117: the SRAM slew stand-in in the sign-off run, wires in the notch, and parts 5 and 6 of r110's route
===============================================================================================================

r112 and r113 read r111's final database: part 0 of r110's detailed route (the
reset change, 9,745 router markers, no antenna repair and no route ECO),
taken through ``flow/finish.tcl`` in a clone of 853db44
(``runs/r109-r110-reset-change.rst``). Neither built a new layout.

r112: the sign-off tool's electrical check again
------------------------------------------------

``signoff run signoff/ferrol_mme.toml --only electrical`` (signoff 1.6d,
two jobs, 414 s) on r111's layout. Its figures are r111's: 38,223 pins over
the slew limit at ss_100C_1v60, 4,126 at tt_025C_1v80 and 404 at
ff_n40C_1v95, and 404 pins over their capacitance limit at ss_100C_1v60. Its
slew report still holds ``din0``, ``csb0``, ``web0``, ``csb1`` and the clock
pins of the SRAMs to the SDC's 0.75 ns, not to the views' 0.5 ns::

   u_coef[3].u_macro/din0[17]              0.750000    4.769991   -4.019991 (VIOLATED)
   u_satcurve.u_macro/csb1                 0.750000    2.163212   -1.413212 (VIOLATED)

The ``tool:`` row ``sram-pin-slew`` in ``signoff/pending`` therefore stays,
and ``make check-sram-slew`` stays in its place.

r113: make signoff with the stand-in, on r111's layout
------------------------------------------------------

Commit a37a3ec puts ``check-sram-slew`` into ``make checks`` and adds
``check-sram-slew-b1``, which ``make signoff-b1`` runs after the tool on
B1's final database. r113 ran ``make signoff`` of a37a3ec in a clone whose
build folder held r111's final database, synthesis netlist and view copies,
and r110's global-placement, placement and clock-tree databases. make's
``-o`` option, given for those databases and the route report and passed to
every sub-make through ``MAKE``, kept make from building them again, and
``SIGNOFF_FLAGS="--only design"`` cut the tool's run to one check, so that
the run took minutes. No B1 layout of the current flow exists, so B1's
final folder held a copy of r111's A0 database. Three threads, two tool
jobs.

The run failed, and the own checks failed with the stand-in among them::

   checks: FAIL check-layout check-sram-slew check-skew check-skew-final
   signoff: SIGNOFF PARTIAL ferrol_mme (not signed off): 1 passed; not run: ...
   signoff: own checks FAIL
   signoff: hand-off views FAIL
   signoff: B1 SIGNOFF FAIL ferrol_mme_b1 (not signed off): 0 passed; failed: design; ...
   signoff: B1 own checks FAIL
   make: *** [Makefile:393: signoff] Error 1

The stand-in gave, on A0's database and on the copy in B1's folder::

   check_sram_slew: 333 SRAM pins judged, 259 over 0.5 ns, worst 4.770 ns at u_coef[3].u_macro/din0[17]
   check_sram_slew: FAIL

B1's tool run failed its design check because the clone's ``build`` was not
the folder that the run used (``BUILD=`` was set on the command line, and
``signoff/ferrol_mme_b1.toml`` names ``build/b1/src/design.json``). Run
again with ``build`` linked to that folder, ``make signoff-b1`` of 0d2abb1
passed the tool's design check and failed on the stand-in alone::

   signoff-b1: SIGNOFF PARTIAL ferrol_mme_b1 (not signed off): 1 passed; not run: ...
   signoff-b1: own checks FAIL
   make: *** [Makefile:509: signoff-b1] Error 1

The other own checks on r111's layout:

* ``check-floorplan``, ``check-x``, ``check-random-start`` (24 runs),
  ``check-scan`` (16 chains, 8,882 flops), ``check-adder-map`` and
  ``check-base-layers-test`` passed.
* ``check-skew`` failed on the clock-tree database as r110 found: clk_core
  local skew 0.470 ns against 0.40 ns, 22 of 18,320 pairs over.
* ``check-skew-final`` failed on the ss_100C_1v60 extraction of the final
  database: clk_core local skew 1.201 ns, 1,620 of 18,576 pairs over, the
  worst from ``u_coef[2].u_macro/clk0`` (falling edge) to
  ``u_coef[2].rw_rdata[9]_reg``; among register pairs, -1.030 ns from
  ``u_lane[2].acc_one[44]_reg`` to ``u_coef[4].rd_data[26]_reg``. clk_rtr
  passed at 0.150 ns.
* ``check-layout`` failed on its pin item: ``clk_core is not in the middle of
  the south edge``. The pin lies at x = 1016.4 um, the middle of the hub's
  south edge, where the hub floorplan puts it; the check still judged it
  against the middle of the die. Commit 0d2abb1 mends the check
  (``runs/own_checks.rst``, Floorplan check for the hub arrangement), which
  then passed on this database.
* ``check-views-lef`` failed: 47 shapes of the abstract (met1 26, met2 21)
  lie in the notch under the stand-in for the router block, the first an
  obstruction on met1 from (1637.99, 1403.96) to (1656.07, 1410.56) um in
  the block's coordinates, across the notch's west edge at x = 1641.74 um.
  The router draws wires into
  the notch: on part 3 of r110's route (row 15) 23 wire shapes on two nets lie
  there, 17 of them on ``net3372`` near x = 1770 um and 6 on the clock net
  ``clknet_5_28_0_clk_core_regs`` (counted with an OpenROAD Python script
  over the wires' shapes, not committed). The other view checks passed.

r114: the nets with a wire in the notch, routed again alone
------------------------------------------------------------

The floorplan obstructs the notch on li1 to met5, so the wires there are
shorts with that obstruction: 70 of the 2,003 markers after row 18 of r110's
route (part 4), all on ``net3372`` and ``clknet_5_28_0_clk_core_regs``. As
with the nets that global routing ran across an SRAM's obstruction, global
routing with overflow allowed gave these nets guides across the notch, and
the detailed router's windows follow the guides, so the markers stay from
row to row.

``flow/notch_wires.tcl`` finds the notch from the die's polygon and lists
the nets with a wire shape inside it (7 s over the whole block), and the
route stage (``flow/route.tcl``) now adds those nets to the ones it routes
again alone. r114 tried that sequence on a copy of part 4 in a scratch
script at three threads: the two nets' wires were taken off, the nets were
routed globally alone with the other wires as blockages, and the router ran
its check step (815 s, 2,000 markers) and row 28 of its schedule (1,408
markers after 1,490 s). No net then had a wire in the notch, both nets were
routed, and none of the 1,408 markers lay in the notch or named the
notch's obstruction. The route stage itself has not run on this change,
since r110's route was still in its parts.

r115: timing on part 5 of r110's route
--------------------------------------

r110's route went on in this session from its part 2 (row 12, 2,586
markers): 1,862 markers after row 15, 2,003 after row 18 (row 17 rips up
every wire) and 913 after row 21 (part 5). r110's part 0 had been written twice in the
session before, with 9,745 markers and then with 9,925. Its log shows why:
the lines of a second router process, still in its early iterations, are
interleaved with the first one's after the first wrote its count, so two
runs of the stage routed part 0 at once on 12 threads each, and the later
one overwrote the database. The stage's make rule now takes a lock on its
folder (``flock``), and a second run fails at once; a copy of the rule in a
scratch Makefile failed so while the first run held the lock. r115 ran
``flow/route_report.tcl``
at three threads on part 5 in a scratch folder, with the part's marker
count as its log: 913 markers, 931 antenna nets, no unrouted net, and on the
extraction with the calibre rules, setup -4.792 ns at ss_100C_1v60 and hold
-0.226 ns at ff_n40C_1v95 (r111 on part 0, through the sign-off tool's own
extraction and derates: -4.665 ns and -0.137 ns at ff_n40C_1v95). The
worst path runs inside ``u_mechanical``, from ``at[28]_reg`` through a
chain of buffers that fan it out to ten loads each and a carry-save adder
of ``maj3_1`` and ``xor2_1`` cells to ``sum[23]_reg``: about 15.6 ns of
cell and wire delay against a 13.333 ns period, with 1.1 to 1.4 ns slews on
``xor2_1`` and ``maj3_1`` outputs that drive 35 to 64 fF. The next paths
are ``u_transform_inv``'s ``alpha_sum`` and ``alpha_carry`` registers at
-4.29 to -3.65 ns. A finished route alone therefore does not meet setup;
the route ECO, which the flow runs after the route stage, has to.

On the same extraction, read again in OpenROAD at ss_100C_1v60 with the
func constraints (a scratch script over ``find_timing_paths``, one path an
endpoint, not committed), 544 endpoints fail. By the units of their start
and end registers:

.. list-table::
   :header-rows: 1

   * - From, to
     - Endpoints
     - Worst (ns)
     - Worst path
   * - ``u_transform_inv``, inside
     - 129
     - -4.294
     - ``at[35]_reg`` to ``alpha_carry[20]_reg``
   * - ``u_mechanical``, inside
     - 78
     - -4.792
     - ``at[28]_reg`` to ``sum[23]_reg``
   * - ``u_saturation``, inside
     - 60
     - -2.526
     - ``at[32]_reg`` to ``sum[19]_reg``
   * - ``u_coef[k]`` to ``u_lane[k]``, k = 0 to 5
     - 264 (33 to 53 a lane)
     - -2.943
     - ``u_coef[5].rd_data[21]_reg`` to ``u_lane[5].pp_low[35]_reg``
   * - ``u_transform_fwd``, inside
     - 11
     - -0.268
     - ``at[7]_reg`` to ``q_carry[28]_reg``
   * - ``u_sequencer``, inside; ``u_link_in`` to ``u_transform_inv``'s clock gate
     - 1 and 1
     - -0.277, -0.275
     - 

``scripts/check_sram_slew.tcl`` on part 5 with the same ss_100C_1v60
extraction: 232 of the 333 SRAM pins other than address and mask are over
0.5 ns, worst ``u_coef[3].u_macro/din0[28]`` at 4.176 ns (r111 on part 0:
259, worst 4.770 ns).

Half of the failing endpoints are the one-cycle multiplier steps inside the
three transform and mechanical units, whose cycle timer ``at`` selects the
operands of a Booth multiplier and its carry-save rows in the same cycle;
the other half are the coefficient capture registers' paths into the lanes'
partial products, which r105 found run up to 1,300 um.

Where part 5 places each unit's cells (a scratch OpenROAD Python script,
not committed; the box holds the middle 80% of the cells in x and in y, and
the fill is their area over 80% of the box): ``u_lane[2]``, ``u_lane[4]``
and ``u_lane[5]`` stretch 690 to 1,245 um east to west in a band about 120
um high, at a fill of 0.25 to 0.46, while ``u_lane[1]`` and ``u_lane[3]``
fill 0.58 and 0.77; ``u_saturation`` fills 0.20 of a 304 by 454 um box,
``u_transform_inv`` 0.44 of 581 by 187 um and ``u_mechanical`` 0.62 of 369
by 321 um. The worst path's 35 to 64 fF loads on ``xor2_1`` and ``maj3_1``
outputs thus lie inside ``u_mechanical``'s own box, not across the block.

r116: the B1 rehearsal on part 5 of r110's route
------------------------------------------------

``eco/b1_rehearsal.tcl`` with ``ECO_DB`` set to part 5 (row 21, no antenna
repair and no route ECO), three threads: both B1 changes fit the spare
groups as they did on r110's global route, the saturation clamp's 24 gates
on 32 cells in 7 groups and the overflow flag's 35 gates on 35 cells in 26
groups, none beyond the 80 um reach, and the logic check passed::

   b1: Saturation clamp   24 of 24 gates mapped to 32 cells in 7 groups, 0 cells beyond reach: fits
   b1: Overflow flag      35 of 35 gates mapped to 35 cells in 26 groups, 0 cells beyond reach: fits

The route ECO, which places buffers among the spares, has not run.

r110's route after part 6
-------------------------

The route went on beside these runs: 515 markers after row 30 (part 8), 404
after row 39 (part 11), and, after the rip-up-all row 40 had raised them to
790, 524 after row 42 (part 12), where it was still running at the end of the
session. ``make route-parts THREADS=12`` goes on from the last part.

r117: the whole sign-off on part 6 of r110's route
--------------------------------------------------

r117 took part 6 of r110's route (row 24, 728 router markers, no antenna
repair and no route ECO) through ``flow/finish.tcl`` (``FINISH_DB``, four
threads) in a clean clone of 8c2bba2, and ran ``signoff run
signoff/ferrol_mme.toml`` there in full with four jobs (1 h 43 min, beside
the route). The verdict was ``SIGNOFF OPEN``: 23 checks passed, among them
lock, size, structure, equiv, crossings, placement, grid, parasitics,
corners, power, bench, constrained, clocks, exceptions, sdc, coverage,
macros, ir, rtl, gatesim and mutants, and every failed item is on the
pending list::

   SIGNOFF OPEN ferrol_mme (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack, electrical, record; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - r117 (part 6, 728 markers)
     - r111 (part 0, 9,745 markers)
   * - setup, ss_100C_1v60
     - -4.792 ns, 544 of 17,876 endpoints, 777 ns in all,
       ``u_mechanical.at[28]_reg`` to ``sum[23]_reg``
     - -4.665 ns, 580 endpoints, 758.6 ns
   * - hold
     - -0.475 ns at ss_100C_1v60 (37 endpoints), -0.345 ns at tt_025C_1v80
       (73), -0.226 ns at ff_n40C_1v95 (92), all from ``spare_345_flop`` to
       ``u_lane[2].sum_last_reg/SCD``, alike in func and shift
     - -0.245, -0.197 and -0.137 ns
   * - slew
     - 38,218 pins over at ss_100C_1v60, 4,110 at tt_025C_1v80, 325 at
       ff_n40C_1v95; worst ``u_mechanical.c15876/A`` at 5.043 ns
     - 38,223, 4,126 and 404
   * - capacitance
     - 392 pins over at ss_100C_1v60, worst ``u_config.c2983/Y`` at 377.1 fF
       against 184 fF
     - 404
   * - antenna
     - 934 nets, worst ``clk_rtr`` on met4 at ratio 2,499 against 400
     - 938
   * - routing (the router's checker)
     - shorts: met1 347, met2 108, met3 10, met4 2; spacing: met1 126, met2
       65, met3 7; mcon cut spacing 2; one via cut short between ``net3372``
       and the notch's obstruction; 206 shorts in the trace
     - met1 shorts 4,901 and more
   * - drc
     - m1.2 98, m2.2 40, m1.7 5, m3.2 4, ct.2 2, m1.1 2, m2.7 2
     - m1.2 1,716, m2.2 336 and 7 smaller rules
   * - lvs
     - 74 shorts, among them the supplies of ``input1770`` with lane and
       ``u_mechanical`` nets
     - 472 shorts

``record`` fails on seven figures that ``runs/signoff.csv`` holds from r12
(pending row ``ferrol_mme:record:*``). The DRC and router markers gather in
a few boxes: around (785 to 795, 1,094 to 1,106) um where ``u_sequencer``,
``u_transform_inv`` and ``u_mechanical`` meet, around (1,570, 1,297) um at
the FIFOs beside the notch corner, and along lane 1's coefficient inputs
near (1,274, 532) um. The layout picture
(``runs/images/r117-part6-final.png``) shows the two notch nets' wires as a
staircase inside the notch's south-west corner; the route stage now routes
them again (r114).

.. image:: images/r117-part6-final.png
   :width: 100%

What was not run
----------------

The route stage with the notch nets, on a finished route.

``make signoff`` as a whole has not run on the current flow: the route
ECO, which ``make finish`` reads, has no routed database to start from, and
the tool ran one check of its groups in r113. B1's stand-in judged a copy of
A0's database, not a B1 layout.
