Own sign-off checks
===================

Three checks stand beside the ``signoff`` command and cover what it does not
judge: a shift through every scan chain of the gate netlist, unknown values at
the RTL's outputs after reset, and the layout rules of the specification's
floorplan section. ``make checks`` runs them together with
``scripts/check_floorplan.tcl``, and ``make signoff`` runs them after the tool.
No routed or final database exists yet, so each was run on the clock-tree
database of r06 (``build/cts/ferrol_mme.odb`` and ``.v``) in place of the final
one, with the global-placement database of r05.

.. list-table::
   :header-rows: 1

   * - Check
     - What it judges
     - Run on
     - Result
     - Time
   * - ``scripts/scan_shift.py``
     - A distinct random sequence shifted into each ``scan_in`` arrives at the
       same chain's ``scan_out`` after exactly the traced number of flops, in
       Icarus Verilog with the kit's functional cell models
     - r06 netlist
     - pass, 16 chains
     - 118 s
   * - ``scripts/xcheck.py``
     - No control output or ``scan_out`` is unknown from the first edge after
       each reset, idle and with a first transfer, in four-state Icarus
       Verilog on the RTL
     - RTL at a7b98ba
     - pass
     - 1 s
   * - ``scripts/check_layout.tcl``
     - Utilization, spare area and reach, pin edges, spare flops on chains and
       on ungated ``clk_core`` leaves
     - r06 database
     - FAIL, spare reach
     - 11 s

On the final database of r11
----------------------------

Each check was run again on the final database and netlist of run r11
(``build/final/ferrol_mme.odb`` and ``.v``), by the same commands that
``make checks`` runs, while the sign-off tool ran beside them.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - ``scripts/scan_shift.py``
     - pass: all 16 chains shift, 8,743 flops, chain lengths as placed
     - 104 s
   * - ``scripts/xcheck.py``
     - pass: no control output unknown after reset; ``sol_out_data`` unknown
       in 1,520 cycles, all with its valid low
     - under 1 s of simulation
   * - ``scripts/check_layout.tcl``
     - FAIL on spare reach: ``load_slew1068``, a buffer that repair added at
       the clock-tree stage, is 80.9 um from the nearest group (limit 80 um).
       Passed: utilization 45.47% at global placement (49.47% on the final
       database), spare area 4.42% in 348 groups, 270 ports on their
       edges (the supply ports aside), 348 spare flops on the clk_core chains
     - under 1 min
   * - ``scripts/check_floorplan.tcl``
     - pass: utilization, outline, macros, keep-outs, orientation, 272 ports
       on their edges, layers, 16 chains of 8,743 flops
     - under 1 min

Scan shift
----------

The chains are traced in the netlist from each ``scan_in`` port through
buffers and ``SCD`` pins, and their lengths are compared with the placement's
chain report. The testbench drives both clock pins with the 25 MHz shift
clock, holds ``scan_en`` and ``test_mode`` at 1 and the resets inactive, and
prints ``scan_out`` at each falling edge. The cell models are compiled with
``UNIT_DELAY`` at 1 ns, which delays only the flip-flops and latches, so the
zero-delay clock trees settle before any flop output moves. The run covers the
longest chain plus 128 cycles.

::

   scan_shift: chain  netlist  report  shifted  result
   scan_shift:     0      560     560      560  pass
   scan_shift:     2      559     559      559  pass
   scan_shift:    15      379     379      379  pass
   scan_shift: pass all 16 chains shift, 8776 flops, 118 s

Unknown values
--------------

The testbench applies both resets at power-up and releases the router's
first, then idles for 60 core cycles, loads zeros for machine 0 through the
router port, reads ``ID`` back, sends one voltage flit and takes its injection
flit, and finally applies a core reset alone and a router reset alone, each
followed by 60 idle cycles. Every output is sampled in the middle of each cycle
of its clock. ``sol_out_data`` is unknown in 1,520 of the 1,670 core cycles, all
with ``sol_out_valid`` low, because the output data register has no reset. The
check allows this, since no transfer takes the data while valid is low.
``rtr_out_data`` is never unknown.

