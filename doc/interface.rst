====================
Ferrol-MME interface
====================

The block has two solver links on ``clk_core``, a router port on ``clk_rtr``,
and clock, reset and test pins. Every solver and router input goes straight
into a flip-flop at the block edge, or into the enable or select of one, and
every solver and router output is driven straight from a flip-flop. No path
runs from an input pin to an output pin. These ports are sampled and launched on
the rising edge of their clock.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 12 28 26

   * - Port
     - Dir
     - Width
     - Clock
     - Block edge
     - Budget
   * - ``clk_core``
     - in
     - 1
     -
     - South, middle of the hub
     - 75 MHz
   * - ``clk_rtr``
     - in
     - 1
     -
     - South, east end
     - 50 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - South
     -
   * - ``rst_rtr_n``
     - in
     - 1
     - async
     - South
     -
   * - ``sol_in_valid``
     - in
     - 1
     - ``clk_core``
     - West
     - 6.0 ns input delay
   * - ``sol_in_ready``
     - out
     - 1
     - ``clk_core``
     - West
     - 5.3 ns output delay
   * - ``sol_in_data``
     - in
     - 80
     - ``clk_core``
     - West
     - 6.0 ns input delay
   * - ``sol_out_valid``
     - out
     - 1
     - ``clk_core``
     - West
     - 5.3 ns output delay
   * - ``sol_out_ready``
     - in
     - 1
     - ``clk_core``
     - West
     - 6.0 ns input delay
   * - ``sol_out_data``
     - out
     - 80
     - ``clk_core``
     - West
     - 5.3 ns output delay
   * - ``rtr_in_valid``
     - in
     - 1
     - ``clk_rtr``
     - Notch, vertical inner edge
     - 8.0 ns input delay
   * - ``rtr_in_ready``
     - out
     - 1
     - ``clk_rtr``
     - Notch, vertical inner edge
     - 8.0 ns output delay
   * - ``rtr_in_data``
     - in
     - 32
     - ``clk_rtr``
     - Notch, vertical inner edge
     - 8.0 ns input delay
   * - ``rtr_out_valid``
     - out
     - 1
     - ``clk_rtr``
     - Notch, horizontal inner edge
     - 8.0 ns output delay
   * - ``rtr_out_ready``
     - in
     - 1
     - ``clk_rtr``
     - Notch, horizontal inner edge
     - 8.0 ns input delay
   * - ``rtr_out_data``
     - out
     - 32
     - ``clk_rtr``
     - Notch, horizontal inner edge
     - 8.0 ns output delay
   * - ``test_mode``
     - in
     - 1
     - static
     - South
     -
   * - ``scan_en``
     - in
     - 1
     - static in function
     - South
     -
   * - ``scan_in``
     - in
     - 16
     - shift clock
     - South
     -
   * - ``scan_out``
     - out
     - 16
     - shift clock
     - South
     -

The budgets are the external input and output delays in function mode. After
the clock uncertainty, a solver input leaves 13.333 - 6.0 - 0.40 = 6.93 ns
inside the block, a solver output 13.333 - 5.3 - 0.40 = 7.63 ns, and a router
port pin 20.0 - 8.0 - 0.60 = 11.4 ns. The minimum external delay is 0 ns on
every port, with 50 ps of hold uncertainty.

In function ``test_mode`` and ``scan_en`` are held at 0. In scan shift both are
held at 1 and both clock pins carry the 25 MHz shift clock. ``scan_out`` is
tied to 0 in the RTL, and the chains are stitched in layout.


Solver links
============

Flit format
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Bits
     - Field
     - Content
   * - 79:76
     - reserved
     - 0 when sent, ignored on input
   * - 75:72
     - machine
     - Machine number, 0 to 15
   * - 71:48
     - phase a
     - Q4.20 voltage (input) or current (output)
   * - 47:24
     - phase b
     - Q4.20
   * - 23:0
     - phase c
     - Q4.20

Input flits carry the terminal voltages and output flits the Norton injection
currents.

Acceptance
----------

