========================
Ferrol-MME specification
========================

Ferrol-MME is the electrical-machine model engine of the real-time grid and
drive simulator chip. In every 5 us time step the network solver sends each of
16 machines its three terminal phase voltages, and the engine returns for each
machine a Norton current injection for the next step. The block is closed flat
on sky130hd at 75 MHz (``clk_core``, 13.333 ns) with nine SRAM macros at six
lanes. A0 is taped out first. B1 is a metal-only revision of A0 that adds a
saturation clamp and a sticky overflow flag.

The ports, packets and registers that you see from outside are specified in
the interface specification, and the chip-level view is given in the
integration notes.


Operation
=========

Each machine is either a five-state dq synchronous machine or a four-state
induction machine, as selected by its bit in KIND. For one machine in one step
the engine does the following:

#. It transforms the three phase voltages to the rotor frame (Clarke, then Park
   at the stored rotor angle) and adds the input of the last step.
#. It forms the trapezoidal state update and the loop outputs as sums of
   coefficient products on the multiply-accumulate lanes.
#. It computes the electrical torque and the swing equation, and it predicts
   the rotor angle of the next step.
#. It transforms the Norton history current back to three phase currents at
   the predicted angle and sends them to the solver.
#. It computes the saturation factor from the new magnetizing flux and stores
   it with the state. The factor is therefore applied one step late, and a step
   needs no iteration. The speed voltage terms likewise use the speed of the
   last step.

You compute the discretized coefficients for the fixed step on the host and
load them through the router port. They are the coefficients of the increment
(the discrete matrix less the identity), and every state sum starts from the
old state at its full 32 bits. Decay terms of slow windings (about 5e-7 per
step for a 10 s field time constant) are kept in this way.

The engine starts one machine at a time, and a new machine can start every 16
cycles. Two limits follow from the step of 375 cycles, of which the solver
leaves 300 to the engine:

* The injection flit of a machine is accepted at most 44 cycles after the edge
  at which its voltage flit was accepted, with ``sol_out_ready`` high.
* A step, from the first voltage flit accepted to the last injection flit
  accepted, takes at most 300 cycles for 16 machines at full rate.

At 16-cycle spacing the last machine starts 240 cycles after the first, so a
step takes at most 240 + 44 = 284 cycles and leaves 16 cycles of margin.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Unit
     - Module
     - Function
   * - Solver links
     - ``mme_link_in``, ``mme_link_out``
     - Edge registers and the four-place injection queue
   * - Sequencer
     - ``mme_sequencer``
     - Start control, page latch, in-flight table, state reads, operand
       preparation, operand buses, write-back queue
   * - Transforms
     - ``mme_transform_fwd``, ``mme_transform_inv``
     - Clarke and Park, and their inverses, each with its own interpolator
       and multipliers
   * - Lanes
     - ``mme_lane`` (LANES instances)
     - 27x18 multiplier, product shift, two saturating 48-bit accumulators,
       rounding
   * - Mechanical
     - ``mme_mechanical``
     - Torque, swing equation, angle and predicted angle
   * - Saturation
     - ``mme_saturation``
     - Squared magnetizing flux, curve lookup and interpolation
   * - Configuration
     - ``mme_config``, ``mme_monitor``
     - Packet decode, registers, host access to every memory, monitor packets
   * - Router side
     - ``mme_router_port``, ``mme_async_fifo`` (two)
     - Router port registers, packet framing, clock crossing
   * - Wrappers
     - ``mme_sram_512x32``, ``mme_sram_256x32``, ``mme_clock_gate``,
       ``mme_sync``, ``mme_reset_sync``
     - Kit macros and cells

``LANES`` is 6 at plan and may be 6 or 7. At 7 lanes there are ten SRAM macros,
and a machine still takes 16 cycles where the required rate asks for 14 (see
Schedule), so ``LANES`` = 7 misses that rate. The unit estimates add up to
about 47,000 cells at six lanes. The count is measured at the first synthesis,
``LANES`` is then set within its range, and the planned size is corrected to
the measured count.


Schedule
========

Cycle 0 is the cycle in which a machine starts. The flit was accepted at the
edge that ends cycle -1 and is in the edge register in cycle 0. The planned
schedule at six lanes is:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycles
     - Step
   * - 0
     - Start. The page is latched and the 15 state reads begin on port 1 of
       ``u_state`` (one a cycle, cycles 0 to 14).
   * - 0 to 2
     - Clarke transform
   * - 2
     - Rotor angle captured
   * - 2 to 7
     - Forward sine and cosine reads (port 1 of ``u_sine``) and interpolation
   * - 4 to 14
     - State words arrive, operand preparation (four products)
   * - 7 to 10
     - Park transform and input sums, ``vd`` and ``vq`` valid by cycle 10
   * - 11 to 26
     - Slots 0 to 15 at the lane multipliers
   * - 19 to 21
     - Loop outputs x0', x1', i_d, i_q, ih_d and ih_q complete
   * - 21 to 31
     - Torque, swing equation, angle, predicted angle (ready by cycle 31)
   * - 31 to 37
     - Inverse sine and cosine (port 0 of ``u_sine``) and interpolation
   * - 37 to 42
     - Inverse Park, inverse Clarke, conversion to 24 bits
   * - 43
     - Injection flit in the ``sol_out`` register, accepted at the edge that
       ends cycle 43 (latency 44)
   * - 14 to 40
     - State write-back on port 0 of ``u_state`` (up to 13 words)
   * - 31 to 40
     - Saturation factor, write request by cycle 40

Slot s meets the lane multipliers in cycle 11 + s. The lane pipeline has four
stages (two multiply, accumulate, round), and the result register of slot s is
valid in cycle 15 + s, so the critical results of slot 6 are valid in cycle 21.
The RTL may move an item by one cycle, provided the latency stays within 44
cycles and every unit keeps to one window as described below.

A machine is in flight from its start until its last write-back word (the
saturation factor) is written.

Unit occupancy
--------------

The table gives the cycles after a start in which each unit or port works on
that machine. The entries are the same at both lane counts. At seven lanes
the seventh lane and its coefficient macro are busy in the same cycles as the
other lanes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit or port
     - LANES = 6
     - LANES = 7
     - Cycles
   * - Edge register (normal start)
     - 0
     - 0
     - 1
   * - ``u_state`` port 1 reads
     - 0 to 14
     - 0 to 14
     - 15
   * - State word stream (capture register)
     - 2 to 16
     - 2 to 16
     - 15
   * - Clarke transform
     - 0 to 2
     - 0 to 2
     - 3
   * - ``u_sine`` port 1 and forward interpolation
     - 2 to 7
     - 2 to 7
     - 6
   * - Park transform, input sums
     - 7 to 10
     - 7 to 10
     - 4
   * - Operand-preparation multiplier
     - 4 to 14
     - 4 to 14
     - 11
   * - Operand buses
     - 9 to 24
     - 9 to 24
     - 16
   * - Coefficient reads, port 1 of every ``u_coef``
     - 9 to 24
     - 9 to 24
     - 16
   * - Lane multiplier, first stage
     - 11 to 26
     - 11 to 26
     - 16
   * - Lane multiplier, second stage
     - 12 to 27
     - 12 to 27
     - 16
   * - Lane accumulate
     - 13 to 28
     - 13 to 28
     - 16
   * - Lane round
     - 14 to 29
     - 14 to 29
     - 16
   * - Lane result register
     - 15 to 30
     - 15 to 30
     - 16
   * - Mechanical unit (inputs captured from 16, computation 21 to 31)
     - 16 to 31
     - 16 to 31
     - 16
   * - Saturation unit, capture of its two results
     - 15 to 30
     - 15 to 30
     - 16
   * - Inverse transform, capture of its two results
     - 15 to 30
     - 15 to 30
     - 16
   * - Saturation unit and ``u_satcurve`` port 1
     - 31 to 40
     - 31 to 40
     - 10
   * - ``u_sine`` port 0 and inverse interpolation
     - 31 to 37
     - 31 to 37
     - 7
   * - Inverse Park and Clarke, conversion
     - 37 to 42
     - 37 to 42
     - 6
   * - ``sol_out`` register (empty queue)
     - 43
     - 43
     - 1

