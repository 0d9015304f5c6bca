Mutant survivors: tests for the four left after r11
===================================================

Follow-up to the r11 record (`r11 <r11-first-full-pass.rst>`_, "What failed or
went unchecked"). Four mutants survived the sign-off tool's mutants check
although its bars were met, and each was to get a better test, with the RTL
left as it is:

* 26: ``u_sequencer.fetch_valid`` is never reset,
* 90: ``u_sync_core_ready_echo.sync_stage2`` is never reset (stage 2 of the
  synchronizer that returns the router side's copy of ``core_ready``),
* 97: ``u_sequencer.since_start`` is never reset,
* 99: ``u_sequencer.recent_left[8]`` stuck at 0 (Yosys's ``$aldff``, pin Q,
  bit 2 of 6: bit 2 of the second place in the list of recent starts).

The numbers are those of the tool's draw, the same in every run below. The
reset change of commit 0662cf8 added mutation points, and the draw of that
commit numbers the ``fetch_valid`` mutant 27. It still survives there (the
mutants check passed with it as its one survivor, in a CI run of a clean
clone).

How the tool sees a lost reset
------------------------------

The tool simulates with Verilator, in two states. It starts each mutant run
from all ones where the unmutated run passes from all ones, as every run of
this bench does. A register that loses its reset therefore holds whatever it
had when the reset came: all ones at power-up, the value it had at a reset in
mid-operation. Unknowns never appear, so ``$isunknown`` checks cannot catch
these mutants in this tool; ``scripts/xcheck.py`` (four-state Icarus Verilog,
see `own checks <own_checks.rst>`_) remains the check for unknowns.

In function mode a mutant of this kind shows only rarely: every reset is held
by its synchronizer over at least two edges of its domain, and at those edges
``fetch_valid`` and the echo's stage 2 load 0 (``rd_en`` of an engine in reset,
and stage 1, itself in reset), while ``since_start`` counts on and reaches 15 long before CTRL.run can
be written again. At power-up ``since_start`` starts at 15, its reset value.
The new checks for the lost resets therefore use ``test_mode``, in which the
reset pins reach the flip-flops directly (specification, Clocks and resets),
and apply a 3 ns reset pulse that no clock edge falls inside, as the
``resetpage`` run's existing core reset in test mode already does. The
interface says that in function ``test_mode`` is held at 0, so these sections
test the reset paths of test mode rather than a function-mode sequence.

New checks
----------

All are in ``tb/ferrol_mme_tb.sv`` and run inside existing runs, since the bench
already has the twelve runs that the tool allows. The twelve runs together
took 1.4 s of processor time in the tool's mutants build.

.. list-table::
   :header-rows: 1
   :widths: 14 46 22 18

   * - Run, task
     - What it checks
     - Basis
     - Kills
   * - ``backpressure``, ``fill_from_idle``
     - After the workload, the states are reloaded and ``sol_out_ready`` is held
       low from an idle engine while five flits are offered back to back. Four
       are taken, 16 cycles apart. One injection flit is then let out at the
       edge that ends cycle 42 of the third machine (cycle 0 being its start),
       as that machine's own injection flit is queued and its ksat word
       written. The fifth flit must be taken at the edge that ends cycle 45 of
       the third machine (``FILL_TAKE_CYCLE``), and four flits must be held 100
       cycles later.
     - Pins the design as it stands: the interface says only when
       ``sol_in_ready`` may be high. The sequencer counts a start for 43
       cycles, one or two cycles past the queuing of its injection flit, and in
       those cycles only the third machine's place in the list of recent starts
       holds the fifth flit back. The take is 3 cycles after the injection flit
       left, within the bench's existing ``REFILL_CYCLES``.
     - 99
   * - ``router_reset``, ``check_router_reset_direct``
     - With ``test_mode`` at 1 and the router side idle and ready, ``rst_rtr_n``
       is pulsed for 3 ns, 1 ns after a core edge and clear of router edges.
       ``rtr_in_ready`` must be low just after the second router edge that
       follows the third core edge after the release, and high just after the
       third. Done twice: once from a core edge 4.5 to 13 ns before a router
       edge, and once from one 13 ns or more before.
     - Pins the design as it stands: the interface gives no bound, only that
       a word offered after the release waits for ``rtr_in_ready``. The core
       side counts the returned copy low at the first two core edges after the
       release and sets ``core_ready`` at the third; ``rtr_in_ready`` follows
       at the third router edge (synchronizer, then the ready register). A high
       copy left in stage 2 delays ``core_ready`` by a core cycle, which moves
       the rise by a router edge in the first of the two trials.
     - 90
   * - ``resetpage``, ``core_reset_then_run``
     - With ``test_mode`` at 1 and the core clock's low phase stretched by
       400 ns, ``rst_core_n`` is pulsed for 3 ns, once with the engine idle and
       once 1 ns after the edge that ends a machine's cycle 0. The bench waits
       for ``rtr_in_ready`` to fall, writes CTRL.run at once, and counts the
       core edges from the release to the first with ``sol_in_ready`` high.
       The two counts must be equal (12 as the design stands).
     - The interface: a core reset returns every core-domain register (other
       than the FIFO pointers' core halves) to its reset value, so what the
       core does after the release cannot depend on what it did before. The
       stretched clock lets the router side do its part of the flush handshake
       and take the WRITE between two core edges. At the normal clocks the
       same sequence gives 23 edges with and without mutant 97 (seen with the
       stretch set to 0 in a local copy of the bench), since the spacing of 16
       cycles from the start before the reset has passed by then.
     - 97

Each check seen failing against its mutant
------------------------------------------

First against local models of the mutants: a copy of ``rtl/`` outside the
work tree (never committed) in which a plusarg switches each mutant on. A lost
reset was modelled as a register without reset in front of the real one, and
the stuck bit as bit 2 of the second place cleared for every reader. The bench
was built with Verilator as the tool builds it and run from all ones; the
unmutated copy passed every run from all ones and from all zeros.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Mutant
     - Run
     - Failure
   * - 99
     - ``backpressure``
     - fifth flit of a queue fill taken in cycle 44 of the third machine,
       expected 45
   * - 90
     - ``router_reset``
     - rtr_in_ready low after the third router edge after the third core edge
       after a router reset in test mode (trial 0); trial 1 passes, as expected
       at that offset
   * - 97
     - ``resetpage``
     - sol_in_ready rose 14 core edges after a core reset in test mode that
       followed a machine start, but 12 after one of the idle engine
   * - 26
     - ``resetpage``
     - passes (see below)

Then in the tool's own runs ``mut1`` and ``mut2``, below, each of 90, 97 and
99 was caught by the run named above with the same message at the same
simulated time (see ``mutants/runs/NUMBER.log`` under the run's folder).

Figures
-------

The first three runs were ``signoff run signoff/ferrol_mme.toml --only
bench,coverage,mutants -j 4`` from the work tree's root, with the same draw.
After the bench's power-up change (6345c86, see the record of run rR,
`rR <rR-random-start.rst>`_) the bench and the mutants ran in two runs,
``--only bench`` and ``--only mutants``, each with ``-j 4`` and its own
``--out`` folder.

.. list-table::
   :header-rows: 1
   :widths: 22 16 31 31

   * - Run (``--out``)
     - Commit
     - Mutants, all (bar 85%)
     - Mutants, control logic (bar 70%)
   * - ``build/signoff/mut0``, before
     - d467b80
     - 29 of 30, 96.7% (2 proved equivalent); survivor 26
     - 17 of 20, 85% (1 proved equivalent); survivors 90, 97, 99
   * - ``build/signoff/mut1``, after
     - 3295d4c
     - 29 of 30, 96.7% (2 proved equivalent); survivor 26
     - 20 of 20, 100% (1 proved equivalent)
   * - ``build/signoff/mut2``, after, again
     - af1a72b (the bench as committed, with reworded comments)
     - 29 of 30, 96.7% (2 proved equivalent); survivor 26
     - 20 of 20, 100% (1 proved equivalent)
   * - ``signoff-mutants``, after the power-up change
     - 94d5696
     - 29 of 30, 96.7% (2 proved equivalent); survivor 26
     - 20 of 20, 100% (1 proved equivalent)

In the first three runs bench passed 16 of 16 items and coverage 3 of 3
(lines 99.871%, 1,552 of 1,554; branches 98.931%, 648 of 655), with step 283
cycles and injection latency 43; the verdict was SIGNOFF PARTIAL, as ``--only``
leaves checks out. On 94d5696 bench passed 16 of 16 items in 414 s, again with
step 283 cycles and latency 43, and mutants took 583 s. Coverage was not run
there. The README's mutants row still gives r12's figures (80% in control
logic, from an older commit) until the next recorded sign-off.

Still surviving: 26, ``fetch_valid``
------------------------------------

No test in the bench can kill this mutant, because no sequence of inputs
makes any output of the mutant differ from the design's.

``fetch_valid`` loads ``rd_en`` (``start`` or ``read_active``) at every core
edge, and only ``st_valid`` reads it, at the next edge. Both ``start``, which
needs the edge register's ``flit_valid``, and ``read_active`` are 0 while the
core is in reset, so at any edge inside a reset the mutant loads 0, as the
reset would. It differs from the design only after a reset with no clock edge
inside it, which needs ``test_mode`` because a function-mode reset is held by
its synchronizer over at least two edges, and only when a start or a state read
was under way at the reset. ``st_valid`` is then 1 for one cycle after the
release, with ``st_word`` at 0 because ``fetch_word`` keeps its reset. With
``scan_en`` at 0, as in function, these are all the readers of that cycle:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reader
     - Effect of the extra cycle
   * - Sequencer: ``take_*``, ``prep_valid``, ``vd_sum_load``, ``vq_sum_load``
     - None, since none of them takes word 0.
   * - ``u_transform_fwd``: ``theta_take``
     - None, since its clock gate stays closed. Its enable (``start``, ``at``
       and ``dq_valid``) is 0 after the reset.
   * - ``u_mechanical``: clock enable
     - The gate opens for one edge. ``theta_read`` takes the word in the
       capture register, and ``sum``, ``carry``, ``result`` and ``t_sum_raw``
       take new values. Every other register keeps its value, because its
       condition is 0. ``theta_read`` reaches ``theta`` only at word 14 of a
       start, and that start reloads it at word 0 first. ``sum`` to
       ``t_sum_raw`` are written at every edge of a machine's computation
       before they are read.

No start can fall in that cycle, since ``sol_in_ready`` and CTRL.run are 0
after the reset, and run can be set only by a WRITE through the flush
handshake, many cycles later. The mutant therefore changes only internal state
that every later start overwrites before it reads it. The interface
specification gives no output that shows the state word stream, and the tool
lets the bench reach only the ports.

A local build outside the repository, never committed, ran the design and a
copy with mutant 26 side by side under the bench of 6345c86 and compared all
132 output bits of the two 0.5 ns after every edge of both clocks. In all 12 runs, from
all zeros and from all ones, the outputs never differed. In ``resetpage`` the
mutant was active: ``st_valid`` differed at one core edge and ``theta_read``
at 19. The same comparison with a copy carrying mutant 97 (``since_start``
without its reset) found ``sol_in_ready`` different at 45 sampling points of
``resetpage``, so the comparison sees a difference where one exists.

The tool's two proofs for it on 94d5696 ended at their processor-time limits
(20 s and 18 s) without a result, so the mutant stays a survivor in the draw
over all modules, where the bar is met.

Left open
---------

* ``FILL_TAKE_CYCLE`` and the edge of ``rtr_in_ready`` after a router reset in
  test mode pin behaviour that the documents leave open. A change of the
  sequencer's credit window or of the flush handshake that keeps to the
  interface will fail them, and the test is then to be updated with the
  reason.
* Gate-level simulation (``gatesim``) was not run on the new checks: ``make
  synth`` does not start on this branch's base (d467b80), because the Makefile
  already lists ``flow/adder_map.v``, which arrives on main only with 0a21814.
