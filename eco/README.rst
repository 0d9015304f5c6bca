==================
B1 patch rehearsal
==================

B1 adds the saturation clamp and the sticky overflow flag to A0 by rewiring
the spare groups in mcon and met1 to met4. This folder holds B1's changes to
the sources, as patches against A0, and the rehearsal of the metal patch on an
A0 database. The rehearsal script maps both changes onto named spare cells of
a routed A0 database and checks that the mapping is correct. It reads the database and never writes it, so you can run
it on any A0 database from the clock-tree stage on. The nets are the same at
every later stage, and only the wires differ. The metal-only ECO (below)
applies the same mapping to A0's routed database and writes B1's layout.

The mapping and its checks are in ``b1_mapping.tcl``, and the netlist
procedures that they use are in ``b1_netlist.tcl``. The rehearsal
(``b1_rehearsal.tcl``) and the ECO (``b1_eco.tcl``) both source them, so the
ECO connects exactly the cells and nets that the rehearsal reports.


Running
=======

Run the rehearsal from the top of the repository:

::

   openroad -no_init -no_splash -exit eco/b1_rehearsal.tcl

``BUILD_DIR`` (set by make) selects the build folder and defaults to
``build``.

The inputs and outputs are as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Variable
     - Meaning
     - Default
   * - ``ECO_DB``
     - A0 database to read
     - ``$BUILD_DIR/route/ferrol_mme.odb``
   * - ``ECO_REPORT``
     - Report to write
     - ``$BUILD_DIR/eco/b1_rehearsal.rpt``

The script prints its progress and one summary line per change. It exits
with status 1 when a named net, a register or a spare cell that the mapping
needs is missing, or when the logic check fails. A change that maps but does
not fit within reach is reported without a failure status, so read the
summary lines.


What the script does
====================

#. It looks up each net that the plan keeps through synthesis. It follows
   the fan-in of each net back to the registers and checks it against the
   registers of the function (for example ``sat_beyond`` must depend on
   ``x[35:30]`` only). A net that is missing or that carries other logic
   is a failure.
#. It checks that each tie net that B1 moves is driven by the low output of
   its own tie cell, that the tie's high output is free, and that the net
   reaches the read flops of its bits.
#. It collects the spare groups and counts a cell as free while every input
   is on its group's tie and its output drives nothing.
#. It maps each patch gate onto the nearest group with a free cell of a
   suitable kind. A gate that the mix lacks is built from two cells, such as
   an OR from a NOR and an inverter or an AND from a multiplexer with a tied
   input.
#. It evaluates the mapped cells from their liberty functions over every
   input combination and compares each patched register input with its B1
   function.
#. It measures the Manhattan distance from each cell to the nearest pin of
   every existing net that it taps and to each flop pin that it takes over.
   A tap can be on any buffered copy of a net. A distance above the spare
   reach of 80 um puts the cell beyond reach.


The patch
=========

Saturation clamp
----------------

Beyond the last segment, B1 loads 1023 into ``frac[9:0]`` and clears
``frac[19:10]``. The patch works on the D pins of the ``frac`` flops, so
that it does not depend on how synthesis shaped the fraction logic.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Gates
     - Function
   * - 1 AND, 1 NAND, 2 buf_4
     - ``on = at[34] & sat_beyond`` and its complement, one buffer per half
   * - 10 OR
     - ``frac[i]`` D = old D | ``on`` (i = 0 to 9)
   * - 10 AND
     - ``frac[i]`` D = old D & !``on`` (i = 10 to 19)

Because the old D input is ``at[34] ? x[15+i] : frac[i]``, the OR gives
``x[15+i] | sat_beyond`` in the load cycle and leaves the hold path as it
is.

Overflow flag
-------------

