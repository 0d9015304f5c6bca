r08: where global routing overflows, and why
============================================

The global route of r06 never finished, so this run repeated it on the r06
clock-tree database with ``-allow_congestion`` and five iterations a round
(``global_route``, the notch blocked on met1 to met4, layer adjustments 0.3,
0.25, 0.1 and 0.1). It ended after 17 min 45 s with overflow left on every
layer.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            396900        357545           90.08%            12 /  2 / 49365
   met2            381776        333013           87.23%             2 / 14 / 57348
   met3            341475        228373           66.88%            12 /  2 / 16011
   met4            217657         97142           44.63%             2 /  7 / 10178
   Total          1337808       1016073           75.95%            28 / 25 / 132902
   [INFO GRT-0018] Total wirelength: 9627093 um

.. figure:: images/r08-congestion.png

   Routing cells with overflow (orange) over the r06 placement. The router
   reported the first 20,000.

Cause
-----

The overflow lies over the macros and the notch, where the capacity is zero,
rather than in the channels alone. The router runs wires straight over them
because the channels cannot carry what crosses the macro field. Counting the
nets whose bounding box crosses a vertical line at x = 800 um (through the
first column of coefficient macros) gives 1,747 on the r06 database. The channels that the line meets are
about 550 um high, which at about three tracks a um on met1 and met3 gives
roughly 1,600 horizontal tracks, before the cells' own wiring takes its share.

The wiring is long because the placer spread every unit over the whole free
area. At a target density of 0.55, against a least feasible density of 0.56,
the global placer fills every channel evenly. The half-perimeter wirelength on
the r06 database is 6.02 m, and 2.49 m of it lies in nets longer than 300 um.
Most of those are inside one unit: the combinational nets of lane 1's
multiplier reach 1,233 um, lane 3's cells are centred in the west strip, away
from its macro, and the cells of one lane span up to 1,150 um in x.

Probes
------

Each probe swapped the scan flops into the r05 power-grid database, placed it
globally and routed it globally for three iterations (4 threads). The lane
fences kept each lane in its half of the spine beside its macro.

.. list-table::
   :header-rows: 1

   * - Target density
     - Lane fences
     - Wirelength at global placement (m)
     - Overflow after 3 iterations
   * - 0.55
     - no
     - 5.16
     - not printed
   * - 0.62
     - no
     - 4.82
     - 142,546
   * - 0.70
     - no
     - 4.20
     - 123,803
   * - 0.82
     - no
     - 3.81
     - 120,854
   * - 0.55 and 0.70
     - yes
     - diverged
     - not reached

With lane fences the global placer diverged (overflow held at 2.34 while the
wirelength grew past 8e7 um), so fences were dropped. At 0.82 the cells gather
in the spine and the west strip, and 16,027 of the 20,000 reported routing
cells with overflow still have zero capacity (over the macros and the notch).

.. figure:: images/r08-density-082.png

   The 0.82 probe: overflow (orange) over the macros.

Fix that followed
-----------------

The target density was raised to 0.70, which cut the wirelength by 19% at
equal routing effort, and global routing now goes on past the overflow, which
it records with its picture, so that detailed routing and sign-off can show
every remaining miss (run r09). A density above 0.70 bought little more in
overflow for denser local packing. What is left is a floorplan question: the
macros take 55% of the core and block met1 to met4, and only two horizontal
layers remain for the traffic across them.

Not checked: timing at the probes' placements, and whether more global-routing
iterations would have removed more of the probes' overflow.