Layout
------

Utilization is 45.66% at global placement and 50.65% on the clock-tree
database, whose buffers are counted there. The 381 spare groups hold 4.82% of
the standard-cell area at global placement. Placement repair gave ten spare
flip-flops a stronger drive (``sky130_fd_sc_hd__sdfrtp_2``), which the check
accepts as the same flop. All 270 signal ports are on their edges, and all 381
spare flip-flops are on ``clk_core`` chains and clocked from ``clk_core``
through buffers alone.

The reach item fails. The distance is taken from each cell's centre to the
mean centre of a group's cells, and three buffers that repair added after the
spares were placed lie just beyond 80 um:

::

   check_layout: FAIL spare_reach: largest distance 81.1 um (wire423), at most 80.0 um;
       3 cells beyond: wire423 81.1 um, load_slew1852 80.5 um, wire2617 80.4 um

The placed database of r05 gives the same three cells. Signal layers above
met4 are not checked here, because the ``routing`` check of sign-off holds
every signal and clock net to ``top_layer`` = met4.

Checks seen to fail
-------------------

Each check was run once on a bad copy made outside the repository.

The r06 netlist was copied with three faults: the ``SCD`` pin of the 300th
flop of chain 5 tied to 0, the first flops of chains 3 and 4 given each
other's scan input, and ten flops of chain 7 bypassed. ``python3
scripts/scan_shift.py --netlist bad/scan_bad.v`` exited with status 1:

::

   scan_shift:     3        -     560      560  FAIL the netlist trace ends on scan_out[4]; scan_out repeats scan_in[4]
   scan_shift:     4        -     560      560  FAIL the netlist trace ends on scan_out[3]; scan_out repeats scan_in[3]
   scan_shift:     5        -     560        -  FAIL the netlist trace breaks after u_sequencer.mech_omega[0]_reg;
       the report gives 560 flops; scan_out repeats no scan_in at any length
   scan_shift:     7        -     560      550  FAIL the netlist trace forks after u_transform_inv.magnitude[2]_reg;
       the report gives 560 flops; scan_out repeats scan_in after 550 cycles, not 560
   scan_shift: FAIL 4 of 16 chains, 129 s

The RTL was copied with the reset of ``sol_out_valid`` removed from
``mme_link_out``. ``python3 scripts/xcheck.py --design bad/design.json``
exited with status 1:

::

   xcheck: FAIL sol_out_valid is unknown in clk_core cycle 1 at 187000 ps
   xcheck: FAIL 60 unknown values or failed transfers, 1 s

The r06 database was copied with ``rtr_out_valid`` moved to the west edge,
spare group 200 deleted, and ``spare_5_flop`` clocked from a leaf of lane 3's
gated clock. ``CHECK_FINAL=bad/layout_bad.odb openroad -exit
scripts/check_layout.tcl`` exited with status 1:

::

   check_layout: FAIL spare_reach: largest distance 84.2 um (u_sequencer.slot_page_reg), at most 80.0 um; 12 cells beyond
   check_layout: FAIL pins: 1 misplaced, first rtr_out_valid is not on the notch's south-facing edge
   check_layout: FAIL spare_flops: 34 faults, first spare_5_flop is clocked through
       u_lane\[3\].u_gate.u_cell (sky130_fd_sc_hd__sdlclkp_1)
   check_layout: 3 checks failed

Deleting the group also broke the chain that its flop was on, which gave the
other 33 faults. A missing database gives ``check_layout: FAIL ... is missing``
and status 1. Not tried on a bad input: the utilization item, and an
incomplete spare group.

CI runs ``scripts/check_floorplan.tcl`` on the global-placement database
alone (``make check-floorplan-global``). There the keep-out item judges the
rows only, because global placement leaves cells in the macro halos that
legalization moves out: 416 cells lie in a halo in the global placement that
``make ci`` built with the flow of d467b80. To see the row test fail, the
script was run on that database with the halo raised from 10 um to 60 um in a
copy outside the repository, and it exited with status 1:

::

   check_floorplan: FAIL keepouts: 2012 intrusions, first row ROW_0 in the halo of u_coef\[0\].u_macro

Hand-off views
--------------

``flow/views.tcl`` was run in each of its five sessions on the r06 database.
There are no extracted parasitics before routing, so the Liberty models and
the constraints were written from parasitics estimated from placement
(``VIEWS_ESTIMATE=1``), and they are trial views only. The LEF abstract and the
netlist were written. The layout session then stopped because the database
has no GDS or SPEF beside it. The clock-to-output of ``sol_out_valid`` at the
smallest load is 4.380 ns at ss_100C_1v60 and 1.654 ns at ff_n40C_1v95.

``make views`` later ran on r12's final database, and ``make check-views``
read its views back (run rV, under View checks).

View checks
-----------

``make check-views`` reads the twelve files of ``build/views`` with the tool
that uses each: OpenROAD for the abstract beside a stand-in for the router,
KLayout for the GDS, Yosys for both netlists and the timing models, and
OpenSTA for the timing models, the SPEF and the constraints. The integration
notes (Hand-off views) list what each check judges. It runs every check, and
it exits with status 1 when a view is missing or does not read or a check
finds a mismatch. It needs the views of a final database, so it is not part
of ``make checks`` or CI. ``make signoff`` runs it after ``make views``.

On the views of r12's final database (run rV) it took 2 min 29 s. Eleven
checks passed, and the abstract check failed on r12's layout, with 1,160
shapes of the router's met1 and met2 wiring in the notch and 51 router pins
beyond 200 um of the notch corner.

Copies of rV's views with one broken file each made the matching check fail
with status 1. The rV record lists all nine cases:

::

   check_views_lef: FAIL pin_list: 1 port bits have no pin, first sol_in_valid
   check_views_sta liberty ss_100C_1v60: FAIL .../ferrol_mme.ss_100C_1v60.lib does not read: Error: 164 ... line 3205, syntax error
   check_views_sta corners: FAIL 128 of 128 outputs do not arrive soonest at the fast corner and latest at the slow,
       first rtr_in_ready (3.887, 2.077, 3.887 ns)
   check_views_sta spef tt_025C_1v80: FAIL read_spef gave 0 warnings, 0 drivers partly annotated,
       100 drivers with a load unannotated, first clk_core, 23 s
   check_views_sta sdc shift: FAIL read_sdc stopped: Error 130: ferrol_mme.shift.sdc line 543, pin  not found.
   check_views_gds: FAIL srams: sky130_sram_2kbyte_1rw1r_32x512_8 has no diff or poly shapes;
       sky130_sram_1kbyte_1rw1r_32x256_8 has no diff or poly shapes

The truncated model is the ss_100C_1v60 one cut after 100,000 bytes, the
corner case the ff_n40C_1v95 model replaced by the ss_100C_1v60 one, and the
SPEF case the tt_025C_1v80 SPEF without its first 100 nets. Not tried on a
bad input: a LEF pin on the wrong edge alone (r12's router pins fail that
item already) and the constraints' clock item.

Adder map
---------

``scripts/check_adder_map.sh`` (``make check-adder-map``, in ``make checks``
and in CI) maps a 10 x 6 bit multiplier and a three-term sum with a constant
through ``flow/adder_map.v`` as synthesis does, with the cells' Liberty
functions as models, and proves the result equal to the RTL by SAT. It
passed on the committed map in a few seconds. A copy of the map whose sum
cell took B in place of C failed (``proof did fail``), and a copy whose
carry cell was an xor2 failed because no maj3 cell was left. The check
proves the map file, not the full netlist, whose equivalence to the RTL is
left to the sign-off tool's ``rtl`` and ``equiv`` checks.

Clock skew
----------