Each lane gets two capture flops, one for ``sat_round & sum_last`` and one
for ``sat_add``. The capture flops keep timing inside the lane, since both
sources end long lane paths. ``sat_add`` already includes the slot enable
(``align_valid``). A NOR and AND tree across the lane field gathers the
twelve flops into one net, which is buffered to the flag flop beside the
configuration unit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Function
   * - Flag flop
     - next = any lane | (flag & !clear), reset by the core reset. A
       saturation wins over a clear in the same cycle.
   * - Clear
     - ``status_write & host_wdata[4]``, one NAND on the kept strobe
   * - STATUS bit 4
     - The flag's buffer takes the place of the low output of
       ``u_overflow_tie`` on ``status_overflow``, which reaches the register
       read, the MONITOR reply and the automatic packet

Each flop that the patch uses is a spare flop on an ungated ``clk_core``
leaf, and the script traces every clock pin back to the ``clk_core`` port.
The capture flops keep their reset pin on the tie. Their sources are cleared
by the core reset, so they hold 0 from the first clock edge inside every
reset.

Stepping
--------

``id_stepping`` moves from the low to the high output of ``u_stepping_tie``,
so ID reads 32'h4D4D_0B01. It needs no spare cell.

Up to r11 the A0 netlist kept neither the STATUS strobe nor a net for STATUS
bit 4, and the patch rebuilt the clear from ``reg_write``, ``reg_hit`` and
``host_addr[2:0]`` and decoded each of the three read paths (54 gates, with
a clear that won over a saturation). The trials below used that plan.


Trial on the clock-tree database
================================

The routed database does not exist yet, so the rehearsal was run on the
clock-tree database of the same run (``build/cts/ferrol_mme.odb``). The nets
are the same, so the mapping, the named-net findings and the logic check
carry over. The distances are measured between pins and will not change.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 18 18

   * - Change
     - Gates
     - Cells
     - Groups
     - Cells beyond reach
     - Result
   * - Saturation clamp
     - 24
     - 33
     - 5
     - 11
     - does not fit
   * - Overflow flag
     - 54
     - 55
     - 28
     - 5
     - does not fit

The logic check matched on every input combination of all 37 checks. The
named nets are all present. The following findings matter for B1:

* The ``frac`` register lies in a row about 200 um long in the channel
  above ``u_state``. The group beside the saturation unit sits at the centre
  of the whole unit, about 35 to 240 um from those flops. Only four groups
  are near the register, and nine of the ten low bits are near only one of
  them, so 11 clamp cells end up 84 to 123 um away. A group beside the ``frac`` register in A0 (a
  ``place_spare_extra`` entry for ``u_saturation.frac*``) would close this.
* ``sat_frac_carry[0]`` drives nothing. Synthesis recomputes bit 10 of the
  fraction from ``x[25]`` and ``sat_beyond``, so cutting the
  ``sat_frac_carry`` nets would not clear the carry bits. The patch
  therefore works on the flop D pins.
* The STATUS write-1-to-clear strobe is not a net of its own. It is rebuilt
  from ``reg_write``, ``reg_hit`` and ``host_addr[2:0]``.
* The constant 0 at STATUS bit 4 was removed from all three read paths, so
  each path needs its own decoding and OR gate.
* The flag cells beyond reach are one lane 3 capture flop (117 um) and the
  decoding of the register index and of the packer state (121 to 153 um).
* The lane tree and the wire to the flag flop are long patch wires. They run
  from register to register. The 1,050 um wire to the flag flop is driven by
  a buf_4, but a drive-1 cell of the tree drives 1,014 um, and the timing of
  these wires has not been checked.

Timing, routing resources, antenna rules and the XOR of the layers through
li1 were not checked in this trial.

On the routed database (run r11)
================================