A voltage flit is accepted at a rising edge with ``sol_in_valid`` and
``sol_in_ready`` both high, and it enters the edge register. The machine starts
in the next cycle. The solver may lower ``sol_in_valid`` before its flit is
accepted, and nothing is then transferred. ``sol_in_ready`` is a register and is
high only while every one of these holds:

* CTRL.run is 1 and the core is not in reset.
* At least 16 cycles since the last start will have passed at the start.
* The edge register is free.
* The machines in flight and the injection flits queued number fewer than 4.

The last condition keeps the four-place injection queue (output register
included) from overflowing while the solver holds ``sol_out_ready`` low. The
injection flits leave in start order, which is also their completion order.
``sol_out_valid`` and ``sol_out_data`` are registers, and an injection flit that
finds the queue empty is offered in the cycle after it arrives. Once the block
raises ``sol_out_valid``, it holds it and ``sol_out_data`` until the flit is
accepted, and only a core reset lowers it sooner. ``sol_out_data`` has no reset,
and its value is undefined while ``sol_out_valid`` is 0. The latency and step
limits are given in the specification, under Operation.


Router port
===========

The router port moves 32-bit words with valid and ready on ``clk_rtr``. A word
is accepted at a rising edge with valid and ready both high. ``rtr_in_ready``,
``rtr_out_valid`` and ``rtr_out_data`` are registers. The router may lower
``rtr_in_valid`` before its word is accepted, and nothing is then transferred.
Once the block raises ``rtr_out_valid``, it holds it and ``rtr_out_data`` until
the word is accepted, and only a router reset lowers it sooner. A packet is a
header word and 0 to 7 data words, so it is at most 8 words long.

Header word
-----------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Content
   * - 31:28
     - opcode
     - See below
   * - 27
     - reserved
     - Ignored, so that a packet never exceeds eight words
   * - 26:24
     - count
     - Data words that follow a WRITE, or words requested by a READ (0 to 7)
   * - 23:20
     - target
     - Registers or memory, see below
   * - 19:16
     - reserved
     - 0
   * - 15:0
     - address
     - First word address

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Opcode
     - Name
     - Action
   * - 1
     - WRITE
     - The count data words that follow are written to address, address + 1,
       and so on.
   * - 2
     - READ
     - No data words follow. Count words from address on are returned in a
       READ_DATA packet. Count 0 returns a header-only packet.
   * - 3
     - MONITOR
     - No data words follow, and count is ignored. A MONITOR packet is
       returned.
   * - other
     - none
     - The header and the count words that follow it are discarded.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Target
     - Space
     - Address
   * - 0
     - Registers
     - Register index
   * - 1 to LANES
     - ``u_coef[target - 1]``
     - Low 9 bits, {page, machine, slot}
   * - 8
     - ``u_state``
     - Low 8 bits, {machine, word}
   * - 9
     - ``u_sine``
     - Low 8 bits, table index
   * - 10
     - ``u_satcurve``
     - Low 8 bits, {curve, segment}
   * - other
     - none
     - WRITE data is discarded and READ returns zeros.

Address + n wraps within a memory, and at 16 bits in the registers, so a
multi-word access whose register index passes 0xFFFF goes on at CTRL.

