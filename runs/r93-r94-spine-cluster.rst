r93 and r94: the u_sequencer cluster where the hub meets the spine
=================================================================

r88's detailed route kept 84 to 91% of its markers in one box of 180 by
110 um (920 to 1,100 um by 600 to 710 um) from row 27 to row 36, while the
rest of the block fell to 175 (``runs/r88-route-parts.rst``). The box holds
1,759 of ``u_sequencer``'s cells; its area is no fuller than the hub's or
the lanes' (62% against 63% and 75%), but it has the most signal pins per
area (0.360 per um2 against 0.321 and 0.283), its markers are met1 and met2
shorts between ``u_sequencer``'s own nets, and global routing saw only 4
of its 564 congested gcells there. Two changes were tried at global route.

r93: more of the tracks left to the detailed router in the box
---------------------------------------------------------------

r93 was ``make grt THREADS=12`` in a clone of c5570de on copies of r88's
databases up to the clock tree (their stamps matched, so only the global
route ran), with ``set_global_routing_region_adjustment`` over the box at
0.6 on met1, 0.5 on met2 and 0.2 on met3 (the flow leaves 0.3, 0.25 and 0.1
everywhere), set in ``flow/global_route.tcl`` from a new table in
``flow/settings.tcl``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r88
     - r93
   * - First global route: overflow
     - 723
     - 3,321
   * - After repair
     - 1,058
     - 3,904
   * - Congested gcells in the box, first route
     - 4
     - 625
   * - Congested gcells over ``u_satcurve``, first route
     - 79
     - 317
   * - Setup at ss_100C_1v60 before and after repair
     - -0.535, -0.041 ns
     - -0.551, -0.325 ns
   * - Hold at ff_n40C_1v95 after repair
     - -0.079 ns
     - -0.076 ns

.. image:: images/r93-congestion.png

The box's own pins need the tracks that r93 took from global routing: its
demand did not move elsewhere, it overflowed in the box, and the nets that
pass through spilled over ``u_satcurve``. Not kept.