``make eco-rehearsal`` was run on the routed database of run r11
(``build/route/ferrol_mme.odb``), which was routed with about 420,000 router
markers (see the run's record). The report is
``build/eco/b1_rehearsal.rpt``; the figures below are copied from it.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 18 18

   * - Change
     - Gates
     - Cells
     - Groups
     - Cells beyond reach
     - Result
   * - Saturation clamp
     - 24
     - 35
     - 5
     - 0
     - fits
   * - Overflow flag
     - 54
     - 54
     - 31
     - 2
     - does not fit

The logic check matched on every input combination of all 37 checks, and
every named net and spare cell was present (0 failures).

* The clamp now fits: the spare group beside the ``frac`` register that the
  trial called for is in place (``place_spare_extra``, commit 94fbafe). Three
  patch wires from the clamp's buffer to its gates are longer than the reach:
  89, 87 and 126 um.
* The two flag cells beyond reach are ``spare_144_flop``, the capture flop
  for lane 5's adder clamp, 86 um from ``u_lane[5].sat_add``, and
  ``spare_305_nand2_1_0``, 81 um from ``resp_first``.
* The lane tree of the flag is long: patch wires of 86 to 309 um inside each
  lane, 175 to 582 um between lanes, 841 um to the third column and 1,191 um
  to the flag flop. Their timing has not been checked.
* ``sat_frac_carry[0]`` again drives nothing (0 loads in the report). The
  findings of the trial on the STATUS strobe and STATUS bit 4 were not
  looked at again on this database; the patch maps onto the same nets.

Not checked on the routed database: timing of the patch, routing resources
for its wires (the routing around the spare groups is congested, see run
r11), antenna rules, and the XOR of the layers through li1.


On a placed database that keeps the STATUS nets (run rB1)
=========================================================

With the RTL of 8bca3b0 and ``dont_touch`` on the two tie cells, the script
with the mapping above ran on the placed database of run rB1
(``build/place/ferrol_mme.odb``, after repair and legalization):

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 18 18

   * - Change
     - Gates
     - Cells
     - Groups
     - Cells beyond reach
     - Result
   * - Saturation clamp
     - 24
     - 34
     - 5
     - 1
     - does not fit
   * - Overflow flag
     - 35
     - 35
     - 23
     - 0
     - fits
   * - Stepping
     - 0
     - 0
     - 0
     - 0
     - fits

The logic check matched on every input combination of all 35 checks, and
both tie nets reached their read flops. The clamp AND of ``frac[19]`` lies
85 um from its flop, and the flag's buffer 78 um from the tie's pin. The
earlier mapping on the same database needed 54 cells in 30 groups for the
flag. On a copy of the global placement whose tie nets were split into one
tie per load, the script failed with four failures. Timing, routing
resources, antenna rules and the XOR were not checked.


Metal-only ECO
==============

B1's layout is A0's routed database with the mapped spare cells connected
and the two tie nets moved. ``make b1-route`` runs ``eco/b1_eco.tcl`` and then
``eco/b1_check.tcl``, and writes ``$BUILD_DIR/b1/route/ferrol_mme.odb``.
``make b1-finish`` runs the flow's own ``flow/finish.tcl`` with ``BUILD_DIR``
set to ``$BUILD_DIR/b1`` and ``FINISH_DB`` set to B1's routed database, so B1
gets fill, the netlist, the DEF, the SPEF of
each corner and the GDS with the SRAMs merged in ``$BUILD_DIR/b1/final``.
``make views-b1`` writes the hand-off views from there into
``$BUILD_DIR/b1/views`` with ``flow/views.tcl`` in the same way, with B1's
synthesized netlist from ``make b1-synth``, and ``make check-views-b1`` reads
them back as ``make check-views`` does A0's. A0's scripts are not changed, so
A0's stages rebuild nothing.

Starting database
-----------------

The ECO reads A0's routed database after the timing ECO of the flow
(``$BUILD_DIR/route_eco/ferrol_mme.odb``), not the finished one. The finish stage adds only fill and its supply
connections, and fill goes into the sites that the cells leave empty. Since
the ECO moves no cell, B1's finish places the same fill cells in the same
sites as A0's, and the detailed router works on the same layout that routed
A0, without fill in its way. The frozen check of B1's sign-off compares B1's
final database, fill included, with A0's final database.

What the script does
--------------------

#. It reads A0's routed database and runs the rehearsal's checks and
   mapping. A missing net, register or spare cell, a gate that does not map,
   a failed logic check or a patch flop off an ungated ``clk_core`` leaf
   stops the script before any edit. Cells beyond the spare reach are
   printed and listed in the report, as in the rehearsal.
#. It resolves every connection before the first edit. Each input of a
   mapped cell goes to the group's tie, to the cell before it, to the output
   net of another patch gate, or to the copy of an existing net that the
   rehearsal measured as nearest. Each patch gate drives a new net named
   ``b1_GATE`` (``b1_GATE_N`` between the two cells of a gate). A spare flop
   keeps its scan net as its output, so the scan chains stay as they are.
#. It opens an incremental global route, and then connects the pins. The
   ``frac`` flops take their D pins from the clamp gates, the flag's buffer
   drives ``u_config.status_overflow`` in place of the low output of
   ``u_overflow_tie``, and ``u_config.id_stepping`` moves from the low to the
   high output of ``u_stepping_tie``. The spare and tie cells are
   ``dont_touch``, so the script lifts that for the edits and sets it again.
   No cell is added, removed, resized or moved.
#. It destroys the wires of every net that gained or lost a pin and closes
   the incremental global route, which routes those nets again.
#. It routes in detail with A0's settings (``drt_threads``,
   ``drt_end_iteration``). Antennas on the touched nets are repaired only by
   routing those nets again, up to ``drt_antenna_rounds`` times, because a
   diode would be a new cell.
