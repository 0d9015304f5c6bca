============================
Ferrol-MME integration notes
============================

Ferrol-MME is delivered as one flat hard block on sky130hd with an L-shaped
outline. The chip's packet router sits in the notch at the northeast corner,
which takes 40% of the block's width and 35% of its height, and it abuts the
block on the notch's two inner edges. Every solver and router port is
registered at the block edge, so no path runs through the block from an input
pin to an output pin. The block contains its clock trees and power grid.

No routed database of the current flow exists yet. The layout figures in these
notes were measured on the databases of run r18, which built the flow as it
stands up to the clock tree, and run r19, which ran r18's global-route stage
again. They will change with the final layout, because the floorplan script
sizes the outline from the netlist and routing changes the clock nets. Once
the final layout exists, its LEF and Liberty views (see Hand-off views) take
the place of the figures given here. Coordinates are in um from the block's
origin at its southwest corner, with the block placed in R0.


Outline
=======

The outline was read from r18's power-grid database and was the same in r19's
global-route database.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Bounding box
     - 2731.48 x 1765.28 um, 4,821,827 um2
   * - Notch
     - 1092.50 x 617.44 um, from (1638.98, 1147.84) to (2731.48, 1765.28)
   * - Outline vertices
     - (0, 0), (2731.48, 0), (2731.48, 1147.84), (1638.98, 1147.84),
       (1638.98, 1765.28), (0, 1765.28)
   * - Area of the L
     - 4,147,274 um2
   * - Core margin
     - 10.12 um at the west and east edges, 10.88 um at the south and north
       edges

The notch holds nothing of the block. It is a placement blockage and an
obstruction on each layer of the kit's technology LEF, from the wells to met5,
so the router can take all of it.

