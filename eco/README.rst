==================
B1 patch rehearsal
==================

B1 adds the saturation clamp and the sticky overflow flag to A0 by rewiring
the spare groups in mcon and met1 to met4. This folder holds B1's changes to
the sources, as patches against A0, and the rehearsal of the metal patch on an
A0 database. The rehearsal script maps both changes onto named spare cells of
a routed A0 database and checks that the mapping is correct. It reads the database and never writes it, so you can run
it on any A0 database from the clock-tree stage on. The nets are the same at
every later stage, and only the wires differ.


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