#. It writes the database and its netlist when the router leaves no marker,
   no net is unrouted and no touched net breaks an antenna rule. Otherwise it
   writes ``ferrol_mme.failed.odb`` for inspection and exits with status 1.

The outputs in ``$BUILD_DIR/b1/route`` are as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``ferrol_mme.odb``, ``ferrol_mme.v``
     - B1's routed database and its netlist
   * - ``b1_eco.rpt``
     - The mapped cells as the rehearsal reports them, every pin that
       changed with its old and new net, the new nets, and the nets routed
       again
   * - ``drc.rpt``, ``antenna.rpt``
     - The router's markers and the antenna check of the whole block
   * - ``ferrol_mme.check.rpt``
     - The report of ``eco/b1_check.tcl``

The script takes these variables.

.. list-table::
   :header-rows: 1
   :widths: 28 48 24

   * - Variable
     - Meaning
     - Default
   * - ``ECO_DB``
     - A0 database to patch
     - ``$BUILD_DIR/route_eco/ferrol_mme.odb``
   * - ``ECO_SKIP_DETAILED_ROUTE``
     - With 1, stop after the incremental global route and write
       ``ferrol_mme.global.odb`` and ``ferrol_mme.global.v``. The make targets
       never set it.
     - unset

Checking the patched database
-----------------------------

``eco/b1_check.tcl`` reads A0's database into a database of its own and the
patched one as the design. It does not trust the mapping. It evaluates the
patched registers through the cells of the patched database, from the
liberty functions, down to the named nets of A0 (with their buffered copies),
registers and tie cells. A cone that reaches anything else fails.

* Each ``frac`` D pin must give the clamp, with the flop's old D net from A0
  standing for A0's function, as in the rehearsal's logic check.
* The register behind ``u_config.status_overflow`` is the flag. Its next
  state must depend on twelve capture flops, ``status_write`` and
  ``host_wdata[4]`` only, each capture flop must take the sources of exactly
  one lane clamp, and the flag must follow its B1 function over all 32,768
  input combinations.
* The flag must be on the core reset, the capture flops on a tie that never
  resets them, and all of them on an ungated ``clk_core`` leaf.
* ``u_config.status_overflow`` and ``u_config.id_stepping`` must still reach
  their read flops, and ID's stepping bits must read 1 from the tie's high
  output.
* Every instance of A0 must be in the patched database with the same
  master, location, orientation and placement status, with no other
  instance, and every port must keep its shape.

