r84: detailed routing in parts, continued, and where the markers stay
====================================================================

``make route-parts`` on the build of r83 (r70's global route, parts 0 to 4
of r83 kept), at the router's pinned 12 threads, with the flow of commit
015d7eb. It went on from part 4 (rows 16 to 18, 6,507 markers).

A part stopped by the router, and the fix
-----------------------------------------

Part 5 stopped in its check step. The run that the end of the previous
working session killed had already printed the error, and started again it
stopped with it::

   [ERROR DRT-1231] Pin u_mechanical.mech_machine\[0\]_reg/RESET_B does not have access point
   Error: route_parts.tcl, 122 DRT-1231

The pin is the reset input of a scan flop (``sky130_fd_sc_hd__sdfrtp_1`` at
762.68, 1210.40 um), a li1 shape from x = 769.125 to 772.855 um. The router's
windows in that step are seven gcells of 6.9 um wide from x = 0, so a window
edge lies at 772.8 um: the pin reaches 0.055 um into the next window, which
holds none of its access points, while a wire of its net (``net2708``, the
buffered reset of 27 flops) ends on it there. The sign-off tool's closing
notes report the same stop after an ECO's routing and its cure: take off
the wires of the nets named and route again.

``flow/route_parts_retry.tcl`` now reads a stopped part's log; for each pin
that DRT-1231 names it adds the pin to ``reroute_N.txt`` for part N, under
the stamp of the database that the part starts from, and the part runs
again. ``flow/route_parts.tcl`` takes off the wires of each listed pin's net
after loading that database, so the part's check step (the first iteration
of the process, in which the router routes every net without wires) routes
the net anew, and the part's stamp records the pins. A pin that stops the
same part twice fails the stage. For this run the retry script was run by
hand on the stopped part's log, before ``make`` called it.

Parts 0 to 4 had been made by ``route_parts.tcl`` before this change; the
change touches only the new path, which those parts did not take. Their
stamp files were written again by hand for the stage's new inputs (the
changed ``route_parts.tcl`` and the new ``route_parts_retry.tcl``), as r83
did for part 0, so that they were kept. A clean build routes every part
itself.

After the retry, ``net2708`` had wires again in part 5's database, and the
check step counted 6,548 markers against part 4's 6,507.

Markers by row
--------------

The router's own count (``DRT-0199``) after each row; parts 0 to 4 are
r83's.

.. list-table::
   :header-rows: 1

   * - Part
     - Rows
     - Check step after loading
     - After each row
     - Time (started, UTC)
   * - 5
     - 19 to 21
     - 6,548 (``net2708`` routed again)
     - 5,800; 5,070; 4,582
     - 15:18, 31 min
   * - 6
     - 22 to 24
     - 4,580
     - 4,089; 4,069; 3,803
     - 15:50, 42 min
   * - 7
     - 25 to 27
     - 3,801
     - 8,898 (row 25 rips up every net of each window of five gcells); 6,411; 5,242
     - 16:32, 46 min

Where the markers stay
----------------------

``scripts/route_markers.py`` on each part's report, with the boxes of
``runs/r84-regions.txt`` (part 0's report is left out: it holds 14,327
markers against the 16,644 that the router counted, and was not looked into
further):

.. list-table::
   :header-rows: 1

   * - Part (last row)
     - All
     - Corner of the hub and ``u_coef[3]`` (760 to 840, 1,080 to 1,120 um)
     - Hub at the spine (850 to 1,100, 600 to 720 um)
     - Over ``u_satcurve``
     - Elsewhere
   * - 1 (9)
     - 11,927
     - 2,517
     - 3,786
     - 236
     - 5,205
   * - 2 (12)
     - 7,106
     - 2,274
     - 2,328
     - 217
     - 2,187
   * - 3 (15)
     - 5,530
     - 2,230
     - 1,528
     - 198
     - 1,478
   * - 4 (18)
     - 6,507
     - 3,338
     - 1,673
     - 229
     - 1,125
   * - 5 (21)
     - 4,582
     - 2,551
     - 1,057
     - 167
     - 673
   * - 6 (24)
     - 3,803
     - 2,234
     - 958
     - 137
     - 474
   * - 7 (27)
     - 5,242
     - 3,264
     - 1,257
     - 164
     - 557

Everything but one box of 80 by 40 um falls row by row; that box, at the
north-east corner of ``u_coef[3]`` where the hub turns into the channel
under the upper macros, holds 2,230 to 3,338 markers in every part, 56% of
them after row 21 and 62% after row 27 (picture after row 21):

.. image:: images/r84-markers-part5.png

In part 5 its markers are 2,261 shorts and spacing misses between signal
nets on met1 and met2 and 218 on met3; 21 involve the macro and 15 the
power grid. So it is wiring, not the macro or the grid. Read from r70's
global-route database:

- 392 nets have guides in a 60 by 40 um box at the corner (780 to 840,
  1,080 to 1,120 um): 127 have all their pins inside it, 176 some, and 171
  none; 75 of those span more than 300 um. The through nets are
  ``u_mechanical`` (69), ``u_sequencer`` (47) and ``u_transform_inv`` (33),
  between the hub and the loop's cells in the channel to the west, and the
  sequencer's address to ``u_state`` along the hub's west edge.
- 288 ``u_mechanical`` cells lie in the corner, mostly ``nand2`` and
  ``nand3`` gates on select nets of ten loads from ``buf_12`` and ``buf_6``
  drivers: a partial-product array of one of the unit's Booth multipliers.
- The cell area there is 49% to 71% of each 20 um square (taps left out),
  no fuller than the spine, whose squares reach 80% to 99% with far fewer
  markers.
- r70's global route overflowed at this corner (159 gcells of the first
  route within 740 to 860, 1,040 to 1,180 um, and 273 over ``u_coef[3]``,
  most of them near the same corner, where guides cut across the macro).

The corner is where global routing already ran out of tracks; the detailed
router did not find the room there in any of rows 7 to 27.

The route was stopped after part 7 (in part 8's loading), to free the
cores for a route on a placement that holds that corner below the placer's
density (runs r85 to r88). Its parts 0 to 7 are kept outside the
repository's build folder; the route stage of this flow no longer uses
them, since placement changed.

The limits of this record: it covers rows 19 to 27 only; the router's
schedule runs to row 64. The rows are single ``drt::step_dr`` calls, which
lack the router's own widening of a row's window while markers grow (see
r83).