``scripts/check_skew.tcl`` (``make check-skew``, in ``make checks``) reads the
clock-tree database at ss_100C_1v60 with the SRAMs' run-time views, times it
with propagated clocks and placement parasitics as the clock-tree stage does,
and judges local skew against the budget of the specification (Clocks and
resets). For each clock it prints the spread of latency over every register
clock pin, the local skew of every launch and capture pair on the worst 10,000
setup and 10,000 hold paths, and the figures of ``report_clock_skew`` beside
them. It exits with status 1 when a pair exceeds the budget or when it cannot
measure.

It was run on the clock-tree databases of r12 and r14, read in place, by
``make -o <database> BUILD=<build folder> THREADS=2 check-skew`` (``-o`` keeps
make from remaking any stage). Each run took under 30 s.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - r12 ``clk_core``
     - r14 ``clk_core``
     - r12 ``clk_rtr``
     - r14 ``clk_rtr``
   * - Spread over all register clock pins
     - 0.840
     - 0.828
     - 0.346
     - 0.046
   * - Capture earliest
     - -0.606
     - -0.744
     - -0.318
     - -0.041
   * - Capture latest
     - +0.649
     - +0.744
     - +0.330
     - +0.041
   * - ``report_clock_skew -setup``
     - 2.433
     - 2.256
     - 0.980
     - 0.711
   * - ``report_clock_skew -hold``
     - 1.533
     - 1.365
     - -0.747
     - -0.434
   * - Pairs over the budget
     - 95 of 18,358
     - 250 of 18,399
     - 0 of 958
     - 0 of 975
   * - Result
     - FAIL
     - FAIL
     - pass
     - pass

The spread matches ``build/cts/clock.rpt`` of each run. ``report_clock_skew``
reports far more than the registers' arrival spread, because it counts the
setup uncertainty and the derates, and on ``clk_core`` it ends its worst path
at the clock pin of a clock gate, which sits above the gated tree. In r12 its setup figure for ``clk_core`` is a
coefficient register at 3.308 ns against the clock gate of lane 1 at
1.275 ns, plus 0.40 ns:

::

   check_skew: clk_core spread over 8380 register clock pins 0.840 ns, from 2.544 ns at u_saturation.ksat_valid_reg/CLK to 3.384 ns at spare_268_flop/CLK
   check_skew: clk_core 18358 launch and capture pairs; paths left out: 572 at ports, 11 at clock gates, 0 other
   check_skew: clk_core capture earliest -0.606 ns, spare_264_flop/CLK (rise) to u_saturation.sum[18]_reg/CLK (rise)
   check_skew: clk_core capture latest   +0.649 ns, u_saturation.ksat_valid_reg/CLK (rise) to u_sequencer.ksat_data[6]_reg/CLK (rise)
   check_skew: clk_core report_clock_skew -setup 2.433 ns: source 3.308 ns at u_coef[1].rd_data[5]_reg/CLK, target -1.275 ns at u_lane[1].u_gate.u_cell/CLK, uncertainty 0.400, CRPR 0.000
   check_skew: FAIL clk_core: local skew 0.649 ns, budget 0.40 ns, 95 of 18358 pairs over (30 capture early, 65 late)