``B1_CHECK_A0`` and ``B1_CHECK_DB`` override the two databases
(``$BUILD_DIR/route_eco`` and ``$BUILD_DIR/b1/route``), and ``B1_CHECK_REPORT``
the report. ``make b1-check`` runs it on its own.

B1 netlist and sign-off
-----------------------

``make b1-synth`` runs ``flow/synth.tcl`` on the RTL of ``build/b1/src`` with
``BUILD_DIR`` set to ``$BUILD_DIR/b1`` and ``RTL_FILES`` from B1's
``design.json``, and writes ``$BUILD_DIR/b1/synth/ferrol_mme.v`` for the
equivalence check. ``signoff/ferrol_mme_b1.toml`` is B1's sign-off
configuration. It includes A0's limits, repeats A0's modes, crossings,
allowances and inserted scan, and reads B1's tree, netlist and final layout.
Its frozen table starts from A0's final database and keeps the cells and
fill (``base_layers``, ``placement``), the ports, pins, pin order and
outline. It also holds li1, via4 and met5, since B1 may change only mcon,
met1 to met4 and the vias between them. ``make signoff-b1`` runs it and
then ``make check-sram-slew-b1`` on B1's final database, and fails if either
fails; ``make signoff`` runs it after A0's run and the own checks.

Trial on the clock-tree database of run r18
-------------------------------------------

No routed A0 database of the current RTL exists, because global routing
still overflows (run r18). The ECO was therefore tried on a copy of r18's
clock-tree database, taken as ``route/ferrol_mme.odb`` of a scratch build,
with ``ECO_SKIP_DETAILED_ROUTE=1``. The database has no wires, so the
incremental global route saw empty tracks and the trial says nothing about
congestion. All runs used at most 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Run
     - Time
     - Result
   * - ``eco/b1_eco.tcl`` up to the incremental global route
     - 7 to 10 s
     - 229 connections resolved, 198 pins changed, 55 nets created, 145
       nets touched, 143 nets routed globally (16,139 um), no overflow
   * - ``eco/b1_check.tcl`` on that database against the copy
     - 23 s
     - 35 logic checks match, 130,610 instances in both, 0 added, removed,
       resized or moved
   * - ``flow/finish.tcl`` on the copy (A0) and on the patched database
       (B1), each up to extraction
     - 8 s each
     - 134,304 fill cells in both. ``eco/b1_check.tcl`` on the two finished
       databases found 264,914 instances in both and no difference.
   * - ``make b1-synth``
     - 1 min 36 s
     - 98,709 cells and 8,408 flops (13 more than A0), a second run
       rebuilt nothing
   * - ``signoff run`` with B1's configuration, its files pointed at the
       trial, ``--only equiv``
     - 37 s
     - PASS, 8,408 of 8,408 registers and 116 of 116 outputs proved equal to
       ``b1-synth``'s netlist (functional mode)
   * - The same, ``--only structure,crossings,frozen``, with A0's and B1's
       finished trial databases as start and layout
     - 45 s
     - PASS, structure 7 of 7 items, crossings 10 of 10, frozen 9 of 9 with
       0 changes

The mapping on this database was the rehearsal's:

::

   Saturation clamp   24 of 24 gates mapped to 34 cells in 5 groups, 2 cells beyond reach: does not fit
   Overflow flag      35 of 35 gates mapped to 35 cells in 22 groups, 1 cells beyond reach: does not fit

The cells beyond reach are the clamp multiplexer of ``frac[7]`` (80 um from
its flop), the clamp gate of ``frac[19]`` (87 um from the old D net) and
``spare_72_flop``, lane 0's adder capture flop (86 um from
``u_lane[0].sat_add``). The ECO connects them all the same and leaves the
judgement to routing and timing.

Each check was seen to fail on a bad input:

* ``eco/b1_check.tcl`` on the unpatched copy failed with 22 failures (every
  ``frac`` bit, no register behind STATUS bit 4, ID still on the low output).