Every window is at most 16 cycles long, and only the slot stream fills all 16
of them (one slot a cycle, then through each lane stage). A start that comes 16
or more cycles after the previous one therefore never meets the previous
machine in any unit. This is why the forward and the inverse transform are
separate datapaths and use different ports of ``u_sine``.

The state write-back is the one shared resource whose use spans more than 16
cycles. Its words (up to 13) become ready between cycles 14 and 40 and pass
through a queue onto port 0 of ``u_state``, so the words of two consecutive
machines can interleave there. At full rate the queue takes up to 13 of every
16 cycles of the port and leaves the others to the host.

At seven lanes the start rhythm stays at 16 cycles. It is set by the 15 state
reads on port 1 of ``u_state`` and by the 16 coefficient slots of a machine,
and neither shrinks when a lane is added. The seventh lane adds 16
multiply-accumulate slots per machine, not rate. The required rate is one
machine every 96/LANES cycles, rounded up. ``LANES`` = 6 meets it at 16 cycles,
and ``LANES`` = 7 misses it, because a machine still takes 16 cycles where 96/7
rounded up asks for 14.


Number formats
==============

All arithmetic is two's complement. States, operands and link values share one
per-unit scale with a range of [-8, 8) pu and differ only in precision.

.. list-table::
   :header-rows: 1
   :widths: 46 10 24 20

   * - Quantity
     - Bits
     - Format
     - LSB
   * - Link value (voltage, current)
     - 24
     - Q4.20
     - 2^-20 pu
   * - Operand (lane input, loop output)
     - 27
     - Q4.23
     - 2^-23 pu
   * - State word
     - 32
     - Q4.28
     - 2^-28 pu
   * - Coefficient mantissa (range [-16, 16))
     - 18
     - Q5.13
     - 2^-13
   * - Coefficient shift
     - 4
     - unsigned, 0 to 15
     -
   * - Product
     - 45
     - Q9.36
     - 2^-36
   * - Accumulator
     - 48
     - Q12.36
     - 2^-36
   * - Sine and cosine (clamped to +/-131071)
     - 18
     - Q1.17
     - 2^-17
   * - Rotor angle
     - 32
     - unsigned fraction of a turn
     - 2^-32 turn
   * - Short factor (speed, saturation factor, current for torque)
     - 18
     - Q4.14
     - 2^-14

The arithmetic below is written with these primitives on unbounded integers:

::

   RND(v, k)    = floor((v + 2^(k-1)) / 2^k)       k >= 1, round half up
   SAT(v, w)    = v clamped to [-2^(w-1), 2^(w-1) - 1]
   ASR(v, s)    = floor(v / 2^s)
   OP(x32)      = SAT(RND(x32, 5), 27)             state word as an operand
   SHORT(x32)   = SAT(RND(x32, 14), 18)            state word as a short factor
   SHORTOP(x27) = SAT(RND(x27, 9), 18)             operand as a short factor
   MUL(x, m, s) = ASR(x * m, s)                    coefficient product


Memories
========

