r109 to r111: the layout of the reset change
============================================

Commit 0662cf8 changed the RTL so that a core reset stops the router port at
once and no reset's asynchronous assertion reaches a register or memory that
it does not clear (the bench's ``core_reset`` run and ``make check-rdc``).
Commit 6863bff gave the reset pins an input delay, which the clocked
synchronizers of that change need, and commit 874ca76 made the flow hold the
SRAM pins other than address and mask to their view's 0.5 ns. r109 and r110
took these commits through the flow from an empty build on the machine of
this session, since r104's build had been lost with the machine before it.

r109: the reset change to global route
---------------------------------------

r109 was ``make grt THREADS=8`` at 6863bff. Synthesis gave 98,410 cells, 179
more than r103's 98,231: the router port's second input register, the two
write registers of the outbound FIFO's ``WRITE_SYNC``, the clocked reset
synchronizers and the port-0 select registers. The first attempt stopped at
placement, where ``check_setup`` found the first stages of the two clocked
synchronizers unconstrained (``u_reset_core_sync.sync_stage1_reg/D``,
``u_reset_router_core.sync_stage1_reg/D``); 6863bff mended that.

On r109's global route, read with explicit 0.5 ns limits on the SRAM pins
other than address and mask (a scratch copy of the views, placement
estimates), 110 of those 333 pins were over the limit, worst
``u_satcurve`` ``csb1`` at 0.745 ns, most of them ``din0`` of
``u_coef[0]`` to ``u_coef[3]`` and ``u_state``. The timer had ignored the
views' ``default_max_transition``, so the flow had held those pins only to the
SDC's 0.75 ns. r109's detailed route was stopped during its first part, and
874ca76 went into r110.

r110: the reset change with the SRAM pin limits
-----------------------------------------------

r110 was ``make grt THREADS=12`` at 874ca76 (23:14 to 23:49 UTC), then
``make route-parts THREADS=12`` from 23:51 UTC. Placement and the clock tree
gave r109's figures to the last digit.

.. list-table::
   :header-rows: 1

   * - Figure
     - r110
     - r109
     - r103 (the RTL before the change)
   * - Cells after synthesis
     - 98,410
     - 98,410
     - 98,231
   * - Utilization at placement
     - 45.12%
     - 45.12%
     - 45.23% at global placement
   * - Setup after placement, after the tree
     - +0.216, +0.065 ns
     - +0.216, +0.065 ns
     - +0.011, +0.024 ns
   * - Hold after the tree (ff_n40C_1v95)
     - +0.046 ns
     - +0.046 ns
     - +0.048 ns
   * - clk_core local skew after the tree (``make check-skew``)
     - 0.470 ns, over the 0.40 ns budget (22 of 18,320 pairs)
     - 0.470 ns
     - 0.378 ns
   * - Global route overflow, first and after repair
     - 1,226, 1,610
     - 1,197, 1,652
     - 925, 1,320
   * - Setup at global route, before and after repair
     - -0.684, -0.073 ns
     - -0.638, -0.067 ns
     - -1.005, -0.062 ns
   * - Hold at global route (ff_n40C_1v95)
     - -0.105 ns
     - -0.078 ns
     - -0.004 ns
   * - SRAM pins other than address and mask over 0.5 ns (placement estimates)
     - 0 of 333, worst ``u_state`` ``csb1`` at 0.499 ns
     - 110 of 333, worst 0.745 ns
     - not measured
   * - B1 rehearsal on the global route (``eco/b1_rehearsal.tcl``)
     - clamp 32 cells in 7 groups, flag 35 cells in 26 groups, 0 beyond reach
     - the same
     - clamp 30 cells in 9 groups, flag 35 cells in 30 groups

The clock tree's spread over the register clock pins is 0.489 ns at
ss_100C_1v60, from 2.509 ns at ``u_coef[4].rd_data[25]_reg`` to 2.998 ns at
``u_lane[5].pp_low[35]_reg``, and the pairs over the budget run between the
capture registers beside ``u_coef[4]`` and lane registers. The tree now
misses the specification's budget at its own stage, as it did on extraction
before (r101: 1.878 ns).

The congestion (the global router's final report, orange) lies where r103's
did, at the mouth of the channel between ``u_coef[1]`` and ``u_coef[4]``,
and more of it now at the notch corner, where the router port, the FIFOs and
the configuration unit sit:

.. image:: images/r110-congestion.png

r110's detailed route
---------------------

Before part 0 the route-parts stage routed again, alone, 57 nets whose global
routes crossed a macro's obstruction, and 9 still crossed one afterwards (r104:
39 and 0)::

   route-parts: 57 nets whose global routes crossed a macro's obstruction routed again alone, 9 still cross

Part 0 (rows 0 to 6) first wrote its database at 01:12 UTC with 9,745 router
markers, then wrote it again at 01:54 UTC with 9,925 (r104: 9,157 after row
6), and part 1 went on from the second. By ``scripts/route_markers.py`` on
the first, 103 markers lie inside a macro's outline (``u_coef[4]`` 68,
``u_coef[3]`` 19, ``u_satcurve`` 16; r104: 25), and most of the rest where
the hub meets the second macro row (3,166), in the spine east of the hub
(2,133) and at the notch corner:

