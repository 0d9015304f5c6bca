r57 to r65: where the overflow comes from, and what placement and synthesis changed
===================================================================================

Run r57 was ``make grt`` at eight threads in a fresh clone of 5cb1cd7 (the
flow of r51) on a new machine, with an empty build folder. Runs r58 to r65
were ``make grt`` in fresh clones of that commit with one change each, on a
copy of r57's build, so that make started at the stage that the change
touched. r58, r60, r62, r63 and r64 ran at eight threads, r59 at six and
r61 and r65 at seven, two side by side. None of the changes is kept; the
flow is that of r51.

r57: the landed flow on a new machine
-------------------------------------

r57 reproduced r51 in every figure the two records share: 3,205 overflow
at the first global route and 3,858 after repair, +0.020 ns of setup at
ss_100C_1v60 and -0.014 ns of hold at ff_n40C_1v95 after repair, 45.24%
utilization at global placement, and the same wirelength (6,419,877 um at
the first route). From synthesis to the global-route database it took 28
minutes. The machine, the folder of the checkout and the build were all
new, so this also repeats the result of repeatability.rst on another
host. The first route's report (``GRT-0096``)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            379839        228175           60.07%             6 /  1 / 756
   met2            362934        210240           57.93%             1 /  7 / 1334
   met3            325877        173481           53.24%             3 /  1 / 598
   met4            208375         73956           35.49%             1 /  6 / 517
   Total          1277025        685852           53.71%            11 / 15 / 3205

.. figure:: images/r57-congestion.png

   r57 after repair at global route, with the gcells that overflow in
   orange (``build/grt/congestion.png``, drawn by ``flow/layout_image.py``).

Diagnosis on r57
----------------

