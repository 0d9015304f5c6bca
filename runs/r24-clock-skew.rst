r24: clk_core skew on the converged placement
=============================================

Run r24 rebuilt the clock trees on the placed database of r23, a clean
clone's ``make grt`` at commit 9c3b4fd, where global placement converges
with a density-penalty step of 1.0. Each trial ran ``make cts`` and then
``make check-skew`` at 4 threads from a copy of r23's stage databases and
input stamps, so no stage before the tree ran again. A last trial ran the
new stage on r18's placed database, the input of r20.

The miss on r23's tree
----------------------

The first trial (r24a) used the clock-tree stage of 9c3b4fd and gave r23's
figures exactly. Its log differs from r23's only in the build path. The check
fails on two pairs, both launched by a spare flop whose output feeds the scan
input of the next flop on its chain:

::

   check_skew: clk_core spread over 8469 register clock pins 0.524 ns, from 2.534 ns at spare_162_flop/CLK to 3.058 ns at u_lane[4].aligned[43]_reg/CLK
   check_skew: clk_core capture latest   +0.493 ns, spare_169_flop/CLK (rise) to u_saturation.md[15]_reg/CLK (rise)
   check_skew: FAIL clk_core: local skew 0.493 ns, budget 0.40 ns, 2 of 18363 pairs over (0 capture early, 2 late)

The other pair runs from ``spare_162_flop`` to ``u_lane[5].res_st[31]_reg``
(+0.456 ns). The next pair is +0.342 ns, and no other pair launched by a
spare flop exceeds +0.322 ns.

Cause
-----

``spare_162_flop``, ``spare_169_flop`` and ``spare_176_flop`` arrive at 2.534
to 2.536 ns. All three hang on ``clknet_6_47__leaf_clk_core_regs``, the
output of the H-tree branch buffer ``clkbuf_6_47__f_clk_core_regs`` at
(2535, 662) um. That net is at level 7 of the free tree, counted in buffers
from the ``clk_core`` port, while the other 4,106 flops of the free tree
sit on leaves at level 8. The net drives the three flops at the east
edge of the core (x = 2691 um, y = 730, 817 and 899 um) and the tree
builder's dummy load ``clkload36``, with no tree buffer, and it spans 397 um.

