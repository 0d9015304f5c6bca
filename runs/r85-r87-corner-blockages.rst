r85 to r87: the hub's corners held below the placer's density
==============================================================

r84 found one box of 80 by 40 um, where the hub turns west into the
channel under the upper macros at the north-east corner of ``u_coef[3]``'s
keep-out, that kept 2,230 to 3,338 of the detailed router's markers through
rows 9 to 21 while the rest of the block fell from 9,410 to 2,031: the
place where r70's global route had already run out of tracks and cut across
the macro. These runs hold such corners below the placer's density target
during global placement (``place_partial_blockages`` in
``flow/settings.tcl``: a partial placement blockage over each region, which
the global placer fills with fixed dummies over the share of its sites that
cells may not take, taken off again after global placement).

Each run was ``make grt`` at three threads in a clone of 015d7eb with its
own build folder, started from a copy of r70's synthesis, floorplan and
power grid (their stamps matched, so make began at global placement), with
one change to ``flow/settings.tcl`` and the lines that read it in
``flow/place_global.tcl``. They ran beside r84's detailed route, which took
12 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Regions (um) and the share of their sites that cells may take
   * - r70
     - none (the flow as landed)
   * - r85
     - the hub's north-west corner (792.58 to 870, 1,040 to 1,107) and the
       channel beside it (700 to 870, 1,107 to 1,170) at 50%, and the hub
       where it meets the spine (830 to 1,110, 600 to 720) at 50%
   * - r86
     - the hub's north-west corner (792.58 to 880, 1,020 to 1,107) and the
       channel beside it (680 to 880, 1,107 to 1,180) at 40%
   * - r87
     - r86's, and the hub's south-east corner (1,140 to 1,231.88, 600 to 800)
       and the notch corner (1,480 to 1,628, 1,180 to 1,294) at 40%

Figures
-------

Overflow is ``GRT-0096``'s total; the congested gcells are the entries of
the first route's congestion report, counted by ``scripts/route_markers.py``
in the boxes of ``runs/r85-regions.txt``. Setup is at ss_100C_1v60, hold at
ff_n40C_1v95.

.. list-table::
   :header-rows: 1

   * - Figure
     - r70
     - r85
     - r86
     - r87
   * - Global placement: final overflow, HPWL (m)
     - 0.0999, 3.480
     - 0.0998, 3.542
     - 0.0998, 3.527
     - 0.0997, 3.578
   * - Setup after placement (legalized, after repair)
     - +0.195
     - -0.014
     - -0.102
     - +0.067
   * - Setup, hold after the clock trees
     - +0.082, +0.045
     - +0.033, +0.047
     - +0.082, +0.044
     - +0.063, +0.047
   * - Overflow: first route, after repair
     - 1,489, 1,703
     - 1,217, 1,550
     - 723, 1,058
     - 1,533, 2,014
   * - Wirelength of the first route (m)
     - 6.269
     - 6.337
     - 6.343
     - 6.438
   * - Setup, hold at global route after repair
     - -0.099, -0.087
     - -0.164, -0.062
     - -0.041, -0.079
     - -0.051, -0.041
   * - Congested gcells of the first route
     - 1,193
     - 978
     - 564
     - 1,255
   * - ... in the hub's north-west corner and the channel beside it
     - 100
     - 45
     - 14
     - 38
   * - ... over ``u_coef[3]``
     - 273
     - 72
     - 14
     - 107
   * - ... at the hub's south-east corner by the spine
     - 3
     - 34
     - 6
     - 5
   * - ... at the notch corner and east of ``u_satcurve``
     - 405
     - 237
     - 190
     - 336

r70:

.. image:: images/r70-congestion.png

r85:

.. image:: images/r85-congestion.png

r86:

.. image:: images/r86-congestion.png

r87:

.. image:: images/r87-congestion.png

Reading
-------

Holding the north-west corner lower took that corner's congested gcells
from 100 to 45, 14 and 38 in the three runs, and those over ``u_coef[3]``
from 273 to 72, 14 and 107. Holding the hub where it meets the spine (r85)
moved overflow to the hub's south-east corner (3 to 34 gcells). Holding the
hub's south-east corner and the notch corner as well (r87) moved cells and
overflow to the spine's east end along the west faces of ``u_coef[1]`` and
``u_coef[4]`` (65, 65 and 60 gcells in three 100 um squares at x = 1,300 um,
y = 400 to 700 um) and raised the total above r70's. The spread between r86
and r87 at the north-west corner, with the same regions there, shows how
much each change to the placement moves the overflow; the corner's figures
fell in all three runs.

r86 halved the first route's overflow (723 against 1,489) and had the best
setup at global route of the four (-0.041 ns), for 1.2% more wire. Its
regions are the flow's from this commit. Global routing still overflows
(1,058 after repair), most of it at the notch corner and east of
``u_satcurve``, so detailed routing starts against the flow's rule once
more, as in r78 and r83, to measure whether it now converges (run r88).