The abstract view gives the block as its bounding box (``SIZE 2731.48 BY
1765.28`` for r18's outline), because LEF has no other outline for a macro.
The L shows in its obstructions and pins, none of which lies in the notch (see
Hand-off views). Your placement tools will see the router overlap the block's
bounding box, and you must allow that overlap in the notch.


Pins
====

Signal pins are 1 um deep from the edge and lie on the routing tracks of their
layer. Pins on met3 are 0.30 um wide and pins on met2 0.28 um wide. Within each
group the pins run valid, ready and then data from bit 0 up, northward on the
west edge and the notch's vertical edge and eastward on its horizontal edge.
The centres below were measured on r18's power-grid database and were the same
in r19's global-route database.

.. list-table::
   :header-rows: 1
   :widths: 26 24 8 8 18 16

   * - Ports
     - Edge
     - Layer
     - Pins
     - Centres (um)
     - Spacing (um)
   * - ``sol_in_valid``, ``sol_in_ready``, ``sol_in_data``
     - West, x = 0
     - met3
     - 82
     - y 17.34 to 567.46
     - 6.12 to 6.80
   * - ``sol_out_valid``, ``sol_out_ready``, ``sol_out_data``
     - West, x = 0
     - met3
     - 82
     - y 580.38 to 1130.50
     - 6.12 to 6.80
   * - ``rtr_in_valid``, ``rtr_in_ready``, ``rtr_in_data``
     - Notch, vertical inner edge (router's west side), x = 1638.98
     - met3
     - 34
     - y 1153.62 to 1341.98
     - 5.44 to 6.12
   * - ``rtr_out_valid``, ``rtr_out_ready``, ``rtr_out_data``
     - Notch, horizontal inner edge (router's south side), y = 1147.84
     - met2
     - 34
     - x 1644.73 to 1833.33
     - 5.52 to 5.98

Both router groups end within 195 um of the notch corner, inside the 200 um
that the specification allows. The router's pins must face them on the same
layers, and the pin map is agreed between the two blocks at chip level.

The clock, reset and test pins are on the south edge, on met2, with their
centres 0.50 um above the edge:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Ports
     - Centre x (um)
   * - ``scan_in`` and ``scan_out`` of chains 0 to 7, in and out alternating
     - 762.91 to 903.67
   * - ``rst_core_n``
     - 943.23
   * - ``test_mode``
     - 953.35
   * - ``scan_en``
     - 963.01
   * - ``clk_core``, at the middle of the hub
     - 973.13
   * - ``scan_in`` and ``scan_out`` of chains 8 to 14
     - 1006.25 to 1179.67
   * - ``scan_in[15]``, ``scan_out[15]``
     - 2670.53, 2681.11
   * - ``rst_rtr_n``
     - 2711.01
   * - ``clk_rtr``
     - 2721.13

The first row of coefficient macros covers the south edge outside the hub,
which is why the core pins sit between x = 743 and 1203 um. ``clk_rtr`` and
the router-domain pins sit at the east end, under the channel that runs to
the router-side logic in the notch corner.


Power
=====

The block has one supply pair, ``VDD`` (power) and ``VSS`` (ground), to which
the cells and the SRAMs' ``vccd1`` and ``vssd1`` pins are connected. Its supply
pins are the met5 straps. The grid below them uses met4 straps over the
standard-cell areas and met1 rails along the rows. The macros' met4 supply pins
are joined to the met5 straps that cross them. The met5 and met1 figures below
were measured on r18's power-grid database and were the same in r19's
global-route database; the met4 figures were measured on r70's power-grid
database. The met4 straps stand four times as far apart as the met5 straps,
because at the met5 pitch they and their via stacks took the vertical tracks
that the signals lacked (runs r66 to r70).

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 12 22 34

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a net (um)
     - First centre (um)
     - Extent
   * - met5
     - horizontal
     - 1.60
     - 27.20
     - ``VSS`` y = 24.48, ``VDD`` y = 38.08
     - 64 straps of each net. The 83 below the notch run from x = 10.12 to
       2721.36, and the 45 beside it from x = 10.12 to 1637.38.
   * - met4
     - vertical
     - 1.60
     - 108.56
     - ``VSS`` x = 64.40, ``VDD`` x = 118.68
     - Over the standard-cell areas, not over the macros
   * - met1
     - horizontal
     - 0.48
     - 5.44
     - ``VSS`` y = 10.88, ``VDD`` y = 13.60
     - Along the rows, at the row height of 2.72 um

A ``VDD`` strap lies 13.60 um above each ``VSS`` strap on met5. The last
``VSS`` strap is centred at y = 1738.08 and the last ``VDD`` strap at
y = 1751.68. All 128 met5 straps are pin shapes of the abstract.

Joining the chip grid
---------------------

met5 is the top routing layer of the kit, so no chip layer lies above the
block's straps and the chip grid cannot reach them from above. It joins them at
their ends, on met5:

#. Place the block so that the chip's horizontal met5 straps lie on the
   block's straps, at y = 24.48 + 27.20 n (``VSS``) and y = 38.08 + 27.20 n
   (``VDD``) from the block's origin, 1.60 um wide.
#. Run each chip strap from the west edge 10.12 um into the outline, where it
   meets the end of the block's strap at x = 10.12.
#. Feed the straps below the notch (y below 1147.84) from the east edge as
   well. Their east ends lie at x = 2721.36, 10.12 um inside the edge.

The straps beside the notch end at x = 1637.38, 1.60 um short of the router's
west side, so the chip can feed them from the west edge only. Route nothing
else over the block. It uses met1 to met4 for its signals and met5 for its
straps, and the abstract written from r19's database obstructs met5 from one
end of the straps to the other.

IR drop
-------

The block holds its static drop to 3% of the supply on each rail, counted from
its met5 pins with 6 mW taken for each SRAM (the sign-off limit). The drop of
the chip grid from the supply to the ends of the block's straps is the chip's
share, and it is the chip's total budget less the block's 3%. The
specification sets no chip total.

The sign-off of runs r11 and r12 measured 0.049% at 133.5 and 133.1 mW, with
the supplies fed at the met5 pins. Both runs had the earlier floorplan, before
the hub arrangement, and met4 straps at 27.14 um. Sign-off has not measured
the drop on the current floorplan and grid, and not with the supplies fed only
at the strap ends as the chip feeds them. OpenROAD's own analysis
(``scripts/ir_estimate.tcl``, the timer's default activity, 511 mW, supplies
at the met5 pins) estimates 0.86% on ``VDD`` and 1.06% on ``VSS`` on run r67's
clock-tree database, which has the current grid, against 0.31% and 0.23% with
the old one (run r57).


Clocks
======

``clk_core`` runs at 75 MHz (13.333 ns) and ``clk_rtr`` at 50 MHz (20.0 ns).
The two clocks are asynchronous, and the crossings between them lie inside
the block. In scan shift both pins carry the 25 MHz shift clock. You deliver
each clock to its pin, and the block's trees take it to the flip-flops and
SRAMs.

Latency
-------

The table gives the insertion delay from each clock pin to the clock pins of
the flip-flops and of the SRAMs, from r18's clock-tree report. The latency at a
pin is the midpoint of its early and late arrival, so that the 5% derates
cancel, and the spread is the largest less the smallest. The tree was timed
with parasitics estimated from placement, so these figures will move with
routing.

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 9 12 12 12 13

   * - Corner
     - Clock
     - Sinks
     - Pins
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Spread (ns)
   * - ss_100C_1v60
     - ``clk_core``
     - flip-flops
     - 8,376
     - 2.530
     - 3.001
     - 3.159
     - 0.629
   * - ss_100C_1v60
     - ``clk_core``
     - SRAMs
     - 18
     - 2.860
     - 2.971
     - 3.069
     - 0.209
   * - ss_100C_1v60
     - ``clk_rtr``
     - flip-flops
     - 379
     - 1.559
     - 1.896
     - 1.910
     - 0.351
   * - ff_n40C_1v95
     - ``clk_core``
     - flip-flops
     - 8,376
     - 0.993
     - 1.175
     - 1.237
     - 0.243
   * - ff_n40C_1v95
     - ``clk_core``
     - SRAMs
     - 18
     - 1.124
     - 1.173
     - 1.212
     - 0.088
   * - ff_n40C_1v95
     - ``clk_rtr``
     - flip-flops
     - 379
     - 0.610
     - 0.742
     - 0.748
     - 0.138

The SRAM rows rest on the SRAMs' typical-only view (TT, 1.8 V, 25 C), which
the flow reads at both corners, and are estimates. The 18 SRAM clock pins hang
on leaves of the flip-flop tree, so the SRAMs see the clock within the
flip-flops' spread.

Skew
----

The specification limits local skew, between flip-flops that exchange data, to
0.40 ns on ``clk_core`` and 0.60 ns on ``clk_rtr`` at ss_100C_1v60. With the
clock-tree stage as it stands, ``scripts/check_skew.tcl`` measured 0.342 ns on
``clk_core`` and 0.057 ns on ``clk_rtr`` on r23's placement (run r24), and
0.314 ns and 0.041 ns on r18's (run r20). The latencies in the table above are
r18's and will change with the final tree. Local skew stays inside the block. At the ports the latency of an
edge register can lie anywhere within the spread of the table, and the
sign-off's port-skew figure was 0.404 ns at worst in run r12, when it passed.


Port budgets
============

The block closes its port paths against these external budgets, and the chip
must stay within them. The budgets count from the mean arrival of the clock at
the block's flip-flops, not from the clock pin. A chip tree that balances the
clock pin against its own sinks should therefore take the mean latency of the
table above as the pin's insertion delay at each corner.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Input delay
     - Output delay
     - Clock
   * - Solver links
     - 6.0 ns
     - 5.3 ns
     - ``clk_core``, 13.333 ns
   * - Router port
     - 8.0 ns
     - 8.0 ns
     - ``clk_rtr``, 20.0 ns
   * - ``scan_in`` and ``scan_out`` of chains 0 to 14
     - 5.0 ns
     - 5.0 ns
     - ``clk_core``
   * - ``scan_in[15]``, ``scan_out[15]``
     - 5.0 ns
     - 5.0 ns
     - ``clk_rtr``

The minimum external delay is 0 ns on every port, with 50 ps of hold
uncertainty. The constraints drive each input from a buf_4 and load each output
with 10 fF. The scan budgets come from the block's constraints and hold in both
modes. The router port budget assumes that the router abuts the notch edges.
The solver links need the larger share because the solver's flip-flops sit
behind its own macros.


Resets and test mode
====================

``rst_core_n`` and ``rst_rtr_n`` are active low. Each is asserted
asynchronously and released through a two-flop synchronizer in the domain that
it resets, so you can drive them from the chip's reset logic without aligning
them to a clock. ``test_mode`` bypasses both synchronizers and hands the pins
straight to the flip-flops.

Power-up
--------

#. Hold ``test_mode`` and ``scan_en`` at 0 and both resets low while the supply
   comes up.
#. Start both clocks, and keep each reset low for at least two cycles of its
   clock. The capture flip-flops of B1's overflow flag have no reset and are
   cleared by clocking in their sources' reset values, so the core reset must
   see ``clk_core`` edges.
#. Release the resets in either order. Each domain leaves reset at the second
   rising edge of its clock after its pin rises.
#. Wait for ``rtr_in_ready``. The core side first runs its flush handshake with
   the router side, and a word offered before then waits. STATUS reads 0x3.
#. Read ID to tell A0 from B1 (see A0 and B1 for firmware), and write 0x3 to
   STATUS to clear both reset flags.
#. With run at 0, load the coefficients, the sine table, the saturation curves
   and the machine states, and set KIND, SATSEL0 and SATSEL1. After a core
   reset the active page is 0. If page 1 holds the coefficients you want, write
   1 to PAGE and wait for page_pending to read 0.
#. Set CTRL.run, and CTRL.monitor if you want the automatic monitor packets.
   ``sol_in_ready`` rises once the core can accept a flit.

Either reset can be applied alone later. A core reset clears CTRL, KIND,
SATSEL0, SATSEL1 and STEPS and drops queued injection flits, but keeps the SRAM
contents. A router reset empties both FIFOs while the engine and the
solver links carry on. The interface specification (Resets) gives the details.

Scan shift
----------

The block has 16 scan chains. Chains 0 to 14 shift on ``clk_core`` and chain 15
on ``clk_rtr``, so no chain mixes the two domains, and the SRAMs are not
scanned. In r18's scan report at global placement, chains 0 to 14 hold 558 or
559 flip-flops and chain 15 holds 379, 8,755 in all. The lengths of the final
netlist are in ``build/place_global/scan_chains.rpt`` of the final build.

#. Set ``test_mode`` to 1 while both resets are low. ``test_mode`` switches the
   reset of the flip-flops between the pin and the synchronizer, and with both
   low the switch cannot pulse a reset.
#. Raise both resets and hold them high while you shift.
#. Set ``scan_en`` to 1 and clock both pins at 25 MHz. Every clock gate passes
   the clock while ``scan_en`` is 1.
#. To return to function, lower both resets, set ``scan_en`` and
   ``test_mode`` to 0, and go on from step 2 of the power-up.

The block's constraints time function and scan shift only. Capture, with
``scan_en`` at 0 and ``test_mode`` at 1, is not constrained. The interface
specification does not say what a test leaves in the SRAMs, so reload them
before you set run.


Hand-off views
==============

``make views`` writes A0's views into ``build/views`` from A0's final
database, and ``make views-b1`` writes B1's into ``build/b1/views`` from B1's
final database with the same script (``flow/views.tcl``). Each target first
builds its final database and its synthesized netlist when they are missing
or out of date. The layout views, each mode and each timing corner are
written by separate OpenROAD runs. With several corners loaded,
``write_timing_model`` gives the fast model the slow clock-to-output, which
would hide hold misses at the chip level.

.. list-table::
   :header-rows: 1
   :widths: 18 26 22 34

   * - View
     - File
     - Corners or modes
     - Use
   * - Layout
     - ``ferrol_mme.gds``
     -
     - Chip assembly, with the SRAM layouts merged
   * - Abstract
     - ``ferrol_mme.lef``
     -
     - Outline, pins and obstructions for chip placement and routing
   * - Final netlist
     - ``ferrol_mme.v``
     -
     - Chip simulation and timing, without fill cells
   * - Synthesized netlist
     - ``ferrol_mme.synth.v``
     -
     - Equivalence with the RTL, before scan, spares and repair
   * - Parasitics
     - ``ferrol_mme.CORNER.spef``
     - ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
     - Timing of the block in a flat chip analysis
   * - Constraints
     - ``ferrol_mme.MODE.sdc``
     - ``func``, ``shift``
     - The block's constraints as timed on its built trees
   * - Timing model
     - ``ferrol_mme.CORNER.lib``
     - ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
     - Liberty model of the ports for chip timing

Abstract
--------

The abstract is written from the final database with its notch cleared. The
database keeps an obstruction over the notch on every layer, from the
L-shaped die and from the floorplan, and an abstract written from it as it is
fills the notch with obstructions from nwell to met5, so the router could not
be placed there. ``flow/views.tcl`` therefore resets the die to its bounding
box and deletes the floorplan's notch obstructions before it writes the
abstract. The database itself is not written back. What remains in the notch
is what the router of the block left there, which must be nothing.

Timing models
-------------

The models time each port from its clock pin, so the latency of the block's
trees lies inside their arcs (in run rV, on r12's layout, ``sol_out_valid``
had a clock-to-output of 5.639 ns at ss_100C_1v60 and 1.989 ns at
ff_n40C_1v95 at the smallest load). Time the models with propagated clocks.
With ideal clocks OpenSTA takes the models' clock-tree arcs out of every
clock-to-output, and the same arc then read 0.03 ns at ff_n40C_1v95. Time the
block either with the models or with the port budgets and the mean latency
above, and not with both.

Every data port has an arc except the reserved bits 79:76 of ``sol_in_data``
and ``sol_out_data``. ``scan_en`` and ``test_mode`` have none, because both
modes' constraints hold them at a constant, so the chip must time them from
its own test constraints. The models also list ``VDD`` and ``VSS`` as inputs
without arcs, which you can leave open in the chip netlist.

Estimates
---------

The SRAMs have only a typical view (TT, 1.8 V, 25 C), and the flow reads it
at every corner. The models at ss_100C_1v60 and ff_n40C_1v95 therefore carry
the SRAMs' typical arcs and pin loads, and each model says so in a comment
at its head. The port arcs pass through no macro, because the ports are
registered at the block edge, but the trees drive the SRAMs' clock pins.
Paths through a macro inside the block, in the models and in a flat analysis
with the SPEF, are estimates at the slow and fast corners.

How the views are checked
-------------------------

``make check-views`` reads every view of ``build/views`` as its reader uses
it, and ``make check-views-b1`` does the same for ``build/b1/views``. They
need the views folder, the kit and the SRAMs' run-time views in
``build/kit``, and no database. Each check prints its progress and a pass or
FAIL line, and ``make check-views`` runs all twelve and then names those that
failed. A missing view, a view that does not read, and any mismatch fail.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Target
     - Reader
     - Check
   * - ``check-views-lef``
     - OpenROAD
     - Reads the kit's technology LEF and the abstract, writes a stand-in for
       the router into ``build/checks/views`` (a macro the size of the notch
       with an obstruction on every layer) and places both on a die with the
       stand-in in the notch. No obstruction or pin of the block may share
       area with the stand-in. Every signal pin must be on the edge and layer
       of the Pins section, the router groups within 200 um of the notch
       corner and each group in the order valid, ready and data from bit 0.
       The signal pins must be the final netlist's ports, and ``VDD`` and
       ``VSS`` must be on met5. The notch is sized from the bounding box as
       the floorplan sizes it (40% by 35%, on the site and row grid).
   * - ``check-views-gds``
     - KLayout
     - One top cell ``ferrol_mme``, whose bounding box equals the abstract's
       size. Both SRAM layouts hold diffusion and poly shapes and are placed
       as often as the netlist holds them, and no cell under the top is
       empty.
   * - ``check-views-netlists``
     - Yosys
     - The synthesized and the final netlist each link
       (``hierarchy -check``) on the kit's cell black boxes and the SRAMs'
       views, and their ports are the same.
   * - ``check-views-lib-CORNER``
     - OpenSTA, Yosys
     - OpenSTA reads the model and compares its pins with the netlist's
       ports. It links a top with one instance of the block, defines both
       clocks, sets a zero external delay at each port in its clock's domain,
       and requires a timing arc at every port but those named under Timing
       models. Yosys reads the model with ``read_liberty -lib`` and links the
       same top with ``hierarchy -check``.
   * - ``check-views-corners``
     - OpenSTA
     - Reads the three models as corners of one run. Every output must
       arrive soonest at ff_n40C_1v95 and latest at ss_100C_1v60.
   * - ``check-views-spef-CORNER``
     - OpenSTA
     - Reads the final netlist on the kit's cells at the corner and the
       SRAMs' views, then the SPEF. ``read_spef`` must give no warning, no
       driver may be partly annotated, and no driver whose net reaches a load
       may be left without parasitics. Drivers whose net reaches no load are
       not extracted and are only counted: 5,257 in run rV (spare cells, the
       trees' dummy loads, unused tie outputs and the reserved input bits).
   * - ``check-views-sdc-MODE``
     - OpenSTA
     - Reads the final netlist at ss_100C_1v60 and the mode's constraints.
       ``read_sdc`` must give no warning, both clocks must be defined, and
       ``check_setup -verbose`` may report only the missing input delay of
       ``rst_core_n`` and ``rst_rtr_n``, which the constraints bound with
       ``set_max_delay`` from the port.

``make signoff`` runs ``make views`` and ``make check-views`` after the own
checks, and its result includes theirs. B1's views are not part of it. After
``make signoff-b1``, run ``make views-b1 check-views-b1``.

The checks do not compare the pin centres with the table under Pins, since
those change with the final layout, and they do not check that the
obstructions cover every part of the L, that the arcs of the models agree
with a flat timing of the block, or that the GDS matches the netlist, which is
LVS and part of ``make signoff``.

B1's layout is judged against A0 by three targets:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Target
     - Check
   * - ``make b1-check``
     - The patched registers are evaluated through the cells of B1's database
       against the B1 functions, and each cell and port is compared with A0.
       ``make b1-route`` runs it after the ECO.
   * - ``make signoff-b1``
     - B1's sign-off, whose frozen check keeps A0's cells, fill, ports, pins,
       pin order and outline and holds li1, via4 and met5, followed by
       ``make check-sram-slew-b1``, the slew at B1's SRAM pins other than
       address and mask against the views' 0.5 ns
   * - ``make check-b1-xor``
     - The layers below mcon of B1's final GDS are XORed with A0's
       (``scripts/check_base_layers.py``, report ``build/b1/xor.rpt``), and
       any difference fails. The target builds both final databases first.

Because B1's pins, outline and met5 are held to A0's, the chip floorplan does
not change from A0 to B1. The two abstracts have not been compared.

Rehearsal on r12's layout
-------------------------

No final database of the current flow exists, because no routed database
does. Run rV wrote and checked the views of run r12's final database, an
earlier floorplan that routed with shorts. ``make views`` wrote all twelve
files in 4 min 47 s, and ``make check-views`` took 2 min 29 s. Eleven of the twelve
checks passed. The abstract check failed on two items, both of which come
from r12's layout and not from the views. r12's router left met1 and met2
wires in the notch, up to 505 um into it, which the abstract shows as 1,160
obstruction shapes under the stand-in. r12's router pins also spread over
600 um of the notch edges, from before the 200 um limit. The current flow's
floorplan keeps the pins within the limit (``scripts/check_floorplan.tcl``).
On the trial ECO of r18's clock-tree database, ``make views-b1`` wrote the
abstract and the netlist and stopped at the missing GDS. ``make views-b1``
and ``make check-views-b1`` have not run on a finished B1 layout.


A0 and B1 for firmware
======================

B1 is a metal-only revision of A0. Its ports, packets, registers and budgets
are those of A0 except for the items below. The interface specification (B1
stepping) and the specification (Saturation unit) give them in full.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Item
     - A0
     - B1
   * - ID (register 7)
     - 32'h4D4D_0A00
     - 32'h4D4D_0B01
   * - STATUS bit 4
     - Reads 0 and ignores writes
     - Overflow flag. Set when a lane saturates in its adder or in the rounding
       to its op_result, cleared by writing 1 to the bit and by a core reset,
       kept by a router reset.
   * - STATUS word of MONITOR packets
     - Bit 4 is 0
     - Bit 4 is the flag, in requested and automatic packets
   * - Saturation factor beyond the last curve segment
     - The fraction keeps its carry bits, and segment 31 is extrapolated along
       its slope
     - The fraction is clamped to 1023, and the factor holds at
       SAT(V + RND(S * 1023, 10), 18) of segment 31

Read ID before you rely on STATUS bit 4. Bits 15:8 and 7:0 give the stepping.
STATUS reads 0x1 after a core reset and 0x3 after both resets in both
steppings. The flag follows a saturation by up to two cycles, so a write that
clears it while a machine is in flight can be followed by a new set from that
machine. A saturation and a clearing write in the same cycle leave the flag
set.

The two steppings give the same saturation factor below 4 pu^2. From there on,
B1 holds the value of segment 31 at its last fraction step, which equals A0's
end value when the slope S of segment 31 lies in -511 to 512 and otherwise
differs from it by at most 8 LSB. Beyond 4 pu^2 A0 goes on along the slope, so
if your curves are used that far, check the factors of both steppings.
