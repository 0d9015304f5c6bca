r20: clk_core's local skew within its budget
============================================

Run r20 rebuilt the clock trees three times on r18's placed database, each
time with ``make cts`` and then ``make check-skew``, at 4 threads. The
stages before the tree were not run again, since their input stamps match
r18's. The first trial (r20a) used the clock-tree stage of r18 and gave
r18's figures exactly.

The tree in r18
---------------

The tree builder gives the 4,034 free register sinks of ``clk_core`` an
H-tree of their own, clustered 20 sinks at a time within 60 um and six to
seven buffers deep. The 11 clock gates hang on a separate tree of three
buffers, and each gate drives a tree of two to three levels. Five delay
buffers balance the gated branches against the free one, and the 18 SRAM
clock pins are hung on the nearest free leaf after the tree is built.

The registers' arrival at ss_100C_1v60 lay between 2.80 and 3.16 ns, with
16 registers below 2.80 ns. Every one of those sat on an upper net, which
drives tree buffers, and so saw the clock one level early and at the end of
a long wire. For example, ``u_state.rd_data[0]_reg`` (2.530 ns) hung on
``clknet_5_14__leaf_clk_core_regs``, a fifth-level net that drives nine
buffers and spans 776 um, and ``u_transform_fwd.vd[14]_reg`` (2.536 ns) on
``clknet_2_2_0_u_transform_fwd.gated_clk``, which spans 714 um. The late
end was ordinary leaves, such as the mechanical unit's read registers at
3.07 ns and the saturation unit's gated tree at 3.16 ns behind two of the
delay buffers. All 13 pairs over the budget had one of the early registers
at one end:

::

   check_skew: clk_core capture earliest -0.478 ns, u_transform_inv.sin_addr[1]_reg/CLK (rise) to u_state.rd_data[0]_reg/CLK (rise)
   check_skew: clk_core capture latest   +0.542 ns, u_state.rd_data[0]_reg/CLK (rise) to u_mechanical.theta_read[0]_reg/CLK (rise)
   check_skew: FAIL clk_core: local skew 0.542 ns, budget 0.40 ns, 13 of 18255 pairs over (3 capture early, 10 late)

Cause
-----

The clock-tree stage already moves register clock pins from upper nets to
the nearest leaf, but 19 pins were left on upper nets in r18, and two gaps
in the move explain all of them.

* The stage built its list of register clock pins from the timer's names,
  such as ``u_state.rd_data[0]_reg/CLK``, and compared them with the
  database's names, which escape the brackets
  (``u_state.rd_data\[0\]_reg``). Only registers without brackets, spare
  flops and single-bit registers, were recognized. The 59 pins moved in r18
  were all of that kind, and a leaf counted as one only if it held such a
  register.
* The walk from each clock port stopped at the clock gates, so no pin on an
  upper net of a gated tree was moved. Of the 19 pins, 12 were below a
  gate, 5 on the free tree of ``clk_core`` and 2 on ``clk_rtr``.

Fix
---

Commit 58b03dd names each register clock pin through its database pin, so
that bracketed names match. Commit 086987e also takes the output of every
clock gate as the root of a tree, and moves each stranded pin to the
nearest leaf below the same gate, so that no register changes its gate.
The stage now prints the pins left without a leaf, which is 0 on r18's
placement::

   cts: 78 register clock pins moved from upper nets of 13 trees to leaves, 0 left for want of a leaf

No tree setting changed, and the tree builder makes the same 889 buffers
and 5 delay buffers in every trial. A query of the final database found no
register clock pin left on an upper net.

Trials
------

Setup is the worst slack at ss_100C_1v60 and hold the worst slack at
ff_n40C_1v95, both from the stage's ``timing.rpt``. Skew and spread are
from ``make check-skew`` at ss_100C_1v60.

.. list-table::
   :header-rows: 1

   * - Trial
     - Flow
     - Pins moved
     - clk_core local skew (ns)
     - Pairs over
     - clk_core spread (ns)
     - clk_rtr local skew (ns)
     - Setup (ns)
     - Hold (ns)
     - Tree buffers
     - Hold buffers
   * - r18
     - 42f44b3
     - 59
     - 0.542
     - 13 of 18,255
     - 0.629
     - 0.319
     - +0.014
     - +0.048
     - 889 and 5 delay
     - 184
   * - r20a
     - e0070b3 (r18's clock-tree stage)
     - 59
     - 0.542
     - 13 of 18,255
     - 0.629
     - 0.319
     - +0.014
     - +0.048
     - 889 and 5 delay
     - 184
   * - r20b
     - 58b03dd, database names
     - 66
     - 0.456
     - 3 of 18,255
     - 0.623
     - 0.041
     - +0.014
     - +0.048
     - 889 and 5 delay
     - 189
   * - r20c
     - 086987e, gated trees too
     - 78
     - 0.314
     - 0 of 18,248
     - 0.327
     - 0.041
     - +0.018
     - +0.048
     - 889 and 5 delay
     - 187

The change in r20c was also run once before the count of stranded pins was
added to the stage's log, and it gave the same figures. At ff_n40C_1v95 the
spread of ``clk_core`` fell from 0.243 to 0.133 ns. In a query of both
databases with the check's parasitics, the largest clock slew at a register
clock pin fell from 0.368 ns (``u_coef[0].rd_data[31]_reg``,
on an upper net in r18) to 0.191 ns (an SRAM clock pin). The stage's
electrical report lists the same 152 slew and capacitance misses as r18's.
The only clock pins among them are the ``clk_rtr`` port and the input of
its root buffer, at 0.80 and 0.81 ns against 0.75 ns, as in r18. Each trial's clock-tree stage took 93 to 103 s.

r20c passes, and you can read the result in the check's log::

   check_skew: clk_core spread over 8394 register clock pins 0.327 ns, from 2.832 ns at u_transform_fwd.d_sum[9]_reg/CLK to 3.159 ns at u_saturation.mq[10]_reg/CLK
   check_skew: clk_core capture earliest -0.313 ns, u_saturation.mq[23]_reg/CLK (rise) to u_coef[2].rw_rdata[5]_reg/CLK (rise)
   check_skew: clk_core capture latest   +0.314 ns, u_coef[2].rw_rdata[10]_reg/CLK (rise) to u_saturation.mq[14]_reg/CLK (rise)
   check_skew: pass clk_core: local skew 0.314 ns, budget 0.40 ns
   check_skew: pass clk_rtr: local skew 0.041 ns, budget 0.60 ns

What limits the skew now
------------------------

The worst pairs join the saturation unit's gated tree, at 3.16 ns behind two
delay buffers, to the earliest leaves of the free tree at 2.85 ns, such as
those of the coefficient read registers. The next are SRAM clock pins, which launch on
the falling edge at 2.90 ns and feed their read registers on leaves at
3.06 ns (+0.305 ns). Together they leave 0.086 ns of the budget. The other
remedies that were open, such as other cluster sizes, buffers on early
leaves or another way to hang the SRAM clock pins, were not tried.

What failed or went unchecked
-----------------------------

* The trials ran from r18's placed database, not from a clean clone of the
  new commit. The stamps of every stage up to placement matched r18's.
* Skew was judged on placement parasitics, as the check does. Global and
  detailed routing were not run on the new tree, and routed clock wires
  may change it.
* The sign-off tool was not run on the new tree, so its clock checks have
  not judged it.
* The budget applies at ss_100C_1v60 only. At ff_n40C_1v95 only the spread
  was read from the stage's clock report.
