========================
Ferrol-MME design review
========================

Each finding below is a concrete case worked through the plan before design
work began, with the fix that the plan took. The last column names the
testbench run (``tb/ferrol_mme_tb.sv``), model test (``model/tests/``) or flow
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 9 34 30 20

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - With one operand broadcast per slot, the d-axis loop outputs (about 7
       operands) and the q-axis outputs (about 5) finish at slots 9 to 11.
       With the saturation terms the injection leaves at cycle 45, one over
       the limit, and no unit forms the products of two variables.
     - A d bus and a q bus, loop outputs complete by slot 6, and an
       operand-preparation multiplier in the sequencer.
     - ``workload`` (injection latency of both machine kinds), slot tables in
       the specification
   * - DR-2
     - serious
     - An 18-bit coefficient of the discrete matrix cannot hold the 5.2e-7
       decay per step of a 9.6 s field winding. It rounds to 0, the winding
       loses its resistance and the flux drifts by about 0.34 pu per second.
       27-bit states add a dead band of about 6%.
     - Coefficients of the increment with an 18-bit mantissa and a 4-bit
       shift, sums that start from the old state at 32 bits, 32-bit states.
     - Model tests (time constants of a textbook synchronous machine within
       1%), ``steady``
   * - DR-3
     - serious
     - A core reset in the middle of a 5-word configuration packet also reset
       the framing, so the rest of the packet was decoded as a header and wrote
       to an address taken from coefficient bits. Monitor packets were cut the
       same way.
     - Framing in the router domain under the router reset only. The rest of a
       cut inbound packet is discarded, outbound packets are committed whole,
       and packets are at most 8 words.
     - ``core_reset``, ``router_reset``
   * - DR-4
     - serious
     - A core reset with three machines in flight cleared the page select and
       the configuration but kept both pages and half-written states. The
       solver's next flit, in the first cycle after release, got injections
       from the wrong page and mixed states, and nothing was reported.
     - CTRL.run resets to 0 and holds ``sol_in_ready`` low. STATUS.core_reset
       is sticky, cleared by writing 1 and carried in monitor packets. The host
       rewrites the states of machines that were in flight.
     - ``core_reset``
   * - DR-5
     - serious
     - The planned B1 flag watched only the 48-bit adder, which the products
       almost never saturate, while the clamp that acts is the rounding to 27
       bits. A flag flip-flop on a gated leaf also misses events and clears.
     - The flag is set by rounding saturation at the end of a sum or by adder
       saturation in an accumulating slot. The nets are kept through synthesis,
       the spare flip-flop is on an ungated leaf near the spine, and extra
       spare groups sit by the rounding stages and the path to the
       configuration unit.
     - B1 bench: the flag part of ``saturation``, which passes on B1's RTL.
       The B1 patch on a routed A0 database that keeps the STATUS nets: not
       run yet
   * - DR-6
     - serious
     - In the one shared interpolator, the inverse interpolation of a machine
       (cycles 34 to 36) met the forward interpolation of the machine started
       32 cycles later (cycles 35 to 38 on the same count). The 16-cycle
       rhythm broke.
     - Separate forward and inverse datapaths with their own interpolators,
       multipliers and sine ports. Every unit is used in one window of at most
       16 cycles.
     - Occupancy table in the specification, ``spacing`` (16, 17 and 30 to 33
       cycles)
   * - DR-7
     - serious
     - The example outline left 237 um in the lower band for three channels,
       while the spine alone needed about 216 um at 65% density, and 183 um in
       the upper band for about 14,600 cells. The macros also have read-address
       pins on their east and south faces.
     - Channels on every macro face, sized with the outline from a region area
       table at no more than 65% local density. Lane logic may use the gaps
       between macros, and overflow moves to the west strip.
     - Region table of the floorplan script, placement run (density map,
       global route overflow)
   * - DR-8
     - moderate
     - A page switch requested while machine 15 was on the lanes gave it 7
       coefficients from one page and 9 from the other. A host write to the
       page believed inactive landed while machines still read it.
     - The page is latched at every machine start, STATUS shows a pending
       switch, and the interface specification gives the outcome of a write to
       either page while a switch is pending.
     - ``pageswitch``
   * - DR-9
     - moderate
     - Interpolated sine just below 90 degrees rounds to 131,072 and wraps to
       -1.0 in 18 bits. Inverse Park of saturated d and q currents at -45
       degrees gives 94,906,264, which wraps in 27 bits.
     - Sine and cosine clamped to 131,071, odd quadrants mirrored by one's
       complement, a guard bit through the inverse transforms and one
       saturation at the conversion to 24 bits.
     - ``angles``
   * - DR-10
     - moderate
     - Masking the fraction for the B1 clamp gives the value at the start of
       the last segment, a 4% jump on a curve from 0.52 to 0.50. With the index
       clamped and only the low bits kept, A0 gives a sawtooth instead of
       extrapolating.
     - A0 keeps the carry bits of the fraction. B1 clears them and forces the
       fraction to all ones, which holds the end value exactly for slopes of
       -511 to 512 LSB per segment and within 8 LSB otherwise.
     - ``saturation`` (A0 extrapolates). B1 half: the clamp part of
       ``saturation`` in the B1 bench, which passes on B1's RTL
   * - DR-11
     - moderate
     - The 45% utilization was not a measured figure. The example gave 42.6%,
       and clock-tree and repair buffers added later raise any such figure by
       7 to 10 points.
     - Utilization is measured at global placement of the frozen RTL over the
       L less the macros, and the outline is fixed then. The routed figure is
       reported beside it.
     - Placement run
   * - DR-12
     - moderate
     - The unit estimates summed to 39,900 against a stated 39,000 and left
       out the FIFOs, the read capture registers and the spares, about 43,900
       in all. LANES could not bring the count down to 37,000.
     - Estimate corrected to about 47,000. LANES is set from the first
       synthesis, and the planned size is corrected to the measured count.
     - Cell count of the first synthesis, recorded with the placement run
   * - DR-13
     - moderate
     - The saturation and speed products would have used the mechanical
       unit's multipliers, busy in cycles 24 to 31, while a machine started 16
       cycles later needs them in cycles 19 to 24 on the same count.
     - The operand-preparation multiplier of DR-1 forms them.
     - Occupancy table in the specification, ``spacing``
   * - DR-14
     - moderate
     - With a four-place injection queue, a solver that holds its output
       not-ready for 65 cycles or more at full rate overflows the queue if the
       engine keeps accepting flits.
     - A voltage flit is accepted only while the machines in flight and the
       queued flits number fewer than 4.
     - ``backpressure`` (``sol_out_ready`` low for 100 cycles mid-step, no flit
       lost or reordered)