Most pairs over the budget have one register on a net above the leaf buffers
of its tree. On the free tree such registers see the clock 0.3 to 0.4 ns
sooner than its leaf registers, 2.807 ns against 3.139 ns on average in r12
and 2.621 ns against 3.008 ns in r14. They are spare flops, a few functional
registers, and SRAM clock pins, which ``flow/cts.tcl`` hangs on the nearest net
that drives registers. That net can be an upper one
(``u_coef[1].u_macro/clk1`` on ``clknet_6_34__leaf_clk_core_regs`` in r12,
``u_sine.u_macro/clk1`` on ``clknet_5_11__leaf_clk_core_regs`` in r14). In r14
all 250 pairs have such a register, 98 of them an SRAM clock pin. In r12, 66 of
the 95 have one, among them the worst pair, whose launch
``u_saturation.ksat_valid_reg`` is on an upper net of the saturation unit's
gated tree at 2.544 ns and whose capture is on a leaf of the free tree at
3.193 ns. The other 29 join a leaf of a gated tree to a leaf of the free tree.
No pair exceeds the 0.70 ns hold side of the budget in r12, and in r14 the
worst pair (+0.744 ns) does. The flow was not changed here, so the miss stayed
open (``clock-skew`` in ``signoff/pending``). Run r20 later found that the move
skipped registers with brackets in their names and every tree below a clock
gate. With both gaps closed, the check passes on r18's placement at 0.314 ns,
and the row was removed (see the r20 record). On r23's placement it failed
again (0.493 ns, two pairs from spare flops on a lone branch of the tree), and
run r24 closed it at 0.342 ns.

The check was seen to fail on four bad inputs:

* A copy of r12's database, in the build folder, in which ``clkbuf_leaf_30_clk_rtr``, a leaf of the
  ``clk_rtr`` tree with ten flops, was swapped to
  ``sky130_fd_sc_hd__clkdlybuf4s50_1``. ``clk_rtr``, which passes on r12, then
  failed with status 1:

  ::

     check_skew: clk_rtr capture earliest -1.161 ns, u_fifo_out.rd_ptr[1]_reg/CLK (rise) to u_fifo_out.rd_ptr[0]_reg/CLK (rise)
     check_skew: FAIL clk_rtr: local skew 1.161 ns, budget 0.60 ns, 6 of 954 pairs over (3 capture early, 3 late)

* r12's database with ``CHECK_SKEW_BUDGET="clk_rtr 0.30"``, just below the
  measured 0.330 ns, which gave ``FAIL clk_rtr: local skew 0.330 ns, budget
  0.30 ns, 9 of 958 pairs over``.
* A database path that does not exist, which gave ``check_skew: FAIL ... is
  missing`` and status 1.
* A budget for ``clk_test``, a clock that the constraints do not define, which
  gave ``FAIL clock clk_test is not defined`` and status 1 after judging the
  two real clocks.

Not checked: pairs that only paths beyond the worst 10,000 of each kind join,
the recovery and removal checks of the reset pins, and any corner but
ss_100C_1v60. SRAM read data is launched on the falling edge, and those pairs
are held to the same budget although their hold check has half a cycle of
margin. The check was not run through ``make checks``, since no final
database of this flow exists in the build folder.

With ``CHECK_SKEW_SPEF`` naming a SPEF, the check reads it in place of the
placement estimate. ``make check-skew-final`` (in ``make checks``) runs it
on the final database with the slow corner's extraction. Run r89 ran the
same lines, in a copy of the script, on part 3 of r88's detailed route with
its extracted SPEF: ``clk_core`` failed at 1.240 ns against 0.40 ns, where
the clock-tree stage's estimate had given 0.376 ns
(``runs/r89-r90-wire-estimates.rst``). A SPEF path that does not exist
gives ``check_skew: FAIL ... is missing`` and status 1 before any timing.
``make check-skew-final`` itself has not run, since no final database of
this flow exists.

Floorplan check for the hub arrangement
---------------------------------------

In the hub arrangement ``clk_core`` sits in the middle of the hub's south
edge and both router pin groups within 200 um of the notch corner, and
``scripts/check_floorplan.tcl`` now checks those places. On r17's global
placement it passed (272 ports on their edges). With the arrangement set
to rows in a copy of the settings it failed (``clk_core is not in the
middle of the south edge``), and with the router span set to 100 um it
failed on 34 router pins.

