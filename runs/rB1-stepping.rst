rB1: B1 patches, their bench, and the nets A0 keeps for them
============================================================

This run wrote B1's RTL, model and testbench as patches against A0 and ran
B1's bench, and it made A0 keep the nets that the B1 metal patch needs. It
ran synthesis, placement (``floorplan`` to ``place``, worst slack +1.986 ns),
the B1 rehearsal on the placed database and the function checks, all at 4
threads. Synthesis and the placement stages ran by hand with the environment
that make exports.

Cause
-----

The B1 rehearsal on r11's routed database (see the B1 patch rehearsal record,
under "Trial on the clock-tree database" and "On the routed database") found
three nets that the design-in had promised but synthesis had not kept: the
constant at STATUS bit 4 was gone from all three read paths, the STATUS
write-1-to-clear strobe was not a net of its own, and ``sat_frac_carry[0]``
drove nothing. So the flag needed 20 gates to decode its clear and the three
read paths, and in r11 one of them, a NAND on ``resp_first``, lay 81 um from
that net. ID, a constant, could not change by metal at all, so firmware had no
way to tell B1 from A0.

A synthesis of the frozen RTL (ac510d4) in this run gave r11's count, and
``eco/b1_nets.py`` on its netlist showed the same:

::

   synth: cells                              124452
     u_saturation.sat_frac_carry[0]     0 loads  fan-in of 7 registers                    ok
     u_config.status_write              0 loads                                           FAIL missing
     u_config.status_overflow           0 loads                                           FAIL missing
     u_config.id_stepping               0 loads                                           FAIL missing

``make synth`` stops in this commit on ``No rule to make target
'.../flow/adder_map.v'``, since the Makefile lists that file as an input of
synthesis. Both syntheses therefore ran the stage's command by hand, with the
environment that make exports (``yosys -q -l build/synth/synth.log -c
flow/synth.tcl``), and ``flow/synth.tcl`` was not changed.

Fix
---

Commit 8bca3b0 puts the keep attribute on ``status_write`` and drives STATUS
bit 4 and ID bits 8 and 0 from the low outputs of two kit tie cells
(``u_overflow_tie``, ``u_stepping_tie``), so that each read path keeps a net
that B1 moves. A0 still reads 0 at these bits. ``sat_frac_carry[0]`` was left
as it is, because the clamp is patched at the D pins of the ``frac`` flops
and needs no carry net.

Global placement then gave every load of a tie its own tie cell
(``repair_tie_fanout``), which removed both tie cells and their nets and left
STATUS bit 4 on three unnamed ties. ``flow/place_global.tcl`` now sets
``dont_touch`` on the two tie cells before that step, and the nets keep their
names:

::

   net u_config.status_overflow: u_monitor.c228/B u_config.u_overflow_tie/LO u_config.c2895/B u_config.c2462/A
   net u_config.id_stepping: u_config.u_stepping_tie/LO u_config.c2443/B

The rehearsal script (5ec036e) now maps the plan that these nets allow: the clear is
one NAND on ``status_write`` and ``host_wdata[4]``, the flag's next state is
any lane | (flag & !clear) so that a saturation wins over a clear, the
flag's buffer takes the place of the tie on ``status_overflow``, and the
stepping bits move from the tie's low to its high output. A new section of
the script checks both tie nets.

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen RTL (ac510d4)
     - RTL of 8bca3b0
   * - Cells after synthesis
     - 124,452
     - 124,458
   * - Buffers, ties, flops
     - 4,554, 2, 8,395
     - 4,551, 4, 8,395
   * - ``status_write``
     - missing
     - 18 fan-in registers, 0 loads
   * - ``status_overflow``
     - missing
     - tie, 3 loads, reaches all three STATUS bit 4 read flops
   * - ``id_stepping``
     - missing
     - tie, 1 load, reaches ID bits 0 and 8
   * - ``sat_frac_carry[0]``
     - 0 loads
     - 0 loads
   * - Utilization at global placement
     - 45.45% (r12)
     - 45.43%
   * - Flag patch in the rehearsal
     - 54 gates on 54 cells in 30 groups, 0 beyond reach
     - 35 gates on 35 cells in 23 groups, 0 beyond reach
   * - Clamp patch in the rehearsal
     - 24 gates on 34 cells in 5 groups, 1 beyond reach
     - the same

Both rehearsal columns come from the placed database of this run
(``build/place/ferrol_mme.odb``), the left one from the script of 49fb03e,
which still rebuilds the clear and the read paths. The flag's buffer lies
78 um from the tie's pin. The one clamp cell beyond reach is the AND of
``frac[19]``, 85 um from its flop. The lane tree keeps long patch wires
(675 um between columns, 1,505 um to the flag), as in r11. On the global
placement before repair the new plan gave 35 cells in 24 groups with the
buffer 81 um away.

B1 bench
--------

``make b1-bench`` applies the three patches to a copy of the tree, writes
B1's vectors with B1's model and runs the sign-off tool's bench check there:

::

   PASS  bench        16 of 16 items passed, 659 s
   figures: bench_step_cycles=283 bench_injection_latency_cycles=43

``make b1-model-test`` passed 50 tests. The same bench and vectors on A0's
RTL (the tree with the RTL patch taken out again) fail, as they must:

::

   FAIL  bench        12 of 16 items passed, 634 s
   fail run/test=memories: ... ID: expected 4d4d0b01, got 4d4d0a00
   fail run/test=angles: ... STATUS after the case: expected 00000010, got 00000000
   fail run/test=saturation: BENCH FAIL (78 errors), ... injection flit 9 (machine 1, step 1)
   fail run/test=microcode: BENCH FAIL (7 errors), ... injection flit 24 (machine 8, step 1)

A0 after the change
-------------------

``signoff run signoff/ferrol_mme.toml --only bench,coverage -j 4`` gave the
same result before (``build/signoff/fn0``) and after (``build/signoff/fn1``)
the change: bench 16 of 16 items, lines 99.87%, branches 98.93%, step 283
cycles, latency 43. ``make model-test`` passed 47 tests.

The netlist check ``eco/b1_nets.py`` passes on the new netlist and fails on
the frozen one, on a copy whose strobe inverter was fed from ``monitor_en``,
and on a copy with one STATUS bit 4 load moved. The rehearsal script fails
(exit 1, four failures) on a copy of the global placement whose tie nets were
split as before, and passes on the global and on the placed database.

What failed or went unchecked
-----------------------------

* The rehearsal ran on a placed database only. No clock tree or route was
  built, the timing of the patch wires was not checked, and the distances
  will change after routing.
* The bench cannot time a clearing write to the cycle of a saturation, so the
  set-wins rule is checked only by the rehearsal's logic check.
* A core reset shorter than one cycle in test mode can leave a saturation in
  the flag, because the capture flops have no reset. This is stated in the
  specification and not tested.
* Of the sign-off checks, only bench and coverage ran on A0 and only bench on
  B1. Equivalence, structure, gate-level simulation and mutants did not run on
  the new netlist, and B1 has no sign-off configuration of its own yet.
* ``make synth`` cannot run until ``flow/adder_map.v`` exists.