* On a patched copy with one spare moved by a site, one clamp OR fed from
  the wrong buffer and the clear taken from ``host_wdata[3]``, it failed with
  5 failures that name all three.
* ``eco/b1_eco.tcl`` on an already patched database stopped before any
  edit, because the two tie nets are no longer driven by their ties.
* ``make b1-finish`` on the trial stopped at extraction (``Nothing is
  extracted out of 105505 nets``), since the trial has no signal wires, and
  make removed the database. ``make views-b1`` on the finished trial
  database wrote the abstract and the netlist into ``b1/views`` and stopped
  at the missing GDS.

The routing commands after the edits, in the script's order, were tried on
ORFS's ``gcd`` design for sky130hd, routed in a scratch folder: an
incremental global route around one moved gate input, ``dbWire_destroy``,
detailed routing, ``drt::detailed_route_num_drvs``, ``check_antennas -net``
and a second rip-up and route. It gave 0 markers and 0 antenna nets in 54 s.
That trial showed that ``check_antennas -net`` needs the net's name as the
database stores it, with its backslashes.

The frozen check's figure ``cells_removed`` read 1, although its
``placement`` and ``base_layers`` items found no change. The one cell that
the ECO leaves without any connection is ``u_config.u_overflow_tie``, whose
low output the flag's buffer takes over, and it is written to the netlist
with no pins. That is the likely cause, and it was not looked into further.

Not run
-------

* Detailed routing of the ECO on the full design, and with it the router's
  markers, antennas, unrouted nets and the timing of the patch wires. A
  routed A0 database of the current RTL does not exist yet.
* B1's finish past extraction, its GDS, SPEF and timing views.
* ``make signoff-b1``, and every sign-off check of B1 other than the four
  above, which ran on the trial only. The bench of B1 passed in run rB1.

B1 sources and bench
====================

A0's sources stay as they are. B1's changes to the RTL, the reference model
and the testbench are three patches against A0, made with ``git diff``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Patch
     - Changes
   * - ``b1_rtl.patch``
     - The clamp of the fraction in the saturation unit, two capture flops in
       each lane, the flag in the configuration unit, and the outputs of the
       two tie cells moved. It is written as the gates that the spares build,
       so that the RTL and the metal patch can be compared line by line.
   * - ``b1_model.patch``
     - The clamp, the flag and ID in the model, a file of the flag after every
       flit of each case, all four standard curves in the saturation case, and
       the model's tests of the clamp and the flag
   * - ``b1_tb.patch``
     - ID, the flag in every exact STATUS check, the clamp in the bench's own
       model, and two parts added to the ``saturation`` run (below)

The Makefile builds the B1 tree and runs its bench:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Result
   * - ``make b1-rtl``
     - Copies the tracked files to ``build/b1/src`` and applies the three
       patches. A patch that does not apply stops the target.
   * - ``make b1-vectors``
     - Writes B1's vectors into the B1 tree with B1's model
   * - ``make b1-model-test``
     - The model's tests in the B1 tree
   * - ``make b1-bench``
     - The sign-off tool's bench check on the B1 tree, in ``build/b1/bench``
   * - ``make b1-nets``
     - Checks that the synthesized A0 netlist holds every net that the patch
       taps, with the right fan-in, and that the two tie nets reach their read
       flops (``eco/b1_nets.py``, report in ``build/eco/b1_nets.rpt``)

The ``saturation`` run of the B1 bench adds two parts after the directed
machines:

* The clamp. Machines 8 to 15 run on curves 0 to 7 with the squared flux at
  the last fraction step below 4 pu^2, at 4 pu^2 and at its largest. Curves 0
  to 3 are the four standard curves, 4 and 5 the rising and the steep falling
  curve of the case, and 6 and 7 have the steepest slopes (+8191 and -8192).
  Each ksat word read back must equal the held value of segment 31, worked out
  from the curve word. The automatic monitor packets of these steps carry the
  flag set by the case and then cleared.