``scripts/check_layout.tcl`` (``make check-layout``) judged ``clk_core``
against the middle of the die's south edge in every arrangement, so it
failed on the hub floorplan's own pin: in run r113 (``make signoff`` on
r111's final database, below) it gave ``clk_core is not in the middle of
the south edge`` for the pin at x = 1016.4 um, the middle of the hub, on a
die 2736.08 um wide. It now places the pin as ``scripts/check_floorplan.tcl``
does: in the hub arrangement, within a sixth of the hub's width of its
middle. On r111's final database it passed (270 ports on their edges). On a
copy of that database with ``clk_core`` moved 300 um east, to 1316.4 um,
which the old test, 51.6 um from the die's middle, would have passed, it
failed with ``clk_core is not in the middle of the hub's south edge``.

Base layers
-----------

``make checks`` and ``make ci`` run ``make check-base-layers-test``, the
self-test of ``scripts/check_base_layers.py``, which compares the layers
below mcon of B1's final GDS with A0's. On its three small layouts the met1
copy passed and the li1 copy failed with status 1 on li1.drawing alone, in
under a second. With a copy of the script whose upper layers begin at li1,
the li1 copy passed and the test failed. On test copies of an older A0 GDS
the check failed on a moved li1 shape and on a moved li1 label and passed on
a met1 change, in 196 to 231 s each. The B1 patch rehearsal guide
(``eco/README.rst``, section Base-layer comparison) gives the rule for the
base layers and the figures. The check has not run on a B1 GDS, which does
not exist yet.

Random starts
-------------

``scripts/random_start.py`` (``make check-random-start``, in ``make checks``
and ``make ci``) builds the bench with Verilator in two states, with every
register and memory started from a random value, and runs all 12 runs of
``design.json`` on seeds 3 and 4 (``RANDOM_START_SEEDS``). A run passes when it
ends with ``BENCH PASS`` and prints no error. The check fails when a run
fails, when the bench does not build, or when Verilator, a source or the kit's
cell models are missing. It builds in about 45 s, with the C++ compiled
without optimization, and runs in about 15 s. The cause of the failures that it
guards against is in the record of run rR (`rR <rR-random-start.rst>`_).

It passed all 24 runs on the bench of 6345c86. On a copy of the tree with the
bench as it was before that commit it failed all 24 runs, and make stopped with
status 2:

::

   random_start: seed 3 test=workload: FAIL ERROR at 13.700 ns (core edge 1): rtr_in_ready or rtr_out_valid high during router reset, 0.4 s
   random_start: seed 4 test=workload: FAIL ERROR at 6.666 ns (core edge 1): sol_in_ready high while CTRL.run is clear, 0.4 s
   random_start: FAIL 24 of 24 runs from random starts (seeds 3, 4), logs in ...

With ``PDK_ROOT`` pointing at a folder without the kit it failed with
``random_start: FAIL missing:`` and the two cell model files, status 1.

Route-parts decisions
---------------------

``tests/route_parts/run.sh`` (``make route-parts-test``, in ``make ci``)
runs ``flow/route_parts.tcl`` in OpenROAD and ``flow/route_parts_retry.tcl``
in tclsh on made-up stage folders under ``build/checks/route_parts/``, with
no routing: a valid part 0 with no marker must give ``done``; a part 0 of
another thread count must be removed and routed again (the test's folder
holds no global route, so the stage then stops with an error); a part stamp
without a marker count must fail with a ``FAIL`` line; a pin list under
another database's stamp must be dropped, and the list of a part beyond the
next removed; and a made-up log with DRT-1231 must give a pin list and
status 0 once, status 1 for the same pin again and status 1 for a stop
without DRT-1231; a valid part after a part with no marker must be removed.
It passed on the flow of this commit in about 3 s.

On a copy of ``flow/`` outside the repository with three faults (a stale
pin list kept for parts up to five beyond the last, and the retry taken
again for a pin already listed) it failed with status 1::

   route-parts-test: FAIL case stale: the list of part 2 was kept
   route-parts-test: FAIL case retry: the same pin again gave status 0, not 1

and with the done test on markers changed from 0 to -7::

   route-parts-test: FAIL case done0: status 1, not 0
   route-parts-test: FAIL case done0: no done file naming part 0