Further cases
=============

Four further cases were later worked through the plan in the same way, and
all four were fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 7 40 33 20

   * - Case
     - Failing case
     - Outcome
     - Covered by
   * - R2-1
     - A 24-bit angle advances by whole units of 0.0119 Hz at a 5 us step. At
       50 Hz the rotor should advance 4194.304 units a step but moves 4194, so
       it slips 1.3 degrees a second against the network, and every speed from
       49.990 to 50.002 Hz gives the same motion. A connected machine hunts and
       small swings are lost. A model of the same width agrees with the RTL.
     - Fixed in the plan. The angle is a 32-bit fraction of a turn in its state
       word and in the mechanical addition, and only its upper 20 bits reach
       the sine lookup.
     - Model test ``test_resolution`` (1.0 and 1.00004 pu separate within 1,000
       steps, a 24-bit angle does not), ``angles``, ``steady`` (theta compared
       with the model at 32 bits)
   * - R2-2
     - The 32-bit states had only 27-bit paths into and out of the lanes. Each
       sum was rounded to 27 bits, so a slow winding whose increment falls
       below half an operand step stops short of its final value for ever.
     - Fixed in the plan. Each lane gets a 32-bit preload of the old x0 to x4,
       and every state result is rounded and saturated at 32 bits. The 27-bit
       rounding is kept for operands and loop outputs only. A 10 s winding
       then stops within about 0.004 pu of its final value, where its
       increment falls below half a state LSB.
     - Model tests (time constants within 1%, and ``test_resolution``: a 10 s
       winding 0.02 pu from its final value moves every step and stops
       3.73e-3 pu short), ``steady``
   * - R2-3
     - A packet that sets run is accepted whole into the inbound FIFO, and a
       core reset follows before the core reads it. With the pointers kept the
       packet sets run after the reset on invalid states, with the read pointer
       cleared old words are replayed, and with half a packet read a data word
       is decoded as a header.
     - Fixed in the plan. A flush handshake discards every inbound word
       accepted before the release, and decoding resumes at a marked header.
       A router reset empties both FIFOs.
     - ``core_reset`` (run stays 0 with such a packet in the FIFO),
       ``router_reset``
   * - R2-4
     - Page 1 is active and a core reset arrives after machine 6 of a step. The
       reset selects page 0, and a switch requested by the host could take
       effect only at a machine 0 start, which cannot come while run is 0. The
       waiting machines 7 to 15 ran on page 0.
     - Fixed in the plan. A switch takes effect at once when run is 0 and no
       machine is in flight, and the host waits for page_pending to read 0
       before it sets run.
     - ``resetpage`` (core reset after machine 6 with page 1 active, the
       switch requested while run is 0, machines 7 to 15 compared with the
       model on page 1; then a switch left pending with run at 1 and a core
       reset shorter than one cycle in test mode, after which STATUS reads 0x1
       and the pending switch is not taken), ``pageswitch``

