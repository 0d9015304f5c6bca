r105 and r106: where repair on calibrated estimates loses its slack
====================================================================

r100 and r102 (``runs/r96-r100-route-eco-and-crossings.rst``) repaired the
global-route stage on wire estimates calibrated to extraction
(``scripts/wire_rc_trial.tcl``) and saw the gain fall away once the repaired
block was legalized and routed globally again. r105 measured where the slack
goes, and r106 tried a cure. Both ran at three threads on a copy of r103's
clock-tree database, in scratch sessions set up as ``flow/global_route.tcl``
sets its own, with ``set_estimated_rc`` for ss_100C_1v60 and ff_n40C_1v95 in
place of the two ``set_wire_rc`` lines. Their scripts are not part of the
flow and were not committed. Figures are setup at ss_100C_1v60 and hold at
ff_n40C_1v95 on the calibrated global-route estimate.

r105: a census of the misses and the steps that lose the slack
--------------------------------------------------------------

**Before repair.** After the stage's first route (875 overflow) the worst
setup slack is -6.626 ns, TNS -1,662.2 ns, with 821 failing endpoints (r100
on r94's tree: -6.470 ns). Of the 500 worst endpoints, one path each,
326 are lane multipliers fed by their coefficient capture registers
(``u_coef[n]`` to ``u_lane[n]``, mean straight distance 335 to 1,174 um by
lane), and 154 are adder trees inside ``u_mechanical``, ``u_saturation`` and
``u_transform_inv`` (mean straight distance 168 to 242 um). The median
logic depth is 24 cells. Timed again with no parasitics at all, the same
500 data paths take 4,656 ns against 7,536 ns, and every endpoint of the
block passes (worst +1.832 ns). So the logic fits the period by itself, and
the wires' capacitance, 33% to 44% of the data-path delay in every large
unit pair and not only on the long coefficient paths, makes the miss. On
these paths the capture clock arrives a median 0.39 ns (up to 2.15 ns)
before the launch clock.

The lanes do not sit beside their coefficient memories. By the mean
position of each unit's cells on r103's legalized placement, lane 5's cells
lie around (1,148, 299) um, about 1,290 um from the mean of ``u_coef[5]``'s
capture registers at (2,293, 902), and lane 3's about 700 um from
``u_coef[3]``'s. The placer keeps the lanes near the sequencer's hub, to
which they have more nets.

**The fallback.** The stage's own sequence on the same database:

.. list-table::
   :header-rows: 1

   * - State
     - Worst setup (ns)
     - TNS (ns)
     - Failing
     - Hold (ns)
     - Overflow
   * - repair_design, legalized, routed again
     - -4.417
     - -857.9
     - 499
     - -0.089
     - 2,077
   * - the stage's repair_timing (150 passes), on its own parasitics
     - -1.233
     - -12.0
     - 63
     - -0.089
     -
   * - legalized and routed again (the stage's result)
     - -2.522
     - -160.5
     - 291
     - -0.144
     - 2,407
   * - 3,000 passes more (r102's step), own parasitics
     - -0.876
     - -18.2
     - 64
     - -0.144
     -
   * - legalized, routes mended incrementally
     - -6.966
     - -337.6
     - 297
     - -0.144
     - not reported
   * - legalized and routed again in full
     - -6.869
     - -461.3
     - 322
     - -0.127
     - 4,274

r100 gave -2.588 ns and r102 -0.639 then -3.583 ns on r94's database, so the
fallback reproduces on r103's and is larger. In r102's sequence the
legalizer does the damage::

   total displacement 137633.9 u, average 1.0 u, max 149.6 u, original HPWL 4460609.3 u, legalized HPWL 4608456.3 u, delta HPWL 3 %

By position dumps before and after, it moved 9,513 cells, 505 of them more
than 50 um, most of them ``u_lane[1]``'s own logic cells (mean move 27.6 um
there) pushed out by the sized-up cells beside them. The new worst paths
were passing before: ``u_lane[1].qbus_lane[2]_reg`` to ``pp_high[35]``
went from +0.176 ns to -6.688 ns on moved cells whose loads rose 1.5 to 5
times.

A lighter repair run straight after repair_design (3,000 passes allowed,
stopping by itself at iteration 1,400 with 931 cells sized up and 91
buffers) went from -1.183 ns to -1.529 ns by legalization with the routes
mended, and to -2.067 ns once routed again in full. Pin for pin over the
final's 500 worst paths, legalization cost about 0.06 ns a path, and the
full route took the larger part at the worst endpoints by laying a few long
nets on longer detours. One two-load net of 1.7 mm (``net6013``, driven by
a ``buf_12`` that repair_design put beside ``u_coef[5]``'s register and
reaching ``u_lane[5]`` and ``u_mechanical``) went from 3,616 to 4,582 um of
guides, its far-end slew from 1.24 to 2.51 ns and its wire delay from
0.295 to 1.180 ns, which moved the worst path from -1.077 to -2.067 ns.

**What it shows.** The repair's gain is lost in two ways, in proportion to
how much the repair changes: a heavy sizing repair in the full lanes is
undone by legalization, which pushes the neighbours of the sized-up cells
up to 150 um, and a light repair loses its gain on long nets that a full
route lays differently. Not measured: the cell density where ``u_lane[1]``
was pushed out, the incremental route's overflow (it wrote no report), and
anything on extracted parasitics. Why 150 passes made a larger repair
(4,228 resized, 781 buffers) than 3,000 passes (931 and 91) was not
looked into.