A third change in the first copy, to the loop that stops at the first part
with no marker (stop at 1 instead of 0), went unseen by the first version of
the test, whose cases held no part after one with no marker. The case of a
later part after a part with no marker was added, and the same change then
failed it::

   route-parts-test: FAIL case after0: done does not name part 0
   route-parts-test: FAIL case after0: the part after the one with no marker was kept

Not tried on a bad input: the removal of the parts after a stale one beyond
part 0, and the removal of the pin lists of later parts once a part is
written.

Reset-domain crossings
----------------------

``scripts/check_rdc.py`` (``make check-rdc``, part of ``make ci``) reads the
RTL as synthesis does, with ``read_slang`` and the kit's Liberty models as
black boxes, flattens it at word level in Yosys (``scripts/check_rdc.tcl``)
and traces the JSON netlist bit by bit, with ``test_mode`` and ``scan_en``
held at 0. A register is cleared by a reset pin when its asynchronous control
depends on the pin through the reset synchronizers and combinational logic.
The pin asserts it asynchronously when that dependence passes only through the
synchronizers' asynchronous controls, and at clock edges when it passes through
a synchronizer's data input (``mme_reset_sync`` with ``CLOCKED_ASSERT``). A
crossing is a combinational path from a register that the pin asserts
asynchronously to a synchronous input of a register that the pin does not
clear, or to an SRAM macro input other than a clock. A destination bit whose
data input comes straight from a register and whose output goes straight to
the data input of one register and nowhere else is the first stage of a
two-flop synchronizer, and its crossing is reported as such and passes.
Bitwise cells and multiplexers are traced bit to bit, and every other cell
from each input bit to each output bit. A crossing whose destination matches
a line of ``scripts/rdc_waivers.txt`` is reported as waived. The check exits
with status 1 while an unwaived crossing is left, and with status 2 when the
netlist cannot be built or read or holds a cell of unknown type.

On the RTL of the sign-off runs up to r108 (commit 6cbff8b), with the waivers
of the current file, it failed with 46 crossings in 2.8 s:

.. list-table::
   :header-rows: 1

   * - Destination
     - ``rst_core_n``
     - ``rst_rtr_n``
   * - (a) registers cleared by the other pin only
     - 30 crossings, 8 registers (the outbound FIFO's write pointers and
       ``wr_free``, the inbound FIFO's ``rd_ptr`` and ``rd_gray``,
       ``u_config.router_seen``)
     - 7 crossings, 3 registers (``page_req`` and both STATUS reset flags,
       from the inbound decoder)
   * - (b) SRAM macro inputs
     - 6 crossings, 4 pins (``u_state`` and ``u_sine`` ``addr0`` and
       ``din0``)
     - none
   * - (c) registers with no asynchronous clear
     - 1 crossing (``u_fifo_out.storage``)
     - 2 crossings (``u_fifo_in.storage``)

On the mended RTL it passes, with 4 synchronizer first stages
(``u_router_port.in_offered`` and the three write registers of
``u_fifo_out``) and 454 waived crossings.

Each of these bad inputs gave status 2 and a ``FAIL cannot run`` line: a
netlist with one cell's type changed to an unknown one, a waiver line
without a reason, a netlist cut short, and ``PDK_ROOT`` set to a folder
without the kit. A two-pin design made outside the repository, with its
registers cleared by one pin, by the other or by both, and an SRAM macro,
passed with no crossing, failed with status 1 and the expected crossings of
all three kinds once a register of each kind and the macro were fed from
cleared registers, and passed again with those destinations waived. Two
copies of the mended RTL failed with status 1: one in which the port's
``in_offered`` also fed ``in_accepted`` (1 crossing, ``in_offered`` no longer
a synchronizer first stage), and one in which the router reset's core copy
asserted at once (9 crossings, among them the 7 into ``page_req`` and the
STATUS flags).

Not tried on a bad input: ``$mem_v2`` cells, latches and registers with
per-bit set and clear, which the flow's reading of this RTL does not
produce.
