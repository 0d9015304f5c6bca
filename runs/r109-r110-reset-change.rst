r109 and r110: the layout of the reset change
=============================================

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

What was not run
----------------

No detailed route of r110 had finished when this record was written, and
``make route``, the route ECO, the finish stage and ``make signoff`` have not
run on the reset change.