* The flag. For each lane, a rounding clamp sets it, a write of 0 to bit 4
  keeps it and a write of 1 clears it. A sum of extreme products opened on
  one machine leaves it clear, and its adder clamp on the next machine sets
  it again, which a machine without saturation keeps. A MONITOR reply carries
  it, a router reset keeps it and a core reset clears it.

The other eleven runs use B1's vectors, in which the flag after each case
comes from the model. A saturation and a clearing write in the same cycle
cannot be timed from the router port, so the bench does not check that the
set wins.

To change B1, apply the patches in a copy of the tree (``make b1-rtl``),
change the copy, and write each patch again with ``git diff`` against A0.


Base-layer comparison
=====================

B1 may differ from A0 in mcon, met1 to met4 and their vias only.
``scripts/check_base_layers.py`` compares every layer below mcon of two GDS
files, flattened under the top cell, and fails when any of them differs. Run
it on the two final GDS with:

::

   make check-b1-xor

The target compares ``build/final/ferrol_mme.gds`` (A0) with
``build/b1/final/ferrol_mme.gds`` (B1) and writes ``build/b1/xor.rpt``. It
depends on the two final databases, so make first builds whichever is missing
or out of date, A0 from synthesis and B1 through the ECO and its finish. You
can also call the script on any two files:

::

   python3 scripts/check_base_layers.py A0.gds B1.gds --top ferrol_mme --report xor.rpt

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Option
     - Meaning
     - Default
   * - ``--top``
     - Top cell, in both files
     - ``ferrol_mme``
   * - ``--report``
     - Report to write
     - none
   * - ``--threads``
     - Threads of the XOR
     - 4

The script prints one line per layer as it runs and ends with
``base layers: N layers compared, M differ``. It exits with status 0 when
no base layer differs. It exits with status 1 when a base layer differs, when
a file, the top cell or a kit file is missing, when neither file holds a base
layer, and on any other error. The report is deleted at the start, so a run
that fails leaves no earlier report behind.

Base layers
-----------

The layers are taken from the kit's KLayout files in
``$PDK_ROOT/sky130A/libs.tech/klayout/tech``. The interconnect layers are
those that the LEF/DEF layer map (``sky130A.map``) gives a NET or VIA
purpose. Sorted by GDS layer and datatype they run li1, mcon, met1, via,
met2 and so on up to met5. mcon and every interconnect layer after it are
the upper layers. Every layer/datatype pair that the layer properties
(``sky130A.lyp``) or the map name is an upper pair when its layer name is an
upper layer (``met1.pin``, ``via.net`` and ``met2.psa1``, for example), and a
base layer otherwise. That gives 287 base pairs out of the 432 that the kit
names, among them every datatype of nwell, diff, tap, poly, licon1, li1 and
the implants.

A pair in either file that the kit does not name is compared as a base layer,
unless its GDS layer number carries upper layers only in the kit (68 to 72).
The report lists such pairs.

The rule also takes in layers that are not base masks: the marker layers
(``areaid``, ``prBoundary``, ``text``), the layers above met5 (``pad``,
``rdl``, ``capm``) and the kit's mask-data layers (``cfom``, ``cp1m``,
``cmm1`` and the like). B1 must leave these alone as well, so a difference
in them fails the check. Note that this includes the mask-data layers of the
metals, such as ``cmm1`` for met1. The flow writes none of them, but a B1
GDS with metal fill on them would fail and would need the rule to be
widened.

How layers are compared
-----------------------

Both files are read whole and compared layer by layer, flat, so the
hierarchy can differ. Boxes, polygons and paths are merged and XORed in
200 um tiles. A layer differs when its XOR is not empty. The report also gives
the flat shape count of each file, but a different count with an empty XOR,
such as a shape cut in two, is not a difference. Texts are compared by
string and position, so a label that moves, is renamed, is added or is
removed is a difference. Their orientation, size and font are not compared.
A layer with shapes in one file only is a difference.

