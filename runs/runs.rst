Runs
====

Every run that decided something, failed ones too. Slack is setup slack at
ss_100C_1v60 in ``func`` with 5% derates, the SRAMs' typical-only view derated
10% and placement parasitics, before any clock tree (ideal clocks). Figures
that time the SRAMs rest on their typical-only view and are estimates. Hold,
overflow and DRC are given only for runs that reached the stage that measures
them. From r06 on, setup slack is with the clock tree built (propagated
clocks).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Cells (synthesis)
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Core area (mm2), utilization
     - Record
   * - first synthesis
     - as first integrated
     - synth
     - 170,796
     - 
     - 
     - 
     - 
     - 
     - 
     - `r00 <r00-first-synthesis.rst>`_
   * - r01
     - between 7119a75 and 6bdc519
     - place
     - 139,670
     - +0.442
     - 0
     - not run
     - not run
     - not run
     - 4.332, 45.51%
     - `r01 <r01-first-placement.rst>`_
   * - r02
     - aaef76e
     - place
     - 125,341
     - -1.283
     - -4.748
     - not run
     - not run
     - not run
     - 4.125, 45.85%
     - `r02 <r02-operand-bus.rst>`_
   * - r03
     - aaef76e
     - place
     - 125,341
     - -1.243
     - -4.460
     - not run
     - not run
     - not run
     - 4.125, 45.85%
     - `r02 <r02-operand-bus.rst>`_
   * - rD
     - 7d52d54, area mapping
     - place
     - 85,225
     - -21.219
     - -648.614
     - not run
     - not run
     - not run
     - 3.782, 46.15%
     - `rD <rD-area-mapping.rst>`_
   * - r04
     - 7d52d54
     - place
     - 124,513
     - +0.241
     - 0
     - not run
     - not run
     - not run
     - 4.144, 45.59%
     - `r02 <r02-operand-bus.rst>`_
   * - r05
     - 7d52d54, notch blocked
     - place
     - 124,513
     - +0.700
     - 0
     - not run
     - not run
     - not run
     - 4.144, 45.66%
     - `r05 <r05-notch-blockage.rst>`_
   * - r06
     - 7d52d54, as r05
     - cts; global route with overflow
     - 124,513
     - +0.198 (after the tree)
     - 0
     - +0.039 at ff_n40C_1v95
     - not converged after 50 iterations
     - not run
     - 4.144
     - `r06 <r06-clock-tree.rst>`_
   * - r07
     - b2fa548 (RTL of ac510d4), a CI run from a clean clone
     - place
     - 
     - +0.422
     - 0
     - not run
     - not run
     - not run
     - 4.144
     - this table (CI log: all floorplan checks passed, signoff --early PARTIAL with 5 passed)
   * - r08
     - 7d52d54, r06's clock-tree database
     - global route with overflow (five iterations a round), density probes
     - 124,513
     - 
     - 
     - 
     - 132,902
     - not run
     - 4.144
     - `r08 <r08-congestion.rst>`_
   * - r09
     - ac510d4 (flow 94fbafe)
     - global route; detailed route stopped by hand
     - not recorded (same RTL and script as r11)
     - +1.737 (after the tree); -3.311 at global route
     - 
     - +0.045 after the tree; -0.158 at global route
     - 82,743
     - not run
     - 4.144, 45.38%
     - `r09 and r10 <r09-r10-routing-stages.rst>`_
   * - r10
     - ac510d4 (flow 0f68dce to 29624b7)
     - detailed route; the database was lost to a failing report
     - not recorded (same RTL and script as r11)
     - +1.375 (after the tree); -2.378 at global route
     - 
     - +0.045 after the tree; -0.160 at global route
     - 83,291
     - 404,053 router markers
     - 4.144, 45.45%
     - `r09 and r10 <r09-r10-routing-stages.rst>`_
   * - r11
     - ac510d4 (flow 29624b7 to 4423c9b)
     - GDS and the full sign-off: FAIL, every miss in ``signoff/pending``
     - 124,452
     - +1.748 (after the tree); -2.909 at global route; -14.857 at sign-off
     - -1,623
     - +0.044 after the tree; -0.835 at sign-off (ss_100C_1v60)
     - 83,900
     - 419,751 router markers; 98,287 DRC markers
     - 4.144, 45.47% (49.47% final)
     - `r11 <r11-first-full-pass.rst>`_
