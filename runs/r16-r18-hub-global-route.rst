r16 to r18: the hub floorplan from clean clones
===============================================

Runs r16, r17 and r18 built the hub arrangement of r14 with ``make grt``
in fresh clones, each with the flow as committed, the synthesis numbering of
commit 815bc1c and, at global route, repair of slew, capacitance, setup and
antennas with an incremental route after each. They differ in one setting
each, and each was chosen from the one before.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Setup after placement
     - Global-route wirelength
     - Overflow
     - Setup before repair
   * - r14c
     - r13's netlist
     - hub, 10 rip-up rounds
     - +0.124 ns
     - 7.21 m
     - 22,435
     - -0.961 ns
   * - r16
     - f32cc18
     - 30 rip-up rounds
     - +0.137 ns
     - 8.29 m
     - 29,160
     - -1.221 ns
   * - r17
     - ba64490
     - port-0 channels at 70% of their tracks (82 um), 30 rounds
     - -0.240 ns
     - 8.46 m
     - 49,596
     - -1.307 ns
   * - r18
     - 42f44b3
     - port-0 channels at full use (60 um), 10 rounds, clock pins moved
       off upper tree nets, RTL of 8bca3b0
     - -0.419 ns
     - 7.27 m
     - 24,991
     - -1.689 ns

r16 gave global routing 30 rip-up rounds in place of 10, because three
quarters of r14c's overflow lay on cells over the macros while the layers
were 60% used. The overflow did not fall and the wire grew by 15%. Its
placement also differs from r14c's, since the numbering of the netlist
changed, so the rounds alone are not isolated. The flow keeps 10.

r17 sized the south and north channels for their port-0 buses at 70% of
their tracks, as the floorplan review asked (case FR-2 of the design
review). The south channel grew from 60 to 82 um and took that height from
the spine, which fell from 193 to 171 um, and the overflow at the hub's
east mouth grew from 1,124 to 1,656 listed units in the cell above the
first row of the second column. The flow sizes both channels at full use
of their tracks, which gives 60 um each.

r18 is the flow as it stands: the hub after the first column, port-0
channels of 60 um, 10 rip-up rounds, and the RTL of commit 8bca3b0, whose
tie cells keep B1's nets. Its clock-tree stage moved 59 register clock
pins from upper nets of the tree to leaves, and clk_core's arrival at the
registers spread over 0.629 ns at ss_100C_1v60 (r14c: 0.828 ns).
``scripts/check_skew.tcl`` measured a local skew of 0.542 ns on clk_core,
13 register pairs over the 0.40 ns budget (r12: 0.649 ns and 95 pairs), and
0.319 ns on clk_rtr.

The overflow lies where r14c's did. Of the 26,373 units in the router's
report, 19,993 are on cells over the macros, and most lie between x = 1000
and 1500 um and y = 250 and 1000 um, where the spine leaves the hub for the
four lanes east of it. The nets named there most often are the lanes' own
and the sequencer's, then the mechanical unit's, the outbound FIFO, the
host write data and the lane results. The cut line through the second
column reads 69% at global placement, the highest of the block.

.. figure:: images/r18-congestion.png

   r18's first global route: overflow (orange) over the second column of
   coefficient macros, where the spine leaves the hub, and over the notch.

.. figure:: images/r18-units.png

   r18 at global placement: the sequencer (pink) and the mechanical unit
   (cyan) in the hub, lanes 0 and 1 (blue, orange) at its foot, lanes 2, 4
   and 5 in the spine east of it.

Repair at global route did not finish in r16 or r18 (below). With the
setup repair bounded to 150 passes and without its last-gasp phase, a
rerun of r18's global-route stage from its clock-tree database (r18b)
brought the worst setup slack at ss_100C_1v60 from -1.689 to -0.172 ns,
with one endpoint left (183 cells sized up, 36 buffers, 67 pin swaps)::

   [INFO RSZ-0094] Found 117 endpoints with setup violations.
       final | 20 | 183 | 36 | 3 | 67 | +0.0% | -0.172 | -37.4 | -0.2 | 1 | u_lane[2].pp_low[35]

The incremental route that follows the repair had not ended after
20 minutes and was stopped, so the stage wrote no database and the
antenna repair did not run. Its log ended in the middle of a line, as
those of r16 and r18 did, so the logs are buffered and do not show where
r16 and r18 spent their time. In r18b the repair ended and the incremental
route after it did not.

The next attempt follows from this: the spine east of the hub carries both
the logic of four lanes and the traffic between them and the hub, in
193 um. The hub after the second column without the step of r14d, with two
lanes east of it and the upper channel kept at full height, was not tried.

What failed or went unchecked
-----------------------------

* No run reached global routing without overflow, so detailed routing was
  not started.
* Repair at global route did not finish in r16 or r18. In r16,
  ``repair_design`` resized 1,113 cells for 1,294 slew and capacitance
  misses, and ``repair_timing`` found 117 endpoints with setup misses and
  printed nothing after pass 188 (worst slack +0.006 ns at pass 187). In
  r18, 899 cells for 977 misses, and nothing after pass 450 (-0.133 ns at
  pass 447). Both were stopped after 25 to 35 minutes without new output,
  and neither wrote its database. The setup repair is now bounded, and in
  r18b the incremental route after it was what did not end.
* The incremental routes after repair print no overflow total, so the
  overflow after repair is not known.
