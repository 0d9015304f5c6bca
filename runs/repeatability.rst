Repeatability: one commit, several placements
=============================================

Run r11 (the working checkout) and r12 (a clean clone) built the same
commit at 8 threads and placed it differently: 45.47% utilization and
+2.224 ns worst slack against 45.45% and +1.991 ns. The CI dry run gave a
third set of scan-chain lengths. Because the fresh clones agreed with each
other, the checkout's path looked like the cause. It was not the cause.

Cause
-----

Each synthesis run numbered the nets in a different order, whatever the
path. In ``flow/synth.tcl``, ``splitnets`` splits multi-bit wires. It keeps
the wires it splits in a ``std::map`` keyed by their memory addresses, so it
adds the new one-bit wires in an order that changes from run to run. Then
``rename -enumerate -pattern c%`` numbers the wires in that order, so which
net is called ``c68`` changes between runs. The cells and their names stay
the same. OpenROAD creates the nets in name order, and global placement
sums over them in that order, so the placement changes with the net names.
The checkout's path, the environment and the thread count played no part.

Evidence
--------

Synthesis of commit d467b80 (with the stamp change below), ``make synth PDK_ROOT=/opt/pdk THREADS=4``:
the clones ``a/ferrol`` and ``bb/x/ferrol-mme`` under
``/var/cache/ferrol-mme/wt-build-repeat`` wrote different netlists, and so
did a second run of each clone at the same path (four runs, four md5 sums).
In each case the cell count, the cell names and their types, and the set of
wire names were the same. Only the net connected to each pin changed::

   76017d76016
   <   wire \u_monitor.c68 ;
   76021a76021
   >   wire \u_monitor.c72 ;
   153946c153946
   <     .D(\u_lane[0].c6544 ),
   ---
   >     .D(\u_lane[0].c5654 ),

The diffs were 14,000 to 18,000 lines long and covered ``u_lane``,
``u_monitor``, ``u_config`` and ``u_sequencer``. The design was written out
at each step of a copy of the script. It was the same in every run up to
ABC, including the design right after ``read_slang``: ``src`` attributes
are relative (``rtl/ferrol_mme.sv:3.8``) and hold no path. The first
design that differed between two runs at the same path was the one written
right after ``splitnets`` (md5 ``2981e5e1`` and ``ddbd283f``). Run from a
saved RTLIL file, ``splitnets`` gave the same result three times, because
then the addresses follow the file order.

Placement depends on the netlist text alone. The saved netlists of r11 and
of the CI dry run were placed again with the current ``floorplan.tcl``,
``pdn.tcl`` and ``place_global.tcl`` at 4 threads, in another folder. Each
gave its run's ``scan_chains.rpt`` and ``utilization.rpt`` byte for byte,
although both runs had used 8 threads. The three netlists have the same
cells and differ only in net names. Global placement starts from the same
wirelength (HPWL 3220968630) in all three. The conjugate-gradient residual
of its first iteration, however, is 0.00026294 for r11 and CI and
0.00023331 for r12, and from there on the placements differ.

Fix
---

* ``flow/synth.tcl`` (commit 815bc1c): one ``sort`` before
  ``rename -enumerate``, so wires and cells are numbered in name order. The
  names that ``splitnets`` gives do not depend on addresses. The cell count
  stays at 124,452 and the flops keep their names, but cells and nets get
  new numbers. The placement is therefore new, and it is a new baseline for
  later runs.
* The runs before the fix also took ``flow/adder_map.v`` out of the
  synthesis stamp, since commit d467b80 listed that file before it was
  committed (0a21814) and a clean clone stopped with "No rule to make
  target". That change did not stay, because the file is now committed.

Runs
----

All runs are under ``/var/cache/ferrol-mme/wt-build-repeat`` and used
``THREADS=4`` unless marked otherwise. "Chains" are the flop counts of the
15 clk_core chains (the clk_rtr chain has 379 in every run).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit, environment
     - Netlist md5
     - Global placement: utilization, spare groups
     - Chains with 558 flops
   * - ``a/ferrol``, ``bb/x/ferrol-mme``, and each again
     - d467b80, shell
     - b725c30a, 9a8d1d48, 888082c8, 4a76fef2
     - not placed
     - 
   * - ``before/p/ferrol``
     - d467b80, shell
     - 80dc05d6
     - 45.45%, 346
     - 2, 3, 4, 7, 8, 11, 14
   * - ``before/longer-path-name/ferrol-mme``
     - d467b80, shell
     - fab77bed
     - 45.45%, 346 (same instance locations as above)
     - same
   * - r12 and ``release`` (clean clones, 8 threads)
     - earlier commits
     - 35d19dbf (release)
     - 45.45%, 346
     - same
   * - ``replay/r11``: r11's netlist placed again
     - working checkout, 8 threads; placed again at 4
     - 98023dc5
     - 45.47%, 348 (as r11)
     - 0, 2, 4, 5, 6, 8, 9, 10, 11
   * - ``replay/ci``: the CI dry run's netlist placed again
     - ``.ci/run``, 8 threads; placed again at 4
     - 2d30d92c
     - 45.41%, 339 (as the CI run)
     - none
   * - ``a/ferrol``, ``bb/x/ferrol-mme``
     - 815bc1c, shell
     - 0a30b735
     - 45.42%, 340
     - 10
   * - ``env/c1/ferrol``, ``env/deep/d2/ferrol-mme-env``
     - 815bc1c, ``env -i HOME PATH PDK_ROOT``
     - 0a30b735
     - 45.42%, 340
     - 10
   * - ``t8``: global placement of ``a/ferrol``'s build at 8 threads
     - 815bc1c, shell
     - 0a30b735
     - 45.42%, 340
     - 10

With 815bc1c, the four clones at four paths (two of them with an empty
environment) wrote the same files at every stage through global
placement: ``synth/ferrol_mme.v``, the ``floorplan``, ``pdn`` and
``place_global`` databases, ``scan_chains.rpt``, ``utilization.rpt`` and
every ``inputs.sha`` stamp. The md5 of ``place_global/ferrol_mme.odb`` was
93ba4f4d, and the 8-thread global placement wrote the same database. Three
more synthesis runs of the fixed script (two at one path, one at the
other) and a run with an empty ``TMPDIR`` also wrote netlist 0a30b735. In
the empty ``TMPDIR`` run, Yosys built its liberty cache again under the new
folder and gave it the same content key, ``b4936dd9``.

``make place`` (repair and legalization, 14 minutes at 4 threads) also gave
the same files in ``a/ferrol`` and ``bb/x/ferrol-mme``: the database, DEF,
netlist, ``timing.rpt``, ``electrical.rpt``, ``regions.rpt`` and the
picture. Worst setup slack was +1.737 ns in both, with no negative slack.

Not compared
------------

* Stages after ``place``: ``cts``, ``grt``, ``route``, ``finish`` and the
  sign-off. Detailed routing is pinned at 12 threads, and that setting was
  not checked here. ``place`` was compared only at 4 threads and only with
  the shell's environment.
* The CI script itself (``.ci/run``, ``make ci``) was not run again. Only
  its netlist was placed again.
* The uncommitted adder mapping of the working checkout. It changes the
  netlist but not the ``splitnets``/``rename`` step, so the ``sort`` still
  applies.
* Other machines, tool versions, locales, and a ``make`` run from outside
  the checkout. A different working folder would change the relative
  ``src`` attributes, which the netlist does not write.
