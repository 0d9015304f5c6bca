First synthesis and the lane count
==================================

The RTL as first integrated, with every unit at full size and LANES = 6, was
synthesised with ``flow/synth.tcl`` (Booth multipliers, Kogge-Stone adders,
ABC mapping for delay at ss_100C_1v60). This was before the datapath units
were re-pipelined with shared multipliers in commit 6bdc519, so the RTL of this
run was never committed as such.

::

   synth: cells                              170796
   synth: cells without buffers and ties     165208
   synth: flops                                9645

The specification plans about 37,000 instances, and the plan's unit estimates
add up to about 47,000. Six lanes is the smallest count that the specification
allows (six or seven), and a seventh lane adds about 7,000 cells, so LANES stays
at 6, the setting nearest the planned size. The count is far above the plan for
reasons that the later runs take apart: the transforms, mechanical unit and
sequencer had a multiplier for every product, and the delay mapping turns
every adder bit into about 20 two-input gates.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Cells
     - Cells without buffers and ties
     - Flops
   * - first synthesis
     - as first integrated
     - 170,796
     - 165,208
     - 9,645
   * - r01
     - datapath units partly reworked
     - 139,670
     - 134,726
     - 8,841
   * - r04
     - commit 7d52d54
     - 124,513
     - 119,952
     - 8,395

The size check of the sign-off tool allows 1.5 times the locked planned size
(74,000 cells), that is 111,000. The count of r04 is over it, and the miss is
listed in ``signoff/pending``. An area mapping was tried in run rD.
