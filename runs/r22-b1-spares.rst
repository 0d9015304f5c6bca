r22: spare groups for the B1 patch
==================================

The trial of the B1 ECO on r18's clock-tree database (``eco/README.rst``,
"Metal-only ECO") left three cells beyond the 80 um reach of the patch::

   Saturation clamp   24 of 24 gates mapped to 34 cells in 5 groups, 2 cells beyond reach: does not fit
   Overflow flag      35 of 35 gates mapped to 35 cells in 22 groups, 1 cells beyond reach: does not fit

The clamp needs an OR or an AND at each of the twenty ``frac`` flops, and
the groups within 40 um of the register held too few of them, so the mapper
reached further. The flag's capture flop for lane 0 found its nearest free
spare flop 86 um from ``u_lane[0].sat_add``, a net whose driver has a name
that synthesis made up and which no extra group stood beside.

The extra groups now stand within 25 um of every cell of the named stages,
and a new ``capture`` entry places them beside the drivers of each lane's
``sat_add`` and ``sat_round`` and beside ``sum_last_reg``
(``flow/spares.tcl`` reads a ``net:`` pattern as the net's driver). Both
runs below placed r18's power-grid database with ``flow/place_global.tcl``
and ran ``eco/b1_rehearsal.tcl`` on the global placement.

.. list-table::
   :header-rows: 1

   * - Trial
     - Extra groups
     - Spare share
     - Clamp
     - Flag
   * - r22a, reach 25 um
     - 28 rounding, 8 saturation, 23 status
     - 5.10%
     - 33 cells in 6 groups, 0 beyond reach
     - 35 cells in 24 groups, 1 beyond (``spare_72_flop``, 89 um)
   * - r22b, reach 25 um and capture groups
     - as r22a and 18 capture
     - 5.33%
     - 33 cells in 6 groups, 0 beyond reach
     - 35 cells in 26 groups, 0 beyond reach

Utilization at global placement is 45.33%, within the specification's
tolerance of one point; the outline is still sized with spares at 5%.

What went unchecked
-------------------

* The rehearsal ran on a global placement, where no repair buffer has been
  placed yet. Distances after legalization, the tree and routing were not
  measured.
* The spare reach of every cell (``scripts/check_layout.tcl``) was not run
  on these placements.
