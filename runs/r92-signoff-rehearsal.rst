r92: sign-off on a copy of r88's unfinished route
=================================================

Run r92 took part 7 of r88's detailed route (router row 27, 2,797
markers, every net routed, no antenna repair, no route ECO) through the
finish stage and the tool's sign-off, to see which checks the current
flow's layout passes and what the route ECO and the last rows leave to do.
No ``make signoff`` was run, and nothing here is signed off.

What ran
--------

In a clone of c79b1da with a build folder of its own, holding copies of
r88's synthesis and of part 7:

1. ``flow/finish.tcl`` with ``FINISH_DB`` set to part 7, at 3 threads
   (fill, extraction at the three corners, GDS, picture): 2 min 12 s.
2. ``signoff run signoff/ferrol_mme.toml --out <folder> -j 3 --only
   size,equiv,structure,crossings,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals``:
   30 min, beside r88's route at 12 threads. The function group (design,
   bench, coverage, mutants, gatesim), rtl, lock, frozen, rebuilt,
   levels, faults and record were not run; ``--only`` makes the run no
   sign-off.

Results
-------

The tool's last line:

::

   SIGNOFF FAIL ferrol_mme (not signed off): 14 passed; failed: clocks, goals; open: routing, antenna, drc, lvs, slack, electrical; not run: lock, design, bench, coverage, mutants, gatesim, rtl, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - What it found
   * - size, structure, grid, placement, crossings, equiv, macros, parasitics, corners, power, constrained, exceptions, sdc, ir
     - PASS
     - power 129.42 mW; static drop 0.05% on VDD and on VSS (ideal supplies on the 64 met5 pin shapes of each), the first sign-off figure of the power grid with met4 straps at 108.56 um
   * - slack
     - OPEN
     - setup -4.6164 ns at ss_100C_1v60 in func (589 of 17,647 endpoints, -731.3 ns in all), the figure that r89's own extraction of part 3 gave (-4.628 ns); hold -0.675, -0.429 and -0.277 ns at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 in both modes, worst ``spare_245_flop/Q`` to ``u_lane[2].res_op[5]_reg/SCD``
   * - electrical
     - OPEN
     - 38,881 pins over the 0.75 ns slew limit at ss_100C_1v60, 4,137 at tt_025C_1v80 and 303 at ff_n40C_1v95; 383 pins over their capacitance limit at ss_100C_1v60; worst ``u_sequencer.c15606/A`` at 4.302 ns
   * - clocks
     - FAIL
     - port skew of clk_core 0.611 ns at ss_100C_1v60 against 0.5 ns (2 of 422 port registers, ``u_lane[2].acc_zero[25]_reg/CLK`` at 5.264 ns against a mean of 4.653 ns); 20 of 8,771 clock pins over 150 ps at tt_025C_1v80, worst 155.92 ps
   * - antenna
     - OPEN
     - 854 nets, worst ``clk_rtr`` at ratio 2,283 on met4 (antenna repair runs in ``make route`` after the last part)
   * - routing
     - OPEN
     - 734 shorts, 1,270 met1 shorts and 556 met1 spacing markers among others; the examples that the tool prints lie in the cluster where the hub meets the spine (919 to 1,081 um by 640 to 690 um)
   * - drc
     - OPEN
     - m1.2 434, m2.2 143, m1.7 28, m3.2 23, m1.1 5, ct.2 2, m2.7 1, via.2 1: the router's markers, in the cluster and at the north-east corner of ``u_satcurve`` (1,436 to 1,472 um by 1,325 to 1,428 um)
   * - lvs
     - OPEN
     - 113 shorts; 119 faults where wires touch ``u_satcurve``'s inner met1 at its north-east corner (1,470 um, 1,427 um) and one at a 2 kbyte macro's edge (1,251 um, 788 um)
   * - goals
     - ERROR
     - ``bench_step_cycles`` and ``bench_injection_latency_cycles`` come from the bench, which ``--only`` left out

Reading
-------

Besides the routing that is still to finish, the layout of the current
flow passes the structural, grid, placement, power and drop checks. What
the route ECO has to repair is what r89 measured: setup, slew and
capacitance on the extracted wires, and hold on the scan inputs fed by
spare flops. The clock tree misses the tool's port skew (0.611 ns against
0.5 ns) as well as the specification's local-skew budget (r89 and r91),
so a change to the tree is needed whatever the ECO does. The markers over
``u_satcurve``'s north-east corner (22 to 33 in every part of r88) break
LVS where a wire touches the macro's inner met1.