The texts of a layer are first matched by their count and a 64-bit sum of
hashes, because the SRAMs hold up to 3.5 million texts on one layer. They are
listed one by one only when the sums differ.

Self-test
---------

``make check-base-layers-test`` writes three small layouts into
``build/checks/base_layers`` with ``tests/base_layers/make_pairs.py``. Each
has four placements of an inverter cell, an li1 strap and a met1 route.
The met1 copy adds a second met1 route and flattens one placement into the
top cell, and the check must pass on it. The li1 copy moves the strap down
by 0.05 um, and the check must fail with status 1 with li1.drawing as the
only layer that differs. The test takes under a second and runs in
``make checks`` and ``make ci``. With a copy of the script in which the upper
layers begin at li1 (``BASE_LAYERS_CHECK=...``), the li1 copy passed and the
test failed with ``the li1 pair gave status 0, not 1``.

Trial on a full-size GDS
------------------------

No B1 GDS exists yet. The check was run with the script of commit 05e0033
on test copies of an older A0 final GDS (156,846,370 bytes, sha256
``cb8222944b01...``, with r12's outline of 2728.72 x 1806.08 um), in the
build folder. The copies are not B1. ``tests/base_layers/edit_copy.py``
wrote them with KLayout. The three edited copies have the first placement
of ``sky130_fd_sc_hd__inv_2`` (at 1362.330, 1718.800) flattened into the top
cell, and one change on top of that:

.. list-table::
   :header-rows: 1
   :widths: 14 40 30 16

   * - Copy
     - Change
     - Result
     - Time
   * - unchanged
     - none (a byte copy, nothing flattened)
     - pass, 31 layers, 0 differ
     - 198 s
   * - met1
     - the first met1 shape of the top cell moved up by 0.46 um
     - pass, 31 layers, 0 differ
     - 196 s
   * - li1
     - one li1 shape of the flattened inverter moved right by 0.05 um
     - FAIL (status 1), XOR of 0.2280 um2 in 4 polygons on li1.drawing
     - 209 s
   * - label
     - the li1 label ``A`` of the flattened inverter moved right by 0.10 um
     - FAIL (status 1), li1.label has 2 unmatched texts
     - 231 s

The times are wall-clock times on 4 threads, with other jobs on the machine,
and each run held about 960 MB. The 31 compared layers of A0 are the wells,
diff and tap, poly, licon1, li1 and the implants with their pin and label
datatypes, the SRAMs' cfom and cp1m mask-data layers, and the areaid,
boundary and text layers. The slowest were li1.drawing (6,261,525 shapes,
about 20 s), licon1.drawing (7,931,125 shapes) and cp1m.maskAdd (7,536,360
shapes, about 17 s each), and text.drawing (3,486,095 texts, about 15 s).
The li1 and label reports end as follows:

::

   67/20    li1.drawing                 6261525    6261525         0         0       0.2280         4         0  DIFFER
   67/20 li1.drawing: XOR within (1362.645, 1720.535) to (1363.805, 1721.675)
   base layers: 31 layers compared, 1 differ

   67/5     li1.label                         0          0    804791    804791       0.0000         0         2  DIFFER
   67/5 li1.label: A0 only 'A' at (1362.750, 1720.230)
   67/5 li1.label: B1 only 'A' at (1362.850, 1720.230)
   base layers: 31 layers compared, 1 differ

``make check-b1-xor`` was run in a trial build folder in which the A0 GDS
was the A0 copy and the B1 GDS the met1 copy. It passed in 3 min 33 s.
Without the B1 GDS it stopped with ``No rule to make target``, since the
target then depended on the two GDS files (commit 5eb36ec), and the script
gave status 1 on a missing file, a missing top cell, a file that is not GDS,
a file without a base layer and a missing kit folder.

Not checked: B1 itself, since its GDS does not exist. The layers from mcon
up, which B1 may change, are left to B1's own sign-off. Text orientation,
size and font, GDS properties and cell names are not compared, and two
different sets of texts with the same count and sum of hashes would pass.
