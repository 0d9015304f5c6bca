r06: clock trees, and a global route that does not converge
===========================================================

The clock tree stage (``flow/cts.tcl``) was run on the placed database of
r05. It takes the 18 SRAM clock pins off the
tree builder's list, builds the trees of ``clk_core`` and ``clk_rtr``, hangs
each SRAM clock pin on the nearest leaf of the ungated ``clk_core`` tree, reads
the functional SDC again with ``clock_tree_built`` set, and repairs setup at
ss_100C_1v60 and hold at ff_n40C_1v95 (0.05 ns margin), each corner timed in a
scene of its own. Latency is the project's own count over every register and
SRAM clock pin.

::

   worst setup slack at ss_100C_1v60: 0.198 ns
   worst hold slack at ff_n40C_1v95: 0.039 ns

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Sinks
     - Pins
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Skew (ns)
   * - ss_100C_1v60
     - clk_core
     - registers
     - 8397
     - 2.719
     - 3.402
     - 3.877
     - 1.158
   * - ss_100C_1v60
     - clk_core
     - SRAMs
     - 18
     - 3.109
     - 3.426
     - 3.569
     - 0.460
   * - ss_100C_1v60
     - clk_rtr
     - registers
     - 379
     - 1.654
     - 2.029
     - 2.058
     - 0.404
   * - ff_n40C_1v95
     - clk_core
     - registers
     - 8397
     - 1.064
     - 1.337
     - 1.518
     - 0.454

Hold repair added 558 buffers. The worst setup path is still the lanes' first
multiply stage (``u_coef[1].rd_data[9]`` to ``u_lane[1].pp_high[34]``), whose
capture clock arrives 0.84 ns before its launch clock. The skew of ``clk_core``
comes from the gated branches, whose mean late latency runs from 3.26 ns (lane
1) to 4.04 ns (lane 5) against 3.51 ns on the free tree. 133 pins remain over
the 0.75 ns slew limit (worst 0.88 ns, in the configuration unit and router
port).

Global routing on met1 to met4 (``flow/route.tcl``, layer adjustments 0.3,
0.25, 0.1 and 0.1, the notch blocked on met1 to met4) left overflow after 50
iterations, and a first attempt at 0.45, 0.35, 0.1 and 0.1 was stopped at
iteration 41. After one iteration the demand was 71% of the derated capacity
(met1 87%). The macros take 55% of the core and block met1 to met4 over
themselves, so all signal wiring of 125,000 cells runs in the remaining 45% at
45% utilization. Detailed routing, fill, GDS and the full sign-off were not
reached. The likely remedies are fewer cells (the open size item), soft
blockages at the channel mouths if the congestion map shows them to be the
cause, or more free area than the 45% utilization target allows. No congestion
map was written in this run, so the cause is not yet shown.

The finishing script (``flow/finish.tcl``: fill, final database, SPEF per
corner, GDS with the SRAM layouts merged) was tried once on an unrouted copy
only.