Every memory is a kit 1RW+1R macro behind a wrapper. Port 1 reads only and
port 0 reads and writes. The wrappers write whole words (``wmask0`` = 4'hF).

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 18 14 14

   * - Instance
     - Macro
     - Address
     - Contents
     - Port 1
     - Port 0
   * - ``u_coef[k]``, k = 0 to LANES-1
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - {page, machine, slot}, 1 + 4 + 4 bits
     - Coefficient words of lane k
     - Lane reads
     - Host only
   * - ``u_state``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - {machine, word}, 4 + 4 bits
     - Machine states, 16 words each
     - Reads at machine start
     - Write-back (priority), host in free cycles
   * - ``u_sine``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - index, 8 bits
     - Quarter-wave sine table
     - Forward transform
     - Inverse transform (priority), host in free cycles
   * - ``u_satcurve``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - {curve, segment}, 3 + 5 bits
     - Eight saturation curves
     - Saturation unit
     - Host only

The macro samples address and controls at the rising edge and drives its read
data after the falling edge. The wrapper captures the read data in a register
at the macro pins at the next rising edge, with no logic in front of it. An
address presented in cycle t is sampled at the edge that ends cycle t, and the
word is in the capture register during cycle t + 2. A write is sampled at the
same edge. Only half a cycle is left between the falling edge and the capture
register, which is why the register sits at the pins.

The kit gives these macros a typical model only (TT, 1.8 V, 25 C). Timing
figures of paths through a macro at the slow and fast corners rest on that
model and are estimates.

Coefficient word
----------------

Lane k, page p, machine m and slot s address one word.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Bits
     - Field
     - Meaning
   * - 31:14
     - mant
     - Signed mantissa, Q5.13
   * - 13:10
     - shift
     - Right shift of the product, 0 to 15
   * - 9
     - bus
     - Operand bus (0 = d bus, 1 = q bus)
   * - 8
     - acc
     - Accumulator 0 or 1
   * - 7
     - start
     - First product of a sum
   * - 6
     - last
     - Last product of a sum. The sum is rounded and delivered.
   * - 5
     - en
     - The slot accumulates. With en = 0 the slot does nothing, and start and
       last are ignored.
   * - 4
     - preload
     - With start, the sum starts from the old state of dest (dest 0 to 4
       only). Otherwise it starts from 0.
   * - 3:0
     - dest
     - Result index

Slots 8, 9 and 10 of lane 5 carry the swing-equation coefficients in bits 31:14
(mantissa) and 13:10 (shift), with bits 9:0 equal to 0. The lane ignores these
slots because en = 0. Slot 8 holds (m_ww, s_ww), slot 9 (m_wt, s_wt) and slot 10
(m_th, s_th). They are paged like every other coefficient, and lane 5 keeps them
at seven lanes too.

State words
-----------

Machine m and word w address one word.

.. list-table::
   :header-rows: 1
   :widths: 10 14 46 30

   * - w
     - Name
     - Format and meaning
     - Written by
   * - 0
     - theta
     - Rotor angle, 32-bit fraction of a turn
     - Mechanical unit
   * - 1
     - omega
     - Speed, Q4.28
     - Mechanical unit
   * - 2 to 6
     - x0 to x4
     - Fluxes, Q4.28. Synchronous: psi_d, psi_q, psi_f, psi_kd, psi_kq.
       Induction: psi_ds, psi_qs, psi_dr, psi_qr, x4 unused.
     - Lanes (dest 0 to 4)
   * - 7
     - vd_last
     - d voltage of the last step, Q4.28 (the vd operand times 32)
     - Forward transform
   * - 8
     - vq_last
     - q voltage of the last step, Q4.28
     - Forward transform
   * - 9
     - te_last
     - Electrical torque of the last step, Q4.28
     - Mechanical unit
   * - 10
     - ksat
     - Saturation factor, Q4.28 (k18 times 2^14)
     - Saturation unit
   * - 11
     - psi_md
     - d magnetizing flux, Q4.28 (dest 7)
     - Lanes
   * - 12
     - psi_mq
     - q magnetizing flux, Q4.28 (dest 8)
     - Lanes
   * - 13
     - u_f
     - Field input, Q4.28
     - Host only
   * - 14
     - t_in
     - Mechanical input torque term, Q4.28
     - Host only
   * - 15
     - spare
     - Not used by the engine
     - Host only

A machine writes back words 0, 1, 7, 8, 9 and 10 in every step, and each of
words 2 to 6, 11 and 12 only when a sum delivered its dest. The ksat word is
the last write of a machine. The engine never writes words 13, 14 and 15.

At its start a machine reads 15 words on port 1, one a cycle, in an order that
brings each operand in before its slot needs it. The order is a timing matter
only, and the results do not depend on it.

.. csv-table::
   :header: "Cycle", "0", "1", "2", "3", "4", "5", "6", "7", "8", "9", "10", "11", "12", "13", "14"
   :widths: 16, 5, 5, 5, 5, 5, 5, 5, 5, 5, 5, 6, 6, 6, 6, 6

   "Synchronous", 0, 1, 2, 3, 10, 11, 12, 6, 7, 8, 13, 4, 5, 9, 14
   "Induction", 0, 1, 2, 3, 10, 11, 12, 5, 7, 8, 4, 13, 6, 9, 14

Sine table
----------

Word i (0 to 255) holds the value in bits 31:14 (18 bits unsigned, 0 to
131071) and the slope in bits 13:0 (14 bits unsigned, in units of 1/8 LSB per
entry). You load these contents, with round() rounding half away from zero:

::

   value[i] = min(131071, round(131072 * sin(2*pi*i/1024)))
   slope[i] = min(16383, round(8 * (131072*sin(2*pi*(i+1)/1024)
                                    - 131072*sin(2*pi*i/1024))))

Saturation curve
----------------

Word {c, g} of curve c and segment g holds the value in bits 31:14 (18 bits
signed, a Q4.14 factor) and the slope in bits 13:0 (14 bits signed, in value
LSBs per whole segment). Segment g covers a squared magnetizing flux from g/8
to (g+1)/8 pu^2. The curves are host data.


Arithmetic
==========

This section defines every result bit for bit. The reference model implements
exactly these rules, and the testbench compares the RTL with it.

Angle and sine lookup
---------------------

The rotor angle is a 32-bit fraction of a turn and wraps without logic. Only
its upper 20 bits reach the lookup. SINLOOK(a) of a 32-bit angle a is:

::

   q = a[31:30]
   u = a[29:12]                       18 bits
   if q[0] = 1: u = ~u                one's complement, 18 bits
   i = u[17:10], f = u[9:0]
   V, S = value and slope of sine word i
   mag = min(131071, V + RND(S * f, 13))
   SINLOOK(a) = q[1] ? -mag : mag     18 bits signed

   sin(a) = SINLOOK(a)
   cos(a) = SINLOOK((a + 2^30) mod 2^32)

Each transform reads the sine word first and then the cosine word.

Forward transform
-----------------

The flit values va, vb and vc are 24 bits, and theta is state word 0. The sine
and cosine are read on port 1 of ``u_sine``.

::

   a = va * 8, b = vb * 8, c = vc * 8              27-bit operands
   v_alpha = SAT(RND((2a - b - c) * 43691, 17), 27)
   v_beta  = SAT(RND((b - c) * 75674, 17), 27)
   s = sin(theta), co = cos(theta)
   vd = SAT(RND(v_alpha * co + v_beta * s, 17), 27)
   vq = SAT(RND(v_beta * co - v_alpha * s, 17), 27)
   vd_sum = SAT(vd + OP(vd_last), 27)
   vq_sum = SAT(vq + OP(vq_last), 27)

   write-back: vd_last = vd * 32, vq_last = vq * 32

Operand preparation
-------------------

The sequencer forms four products of two variables as the state words arrive:

::

   w18 = SHORT(omega)
   k18 = SHORT(ksat)
   P_wq = SAT(RND(OP(x1) * w18, 14), 27)          speed times q flux
   P_wd = SAT(RND(OP(x0) * w18, 14), 27)          speed times d flux
   P_sd = SAT(RND(OP(psi_md) * k18, 14), 27)      saturation times d magnetizing flux
   P_sq = SAT(RND(OP(psi_mq) * k18, 14), 27)

Operand buses
-------------

The sequencer drives a d bus and a q bus of 27 bits to every lane. In each
slot each bus carries one operand, chosen by a fixed table per machine kind.

.. csv-table::
   :header: "Slot", "0", "1", "2", "3", "4", "5", "6", "7", "8", "9", "10", "11", "12", "13", "14", "15"
   :widths: 14, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6

   "Sync. d", x0, P_wq, P_sd, vd_sum, u_f, x2, x3, x0, P_wq, P_sd, vd_sum, u_f, x2, x3, 0, 0
   "Sync. q", x1, P_wd, x4, P_sq, vq_sum, 0, 0, x1, P_wd, x4, P_sq, vq_sum, 0, 0, 0, 0
   "Ind. d", x0, P_wq, P_sd, vd_sum, x2, x0, P_wq, P_sd, vd_sum, x2, x0, P_wq, P_sd, vd_sum, x2, 0
   "Ind. q", x1, P_wd, x3, P_sq, vq_sum, x1, P_wd, x3, P_sq, vq_sum, x1, P_wd, x3, P_sq, vq_sum, 0

In this table x0 to x4 and u_f stand for OP() of the state word, and 0 is the
zero operand. The orders follow from three timing rules of the plan:

* A state word read in cycle r is an operand from cycle r + 3.
* A prepared product is ready 6 cycles after the read of its later input.
* The operand of slot s must be ready by cycle 9 + s. It passes two pipeline
  registers and meets the multipliers in cycle 11 + s.

Lanes
-----

Each lane reads one coefficient word W per slot s (0 to 15) from its own
memory, at {page, machine, s}, and processes the slots in order. x[d] is the
old 32-bit state word x0 to x4 of the machine.

::

   if W.en:
       opnd    = W.bus ? qbus[s] : dbus[s]
       aligned = MUL(opnd, W.mant, W.shift)
       base    = W.start ? (W.preload and W.dest <= 4 ? x[W.dest] * 256 : 0)
                         : acc[W.acc]
       acc[W.acc] = SAT(base + aligned, 48)           adder saturation if clamped
       if W.last:
           op_result = SAT(RND(acc[W.acc], 13), 27)   rounding saturation if clamped
           st_result = SAT(RND(acc[W.acc], 8), 32)
           deliver (W.dest, op_result, st_result)

The preload enters at 32 bits, and a state result leaves rounded and saturated
at 32 bits. The 27-bit rounding is used only for operands and loop outputs.
The accumulators are cleared by nothing, neither between machines nor by a
reset, so a slot without start adds to what the lane last left in that
accumulator (undefined after power-up and after a core reset).

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - dest
     - Result
     - Use
   * - 0 to 4
     - x0' to x4'
     - st_result written back to words 2 to 6. op_result of x0' and x1' goes
       to the mechanical unit.
   * - 5
     - i_d
     - op_result to the mechanical unit
   * - 6
     - i_q
     - op_result to the mechanical unit
   * - 7
     - psi_md
     - st_result written back to word 11, op_result to the saturation unit
   * - 8
     - psi_mq
     - st_result written back to word 12, op_result to the saturation unit
   * - 9
     - ih_d
     - op_result to the inverse transform (d Norton history current)
   * - 10
     - ih_q
     - op_result to the inverse transform (q Norton history current)
   * - 11 to 15
     - none
     - Discarded

When a dest is delivered twice for one machine, the later delivery wins. When
lanes deliver the same dest in one cycle, the highest lane wins. A state word
whose dest is never delivered is not written back, and an op_result that is
never delivered reads as 0 for that machine in the mechanical, saturation and
inverse units.

Slot plan
---------

The model's coefficient compiler places the sums as below. The hardware does
not enforce this plan. A slot that the plan lists keeps en = 1 even when its
coefficient is 0, so that the sum spans it.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Lane
     - Synchronous
     - Induction
   * - 0
     - x0' (dest 0, preload, acc 0) in slots 0 to 6, x2' (dest 2, preload,
       acc 1) in slots 7 to 13
     - x0' in slots 0 to 4, x2' in slots 5 to 9
   * - 1
     - i_d (dest 5) in slots 0 to 6, x3' (dest 3, preload) in slots 7 to 13
     - i_d in slots 0 to 4, psi_md in slots 5 to 9
   * - 2
     - ih_d (dest 9) in slots 0 to 6, psi_md (dest 7) in slots 7 to 13
     - ih_d in slots 0 to 4
   * - 3
     - x1' (dest 1, preload, q bus) in slots 0 to 4, x4' (dest 4, preload) in
       slots 7 to 11
     - x1' in slots 0 to 4, x3' in slots 5 to 9 (q bus)
   * - 4
     - i_q (dest 6) in slots 0 to 4, psi_mq (dest 8) in slots 7 to 11
     - i_q in slots 0 to 4, psi_mq in slots 5 to 9
   * - 5
     - ih_q (dest 10) in slots 0 to 4, mechanical words in slots 8 to 10,
       en = 0 elsewhere
     - ih_q in slots 0 to 4, mechanical words in slots 8 to 10

The loop outputs that the rotor loop needs are all complete by slot 6. The plan
is written for lanes 0 to 5. At seven lanes it stays as it is, and lane 6 has
the same slot timing as the other lanes.

Any micro-code, compiled or not, must keep two timing rules, because the
hardware relies on them and does not check them. The compiler and the vector
generator refuse a word that breaks either.

* Dests 0, 1, 5 and 6 are taken by the mechanical unit in cycle 21, so they
  must be delivered in slots 0 to 6. A later delivery of them is not defined.
  The other dests may be delivered in any slot.
* A sum that starts from the old state of dest d must start at or after the
  slot in which that state word reaches the lanes:

  .. list-table::
     :header-rows: 1
     :widths: 30 35 35

     * - Old state
       - Synchronous
       - Induction
     * - x0, x1
       - slot 0
       - slot 0
     * - x2
       - slot 4
       - slot 3
     * - x3
       - slot 5
       - slot 0
     * - x4
       - slot 0
       - slot 5

Mechanical unit
---------------

psi_d and psi_q are the op_results of dests 0 and 1, i_d and i_q those of dests
5 and 6. theta, omega, te_last and t_in come from the start read, and the
coefficients from lane 5.

::

   te_new    = SAT(RND(psi_d * SHORTOP(i_q) - psi_q * SHORTOP(i_d), 9), 32)
   t_sum     = SAT(RND(t_in - te_new - te_last, 5), 27)
   d_omega   = RND(MUL(OP(omega), m_ww, s_ww) + MUL(t_sum, m_wt, s_wt), 8)
   omega_new = SAT(omega + d_omega, 32)
   w_sum     = SAT(RND(omega_new + omega, 5), 27)
   d_theta   = RND(MUL(w_sum, m_th, s_th), 13) mod 2^32
   theta_new = (theta + d_theta) mod 2^32
   theta_pred = (theta_new + d_theta) mod 2^32     angle of the next step

   write-back: word 0 = theta_new, word 1 = omega_new, word 9 = te_new

Saturation unit
---------------

md and mq are the op_results of dests 7 and 8. SATSEL gives the machine's
curve c and enable e.

::

   a = SHORTOP(md), b = SHORTOP(mq)
   x = a*a + b*b                          unsigned, Q8.28, at most 2^35
   g_raw  = x >> 25                       segments of 1/8 pu^2
   beyond = (g_raw > 31)
   g      = beyond ? 31 : g_raw
   frac   = beyond ? (x >> 15) - 31*1024 : (x >> 15) & 1023
   V, S   = value and slope of curve word {c, g}
   k18    = SAT(V + RND(S * frac, 10), 18)
   ksat   = e ? k18 * 2^14 : 0            written back to word 10

In A0 the fraction keeps its carry bits beyond the last segment (frac =
{g_raw - 31, x[24:15]}), so the last segment is extrapolated along its slope.
The curve ends at x = 2^30 (4 pu^2), where A0 gives the end value of segment
31, SAT(V + S, 18).

B1 difference. The clamp replaces the fraction:

::

   frac = beyond ? 1023 : x[24:15]        B1 only

Below 4 pu^2 B1 and A0 give the same factor. From x = 2^30 - 2^15 on, that is
from the last fraction step of segment 31 through the breakpoint at 4 pu^2 and
beyond it, B1 gives the held value SAT(V + RND(S * 1023, 10), 18) of segment 31
of the curve. The held value equals the end value when S lies in -511 to 512.
Otherwise the two differ before saturation by ceil((S - 512) / 1024) LSB, which
is at most 8 in magnitude for a 14-bit slope.

Inverse transform
-----------------

Id and Iq are the op_results of dests 9 and 10 (27 bits). The sine and cosine
of theta_pred are read on port 0 of ``u_sine``.

::

   s = sin(theta_pred), co = cos(theta_pred)
   i_alpha = RND(Id * co - Iq * s, 17)            28 bits, guard bit, no clamp
   i_beta  = RND(Id * s + Iq * co, 17)            28 bits
   ia = SAT(RND(i_alpha, 3), 24)
   ib = SAT(RND(i_beta * 113512 - i_alpha * 65536, 20), 24)
   ic = SAT(RND(-i_beta * 113512 - i_alpha * 65536, 20), 24)

The injection flit carries the header {4'b0, m} and then ia, ib and ic.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Clock
     - Frequency
     - Contents
   * - ``clk_core``
     - 75 MHz (13.333 ns)
     - The engine, configuration unit, monitor packer, core halves of the
       FIFOs
   * - ``clk_rtr``
     - 50 MHz (20.0 ns)
     - Router port registers, packet framing, router halves of the FIFOs

The two clocks are asynchronous. Setup uncertainty is 0.40 ns on ``clk_core``
and 0.60 ns on ``clk_rtr``, and hold uncertainty is 50 ps on both. In scan
shift both clock pins carry 25 MHz. Every crossing goes through one of the two
asynchronous FIFOs (eight 33-bit entries, Gray pointers) or through a two-flop
synchronizer wrapper.

Each reset is asserted asynchronously and released through a synchronizer in
the domain that it resets. Each also reaches the other domain through a
synchronizer there. ``rst_core_n`` reaches the router port's ready register,
the router side's copy of ``core_ready`` and the router half of the inbound
FIFO through a reset synchronizer in the router domain, which asserts at once.
``rst_rtr_n`` reaches the core halves of the FIFOs, the inbound decoder and
the monitor packer through a plain two-flop synchronizer in the core domain
(``mme_reset_sync`` with ``CLOCKED_ASSERT``), which asserts and releases at
``clk_core`` edges, so that a host write never breaks off between two edges. A
second such synchronizer of ``rst_core_n`` in the core domain clears the SRAM
port-0 selects (below) and STATUS.router_reset, which the router reset's flag
reads. In ``test_mode`` the synchronizers are bypassed. What a reset of either domain alone does is given
in the interface specification.

A reset's asynchronous assertion reaches no synchronous input of a register
that the same reset leaves alone, except at the crossings below, where a
register samples the change and a second register gives it a whole cycle to
settle, as in a two-flop synchronizer. ``make check-rdc`` checks this on the
RTL (``scripts/check_rdc.py``). Its waivers, each with its reason in
``scripts/rdc_waivers.txt``, are the port-0 enables and the port-1 inputs of
the SRAMs, and registers without reset that hold data or pipeline values.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Signal cleared by the core reset
     - First register
     - Use after the second register
   * - ``rtr_in_ready``
     - ``u_router_port.in_offered``
     - A word reaches the framing and the inbound FIFO at the second edge after
       it was accepted.
   * - ``u_monitor.wr_en``, ``wr_commit``, ``wr_rollback``
     - ``u_fifo_out`` write registers (``WRITE_SYNC``)
     - The outbound FIFO's pointers take the packer's writes two edges late. A
       commit counts only with its word, so that any mix of old and new values
       leaves whole packets, and the packer waits in its done state until its
       last word has passed.

At a core reset the SRAMs' port-0 enables fall at once. The port-0 select
(``u_sequencer.eng_sel``, ``u_transform_inv.sin_sel``) clears two edges later,
and the address and data (``eng_addr``, ``eng_wdata``, ``sin_addr``) have no
reset, so the word addressed at that edge is written or left as it was. How a
macro's own input register takes an enable that changes at its clock edge is
not shown by simulation or by the check.

Clock gates (``mme_clock_gate`` around ``sky130_fd_sc_hd__sdlclkp_1``) stop
each lane, the two transforms, the mechanical unit, the saturation unit and the
configuration registers when idle. Their test enable is ``scan_en``. The
enable of a gate is a register or a simple function of registers, and it is
high in every cycle in which a register behind the gate must change.

Skew budget
-----------

Local skew is the clock latency at a capturing register less the latency at
the register that launches its data. The block accepts at most 0.40 ns of it in
either direction on ``clk_core`` and 0.60 ns on ``clk_rtr``, at ss_100C_1v60.

A capture clock that arrives early spends the setup uncertainty, which the
constraints reserve for skew and jitter before the tree is built. No jitter is
specified, and routing takes the setup margin that the critical paths keep
after placement (+1.991 ns in run r12, in lane 1's first multiply stage, and
-2.559 ns after global routing), so skew may use the whole uncertainty and no
more. A capture clock that arrives late spends hold margin, whose smallest
value on a flop-to-flop path at ss_100C_1v60 with ideal clocks is 0.747 ns on
``clk_core`` and 0.759 ns on ``clk_rtr`` (run r12's placement), and the 0.05 ns
hold uncertainty leaves about 0.70 ns of it to skew.

.. list-table::
   :header-rows: 1

   * - Clock
     - Capture early, setup side (ns)
     - Capture late, hold side (ns)
     - Budget (ns)
   * - ``clk_core``
     - 0.40
     - 0.70
     - 0.40
   * - ``clk_rtr``
     - 0.60
     - 0.71
     - 0.60

The budget is the smaller side. It is judged with propagated clocks on the
database after the clock tree, over the register pairs that timed paths join,
flip-flops and SRAM clock pins alike. The latency at a pin is the midpoint of
its early and late arrival, so that the 5% derates cancel. The spread of
latency over all registers of a clock is not limited, because registers that
exchange no data may differ by more. Hold at ff_n40C_1v95 is left to the hold
repair of the clock-tree stage and of the ECO after detailed routing.

The same budget is judged again on the finished layout with its extraction
at ss_100C_1v60. The tree stage's estimate takes a third of the clock wires'
delay that extraction finds on this block: on part of a detailed route whose
tree had 0.376 ns of local skew at the tree stage, the extraction gave
1.240 ns (run r89).


Floorplan
=========

Outline
-------

The outline is an L. The chip's packet router takes the northeast corner,
40% of the width and 35% of the height, so the L covers 86% of its bounding
box. Utilization is the standard-cell area over the area of the L less the
macros. It is measured at global placement, with scan flip-flops, clock
gates, spares and taps and without clock-tree or repair buffers, fill or
decap, and the floorplan script sizes the outline so that this figure is
45%. Macro halos and the softly blocked strips count as free area, so the
density where cells can stand is higher. The routed figure is reported
beside it and will be higher. The bounding box must stay within
4,928,300 um2, the box fixed at RTL freeze.

The RTL was frozen at commit ac510d4. A later change to the RTL needs a
reason from a report, a review or a failing test, given in its commit
message. The one change since (commit 8bca3b0) keeps the STATUS write
strobe, STATUS bit 4 and the ID stepping bits as nets for B1, because the B1
rehearsal found them optimized away. The netlist maps the carry-save adders of the
multipliers and of the 3:2 trees to xor2, maj3 and half-adder cells (run
r13), so it holds 98,225 cells where the first mapping gave 124,452. Both
lie within the planned size, which was corrected to the first full-size
synthesis at six lanes. ``LANES`` is 6, and the floorplan is laid out for
six lanes only. The floorplan script sizes the outline from the netlist
with spares taken at 5% of the cell area, since the reach grid and the
extra groups came to 4.4% to 5.3%, and the tolerance on utilization is one
point. The nine macros take 2.279 mm2 (2kbyte macro 683.10 x 416.54 um,
1kbyte macro 479.78 x 397.50 um).

The notch holds nothing of the block. It is a placement blockage and an
obstruction on li1 and met1 to met5 from the floorplan on, so the power grid
and both routers keep out of it.

Data flow and cut lines
-----------------------

The lanes and the loop that feeds them carry most of the traffic between
units. ``scripts/unit_nets.py`` counts the nets of the synthesized netlist
that join two or more units. The main groups at six lanes are:

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Units
     - Nets
     - Where they run
   * - Sequencer to all lanes (operand buses, preload)
     - 214
     - Along the spine, one copy
   * - Sequencer and one lane
     - 32 a lane
     - Along the spine
   * - One lane to the mechanical, saturation and inverse units
       (results)
     - 36 a lane
     - Along the spine
   * - Configuration and one coefficient wrapper (host access)
     - 33 a lane
     - Outer channels and spine
   * - Links and transforms
     - 149
     - West strip to the loop
   * - Upper macros' wrappers and their units
     - 139
     - Channel under the upper macros
   * - Configuration and the upper macros' wrappers
     - 139
     - Channel under the upper macros

The macros block met1 to met4, so every net that crosses a macro row or
column runs through the openings between macros. The budget of a cut line is
the number of nets that cross it against the tracks of its openings, with
half of met1 left to cell pins (2.94 horizontal tracks a um on met1 and met3,
3.26 vertical on met2 and met4). Where the loop sits beside the lanes decides
the largest crossing:

.. list-table::
   :header-rows: 1
   :widths: 40 16 18 26

   * - Loop's place and cut line
     - Nets
     - Tracks
     - Use
   * - Upper band, row of lane macros below it (rows arrangement)
     - about 1,100
     - about 1,950
     - 56%, and the lanes' own wiring fills the spine
   * - Hub after the first column, its east mouth (four lanes)
     - about 590
     - 860
     - 69%
   * - Hub after the second column, its west mouth (four lanes, links,
       upper band), with the second row stepped up by 118 um
     - about 1,020
     - 1,510
     - 68%

The counts of the rows arrangement include only the traffic between the
bands, and in each case the lanes' own wiring in the spine uses the same
tracks. ``scripts/cut_lines.tcl`` measures each line on a placed database,
with every net whose bounding box crosses it. On paper the hub after the
second column spreads its load better, but global routing of that
arrangement, with the second row stepped up to make its west spine taller,
left 51,076 overflow against 22,435 for the hub after the first column,
because the step starved the channel under the upper macros (run r14). The
budget counts only the nets between units, so it ranks the arrangements
before placement but does not replace the global route.

Arrangement
-----------

The loop's units (sequencer, both transforms, mechanical and saturation)
sit in a hub between the first and the second column of coefficient macros,
which spans the lower band from the south edge to the upper band. The spine
opens into the hub on both sides, so the operand buses, the preload words
and the lane results cross no macro row, and the hub opens upward into the
channel under the upper macros, which hold the state vector, the sine table
and the saturation curves. Global routing left 22,435 overflow there against
86,915 for the rows arrangement on the same netlist (runs r13 and r14).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Region
     - Contents
   * - West strip
     - Solver link registers and injection queue, against the west edge
   * - Lane field
     - The ``u_coef`` macros in two rows with the spine between them.
       Each lane's logic sits in the spine beside its macro's read-data face
       and in the gap next to it.
   * - Hub
     - Sequencer, Clarke and Park and their inverses, mechanical and
       saturation units, and the south-edge pins
   * - Upper band
     - ``u_sine``, ``u_state`` and ``u_satcurve`` in a row under the north
       edge, with their wrappers and the loop's overflow in the channel
       beneath them
   * - Notch corner
     - Configuration unit, both asynchronous FIFOs, the monitor packer and
       the router port registers, against the two inner edges

The floorplan script writes the sizes into its log. In runs r40 and r42
(clean clones of the flow that widened the west strip) they are:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Size (um)
   * - Die, bounding box
     - 2731.48 x 1765.28
   * - Notch
     - 1092.50 x 617.44
   * - Core margin, macro halo
     - 10.12, 10.0
   * - West strip, hub, lane gap, notch corner (lower band)
     - 89.24, 459.54, 63.02, 50.14
   * - South channel, spine, north strip of the lower band
     - 59.84, 193.16, 40.00
   * - Channel under the upper macros (above the north strip), north channel
     - 157.76, 62.18
   * - ``u_coef[0]``, ``u_coef[1]``, ``u_coef[2]`` (lower left corner)
     - (99.36, 70.72), (1242.00, 70.72), (1988.12, 70.72)
   * - ``u_coef[3]``, ``u_coef[4]``, ``u_coef[5]``
     - (99.36, 680.42), (1242.00, 680.42), (1988.12, 680.42)
   * - ``u_sine``, ``u_state``, ``u_satcurve``
     - (50.12, 1294.72), (570.38, 1294.72), (1090.64, 1294.72)

The floorplan script derives every width from the cell area of each region
at no more than 65% local density, as in the rows arrangement:

::

   channel width = region cell area / (0.65 * channel length)

The hub takes what the lower band has left after the west strip, one lane
gap and the notch corner. The notch corner's logic sits in the upper band
beside the notch, so the lower band's east strip keeps only a channel (40 um
and the halo), and the rest of the width that the notch corner's area gives
goes to the west strip. The links fill the west strip, and on the west side
the wires between the upper band and the spine run through it: in run r34
the 50 um west strip held 27,814 um2 of cells and the 89 um east strip
9,094 um2, and the detailed router of r37 shorted link and sine wires to
the edge of ``u_coef[3]``. With the wider west strip the first global route
fell from 8,996 to 7,583 overflow (run r40). Its own cells need 78% of it, so the loop's
region is the hub together with the channel under the upper macros, which
it joins, and which holds only the upper macros' wrappers besides. The two
hold the loop at about 60%. The script can still build the rows
arrangement (``floorplan_arrangement`` in ``flow/settings.tcl``), which
runs r13 and r14 compared.

Macros
------

The macros have pins on all four faces. Upright, the port 1 read data
(``dout1``) is on the north face, ``addr1`` and ``csb1`` reach the east face,
port 0 data and part of both addresses are on the south face, and ``addr0``,
``csb0`` and ``web0`` are on the west face. Only ``dout1`` is critical, so
that face is turned toward the logic that uses it.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Macros
     - Orientation
     - Placement
   * - ``u_coef[0]`` to ``u_coef[2]`` (row 0)
     - R0
     - South row, read data facing the spine, port 0 facing the south
       channel
   * - ``u_coef[3]`` to ``u_coef[5]`` (row 1)
     - MX
     - North row, read data facing the spine, port 0 facing the upper band
   * - ``u_sine``, ``u_state``, ``u_satcurve``
     - MX
     - One row under the north edge, read data facing down, port 0 in the
       north channel

The south channel carries the port-0 buses of the first row: each macro's
read data to the configuration unit and the write data, address and mask
that the three share, 143 nets. At 2.94 tracks a um they need 49 um and the
10 um halo, 59.84 um on the row grid. The north channel is sized in the same
way for the upper macros' 142 port-0 nets. With 70% of the tracks, the use
held at the cut lines, both channels were 81.60 um wide, the spine and the
channel under the upper macros lost that height, and global routing
overflowed 49,596 against 29,160 (runs r17 and r16). The second row's port 0
faces the channel under the upper macros.

Channels and blockages
----------------------

The strips between a macro and the core edge are dead ends and every
channel narrower than 45 um carries only wires, so the floorplan script
blocks them softly for placement. Cells that the placer leaves there would
take the tracks at their mouths. The 40 um strip between the second macro
row and the notch's lower edge is such a channel. The lane gap east of the
hub (63.02 um) is blocked softly too, as a corridor for the host port-0
network: from the configuration unit at the notch corner it runs along that
strip and down the gap to the first row's port-0 faces in the south channel.
Open, the gap filled with lane logic, and the network crossed
``u_coef[4]`` and ``u_coef[1]`` in straight lines (2,661 of the overflow of
run r40 lay over ``u_coef[4]``); blocked, the first global route fell from
7,583 to 6,447 (run r42). The spine, the hub and the channel under the upper
macros stay open.

Host port-0 network
-------------------

Each bit of the host write data and address (41 buses) drives the port-0
pins of the six coefficient macros and ``u_satcurve`` and the write
multiplexers of ``u_state`` and ``u_sine``: pins on three faces, the first
row's in the south channel, the second row's under the upper band and the
upper row's in the north channel. The global placer sees only the length of
each net, so these trees ran straight across the macro rows, and the repair
buffers on them were legalized on either side of a macro. With this network
taken out, global routing of run r43's clock-tree database fell from 6,524
to 1,288 overflow; with its 288 read-data nets taken out instead it stayed at
6,564. So ``flow/place_global.tcl`` builds the write side along the
openings, with three buffers for each bus held at fixed points during global
placement, as the capture registers are:

- the second row's buffer where the 40 um strip under the notch meets the
  channel under the upper macros, west of the notch; it drives the second
  row's pins and the first row's buffer, so that its tree runs along the
  second row's port-0 faces and down the lane gap east of the hub;
- the first row's buffer in the south channel at the lane gap's south end;
- the upper units' buffer in the north channel beside the notch.

The first global route fell from 6,447 (run r42) to 3,205 (runs r49 and
r51). With the second row's buffer at the top of the lane gap, under the
notch, the configuration unit's wires to it cut through the notch corner
(4,168, run r46). A trunk down the hub instead of the lane gap, and buffers
on every port-0 net of the upper macros, raised the overflow (6,292 and
6,603, runs r47 and r48). The placer puts most of the configuration unit
in the channel under the upper macros above the hub's east side, not at the
notch corner (runs r43 and r46).

``u_satcurve``'s port 0 faces the north channel, and its read data runs from
the capture registers there to the configuration unit beneath the macro.
Neither L-shaped route of such a net avoids the macro, and global routing
left them across it. Placement gives each of these 31 nets a buffer at the
corner of the macro's keep-out that leads it round (``flow/detour.tcl``),
which took the overflow over the macro from 461 to 279 (runs r67 and r69).

The layer adjustments of global routing (0.3, 0.25, 0.1 and 0.1 on met1 to
met4) are set once, in ``flow/settings.tcl``. The global placer runs without
its routability mode, so placement does not read them.

Routability
-----------

The floorplan does not yet route clean at global route. In run r70 global
routing left 1,489 overflow at its first route and 1,703 after repair (3,205
and 3,858 in r51, before the met4 straps were set four times as far apart
and ``u_satcurve``'s read data was led round the macro; 6,447 and 7,654 in
r42, before the host port-0 write network was built along the openings;
8,996 and 10,424 in r34, before the west strip was widened and the lane gap
blocked).
At 45% utilization the netlist needs about half of the met1 to met4 tracks
of the free area before any detour. The hub, the lane gap and the west
strip carry the wires between the spine, the upper band and the
notch corner, and where they are full the router moves wires onto the
macros, where no track exists. Two thirds of the overflow lies there (runs
r27, r34 and r57). Placement density, the routability mode of the placer, the
hub's place and width, the span of the router pins, the place of the
configuration unit and the orientation of the upper macros were tried and
did not remove it.

Most wires over the macros had a route round them and were spilled there
from full channels: moving repair buffers off the macros and adding
buffers round them did not lower the overflow (runs r58 and r59). After
repair at global route the cells fill 62% to 81% of each 69 um square of
the hub, the spine and the channel under the upper macros (run r57), at or
above the final density of about 68% that routes clean on four layers, and
the global placer already has them at 63% of the area open to it against
its target of 70%. Placement keep-outs of 2 to 5 um instead of the 10 um
halo gave the placer three to four points more room and raised the
overflow, since the rows given back lie along the macro faces where the
wires to the pins run (runs r60 and r61), and holding the fullest regions
lower made the placer diverge (run r62). The halo stays 10 um on every
face. Area mapping of the units with setup slack took 4.7% of the cells
away, but the outline shrank with the cell area at 45% utilization and the
overflow rose (runs r64 and r65), since the area mapper's cells need more
wire for their area.

Four placement rules lowered the overflow from 17,593 to 8,996 (runs r28
to r34):

- The scan chains follow a Hilbert curve over the die, so that no chain
  runs along a band across the whole width and over the macros in it.
- Each SRAM read-data capture register is placed beside its data pin,
  outside the halo, before global placement, and held there while the rest
  is placed.
- Cells that global placement leaves in the notch are moved to the middle
  of the pins they connect to before legalization.
- The strip between the second macro row and the notch is a channel under
  45 um and is blocked softly (see Channels and blockages).

Two floorplan changes then lowered it to 6,447 (runs r40 and r42): the
west strip took the width that the lower band's east strip did not use, and
the lane gap east of the hub became a corridor for the host port-0 network
(see Arrangement, and Channels and blockages).
Building the host port-0 write network along the openings then lowered it
to 3,205 (runs r46 to r51, see Host port-0 network). What is left in r51
lies over ``u_coef[3]`` (the loop's wires between the hub and the loop
cells that placement puts in the channel under the upper macros west of the
hub), over ``u_satcurve`` (its own port-0 read data, from the north channel
to the configuration unit below it) and in open gcells of the hub, the
spine and the channel under the upper macros.

Global routing counts its overflow against each layer's tracks less the
share that it leaves to the detailed router (0.3, 0.25, 0.1 and 0.1 of
met1 to met4). With the whole track count, r70's placement left 15
overflow at the first route and 14 after repair, in three gcells at SRAM
data pins (run r76): the demand fits the tracks that exist, and the
overflow at the flow's reserve is that reserve used up at the hub's mouths
and the notch corner. With no reserve the guides packed met1 and met2 to
their last track, and the detailed router made 77% more markers in its
first iteration than on the flow's guides; with the larger reserve of
0.6, 0.45, 0.2 and 0.15 global routing overflowed 45,554 and the router's
markers moved to met2 to met4 (runs r79 and r80). The reserve stays as it
is.

The flow's rule is that detailed routing starts only on a global route
without overflow and with setup nearly met. Since the floorplan and grid
have not reached that after the attempts above, detailed routing was
started on r70's global route to measure whether it converges (run r78,
``runs/r73-r82-detailed-route.rst``). Its markers fell from 106,016 after
the first iteration to 7,949 after the eleventh, most of them met1 shorts,
and they gather where the global route overflowed: where the hub meets the
spine, at the hub's mouth into the channel under the upper macros, and on
guides that global routing had put over ``u_satcurve`` and ``u_coef[3]``.
Routed on in parts to the router's row 21 (runs r83 and r84), everything
fell but one box of 80 by 40 um at the north-east corner of
``u_coef[3]``'s keep-out, where the hub turns west into the channel under
the upper macros: 2,230 to 3,338 markers in every part, 56% of the 4,582
after row 21, all of them between signal nets on met1 to met3.

So the global placer holds that corner below its density target: the
hub's north-west corner (792.58 to 880, 1,020 to 1,107 um) and the channel
beside it (680 to 880, 1,107 to 1,180 um) may take cells on 40% of their
sites (``place_partial_blockages``; partial placement blockages, taken off
after global placement). The first global route then overflowed 723
against 1,489, with 14 congested gcells over ``u_coef[3]`` against 273,
and setup after repair at global route was -0.041 ns against -0.099 ns
(run r86). Holding the hub's south-east corner and the notch corner as
well moved the overflow to the spine's east end and raised it to 1,533
(run r87), and holding the hub where it meets the spine moved it to the
hub's south-east corner (run r85); see ``runs/r85-r87-corner-blockages.rst``.
On that placement the detailed router's markers after its row 12 were
4,504 against 7,106, and after row 15 3,347 against 5,530, with 12 in
the corner box (run r88). From row 27 on, 84% to 91% of them lay in one
box of ``u_sequencer``'s logic where the hub meets the spine (920 to 1,100
by 600 to 710 um), the block's densest in signal pins (0.36 per um2
against 0.32 in the rest of the hub and 0.28 in the lanes), while global
routing saw 4 congested gcells there; 1,756 of 1,953 after row 36. Leaving
the detailed router more of the tracks there overflowed global routing in
the box (run r93), so the global placer holds that box to 50% of its sites
as well: the first global route overflowed 1,019, with 1 congested gcell
in the box, and setup after repair at global route was -0.034 ns (run
r94); see ``runs/r93-r94-spine-cluster.rst``.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 34 48 18

   * - Edge
     - Ports
     - Pins
   * - West
     - ``sol_in_*``, ``sol_out_*``
     - 164
   * - Notch, vertical inner edge (router's west side), within 200 um of
       the corner, met3
     - ``rtr_in_*``
     - 34
   * - Notch, horizontal inner edge (router's south side), within 200 um of
       the corner, met2
     - ``rtr_out_*``
     - 34
   * - South, under the hub
     - ``clk_core`` (middle of the hub), ``rst_core_n``, ``test_mode``,
       ``scan_en``, ``scan_in`` and ``scan_out`` of chains 0 to 14
     - 34
   * - South, east end
     - ``clk_rtr``, ``rst_rtr_n``, ``scan_in[15]``, ``scan_out[15]``
     - 4

Pins on the west edge and the notch's vertical edge are on met3, the
others on met2, each 1 um deep and on a track. The first macro row covers
the south edge outside the hub, so the pins there would be reached only
through the south channel. ``clk_rtr`` stays at the east end of the south
edge, under the notch corner's channel that leads to the router-side
logic.

Power grid
----------

Signals are routed on met1 to met4. The power grid uses met1 rails and met4
straps over the cell areas, and met5 straps over the whole block at the pitch
of the chip grid. The met5 straps are the block's supply pins and cross the
met4 supply pins of the macros. The static drop must stay within 3% of the
supply on each rail, with 6 mW taken for every SRAM (54 mW for nine macros).
Strap widths and pitches are set in ``flow/settings.tcl``, and the drop is
measured by sign-off.

The met4 straps are 1.6 um wide at a pitch of 108.56 um, four times that of
met5. Each strap and the via stack that joins it to every rail take met4,
met2 and met3 tracks from the signals. At 27.14 um they took the vertical
tracks that the hub lacked. At 108.56 um the first global route overflowed
1,618 instead of 3,205 on the same placement, while OpenROAD's estimate of
the drop rose from 0.31% to 1.06% at 511 mW, about four times the power of
the sustained workload (runs r57 and r67). At 217.12 um the estimate was
3.30%, over the limit (run r68).

Spare cells
-----------

Spare groups of one fixed mix are placed after global placement with their
inputs tied. Together they make up at least 3% of the standard-cell area, and
no standard cell is more than 80 um from a group.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Cell
     - Count
   * - nand2, nor2, inv
     - 2 each
   * - and2, or2, a21oi, o21ai, mux2, xor2, buf_4
     - 1 each
   * - Scan flip-flop with asynchronous reset, on an ungated ``clk_core``
       leaf and on an existing scan chain
     - 1
   * - Tie cell
     - 1

With drive-1 cells a group is 15 cells and about 108 um2. At the estimated cell
area the 3% rule asks for about 200 groups, while a grid of 80 um pitch over
the 1.56 mm2 of standard-cell rows needs about 240, so the distance rule sets
the count. Extra groups sit within 25 um of every cell of each lane's rounding
stage, of the saturation unit's fraction and of the STATUS read paths, beside
each lane's saturation capture points and along the path from the spine to the
configuration unit, so that both B1 changes fit within reach (run r22). The
number and positions of the groups are set by the placement script.


Flow
====

The block is built by a scripted OpenROAD flow in stages: synthesis,
floorplan, power grid, placement, clock trees, global routing, detailed
routing, a timing and electrical ECO, and finishing.

Detailed routing runs in parts, since on this block it takes longer than
one working session (run r78). The route-parts stage writes a database after the
router's rows 0 to 6 of its schedule and after every three rows that
follow, each with a stamp of the stage's inputs and its marker count; run
again after a stop, the stage goes on from its last part whose stamp
matches. A later part loads that database, runs one incremental step over
the whole block (a loaded database holds the wires but not the router's
markers) and then the next rows of the router's default schedule one step
each, so that the costs go on rising where they stopped. Each part runs in
an OpenROAD process of its own: in the process that had routed part 0, the
router kept that part's markers beside those that the check step found
again (16,644 counted as 33,291, run r83). The parts end at no marker or
at the schedule's last row (the router's own limit of 64), at 12 threads,
on which the result depends. Where the router stops a part with DRT-1231,
a pin without an access point in a window (a flop's reset pin that crossed
a window's edge by 0.055 um, run r84), the part runs again from the same
database with the wires of that pin's net taken off, so that its first step
routes the net anew; a pin that stops the same part twice fails the stage.
The route stage then takes the last part, routes again the nets that its
markers name beside a macro, repairs antennas and routes again. Global
routing with overflow allowed runs a few nets through gcells over an
SRAM's obstruction (38 nets on r94's global route), and the detailed
router's windows of about 48 um cannot take such a wire round a macro, so
these markers stay to the last row (run r95). So before its first part the
route-parts stage routes those nets again globally, alone (39 nets on r103's
global route, none left across a macro; 8 markers inside a macro's outline
after row 18 in run r104, where from row 12 on about two thirds of r95's
markers lay inside one). The route stage takes those
nets' wires off, routes them globally alone, where the other nets' wires
count as blockages, and runs the router's check step and its rows from row
28 on until no marker is left or the rows run out (on a copy of r95's part
7 the markers fell from 436 to 83 in six rows, none inside a macro, against
302 in r95 itself; run r98). It routes again in the same way the nets with a
wire inside the notch: the floorplan obstructs the notch on li1 to met5, but
global routing with overflow allowed ran two nets' guides across it, whose
wires kept 70 of the 2,003 markers after row 18 of run r110; on a copy of
that part, routed again alone, neither kept a wire in the notch and no
marker lay there after one row (run r114).

An ECO that routes the changed nets again into a routed block of this
density costs more than the route itself: after one round of repair on
r88's extracted route, 13,927 nets (13% of the block's) lost their wires,
and the detailed router's first pass over them left 332,707 markers,
against 99,506 after the first pass of a route from nothing (run r96).

