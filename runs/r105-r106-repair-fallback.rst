r105 to r107: where repair on calibrated estimates loses its slack
==================================================================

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

r106: long nets buffered by a length bound
------------------------------------------

r105 found a light repair losing most of its gain on long nets that one
buffer drives across a millimetre or more. The stage's ``repair_design``
has no length bound, so r106 ran the stage's sequence from the same first
route with ``repair_design -max_wire_length 733``. The bound is the length
at which a wire's own Elmore delay, 0.5 r c L\ :sup:`2`, reaches 0.1 ns on
the calibrated placement estimate per um of Steiner length (1.42 ohm/um and
0.262 fF/um at ss_100C_1v60). The optimal spacing of ``buf_4`` or
``buf_8`` repeaters on the same wire is 1.1 to 1.2 mm, and the resizer's own
break-even length 2,024 um::

   [WARNING RSZ-0065] max wire length less than 2024u increases wire delays.
   [INFO RSZ-0037] Found 835 long wires.
   [INFO RSZ-0038] Inserted 3557 buffers in 7554 nets.

A control ran the unchanged sequence in the same kind of session.

.. list-table::
   :header-rows: 1

   * - State
     - Control
     - Bound of 733 um
   * - repair_design, legalized, routed again
     - -4.417 ns, TNS -857.9, 2,872 buffers, overflow 2,077
     - -4.220 ns, TNS -855.2, 3,557 buffers, overflow 2,468
   * - repair_timing (150 passes), own parasitics
     - -2.236 ns, TNS -139.3 (3,513 resized, 699 buffers)
     - -2.241 ns, TNS -362.8 (977 resized, 142 buffers)
   * - legalized and routed again in full
     - -2.419 ns, TNS -245.5, 369 failing, overflow 2,225
     - -2.504 ns, TNS -411.1, 437 failing, overflow 2,400
   * - hold at ff_n40C_1v95 at the end
     - -0.096 ns
     - -0.164 ns

Nets whose pins span more than 1 mm fell from 358 to 1 (a test-mode net
that repair_design leaves alone), and the guides of nets spanning more
than 733 um from 867 mm to 123 mm, but the worst slack did not move and the
overflow rose by 175. The bound is not kept.

The runs also showed the stage's setup repair to be erratic. The same
commands on the same database ended at -1.233 ns (r105, whose session had
written and read back its database before the repair) and at -2.236 ns (the
control), and the repair stops by itself at a point that depends on how
fast its TNS falls: at iteration 1,800 after the bounded repair_design, and
1,400 in r105's lighter run, where the stage's own run went on to about
6,400. The installed resizer's stopping rule was not read, and each
variant ran once, so differences of about 0.1 ns or 100 ns of TNS between
single runs carry no weight.

r107: the clock nets' layers at global route
--------------------------------------------

On r105's first route the 857 clock nets have 388 mm of guides over 116 mm of
pin-box half-perimeter, 3.36 times as much (up to 10.7 times on a net whose
box exceeds 50 um), and r101 had found the tree's upper nets routed round
the congestion. r107 ran the stage's first route on the same tree database
twice at three threads, with the clock nets on met3 and met4 as the flow sets
them and on met2 to met4:

.. list-table::
   :header-rows: 1

   * - Clock layers
     - Overflow
     - Clock guides
     - Worst setup (calibrated)
     - Hold
   * - met3 to met4 (the flow)
     - 875
     - 388.0 mm
     - -6.626 ns
     - -0.151 ns
   * - met2 to met4
     - 958
     - 380.4 mm
     - -6.595 ns
     - -0.158 ns

Opening met2 to the clock nets shortens their guides by 2% and adds 83
overflow, so the layers are not why the clock guides run long. The ratio
compares guides with a half-perimeter, which a net of 10 to 30 sinks
exceeds by itself, so how much of it is detour was not measured. The
script's clock-skew report failed in both runs (an error inside
``report_clock_skew -clocks``), so the skew on these routes was not
measured.