Of the 3,073 overflow that the first route's congestion report lists,
2,021 lie in gcells without tracks, over a macro, on 171 nets; the other
1,052 lie in open gcells. A net over a macro counts one overflow for each
gcell it crosses, so a few dozen nets make most of it: the forty largest
carry 1,489. Their pins (read from r57's clock-tree database) fall into two
kinds.

Nets that cannot reach a load without a detour. At placement, 299 nets have
a driver and a load between which both L-shaped routes cross a macro or
the notch (an own script on r57's placement, not part of the flow). Among
them are ``u_satcurve``'s port-0 read data, from the capture registers in
the north channel to the configuration unit beneath the macro, and the
first row's read data, from repair buffers in the spine across
``u_coef[4]`` (``net2630``: ``wire2631`` at (1386, 503) to
``u_config.c2979`` at (1383, 1111)). Those nets carry 812 of the 2,021.

Nets that have a clear L but did not take it. ``u_sequencer.c9449`` runs
from ``u_sequencer.c16069`` at (614, 1132), in the channel under the upper
macros just above ``u_coef[3]``, to the repair buffer ``wire2327`` at
(793, 951), on the hub's west edge. The route along the channel and down
the hub's west edge is as short as the one across the macro, and the router
took the macro. ``u_transform_inv.id_result[10]`` runs from its register in
the hub at (868, 865) to logic of the same unit at (562, 1130). These are
wires that the router left on a macro where the channels beside it were
full, not nets without a path.

Where the channels are full. ``scripts/route_demand.tcl`` routed r57's
clock-tree database again with the flow's layers, adjustments and rip-up
rounds but without the timing views (its congestion report lists 3,156
overflow against the flow's 3,073), and wrote its guides; ``scripts/route_demand.py`` counted, for each gcell,
the guides that run through it and divided by the gcell's nominal tracks
after the layer adjustments (23.3 horizontal, 18.0 vertical, with nothing
taken off for cell pins or the power grid, so a ratio near 1 is already
over what the router has):

::

   region                               horizontal   vertical    h > 1    v > 1
   hub below the first row                    0.54       0.74       1%      10%
   hub at the spine                           0.85       0.95      20%      38%
   hub beside the second row                  0.81       0.99      15%      43%
   channel under the upper macros, west       0.80       0.66      18%       9%
   channel under the upper macros, above the hub       0.92       0.86      24%      22%
   channel under the upper macros, east       0.83       0.82       9%      20%
   spine west of the hub                      0.70       0.55       5%       3%
   spine east of the hub                      0.87       0.73      19%      11%
   spine east of the lane gap                 0.61       0.48       2%       1%
   west strip                                 0.42       0.72       1%      24%
   north channel                              0.52       0.13       0%       0%
   upper band east end                        0.28       0.79       0%      30%

.. figure:: images/r57-demand.png

   Demand of the route of r57's clock-tree database by
   ``scripts/route_demand.tcl`` over nominal tracks, the larger of the
   horizontal and vertical ratio of each gcell: blue under 0.5, green to
   0.8, yellow to 1.0, red to 1.3, magenta above. Macros and the notch are
   blue.

The hub beside the second macro row is the fullest region, and its
vertical demand is its own: only 318 nets have pins both below the second
row (y under 680 um) and above it (y over 1,107 um), so the wires that fill
the hub join the loop's own cells. After repair, the cell area in 69 um
squares of the hub, the spine and the channel under the upper macros is 62%
to 81% of the square, and 59% to 73% in the west strip; the tool's notes
give 68% as the final density that routed clean on four layers and 74% as
one that did not. The global placer reports the movable cells at 63.1% of
the area open to them (``GPL-0019``), against its density target of 0.70:
the halos, the softly blocked strips (391,196 um2) and the notch leave that
little room.

The runs
--------

r58, repair buffers moved off the macros
   ``repair_design`` and ``repair_timing`` place a new buffer on its net's
   Steiner tree, over a macro if the tree crosses one, and legalization then
   puts it on the macro's nearest edge: ``wire2327`` above is one. In
   placement, at the clock-tree stage and at global route, every buffer that
   a repair added inside a macro's halo was moved to the corner of the halo,
   or the foot of its place on a side, that joins its driver and loads with
   the least wire and a clear L to each (327 of 1,413 at placement, 24 and
   33 at the clock-tree stage).
r59, r58 and a buffer round the macro on every net with a trapped load
   The 134 nets that, after r58's moves, still had a load that only a route
   across a macro reached got a buffer for those loads at the best such
   point.
r60, placement keep-outs by face, 3 um on the west and east faces and 5 um on the south and north faces
   With the open regions 62% to 81% full after repair, more room for the
   cells should lower the local density. The macros' west and east faces
   carry at most ten pins, the south and north faces the data buses; the
   rows were cut back to these keep-outs instead of 10 um on every face,
   with the macros where they stood.
r61, keep-outs of 2 um on every face
   The same, further.
r62, the hot regions filled to 85% of their sites at most during global placement
   Partial blockages (``setMaxDensity 85``) over the hub above the first
   row together with the channel above it, and over the spine east of the
   hub, the regions that the demand table puts first. The global placer
   fills such a blockage with fixed dummies over the rest of its sites;
   the blockages were removed after global placement.
r63, each upper macro's north channel sized for the buses that run over it
   The north channel carries the port-0 buses of each upper macro and of
   those west of it on their way to the notch corner, and r57's demand map
   put it at 0.32, 0.55 and 0.65 of its horizontal tracks over ``u_sine``,
   ``u_state`` and ``u_satcurve``. Sized by macro (78, 110 and 142 nets),
   the channel over ``u_sine`` became 40.80 um and over ``u_state`` 48.96 um
   instead of 59.84, and those macros moved up by 19.04 and 10.88 um, which
   made the channel beneath them taller by as much.
r64, the units with slack mapped for area
   After the tree in r57 the lanes' registers ended 0.08 ns from their
   bound, the mechanical unit's 0.13 ns and the saturation unit's 0.73 ns,
   while the sequencer's had 2.46 ns, the transforms' 2.33 and 2.50 ns, the
   link units' 2.94 and 3.63 ns and the configuration unit, FIFOs, monitor
   and router port 5.57 ns or more (an OpenSTA session on r57's clock-tree
   database, worst ``slack_max`` of the registers' data pins by unit). ABC
   mapped the sequencer and those control units with ``amap`` in place of
   ``map -B 0.9``, and the rest as before: 93,592 cells instead of 98,231.
   The outline follows the cell area at 45% utilization, so the die shrank
   from 2,731.48 x 1,765.28 um to 2,727.80 x 1,757.12 um.
r65, r64 and the two transforms
   The same with ``u_transform_fwd`` and ``u_transform_inv`` mapped for area
   too: 91,854 cells, die 2,727.80 x 1,748.96 um.
.. list-table:: Global route (first route, after repair of slew and capacitance, after setup repair; setup at ss_100C_1v60 before and after repair, hold at ff_n40C_1v95 after)
   :header-rows: 1

   * - Run
     - Placer's utilization (GPL-0019)
     - Overflow
     - Wirelength, first route
     - Setup before / after, hold (ns)
   * - r57
     - 63.1%
     - 3,205, 3,900, 3,858
     - 6.420 m
     - -0.406 / +0.020, -0.014
   * - r58
     - 63.1%
     - 3,186, 3,822, 3,819
     - 6.419 m
     - -0.435 / not reported
   * - r59
     - 63.1%
     - 3,430, 4,078, 3,940
     - 6.427 m
     - -0.456 / not reported
   * - r60
     - 60.2%
     - 3,576, 4,215, 4,256
     - 6.380 m
     - -0.697 / -0.118, -0.024
   * - r61
     - 59.4%
     - 4,697, 5,355, 5,395
     - 6.394 m
     - -0.477 / -0.038, -0.057
   * - r62
     - 66.9%
     - stopped in global placement
     - 
     - 
   * - r63
     - 62.4%
     - 3,298, 3,856, 3,943
     - 6.347 m
     - -0.555 / -0.139, -0.045
   * - r64
     - 63.2%
     - 4,370, 5,220, 5,034
     - 6.452 m
     - -0.615 / -0.322, -0.031
   * - r65
     - 63.7%
     - 5,743, 6,444, 6,317
     - 6.444 m
     - -0.769 / -0.129, -0.037

r58's and r59's global-route stage stopped after its last route, before
the timing report, on a fault of the experiment's own script (a variable of
the report reused for the list of instances), so their slack after repair
was not reported.

Where the first route's overflow lay (the congestion report's list; "hub
column" is x 782 to 1,242 um outside the macros):

.. list-table::
   :header-rows: 1

   * - Place
     - r57
     - r60
     - r61
   * - over ``u_satcurve``
     - 696
     - 702
     - 745
   * - over ``u_coef[3]``
     - 636
     - 608
     - 801
   * - over ``u_coef[4]``
     - 373
     - 706
     - 963
   * - hub column
     - 472
     - 379
     - 554
   * - notch corner
     - 235
     - 228
     - 318
   * - elsewhere
     - 661
     - 806
     - 1,209
   * - listed in all, of it over macros
     - 3,073, 2,021
     - 3,429, 2,398
     - 4,590, 2,963

.. figure:: images/r60-congestion.png

   r60 after repair at global route: the keep-outs of 3 and 5 um.

What the runs show
------------------

Moving the repair buffers off the macros (r58) left the overflow where it
was: the buffers went to the halo's corners, and the wires to them still
crossed the macros where the channels beside them were full. Detour
buffers on the trapped nets (r59) raised it, as the buffers on
``u_satcurve``'s and the first row's read data had in r50, r52 and r53.
Both confirm the diagnosis: the wires over the macros are overflow spilled
from full channels, not nets that the router could not lead round.

More room for cells beside the macros (r60, r61) raised the overflow too,
although the placer's utilization fell by three and four points. The rows
given back lie along the macro faces, where the wires to the macro pins
and along the channels already run; cells there add their own wiring to
the gcells that were full, and the overflow over ``u_coef[4]`` doubled. The
halo of 10 um stays.

A taller channel under the west and middle upper macros (r63) gave the
placer a point more room where the loop's cells spill west of the hub;
the first route drew 1.1% less wire and overflowed 2.9% more, with more
over ``u_coef[3]`` (746 against 636) and less over ``u_satcurve`` (584
against 696). That is within the spread that one change to the flow
brings, and setup after repair got worse, so it is not kept.

Area mapping (r64, r65) took 4.7% and 6.5% of the cells away, but the
floorplan keeps utilization at 45% by shrinking the outline with the cell
area, so the density that the placer works at did not fall (63.2% and
63.7% of the open area), and the wire did not shrink with the die: the
first route drew 6.45 m in the smaller die against 6.42 m, and overflowed
4,370 and 5,743, most of the rise over ``u_coef[3]`` (982 and 1,552
against 636). The area mapper's cells carry more pins and wire per unit of
area than the delay mapper's, so under the utilization rule it only makes
the block harder to route.

Holding the hot regions below the placer's target (r62) made the global
placer diverge, as a density of 0.63 had in r38: at iteration 2,220 its
density overflow rose from 0.117 to 0.180 within twenty iterations, and it
went back to its snapshot at iteration 1,963 with 25% density overflow::

   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
   [WARNING GPL-0999] Revert to iter: 1963 overflow: 0.250 HPWL: 3460891912

The run was stopped there, since legalizing a quarter of the cell area
away from where the placer left it says nothing about the change. With the
cells at 63% of the open area and a target of 70%, the placer has no room
to spare for a region held lower.

Together with r38 to r41 and r19, these runs bound what placement and
mapping can do on this floorplan: the cells fill the open area to within
a few points of the density that routes on four layers, the overflow moves
between the fullest places with each change rather than going, and
neither more rows beside the macros, less density where it is worst, a
taller channel under the upper macros nor a smaller netlist lowers it. The
utilization rule ties the die to the cell area, so the density is fixed
by the specification, and only the share of the die that the macros'
halos and the softly blocked strips take from the cells (about 30% of the
free area) and the wire that the netlist needs decide the overflow.

The overflow item in ``signoff/pending`` keeps r51's figures, the best of a
landed flow, and lists these runs among its attempts.