Up to detailed routing the stages estimate wire parasitics with the
technology LEF's rules for a bare wire (met2 for signals, met3 for clocks).
On this block they give a third of the capacitance that extraction finds
(2.55 times as much extracted as estimated on the global routes at
ss_100C_1v60, over the nets with more than 20 fF of wire; run r89). With
estimates calibrated to the extraction in every stage, the repair at
placement added five times the buffers and the first global route
overflowed by 10,955 instead of 723 (run r90), so the stages keep the LEF's
rules and the repair that the routed wires need is the ECO's, on their
extraction. Each round of the ECO
extracts the routed layout at ss_100C_1v60 with the maximum and at
ff_n40C_1v95 with the minimum RC rules, repairs slew, capacitance, fanout,
setup and hold, and routes the changed nets again, and the build stops if a
miss or a router marker is left after three rounds. The ECO neither resizes
nor moves the spare cells and B1's tie cells, it buffers no clock net, and
the cells that it adds are held to the spare reach like any other cell.


B1 design-in
============

A0 is built so that both B1 changes are metal-only patches of spare cells. B1
changes only mcon, met1 to met4 and their vias. The layers through li1 stay
identical to A0, and no cell is added or moved.

What A0 keeps
-------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Net or cell
     - Use in B1
   * - ``sat_add``, ``sat_round`` and ``sum_last`` of each lane
     - Sources of the overflow flag: adder saturation in a slot with en = 1,
       the op_result clamp acted, and en and last of the slot in the round
       stage
   * - ``u_saturation.sat_beyond``
     - Selects the clamp
   * - ``u_saturation.sat_frac_carry``
     - The carry bits of the fraction (g_raw - 31 when beyond)
   * - ``u_config.status_write``
     - Strobe of a register write to STATUS. The flag's clear is this strobe
       and data bit 4.
   * - Tie cell ``u_config.u_overflow_tie``, net ``u_config.status_overflow``
     - STATUS bit 4 in every read path. A0 drives it from the tie's low
       output, and B1 drives it from the flag.
   * - Tie cell ``u_config.u_stepping_tie``, net ``u_config.id_stepping``
     - Bits 8 and 0 of ID. A0 takes the tie's low output and B1 its high
       output.
   * - Spare groups beside each lane's rounding stage, beside the saturation
       unit, beside the ``frac`` register and along the path from the spine
       to the configuration unit
     - Patch cells, with spare flip-flops on ungated ``clk_core`` leaves

