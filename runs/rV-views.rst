rV: hand-off views of r12's final database
==========================================

Run rV wrote the hand-off views of run r12's final database and read them
back with ``make check-views``. No final database of the current flow
exists, so r12's was the most recent routed A0 layout. It is the ``make
signoff`` of a clean clone of 757a199 with the earlier floorplan, and its
routing has the shorts and DRC markers given in the r12 record. The final
database, GDS, netlist and three SPEF files, the synthesized netlist and the
SRAMs' run-time views (``build/kit``) were copied from r12's build into a
build folder of their own. The views were written with ``flow/views.tcl`` of
c76116b and checked with the scripts of e2820bd, at 4 threads:

::

   make -o BUILD/final/ferrol_mme.odb -o BUILD/synth/ferrol_mme.v BUILD=BUILD THREADS=4 views
   make BUILD=BUILD THREADS=4 check-views

``-o`` keeps make from remaking the final database and the synthesized
netlist, whose input stamps were not copied. ``make views`` wrote all twelve
files in 4 min 47 s, and each of its six OpenROAD runs exited 0 without a
warning. ``make check-views`` took 2 min 29 s.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 26 54 10 10

   * - Check
     - Figures
     - Result
     - Time
   * - ``check-views-lef``
     - Notch 1091.12 x 631.04 um from (1637.60, 1175.04). 1,160 shapes in
       the notch (met1 577, met2 583). 51 router pins beyond 200 um of the
       corner. The 270 signal pins are the netlist's 270 port bits.
     - FAIL
     - 7 s
   * - ``check-views-gds``
     - Top cell ``ferrol_mme``, bounding box 2728.720 x 1806.080 um as in
       the abstract, 6 and 3 SRAMs with diffusion and poly, 492 cells
     - pass
     - 4 s
   * - ``check-views-netlists``
     - Both netlists link, with the same 20 ports (270 bits)
     - pass
     - 33 s
   * - ``check-views-lib-ss_100C_1v60``, ``tt_025C_1v80``, ``ff_n40C_1v95``
     - 270 pins and ``VDD``, ``VSS``. Every port timed but the clocks,
       ``scan_en``, ``test_mode`` and the reserved bits. Yosys links the top.
     - pass
     - 2 to 3 s each
   * - ``check-views-corners``
     - All 128 outputs arrive soonest at ff_n40C_1v95 and latest at
       ss_100C_1v60 (``sol_out_valid`` 1.993, 3.086 and 5.651 ns)
     - pass
     - 1 s
   * - ``check-views-spef-ss_100C_1v60``, ``tt_025C_1v80``, ``ff_n40C_1v95``
     - No warning, no partly annotated driver, no loaded driver without
       parasitics. 5,257 drivers without a load are not extracted, at each
       corner.
     - pass
     - 23 to 25 s each
   * - ``check-views-sdc-func``, ``shift``
     - No warning, clocks ``clk_core`` and ``clk_rtr``, ``check_setup``
       names only the reset pins' missing input delay
     - pass
     - 8 s each

The abstract check failed on r12's layout, as follows:

::

   check_views_lef: FAIL overlap: 1160 shapes of ferrol_mme lie in the notch under the stand-in (met1 577, met2 583),
       first obstruction on met1 (1637.07, 1386.96) to (1658.83, 1400.70)
   check_views_lef: FAIL pins: 51 misplaced, first rtr_in_data[10] at (1636.60, 1409.15) on met3 is not on
       the notch's vertical edge within 200.0 um of its corner on met3
   check_views_lef: pass pin_list: the 270 signal pins are the netlist's 270 port bits

Notch
-----

Before c76116b the abstract was written from the database as it stands. An
L-shaped die keeps an obstruction over the notch on every layer of the
technology, and the floorplan adds its own on the routing layers, so the
abstract obstructed the whole notch. On that abstract (written from r12's
database in the same way) the check found 118 shapes under the stand-in,
from nwell to met5, the first of them the notch itself:

::

   check_views_lef: FAIL overlap: 118 shapes of ferrol_mme lie in the notch under the stand-in (nwell 1, pwell 1,
       li1 1, met1 35, met2 36, met3 23, met4 19, met5 2), first obstruction on nwell (1637.60, 1175.04) to (2728.72, 1806.08)

``flow/views.tcl`` now resets the die to its bounding box, which removes the
die's own obstructions, and deletes the floorplan's obstructions that lie in
the notch, before it writes the abstract. The database is not written back.

