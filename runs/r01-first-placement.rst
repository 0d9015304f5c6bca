r01: first placement on the L floorplan
=======================================

The first full run of synth, floorplan, pdn and place, on the RTL of the working
tree between commits 7119a75 and 6bdc519, while the datapath units were being
re-pipelined. That RTL was not committed as such.

The floorplan script sized the L from its region table at 65% local density and
45% utilization. The nine macros were placed by query, the coefficient macros in
two rows facing the spine, the three 256-word macros along the top of the upper
band. The run placed 148,606 cells with 369 spare groups and 16 scan chains.

::

   core area um2              4331852.09
   macro area um2             2279368.49
   standard-cell area um2      934082.11
   utilization %                   45.51
   worst slack max 0.442
   tns max 0.000

The worst paths ran from ``u_mechanical.at[22]`` into the second multiply
stage of the swing equation, with the lanes' first multiply stage next. The
cell count (139,670) was the open problem.

.. image:: images/r01-place.png
   :width: 600

Not checked in this run: hold, clock tree, routing, slew (only reported).