The tree builder clusters register sinks, up to 20 within 60 um, and gives
each cluster a leaf buffer. A sink that joins no cluster gets no leaf buffer
and is hung on the branch above, so it sees the clock one buffer early.
Spare flops are created after global placement, one in each spare group,
and the grid groups lie about 85 um apart. A spare flop with no other flop
within 60 um is therefore easily such a loner. By distance alone there are
66 on r23's placement and 59 on r18's. Usually a loner shares its branch
with clusters, so its net also drives leaf buffers and the clock-tree stage
moves the pin to a leaf as one on an upper net (97 pins on r23's placement).
On r23's placement the branch of ``clkbuf_6_47__f`` covered the three
east-edge spare flops and nothing else. Its net drove registers and no tree
buffer, and the stage took it for a leaf.

On r18's placement the tree builder makes no such branch, and the stage
in r24c finds none.

Fix
---

Commit 7577c4d keeps the level of every net that the stage walks below a
tree's root. It takes the level that holds most of the tree's register
clock pins as the leaf level, and a net above that level counts as an upper
net even if it drives only registers. Its pins then go to the nearest leaf
of the same tree, like every other pin on an upper net. The stage's log
counts them apart:

::

   cts: 97 register clock pins moved from upper nets and 3 from short branches of 13 trees to leaves, 0 left for want of a leaf

In r24b ``spare_162_flop`` and ``spare_169_flop`` moved to
``clknet_leaf_308_clk_core_regs`` (2.840 and 2.841 ns) and
``spare_176_flop`` to ``clknet_leaf_255_clk_core_regs`` (2.904 ns). Their
clock slew fell from 0.147 ns to 0.109 to 0.125 ns. The branch buffer
``clkbuf_6_47__f`` is kept with its dummy load, so the load on its parent
net is as the tree builder balanced it. No tree setting changed, and the
tree builder made the same buffers in r24a and r24b. In r24b all 4,109
flops of the free tree sit at level 8, and in each of the other 12 trees,
in all three trials, every flop sits at one level.

Trials
------

Setup is the worst slack at ss_100C_1v60 and hold the worst slack at
ff_n40C_1v95, both from the stage's ``timing.rpt``. Skew and spread are from
``make check-skew`` at ss_100C_1v60. Tree buffers count the root, branch and
leaf buffers in the stage's netlist. Hold buffers are those that hold repair
inserted.

.. list-table::
   :header-rows: 1

   * - Trial
     - Flow
     - Placement
     - Pins moved
     - clk_core local skew (ns)
     - Pairs over
     - clk_core spread (ns)
     - clk_rtr local skew (ns)
     - Setup (ns)
     - Hold (ns)
     - Tree buffers
     - Hold buffers
   * - r24a
     - 9c3b4fd (r23's clock-tree stage)
     - r23
     - 97
     - 0.493
     - 2 of 18,363
     - 0.524
     - 0.057
     - +0.144
     - +0.050
     - 854 and 5 delay
     - 213
   * - r24b
     - 7577c4d, leaf level
     - r23
     - 97 and 3
     - 0.342
     - 0 of 18,366
     - 0.390
     - 0.057
     - +0.144
     - +0.050
     - 854 and 5 delay
     - 213
   * - r24c
     - 7577c4d, leaf level
     - r18
     - 78 and 0
     - 0.314
     - 0 of 18,248
     - 0.327
     - 0.041
     - +0.018
     - +0.048
     - 889 and 5 delay
     - 187

r24b and r24a have the same timing and electrical reports. Only the clock
latencies at the three moved pins and the placement's wire length (4,061,668
against 4,061,831 um after the last legalization) differ. At ff_n40C_1v95 the
spread of ``clk_core`` fell from 0.191 to 0.150 ns. r24c gives r20c's
figures in every column, so the change leaves r18's placement as it was.
Each trial's clock-tree stage took 118 to 129 s.

r24b passes, and you can read the result in the check's log::

   check_skew: clk_core spread over 8469 register clock pins 0.390 ns, from 2.668 ns at spare_144_flop/CLK to 3.058 ns at u_lane[4].aligned[43]_reg/CLK
   check_skew: clk_core capture earliest -0.338 ns, u_lane[5].mul_acc_reg/CLK (rise) to u_coef[5].rd_data[11]_reg/CLK (rise)
   check_skew: clk_core capture latest   +0.342 ns, u_coef[5].rd_data[13]_reg/CLK (rise) to u_lane[5].mul_shift[3]_reg/CLK (rise)
   check_skew: pass clk_core: local skew 0.342 ns, budget 0.40 ns
   check_skew: pass clk_rtr: local skew 0.057 ns, budget 0.60 ns

What limits the skew now
------------------------

The worst pairs in both directions join lane 5's multiplier registers, at
about 3.01 ns, to the coefficient read registers of ``u_coef[5]`` on
``clknet_leaf_285_clk_core_regs``, an ordinary level-8 leaf with a 67 um
span that sees the clock at 2.668 ns. They leave 0.058 ns of the budget.
Other cluster sizes or delay on the early leaves were not tried.

What failed or went unchecked
-----------------------------

* r24c was run outside ``make``. r18's input stamps predate the placement
  changes of r22 and r23, so ``make cts`` would have placed the design
  again. The stage and the check were started with ``openroad`` on
  ``flow/cts.tcl`` and ``scripts/check_skew.tcl``, with ``BUILD_DIR`` set to
  a copy of r18's ``place`` and ``kit`` folders.
* Skew was judged on placement parasitics, as the check does. Global and
  detailed routing were not run on the new tree, and routed clock wires may
  change it.
* The sign-off tool was not run on the new tree.
* The budget applies at ss_100C_1v60 only. At ff_n40C_1v95 only the spread
  was read from the stage's clock report.
* The emptied branch buffer and its dummy load stay in the tree. Removing
  them was not tried.
