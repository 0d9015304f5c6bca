rR: the bench from random register starts
=========================================

This run traced why the bench fails at its first clock edges when every
register starts from a random value, which the mutant record had left open.
The RTL is that of 8bca3b0 and was not changed. The bench was built with
Verilator 5.046 in two states (``--x-assign unique --x-initial unique``, the
kit's functional cell models) and run with ``+verilator+rand+reset+2
+verilator+seed+N``, all 12 runs of ``design.json`` on each seed. A seed names
the start values of one build only. A second build with a dump module on top,
used for the traces below, draws other values for the same seed.

Cause
-----

The failures come from the way the simulator models an asynchronous clear.
Every register with a reset is written as ``always_ff @(posedge clk or negedge
rst_n)``. In silicon the clear is a level and holds the register at its reset
value while the net is low. The simulator runs the block only on a falling
edge of the net or on a rising clock edge.

The reset nets are stage 2 of the three synchronizers (``u_reset_core``,
``u_reset_router``, ``u_reset_router_core``). A random start can put stage 2
at 0, so the net is already low when the bench pulls the pin low at 1 ns and
nothing falls. Two things then follow:

* A register on a free-running clock keeps its start value until the first
  clock edge of its domain, where the reset branch runs because the net is
  low. The bench's assertions sample at that edge before it acts. This gives
  the first failing check of five of the six failing seeds below, at core
  edge 1 (6.666 ns, ``u_link_in.sol_in_ready`` or ``u_link_out.sol_out_valid``)
  or at router edge 1 (13.700 ns, ``u_router_port.rtr_in_ready`` or
  ``rtr_out_valid``).
* A register behind a closed clock gate sees no edge at all and keeps its
  start value through the whole reset. ``u_config.run`` and
  ``u_config.monitor_en`` are clocked through the gate that ``reg_write``
  opens, so a start of 1 leaves CTRL.run or CTRL.monitor set after the
  release. CTRL.run then raises ``sol_in_ready`` from core edge 10 on. KIND,
  SATSEL and the gated registers of the lanes, transforms, mechanical and
  saturation units are in the same position.

The traced build shows each case. The values are at 0, 1.5, 6, 7 and 14 ns,
and seed 2 is one where the net started high and fell at 1 ns:

::

   seed 8   u_reset_core.sync_stage2    0 0 0 0 0   u_link_in.sol_in_ready      1 1 1 0 0
   seed 2   u_reset_core.sync_stage2    1 0 0 0 0   u_link_in.sol_in_ready      1 0 0 0 0
   seed 3   u_reset_core.sync_stage2    0 0 0 0 0   u_config.run                1 1 1 1 1
                                                    u_config.monitor_en         1 1 1 1 1
                                                    u_config.reg_write          0 0 0 0 0
   seed 14  u_reset_router.sync_stage2  0 0 0 0 0   u_router_port.rtr_in_ready  1 1 1 1 0

In seed 3 ``u_config.run`` is still 1 at 100 ns, after the core's release, and
``sol_in_ready`` is high at 130 ns with CTRL never written.

The first failing checks of the check's own build were:

::

   random_start: seed 3 test=workload: FAIL ERROR at 13.700 ns (core edge 1): rtr_in_ready or rtr_out_valid high during router reset, 0.4 s
   random_start: seed 4 test=workload: FAIL ERROR at 6.666 ns (core edge 1): sol_in_ready high while CTRL.run is clear, 0.4 s
   random_start: seed 2 test=workload: FAIL ERROR at 603.700 ns (core edge 45): CTRL at power-up: expected 00000000, got 00000002, 0.4 s

Neither the design nor the bench departs from the documents. The
specification (Clocks and resets) asserts each reset asynchronously. The
interface specification (Resets, Core reset alone and Router reset alone)
lists the registers that each reset returns to their reset values and holds
``sol_in_ready``, ``sol_out_valid``, ``rtr_in_ready`` and ``rtr_out_valid`` at 0
while the logic behind them is in reset. The RTL clears both synchronizer
stages from the pin and gives every register that those sections list an
asynchronous clear on its domain's net. The bench applies the power-up
sequence of that section and checks the outputs from the first edge in reset,
which the section allows. The fault lies in the simulator setup, a two-state
random start under an edge-triggered model of a level clear, so no item goes
into ``signoff/pending``.

No register without a reset mattered. With the reset nets made to fall (see
below), all 12 runs passed on seeds 1 to 20, so the registers that have no
reset (``sol_out_data``, the edge register's data, the datapath pipelines and
the SRAM contents, all random here) are written before they are read once the
resets have been applied.

Fix
---

The bench now holds ``test_mode`` at 1 from time 0 until 1 ns after it pulls
both reset pins low (commit 6345c86). With the synchronizers bypassed, each
reset net follows its pin and falls at 1 ns, which clears every register with
a reset whatever its start and whatever its clock gate. The pin's fall has
cleared both synchronizer stages by then, so dropping ``test_mode`` moves no
net, and the release still runs through the synchronizers as in function. The
interface specification (Ports) holds ``test_mode`` at 0 in function. The
power-up uses it only while both resets are asserted, when no register is out
of reset. Reset assertion from a running state in function mode is still
tested by the ``core_reset`` and ``router_reset`` runs, where the nets start
high.

``make check-random-start`` (``scripts/random_start.py``) builds the bench in
this way and runs all 12 runs on seeds 3 and 4. It runs in ``make checks`` and
``make ci``, builds in about 45 s with the C++ compiled without optimization,
and runs in about 15 s.

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 30

   * - Bench
     - Starts
     - Runs
     - Failed
   * - before 6345c86
     - random, seeds 1 to 8
     - 96
     - 72 (seeds 1, 2, 3, 4, 6 and 8, all 12 runs each)
   * - before 6345c86, ``make check-random-start``
     - random, seeds 3 and 4
     - 24
     - 24, status 2 from make
   * - 6345c86
     - random, seeds 1 to 20
     - 240
     - 0
   * - 6345c86, ``make check-random-start``
     - random, seeds 3 and 4
     - 24
     - 0
   * - 6345c86
     - all zeros, all ones
     - 24
     - 0
   * - 6345c86, the sign-off tool's ``bench`` check on 94d5696
     - fixed
     - 12
     - 0 (16 of 16 items, step 283 cycles, latency 43)

::

   random_start: FAIL 24 of 24 runs from random starts (seeds 3, 4), logs in ...
   random_start: pass all 24 runs from random starts (seeds 3, 4), 58 s

Not checked
-----------

* The sign-off tool's ``gatesim`` runs the bench on the synthesized and final
  netlists from three random starts. No netlist was built for this run, so
  whether its cell models show the same thing, and whether the power-up change
  covers it there, is open.
* Icarus Verilog does not compile the bench, whose concurrent assertions it
  cannot parse, so no four-state run of the bench was made. The four-state
  own check (``make check-x``) starts every register unknown, and there the
  pin's fall takes each net from unknown to 0, which counts as a falling edge.
  That is why it never showed this.