Outbound packets
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Packet
     - Header
     - Data words
   * - READ_DATA
     - {4'h2, 1'b0, count, target, 4'h0, address}, as in the request
     - count words read
   * - MONITOR
     - 32'h3300_0000
     - STATUS, STEPS, CTRL

When CTRL.monitor is 1, a MONITOR packet is also sent each time machine 15
finishes its write-back, provided the outbound FIFO has room for the whole
packet. Otherwise that packet is skipped. An automatic packet carries STATUS,
STEPS and CTRL as they read while it is written, after STEPS has counted the
completion that caused it, so its CTRL word can show monitor at 0 if monitor was
cleared meanwhile.


Registers
=========

Target 0 holds these registers. Writes to other addresses are ignored and reads
of them return 0. Bits that a register does not list read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 12 44 10 26

   * - Addr
     - Name
     - Bits
     - Access
     - Reset
   * - 0
     - CTRL
     - [0] run, [1] monitor
     - RW
     - 0
   * - 1
     - STATUS
     - See below
     - RO, W1C
     - 0x1 after a core reset, 0x3 after both resets
   * - 2
     - PAGE
     - Writing 1 to bit 0 requests a page switch. Reads 0.
     - W
     -
   * - 3
     - KIND
     - [15:0] machine kind, bit m = 1 for an induction machine
     - RW
     - 0
   * - 4
     - SATSEL0
     - Machines 0 to 7, 4 bits each at [4m+3:4m]: [2:0] curve, [3] enable
     - RW
     - 0
   * - 5
     - SATSEL1
     - Machines 8 to 15, same layout
     - RW
     - 0
   * - 6
     - STEPS
     - [15:0] machine-15 completions, wraps
     - RO
     - 0
   * - 7
     - ID
     - 32'h4D4D_0A00
     - RO
     -

.. list-table::
   :header-rows: 1
   :widths: 8 18 12 62

   * - Bit
     - STATUS field
     - Access
     - Meaning
   * - 0
     - core_reset
     - W1C
     - Set by a core reset
   * - 1
     - router_reset
     - W1C
     - Set when a router reset reaches the core side
   * - 2
     - page_pending
     - RO
     - A page switch is requested and has not yet taken effect
   * - 3
     - active_page
     - RO
     - Coefficient page that starting machines latch
   * - 4
     - reserved
     - RO
     - Reads 0 in A0. Holds the overflow flag in B1 (W1C).
   * - 5
     - busy
     - RO
     - A machine is in flight

A machine samples its KIND bit at its start and its SATSEL field at its
saturation step. A write to either register takes effect for later machines.

Page switch
-----------

A PAGE request sets page_pending. The switch takes effect, flipping
active_page and clearing page_pending, when a machine 0 starts, or as soon as
run is 0 and no machine is in flight or waiting in the edge register, whenever
the request was made. A waiting flit runs on the old page, unless it is for
machine 0, whose start takes the switch. Every machine latches active_page at
its start and uses it for all 16 of its slots. You write coefficients only to
the inactive page, request the switch, and wait for page_pending to read 0
before you write the page that was left. After a core reset active_page is 0,
so if page 1 holds the coefficients you want, request the switch and wait for
page_pending to read 0 before you set run.


Host access to memories
=======================

The configuration unit makes one access at a time, in packet order. It uses
port 0 of every memory, and read data is taken from the port 0 capture
register. On ``u_coef`` and ``u_satcurve`` port 0 belongs to the host alone,
one word per cycle. On ``u_state`` and ``u_sine`` the engine has priority on
port 0, and a host access waits for a cycle that the engine leaves free. While
an access waits, decoding of the inbound words stops.

You write a machine's states only while it is not in flight, that is while run
is 0 or between steps. Load the sine table and the saturation curves while run
is 0 and no machine is in flight.


Resets
======

At power-up both resets are applied. Each is asserted asynchronously and
released through a two-flop synchronizer in its own domain, and ``test_mode``
bypasses the synchronizers. No port accepts a transfer while the logic behind
it is in reset.

Each reset also reaches the other domain through a synchronizer there. The
core reset's copy in the router domain is asserted at once and released at the
second ``clk_rtr`` edge after ``rst_core_n`` rises, so ``rtr_in_ready`` falls
with the pin. The router reset's copy in the core domain is asserted and
released at the second ``clk_core`` edge after ``rst_rtr_n`` falls or rises,
so the inbound decoder never stops between two edges.

Core reset alone
----------------

``rst_core_n`` resets every core-domain register except the core half of the
outbound FIFO's pointers, and it empties the inbound FIFO in both domains:

* CTRL, KIND, SATSEL0, SATSEL1 and STEPS return to 0, so run is 0 and
  active_page is 0. STATUS reads 0x1.
* The in-flight table, the edge register and the injection queue are cleared.
  Queued injection flits are lost, and the states of machines that were in
  flight are invalid. The host rewrites them.
* The SRAM contents survive.
* While the core is in reset ``sol_in_ready`` and ``sol_out_valid`` are 0.
* ``rtr_in_ready`` is 0 from the fall of ``rst_core_n`` until the flush
  handshake after the release, so a word offered meanwhile waits at the port
  and is carried out after the handshake.
* Words that the monitor packer has written but not committed are dropped.
  Committed packets are sent by the router side as usual.
* Every inbound word accepted before the fall of ``rst_core_n`` is discarded.
  The reset empties the inbound FIFO, and the flush handshake below discards a
  word that was still in the port's input registers.

The router-side framing keeps its place across a core reset. The rest of an
inbound packet that the reset cut is accepted once the core is ready again,
and the core discards it.

A solver flit offered in the first cycle after the release is not accepted,
because run is 0. ``rtr_in_ready`` rises only after the flush handshake.

Router reset alone
------------------

``rst_rtr_n`` resets the router port registers, the framing and the router
halves of both FIFOs. Two ``clk_core`` edges later its copy in the core domain
also resets the core halves of both FIFO pointers, the inbound decoder and the
monitor packer, and it sets STATUS.router_reset.

* Both FIFOs are emptied. Every packet in them, whole or part, is lost, and a
  READ in progress is abandoned. Words of a WRITE that were already carried out
  stay written.
* While the router side is in reset ``rtr_in_ready`` and ``rtr_out_valid`` are
  0.
* The engine, the registers and the solver links carry on.
* The core side runs the flush handshake before it accepts words again, so a
  word offered in the first cycle after the release waits for
  ``rtr_in_ready``.

Flush handshake
---------------

The core side holds a ``core_ready`` flag, which is 0 in a core reset and after
a router reset. The router side accepts words only while its synchronized copy
of the flag is 1, and either reset clears that copy at once. The router side
returns a flag to the core through a second synchronizer, which is
``rtr_in_ready`` two ``clk_rtr`` edges late. It is 1 while the port may accept
a word or an accepted word may still be on its way into the FIFO, because a
word accepted at an edge is written at the second edge after it. After a
release the core side keeps ``core_ready`` at 0 and discards every word in the
inbound FIFO, its read pointer following the synchronized write pointer. Once
the returned flag shows that the router side has stopped accepting, and two
further cycles have passed, it sets ``core_ready`` to 1.

The router-side framing marks the first word of every packet (bit 32 of the
FIFO entry). After ``core_ready`` returns, the decoder discards words until a
marked header arrives, and decoding resumes there. The rest of a packet cut by
a core reset is written without marks, so it is discarded.


Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or
resource. Where it says the order is free, the testbench must accept either
order.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Host access on port 0 of ``u_coef`` or ``u_satcurve`` while the engine
       reads
     - Port 0 is the host's alone, so the access never waits.
   * - Host write on port 0 to the word that port 1 reads in the same cycle,
       on any memory
     - The write lands, and the port 1 read returns an undefined word. On
       ``u_coef`` this can happen only when you write the active page.
   * - Host access on port 0 of ``u_state`` during write-back
     - The write-back has priority, and the host access waits for a free cycle.
   * - Host access on port 0 of ``u_sine`` during an inverse transform
     - The inverse transform has priority, and the host access waits for a
       free cycle.
   * - Host write to a state word of a machine in flight
     - The write lands. The machine's own write-back later overwrites whichever
       of words 0 to 12 it writes, and words 13 to 15 keep the host's value.
   * - Host read of a state word that the write-back changes
     - The order is free. The read returns the old or the new word.
   * - Page switch requested while machines run
     - page_pending is set until the next machine 0 starts. That machine and
       every later one use the new page, and machines already started keep
       their own.
   * - Page switch requested while run is 0, no machine is in flight and the
       edge register is empty
     - The switch takes effect at once and page_pending clears.
   * - Page switch requested while run is 0 and machines are in flight or a
       flit waits in the edge register
     - The switch takes effect when the last of them finishes. A waiting flit
       starts on the old page, unless it is for machine 0, whose start takes
       the switch. If run is set to 1 before that, the switch waits for a
       machine 0 start.
   * - Second page request while one is pending
     - No further effect. The page flips once.
   * - Page request written in the cycle in which a machine 0 starts
     - The order is free. The switch takes effect at that start or at the next
       machine 0.
   * - Write to the page being switched to while the switch is pending
     - The write lands at once. Machines that start after the switch read the
       words that have landed by their slot reads.
   * - Write to the page being left while the switch is pending
     - The write lands at once. Machines that start before the switch read the
       new words, and a word read in the same cycle is undefined.
   * - Flit for a machine number still in flight
     - The flit is accepted and waits in the edge register until the machine's
       ksat word is written, and then the machine starts. ``sol_in_ready`` stays
       0 meanwhile, and the latency can exceed 44 cycles.
   * - CTRL.run cleared while machines are in flight
     - No further flit is accepted. Flits already accepted are carried out,
       and their injection flits are sent.
   * - STATUS flag set in the cycle in which STATUS is written with 1 at that
       bit
     - The set wins, so the flag stays 1.
   * - KIND or SATSEL written in the cycle in which a machine samples it
     - The order is free. The machine uses the old or the new value.
   * - READ or MONITOR request whose answer finds no room in the outbound FIFO
     - The decoder stops until the answer can be written. Inbound words collect
       in the inbound FIFO, and ``rtr_in_ready`` falls when it is nearly full.
   * - Automatic MONITOR packet without room for the whole packet
     - The packet is skipped. STEPS still counts.
   * - READ_DATA answer and automatic MONITOR packet ready together
     - The order is free. Packets never interleave.
   * - Core reset with inbound words in the FIFO
     - Every word accepted before the reset is discarded, and decoding resumes
       at a marked header.
   * - Core reset while the monitor packer writes a packet
     - The uncommitted words are dropped. Committed packets are sent.
   * - Router reset with packets in both FIFOs
     - Both FIFOs are emptied and every packet in them is lost. A READ in
       progress is abandoned and STATUS.router_reset is set.


Clock crossings
===============

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Signal
     - Direction
     - Crossing
   * - Inbound words (33 bits with the header mark)
     - router to core
     - Asynchronous FIFO, 8 entries, Gray pointers
   * - Monitor and READ_DATA words
     - core to router
     - Asynchronous FIFO, 8 entries, Gray pointers, committed pointer only
   * - ``core_ready``
     - core to router
     - Two-flop synchronizer
   * - Returned copy of ``core_ready``
     - router to core
     - Two-flop synchronizer
   * - Router reset
     - router to core
     - Two-flop synchronizer in the core domain, asserted and released at
       clock edges
   * - Core reset
     - core to router
     - Reset synchronizer in the router domain, asserted at once

The outbound FIFO passes only its committed pointer to the router side, so the
router side sends only whole packets that the monitor packer has committed.


B1 stepping
===========

B1 is a metal-only revision of A0. Its ports, packets and timing are those of
A0, and everything above holds for B1 except the differences below. The
saturation clamp, which changes the ksat word beyond the last curve segment, is
given in the specification under Saturation unit.

Telling A0 from B1
------------------

Read ID. Bits 15:8 and 7:0 give the stepping.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Stepping
     - ID
     - STATUS bit 4
   * - A0
     - 32'h4D4D_0A00
     - Reads 0, ignores writes
   * - B1
     - 32'h4D4D_0B01
     - overflow, W1C, 0 after a core reset

Overflow flag
-------------

STATUS bit 4 is the overflow flag in B1. It is set when a lane saturates,
either in the adder of an accumulating slot or in the rounding of a sum to its
op_result, in any lane and for any machine. It stays set until you write 1 to
STATUS bit 4, and a write of 0 to the bit leaves it as it is. It is carried in
the STATUS word of every MONITOR packet, whether requested or automatic.

A core reset clears the flag, so STATUS reads 0x1 after a core reset as in A0.
A router reset leaves the flag as it is.

A saturation and a write of 1 to the flag can meet in the same cycle. The set
wins, as for the other STATUS flags, so the flag stays 1 and a saturation is
never lost. The flag follows a saturation by up to two cycles, so a write
that clears it while a machine is in flight can be followed by a new set from
that machine.
