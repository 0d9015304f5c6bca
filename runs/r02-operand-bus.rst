r02 and r04: the operand bus across the lane field
==================================================

Run r02 placed the RTL of commit aaef76e and missed timing by 1.283 ns. Every
failing endpoint was in lane 5, fed by the sequencer's last operand register:

::

   worst slack max -1.283
   tns max -4.748
    -1.283  u_sequencer.qbus[26]_reg/Q   u_lane[5].pp_low[33]_reg/D
    -1.208  u_sequencer.qbus[26]_reg/Q   u_lane[5].pp_low[34]_reg/D
    -0.584  u_sequencer.qbus[26]_reg/Q   u_lane[5].pp_low[32]_reg/D

The second register of each operand bus sat in the sequencer and drove all six
lanes, so a single cycle carried the bus from the upper band across the lane
field to lane 5 and through the first multiply stage. Run r03 repeated r02 with
flow changes only and gave -1.243 ns on the same path.

Commit 7d52d54 moved the second bus register into each lane. The run from the
sequencer to every lane now has a cycle of its own, and the multiplier starts
from a local register. Latency and results did not change (testbench:
injection latency 43 cycles, step 283 cycles). Run r04 placed that RTL:

::

   synth: cells                               124513
   utilization %                   45.59
   worst slack max 0.241
   tns max 0.000
    0.241  u_coef[1].rd_data[23]_reg/Q   u_lane[1].pp_high[30]_reg/D
    0.271  u_coef[1].rd_data[23]_reg/Q   u_lane[1].pp_high[34]_reg/D

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Worst setup slack (ns)
     - TNS (ns)
     - Utilization
   * - r02
     - aaef76e
     - -1.283
     - -4.748
     - 45.85%
   * - r04
     - 7d52d54
     - +0.241
     - 0
     - 45.59%

The worst path of r04 is the lane's first multiply stage, 12.1 ns of logic from
the coefficient capture register at the macro pins plus 0.59 ns of scan flop
setup. The lanes are not yet placed beside their own macros, because the flow
has no region guides.

.. image:: images/r04-place.png
   :width: 600

Left open in r04: 247 pins over the 0.75 ns slew limit after repair (worst
1.16 ns, in the router port, whose cells the global placer had left in the
notch and legalization moved up to 859 um), and 40 SRAM input pins over their
capacitance limit. Hold, the clock tree and routing were not run.
