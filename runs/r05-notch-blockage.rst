r05: the notch blocked for placement
====================================

In r04 the global placer spread cells over the bounding box of the L-shaped
core, so some router-port and configuration cells landed in the notch, where
there are no rows. Legalization then moved them up to 859 um to the nearest
rows, and their nets ended with the worst slews of the block (1.16 ns against
0.75 ns, on ``u_router_port.rtr_out_data[17]``).

The floorplan script now puts a hard placement blockage over the notch, so the
global placer keeps every cell inside the L. RTL and all other settings are
those of r04 (commit 7d52d54).

::

   utilization %                   45.66
   worst slack max 0.700
   tns max 0.000
    0.700  u_coef[1].rd_data[24]_reg/Q   u_lane[1].pp_high[34]_reg/D
    0.747  u_coef[1].rd_data[24]_reg/Q   u_lane[1].pp_high[26]_reg/D
   check_floorplan: pass keepouts: no cell in the notch, no cell or row within 10.0 um of a macro
   check_floorplan: all checks passed

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup slack (ns)
     - Largest legalization move (um)
     - Pins over the slew limit
     - Pins over their capacitance limit
   * - r04
     - +0.241
     - 859
     - 207
     - 40
   * - r05
     - +0.700
     - 763
     - 227
     - 39

The worst path is the same lane 1 multiply stage as in r04, 0.46 ns better.
The whole placement differs between the runs, and the gain was not traced to
one cause. The slew and capacitance
misses did not fall: they are now spread over the sequencer (58 pins), the
configuration unit (54), the lanes (42) and the saturation unit (31), on nets
that legalization stretched after ``repair_design`` had run, and a few SRAM
input pins. They are left for the repair after the clock tree. The largest
legalization move (763 um) was not traced to its cell in this run.

.. image:: images/r05-place.png
   :width: 600

Not run: clock tree, hold, routing, the full sign-off.

Own checks seen to fail
-----------------------

``scripts/check_floorplan.tcl`` was run on a copy of the placed database with
``u_coef[4].u_macro`` turned to R0 at the same corner. It printed
``FAIL orientation: u_coef\[4\].u_macro is R0, not MX`` and ``1 checks failed``
and exited with status 1. On r05 itself every item passed.

The place stage refuses constraints that name nothing by searching its log for
OpenSTA's "not found" warnings. A copy of the functional SDC with an extra
port name (``sol_in_bogus``) read on the r04 netlist gave
``[WARNING STA-0366] port 'sol_in_bogus' not found.``, which the Makefile's
pattern matches. The stage's other refusals (``check_setup`` with unconstrained
endpoints, ``check_placement``, ``check_power_grid`` in the pdn stage) were not
tried on a bad input.