The nets carry the keep attribute, and the two tie cells are instances in the
RTL that placement keeps whole, where it gives every other tie load a tie of
its own. Synthesis removes a constant from every path that reads it, so in the RTL
frozen at ac510d4 neither STATUS bit 4 nor the STATUS write strobe remained a
net of its own. Synthesis also recomputes bit 10 of the fraction from x[25],
so ``sat_frac_carry[0]`` drives nothing, and the clamp is therefore patched at
the D pins of the ``frac`` flops.

B1 changes
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Change
     - Function
   * - Saturation clamp
     - When beyond is set, frac is forced to 1023 and the carry bits are
       cleared (about 20 gates). The factor is given under Saturation unit.
   * - Overflow flag
     - Sticky flag at STATUS bit 4, set by a saturation in any lane, cleared
       by writing 1 to STATUS bit 4 (one spare flip-flop per lane source, the
       flag flip-flop, and a few gates)
   * - Stepping
     - ID reads 32'h4D4D_0B01

The flag is built as follows, with every flip-flop on an ungated ``clk_core``
leaf:

::

   round_seen[k] <= sat_round[k] & sum_last[k]      lane k, no reset
   add_seen[k]   <= sat_add[k]                      lane k, no reset
   set           = OR over k of (round_seen[k] | add_seen[k])
   clear         = status_write & wdata[4]
   flag          <= set | (flag & ~clear)           cleared by the core reset

A saturation in cycle t of a lane's accumulate or round stage sets the flag at
the edge that ends cycle t + 1. A clearing write that takes effect at the same
edge leaves the flag set, so the set wins. The router reset does not reach the
flag. The register read, the MONITOR reply and the automatic monitor packet
all read the flag through ``status_overflow``.

The capture flip-flops have no reset, because their sources are cleared by the
core reset and a functional reset lasts at least two cycles. A core reset
shorter than one cycle, which only test mode can give, can therefore leave a
saturation of the cycle before it in the flag.

The B1 patch is rehearsed on the first routed A0 database before A0 is
released. B1 has its own sign-off configuration with the same limits, and the
layers through li1 are compared with A0 by XOR.