.. image:: images/r110-markers-part0.png

After row 10 the router counted 4,248 markers (r104: 5,509 after row 9 and
2,122 after row 12). The parts were still running when this record was
written.

r111: sign-off on part 0 of r110's route
----------------------------------------

r111 took part 0's database as first written (9,745 markers, every net
routed, no antenna repair, no route ECO) through ``flow/finish.tcl`` in a
clone of 853db44 with a build folder of its own (``FINISH_DB`` set to the
copy, 3 threads, 3 minutes), and then ran ``signoff run
signoff/ferrol_mme.toml -j 3`` there, the whole sign-off with the function
checks, beside the route at 12 threads (01:15 to about 02:45 UTC). The
clone had no lock folder beside it, so ``lock`` was N/A there; CI compares the
lock on every landing. The layout picture of the finish stage:

.. image:: images/r110-part0-final.png

The picture shows wires drawn beyond the outline, in the notch near its
south-west corner beside the router port. No check of r111 named them, and
they were not looked into further.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - What it found
   * - design, size, structure, equiv, crossings, placement, grid, coverage, parasitics, corners, constrained, exceptions, sdc, bench, macros, rtl, ir, gatesim
     - PASS
     - crossings passes with the reset synchronizers of the change and the
       first stages that ``make check-rdc`` recognizes; bench 16 of 16 items
   * - clocks
     - FAIL
     - only because clock slew and port skew, which the pending list held
       open, now pass: the rows are removed
   * - lvs
     - FAIL
     - 472 shorts (open); and no wire touches an SRAM's inner met1, so the
       pending row for it is removed
   * - slack
     - OPEN
     - setup -4.665 ns at ss_100C_1v60 in func (580 of 17,876 endpoints, TNS
       -758.6 ns, worst ``u_mechanical.at[28]_reg`` to
       ``u_mechanical.sum[23]_reg``); hold -0.245, -0.197 and -0.137 ns at
       ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 in both modes
   * - electrical
     - OPEN
     - 38,223 pins over the slew limit at ss_100C_1v60, 4,126 at
       tt_025C_1v80 and 404 at ff_n40C_1v95; 404 pins over their capacitance
       limit at ss_100C_1v60; the SRAM pins without a limit of their own are
       held to 0.75 ns (below)
   * - antenna
     - OPEN
     - 938 nets, worst ``clk_rtr`` at ratio 2,304 on met4
   * - routing
     - OPEN
     - met1 shorts 4,901, met2 shorts 1,153, met1 spacing 2,358 and smaller
       counts on other rules

The tool's last line::

   SIGNOFF FAIL ferrol_mme (not signed off): 21 passed; failed: lvs, clocks, record; open: routing, antenna, drc, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults

Besides the table: drc was open (m1.2 1,716, m2.2 336, m1.7 72, ct.2 23,
m1.1 22, m3.2 17, m2.7 11, m2.1 2, via.1a_b 2), mutants, power (129.54 mW)
and goals passed (step 283 cycles, injection latency 43 cycles), and mutants
left one survivor, the ``fetch_valid`` mutant (27). ``record`` failed because
``runs/signoff.csv`` holds r12's figures (for example 124,440 synthesis cells
and -14.222 ns), which this layout does not repeat (98,331 and -4.665 ns).
The pending rows for clock slew, port skew and wires on the SRAMs' inner met1
are removed, since those items now pass, and r111's figures are added to the
rows that stay open.

The SRAM pins in the electrical check
-------------------------------------

Sign-off's slew report holds ``din0``, ``csb0``, ``web0``, ``csb1`` and the
clock pins of the SRAMs to 0.75 ns, for example
``u_coef[3].u_macro/din0[17]`` at 4.770 ns against 0.750. Its timer, like the
flow's, reads no library ``default_max_transition``, so the narrowed waiver
does not bring the views' 0.5 ns into the check. ``make check-sram-slew``
stands in: it reads the final database with the flow's copies of the views,
which give those pins 0.5 ns each, and the ss_100C_1v60 extraction. On r111's
layout it fails, with 259 of the 333 pins over 0.5 ns, worst
``u_coef[3].u_macro/din0[17]`` at 4.770 ns, on a route that is not finished
and has had no route ECO::

   check_sram_slew: 333 SRAM pins judged, 259 over 0.5 ns, worst 4.770 ns at u_coef[3].u_macro/din0[17]
   check_sram_slew: FAIL

What was not run
----------------

``make route``, the route ECO and ``make signoff`` have not run on the reset
change, and r111 judged a route after its first part only.
