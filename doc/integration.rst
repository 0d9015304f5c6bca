============================
Ferrol-MME integration notes
============================

Ferrol-MME is delivered as one flat hard block on sky130hd with an L-shaped
outline. The chip's packet router sits in the notch at the northeast corner,
which takes 40% of the block's width and 35% of its height, and it abuts the
block on the notch's two inner edges. The outline dimensions are fixed by the
floorplan script at RTL freeze. Every solver and router port is registered at
the block edge, so no path runs through the block from an input pin to an
output pin.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Edge
     - Ports
   * - West
     - Solver links (``sol_in_*``, ``sol_out_*``)
   * - Notch, vertical inner edge
     - Router input (``rtr_in_*``), facing the router's west side
   * - Notch, horizontal inner edge
     - Router output (``rtr_out_*``), facing the router's south side
   * - South
     - ``clk_core`` (middle), ``clk_rtr`` (east end), ``rst_core_n``,
       ``rst_rtr_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

The exact pin positions are in the LEF view.


Clocks
======

``clk_core`` runs at 75 MHz and enters at the middle of the south edge.
``clk_rtr`` runs at 50 MHz and enters at the east end of the south edge, close
to the router-domain logic in the notch corner. The two clocks are
asynchronous, and the block's own constraints declare them so. The block holds
its own clock trees, and you deliver each clock to its pin. In scan shift both
pins carry the 25 MHz shift clock.


Resets
======

``rst_core_n`` and ``rst_rtr_n`` are active low. Each is asserted
asynchronously and released through a synchronizer inside the block, in the
domain that it resets, so you can drive them from the chip's reset logic
without aligning them to a clock. Either reset may be applied alone, and the
interface specification says what each one does. In ``test_mode`` the
synchronizers are bypassed and the pins reach the flip-flops directly.


Power
=====

The block's supply pins are its met5 straps, laid at the pitch of the chip
grid, and the chip grid connects to them from above. The block routes its
signals on met1 to met4 and its grid on met1, met4 and met5, so the chip must
not route over the block below met5. The static drop inside the block is held
to 3% of the supply on each rail, measured from the met5 pins with 6 mW taken
for every SRAM. The drop of the chip grid up to those pins comes on top and must
be budgeted at chip level.


Scan and test
=============

The block has 16 scan chains, 15 on ``clk_core`` and one on ``clk_rtr``. No
chain mixes the two domains, and the SRAMs are not scanned. Every clock gate
takes ``scan_en`` as its test enable. In scan shift you hold ``scan_en`` and
``test_mode`` at 1 and clock both pins at 25 MHz. In function you must hold
both at 0. The chain lengths and the index of the ``clk_rtr`` chain are set at
scan insertion and given in its report.


Hand-off views
==============

The Makefile builds these views for A0 and for B1 from the routed database:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Use
   * - GDS
     - Layout for the chip assembly
   * - LEF
     - Abstract with the outline, pins and obstructions
   * - Liberty
     - Timing model of the block's ports
   * - Netlist
     - Verilog netlist for chip simulation and equivalence
   * - SPEF
     - Parasitics of the block
   * - SDC
     - The block's constraints by mode (``func``, ``shift``)

B1 comes with an XOR of the layers through li1 against A0, which shows no
difference. The kit models the SRAM macros at the typical corner only (TT,
1.8 V, 25 C), so any timing figure of a path through a macro at the slow or
fast corner is an estimate.


What the chip must keep
=======================

The block closes its port paths against these external budgets, and the chip
must stay within them:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Input delay
     - Output delay
     - Clock
   * - Solver links
     - 6.0 ns
     - 5.3 ns
     - ``clk_core``, 13.333 ns
   * - Router port
     - 8.0 ns
     - 8.0 ns
     - ``clk_rtr``, 20.0 ns

The router port budget assumes that the router abuts the notch edges. The
solver links need the larger share because the solver's flip-flops sit behind
its own macros.
