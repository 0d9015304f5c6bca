r27: where the overflow lies, and four more attempts
===================================================

Run r27 read r26's global route (the flow as landed, clean clone of
6f6dd55) net by net, to find which wires make up its overflow, and tried
four changes at global placement that follow from it. None removed the
overflow, so detailed routing was still not started. The scripts are
small OpenROAD and Python sessions on r26's databases; they are not part of
the flow.

Where the overflow lies
-----------------------

r26's first route left 17,593 overflow. Its congestion report lists 17,465
of it by global-routing cell. Sorted by the capacity of the cell:

.. list-table::
   :header-rows: 1

   * - Cells
     - Overflow
     - Share
   * - Over a macro (no tracks on met1 to met4)
     - 11,015
     - 63%
   * - Over the notch (obstructed on every layer)
     - 2,789
     - 16%
   * - Elsewhere (channels, spine, hub, strips)
     - 3,661
     - 21%

The router leaves four fifths of its overflow on wires that cross a macro
or the notch, where no track exists and the detailed router cannot follow.
Only 393 nets have a wire there. Their drivers, traced back through the
repair buffers, are mostly the host access to the macros' port 0: the
read data of the coefficient and upper macros and its capture registers,
the configuration unit's write data and addresses, and the sequencer's
writes to the state memory. Together these make about 85% of the overflow
over macros. The sine table's read data, the link's flit data and the
clock and scan nets make most of the rest. For example the read data of
``u_coef[1]`` leaves the macro's south face at y = 70 um and is captured
by ``u_coef[1].rw_rdata[5]_reg`` at y = 1,109 um, above ``u_coef[4]``, with
repair buffers in the spine on the same vertical line, so each wire crosses
two macros.

The same wires route without overflow when they are alone. On r26's
clock-tree database, with the flow's layers and adjustments:

.. list-table::
   :header-rows: 1

   * - Global route (first route, 10 rip-up rounds)
     - Overflow
     - Wirelength
   * - Every net (reference)
     - 17,672
     - 6.85 m
   * - 274 of the 393 nets left out (the rest have escaped names that the
       script did not find)
     - 5,855
     - 6.48 m
   * - Only those 274 nets
     - 0
     - 0.28 m
   * - Every net, reserve lowered from 0.3, 0.25, 0.1, 0.1 to 0.2, 0.1,
       0, 0 on met1 to met4
     - 5,922
     - 6.78 m
   * - Every net, ``-infinite_cap`` (no capacity, no detours)
     - not counted
     - 5.77 m

So the macros are not crossed for want of a path around them. The paths
around them, through the hub, the lane gap, the west strip and the strip
under the notch edge, are full, and the router moves the wires that would
need the longest detours onto the macros. With the whole track count (no
reserve for the detailed router) 5,922 overflow still remains. Without
detours the netlist needs 5.77 m of wire, and the detours of the congested
route add 19%.

Attempts
--------

Each attempt changed one thing and was judged by a plain global route of
the global placement (no repair, no clock tree). These routes read about
twice the stage's overflow and are comparable only with each other.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Over macros
     - Wirelength
   * - r27-base
     - none (r26's global placement)
     - 35,383
     - 10,428
     - 6.47 m
   * - r27-b1
     - the configuration unit held in the hub's upper east corner
       (200 x 328 um, beside ``u_coef[4]``) while the rest was placed again
     - 34,919
     - 11,022
     - 6.60 m
   * - r27-b3
     - the configuration unit held in the channel above the hub, under the
       gap between ``u_state`` and ``u_satcurve``
     - 39,890
     - 11,320
     - 6.63 m
   * - r27-u1
     - upper macros upright (R0), so that port 0 faces the loop and the
       port-1 read data the north edge, and the north strip open for cells
     - 41,362
     - 13,830
     - 6.51 m
   * - r27-g1
     - lane gap blocked for cells (``floorplan_open_channel`` 70 um), to
       keep its tracks for wires between the spine and the upper band
     - 37,486
     - 11,187
     - 6.45 m

.. figure:: images/r27-base-congestion.png

   r27-base: overflow (orange) of the plain route of r26's global placement.

.. figure:: images/r27-b1-congestion.png

   r27-b1: the configuration unit held beside ``u_coef[4]`` in the hub.

.. figure:: images/r27-u1-congestion.png

   r27-u1: upper macros upright.

.. figure:: images/r27-g1-congestion.png

   r27-g1: lane gap without cells.

Moving the configuration unit to the place where every port-0 face can
reach it without crossing a macro only moved the crossings. The upright
upper macros halve the pins that face away from the loop but send the read
data of all three macros through the 40 um upper gaps. An empty lane gap
pushes its cells into the spine. None is in the flow.

Two other means failed before they could be judged:

- Fences (``odb::dbRegion`` of type EXCLUSIVE with a group) for the
  configuration unit or for the loop's units. The global placer took each
  region as its bounding box, with the macros inside it as fixed area, and
  set a negative target density for the small one::

     [WARNING GPL-0302] Target density 0.7000 is too low for the available free area.
     Automatically adjusting to uniform density -0.0200.

  Neither placement converged in 960 iterations (overflow 0.82 to 1.07),
  and both were stopped.
- The CUGR router of this OpenROAD (``global_route -use_cugr``) reported
  204,114 overflow and 7.59 m on the same database.

Conclusion
----------

The overflow is not a matter of a few misplaced units. Before detours the
netlist needs 49% of the met1 to met4 tracks over the free area, and the
free area between the macros is too narrow for the wires that must pass
between the spine, the upper band and the notch corner. The causes listed
for the overflow item in ``signoff/pending`` stand, and r27's figures are
added to it.

One smaller cause was fixed: the scan chains ran along bands across the
whole width, so a chain stepped over a macro wherever a band met one. On
r26's flop positions 91 scan wires crossed a macro and the scan wires
added up to 211 mm. Ordered along a Hilbert curve, 38 cross a macro and
they add up to 138 mm (``flow/scan_chains.tcl``). Runs r28 to r35 measure
it and the fixes that followed (``runs/r28-r35-placement-fixes.rst``).

Not checked: the attempts were not taken through repair and the clock
tree, and no attempt was routed in detail.