.. list-table::
   :header-rows: 1

   * - Abstract of r12
     - Layers with shapes in the notch
     - Shapes in the notch
   * - Written from the database as it stands
     - nwell, pwell, li1, met1 to met5
     - 118
   * - Written by ``flow/views.tcl`` of c76116b
     - met1, met2
     - 1,160

The shapes left are r12's own wiring. The GDS holds 758 met1 and 775 met2
shapes and 235 met1-met2 vias in the notch, from x = 1626 to 2143 um and
y = 1145 to 1709 um. They are the router's shorts that the README's picture
shows in the notch. A layout that routes clean leaves nothing there, and the
check has not yet run on one.

Router pins
-----------

r12's floorplan spread the router port along the notch edges:
``rtr_in_*`` from y = 1192.91 to 1788.21 um and ``rtr_out_*`` from
x = 1668.51 to 2697.81 um. The 200 um limit came later, and the current
floorplan keeps both groups within it (``scripts/check_floorplan.tcl``,
r17). Every pin is on its edge and layer, and each group runs valid, ready
and data from bit 0.

Timing models
-------------

The clock-to-output of ``sol_out_valid`` at the smallest load is 5.639 ns at
ss_100C_1v60, 3.079 ns at tt_025C_1v80 and 1.989 ns at ff_n40C_1v95, each
from a run of its own. A first version of the check defined ideal clocks, and
OpenSTA then gave ``sol_out_valid`` 0.03 ns at ff_n40C_1v95: with ideal
clocks it takes the model's clock-tree arc (``min_clock_tree_path`` and
``max_clock_tree_path`` on the clock pins) out of the clock-to-output. The
check now propagates the clocks, as a chip with built trees does, and the
integration notes tell the chip to do the same.

With zero external delay the worst setup slack at the top is +5.509 ns
(``scan_out[11]``, ss_100C_1v60), and the worst hold slack is -2.448 ns at
ss_100C_1v60 (``scan_in[0]``) and -0.955 ns at ff_n40C_1v95
(``sol_out_ready``). The hold figures are the trees' latency seen from the
pins, which the chip's own tree must cover as the integration notes' port
budgets describe, and they are reported but not judged.

Bad inputs
----------

Each check was run on copies outside the repository, in folders of links to
rV's views with the broken files in their place, by ``make check-views`` or
its single targets with ``VIEWS_BUILD=<folder>``. Every broken view failed
its check with status 1, and the other checks gave the results above:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Broken view
     - Failure
   * - Abstract without ``PIN sol_in_valid``
     - ``FAIL pin_list: 1 port bits have no pin, first sol_in_valid``
   * - ss_100C_1v60 model cut after 100,000 bytes
     - OpenSTA ``does not read: ... line 3205, syntax error``, Yosys
       ``Syntax error in liberty file on line 3205``, and
       ``check-views-corners`` failed on the same file
   * - ss_100C_1v60 model without ``pin("sol_in_valid")``
     - OpenSTA ``1 port bits of the netlist have no pin, first
       sol_in_valid``, Yosys ``does not have a port named 'sol_in_valid'``
   * - ff_n40C_1v95 model replaced by the ss_100C_1v60 one under the ff
       library name, as a multi-corner run would write it
     - ``FAIL 128 of 128 outputs do not arrive soonest at the fast corner and
       latest at the slow, first rtr_in_ready (3.887, 2.077, 3.887 ns)``;
       the model's own check passed
   * - tt_025C_1v80 SPEF without its first 100 ``*D_NET`` sections
     - ``100 drivers with a load unannotated, first clk_core``
   * - ``shift`` constraints naming ``u_lane[5].align_end_q_reg/CLK``, which
       does not exist
     - ``read_sdc stopped: Error 130: ferrol_mme.shift.sdc line 543, pin not
       found``
   * - GDS with the two SRAM cells emptied
     - ``srams``, ``cells`` and ``top`` failed (no diffusion or poly, two
       empty cells, the SRAMs' subcells left as top cells)
   * - Synthesized netlist with one nand2_1 renamed nand2_9
     - Yosys ``Module \sky130_fd_sc_hd__nand2_9 ... is not part of the
       design``
   * - Empty views folder
     - All twelve checks failed with ``... is missing``

Not run
-------

* ``make views-b1`` and ``make check-views-b1``, since no finished B1 layout
  exists.
* ``make signoff`` with its new views step. The step was read, not run.
* The views of the current flow, which has no routed database.
* A comparison of the model arcs with a flat timing of the block, of the
  pin centres with the integration notes' table, and of the obstructions
  with the whole L.
