rD: area mapping in ABC
=======================

To bring the cell count under the size limit, the same flow was run on commit
7d52d54 with ABC's area mapper (``amap``) in place of ``map -B 0.9``. Synthesis
gave 85,225 cells (0.69 mm2 of cells after placement, against 0.85 mm2), but
placement missed timing by more than a cycle in the lanes' first multiply stage:

::

   worst slack max -21.219
   tns max -648.614
   -21.219  u_coef[5].rd_data[19]_reg/Q   u_lane[5].pp_low[34]_reg/D

Area mapping builds the Booth partial products and their adders from slow
complex gates, and the repair step could not recover them. The flow stays with
delay mapping, and the count stays open in ``signoff/pending``. An earlier
trial that mapped the adders to the kit's full-adder cells gave 70,716 cells
but missed the multiply stages by up to 1.2 ns before placement, because the
carry-propagate adders became chains of full adders.