The testbench runs and model tests named in these tables pass, as the run
records in ``runs/`` and the sign-off tool's bench check show, and the
floorplan and placement runs are recorded there too. The B1 runs (DR-5 and the
B1 half of DR-10) are in the B1 bench, which passes on B1's RTL. The B1 patch
has not yet been rehearsed on a routed A0 database that keeps the STATUS nets.

Floorplan review
================

The hub floorplan was reviewed by one reviewer who was given only the
requirements and the new floorplan section of the specification (as it
stood after run r14), and no other part of the repository. The findings and
what was done with each follow. Fault, risk and gap are the reviewer's
marks.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Case
     - Finding
     - Disposition
   * - FR-1
     - Risk. The chosen arrangement is not shown to route: 22,435 overflow
       is the least of three, not a routable figure, and the cut-line use
       leaves out the lanes' own wiring, the clock and the straps.
     - Agreed and open. No detailed routing starts before global routing
       shows no overflow (``ferrol_mme:routing`` rows in
       ``signoff/pending``). The routability mode of the global placer was
       not tried.
   * - FR-2
     - Fault. The south channel was sized to fill every track (143 nets at
       2.94 tracks a um in 49 um).
     - Fixed, then taken back. Sized at 70% of their tracks, the use held
       at the cut lines (``floorplan_channel_use``), both port-0 channels
       were 81.6 um wide with the halo, and global routing overflowed 49,596
       against 29,160 with every track (runs r17 and r16), since the spine
       and the channel under the upper macros lost that height. The flow
       sizes them with every track (59.84 um).
   * - FR-3
     - Fault. The north channel of 40 um had no net count behind it and is
       softly blocked.
     - Fixed. Sized like the south channel for the upper macros' 142
       port-0 nets (59.84 um, as FR-2). It stays softly blocked for placement, since
       it is a dead end and carries only wires.
   * - FR-4
     - Fault. The hub breaks the 65% rule and spills into the channel under
       the upper macros.
     - Stated in the section. The loop's region is the hub and that
       channel together, about 60%. A unit was not moved out.
   * - FR-5
     - Fault. Seven lanes do not fit the fixed bounding box at 45%.
     - Fixed in the text. ``LANES`` is 6, and the floorplan is laid out for
       six lanes only. The seven-lane text was taken out of the section.
   * - FR-6
     - Gap. No dimensions.
     - Fixed. The section gives the die, notch, channel widths and macro
       positions from the floorplan script's log.
   * - FR-7
     - Gap. The power grid is missing.
     - Covered by the power grid section that follows the floorplan in the
       specification (met4 straps over the cell areas, met5 straps as the
       block's pins). The reviewer did not have it.
   * - FR-8
     - Risk. A met5 obstruction in the notch may block the chip's grid in
       the abstract.
     - Partly. The notch is the router's and holds nothing of the block on
       any layer. The abstract is the bounding box, since LEF gives a macro
       no other outline, and it leaves the notch without obstruction or pin.
       ``make check-views`` places a stand-in for the router there and
       fails on any shape of the block under it (run rV).
   * - FR-9
     - Gap. Pin layers and positions; ``rtr_in`` had no span limit.
     - Fixed. Layers are in the pin table, and both router groups keep
       within 200 um of the notch corner. A pin map agreed with the router
       is for chip integration.
   * - FR-10
     - Gap. Clock roots, latency targets and the read-data distance are not
       given, and ``clk_rtr`` enters far from the notch corner.
     - Open. ``clk_rtr`` stays at the east end of the south edge, under the
       notch corner's channel. A budget for local clock skew is in the
       clocks section and is measured by ``scripts/check_skew.tcl``.
       Latency targets at the ports are not given.
   * - FR-11
     - Fault. 5% for spares is below the 5.1% measured, and reach to repair
       buffers is not covered.
     - Partly. Utilization is held to 45% within one point and measured at
       global placement (45.06% in r14c). Spare reach is checked on the
       final database by ``scripts/check_layout.tcl``.
   * - FR-12
     - Gap. The B1 respin has no plan in this section.
     - Covered by the B1 design-in section of the specification, which the
       reviewer did not have. The rehearsal runs on the routed database.
   * - FR-13
     - Gap. Scan chains are not described.
     - Covered by the integration notes (16 chains, 15 on ``clk_core`` and
       one on ``clk_rtr``) and the interface specification. Chains are
       stitched by location after global placement. The floorplan section
       does not repeat it.
   * - FR-14
     - Gap. Whether halos and blocked strips count in utilization.
     - Fixed. The section says they count as free area.
   * - FR-15
     - Risk. Run names and the netlist of each run were ambiguous, and the
       cell count is far above the requirements' 37,000.
     - Fixed in the section and the records (r13 the adder map, r14 the
       arrangements on r13's netlist). The planned size was corrected to
       the first full-size synthesis at six lanes.
