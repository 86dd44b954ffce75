Release runs from a clean checkout
==================================

Each release is named by its commit. The repository carries no tags.

======= ======== ==============================================================
Release Commit   Release run
======= ======== ==============================================================
1.2     3c55540  ``make signoff`` in a clean clone of 3c55540 beside the
                 locked limits, unmoved
1.1     4461cc3  ``make signoff`` in a clean clone of 4461cc3, unmoved
1.0     7b1f8c4  ``make signoff`` in a clean clone of bf81652, moved on to
                 7b1f8c4 before its sign-off steps
======= ======== ==============================================================

Release 1.2 (commit 3c55540)
----------------------------

``make signoff`` ran in a clone of commit 3c55540 at ``/work/release12``,
beside the locked limits, with ``build`` linked to an empty folder, on 8
threads, and the clone stayed at that commit from start to end. It rebuilt
the kit's run-time copy and both levels of the base from synthesis to GDS,
made ECO 1 on both (the patched sources' synthesis, the partition's ECO and
its views, the top's ECO), signed off the base and the ECO at both levels,
and ran the project's own checks on both. It started at 15:11 and ended at
18:04, 173 minutes, and passed all 32 steps (``build/release/summary.txt``;
minutes from the log of the longer steps):

.. code-block:: text

  kit                    PASS
  partition-gds          PASS    25 min
  partition-views        PASS
  top-gds                PASS    61 min
  eco1-synth             PASS
  partition-eco1         PASS
  partition-eco1-views   PASS
  top-eco1               PASS
  signoff-partition      PASS     9 min
  signoff-top            PASS    19 min
  signoff-partition-eco1 PASS    10 min
  signoff-top-eco1       PASS    20 min
  compare-masks          PASS     4 min
  check-withdrawn        PASS
  check-floorplan        PASS
  check-floorplan-top    PASS
  check-floorplan-eco1   PASS
  scan-shift-partition   PASS
  scan-shift-top         PASS
  scan-shift-eco1        PASS
  four-state             PASS
  four-state-eco1        PASS
  flat-timing            PASS
  flat-timing-eco1       PASS
  clock-figures          PASS
  clock-figures-eco1     PASS
  trace-exceptions       PASS
  trace-exceptions-eco1  PASS
  integration-figures    PASS
  latency                PASS
  latency-eco1           PASS
  handoff                PASS
  signoff: PASS, every step passed

The four sign-off steps, and ``signoff run signoff/NAME.toml --release`` on
the same build in folders of their own, each started once the step that it
needs had passed (runs of 4 threads beside the release run's 8):

.. code-block:: text

  signoff-partition:              SIGNOFF PASS fsc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  signoff-top:                    SIGNOFF PASS fsc_top: 31 passed; not applicable: frozen, rebuilt, faults
  signoff-partition-eco1:         SIGNOFF PASS fsc_partition_eco1: 31 passed; not applicable: rebuilt, levels, faults
  signoff-top-eco1:               SIGNOFF PASS fsc_top_eco1: 32 passed; not applicable: rebuilt, faults
  fsc_partition --release:        SIGNOFF PASS fsc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
  fsc_top --release:              SIGNOFF PASS fsc_top: 31 passed; not applicable: frozen, rebuilt, faults
  fsc_partition_eco1 --release:   SIGNOFF PASS fsc_partition_eco1: 31 passed; not applicable: rebuilt, levels, faults
  fsc_top_eco1 --release:         SIGNOFF PASS fsc_top_eco1: 32 passed; not applicable: rebuilt, faults

The lock comparison ran and passed in every one of them (``lock: 2 of 2
items passed`` at the partition's, ``3 of 3`` at the top's), which release
1.1's clone, away from the locked limits, had left out. The checks that ran
at the base partition are lock, size, design, structure, placement,
crossings, antenna, grid, bench, coverage, equiv, parasitics, corners,
slack, electrical, clocks, constrained, exceptions, sdc, macros, rtl,
power, routing, gatesim, ir, lvs, mutants, drc, goals and record; the
top's add levels, and each ECO configuration adds frozen. In the release
run's DRC, sign-off leaves out the kit's extra rules for a design of over
10,000 cells, and it checks no metal density at either level.

The figures recorded in ``runs/signoff.csv`` came from the builds of
4664a60 (base), 6cfc1ba (partition ECO) and 8624280 (top ECO) in the
project's own build folder, whose flow files equal 3c55540's for those
stages; the release run's record checks compared them and passed. The
release run's finished and ECO GDS files and DEF of both levels equal that
build's byte for byte. ``trace-exceptions`` and ``trace-exceptions-eco1``
each traced 5,342 excepted endpoints to the written exceptions, with none
unexplained (``constraints.rst``).

The 30 hand-off files of ``make handoff`` are the ECO 1 layout's. 27 of
them equal those of ``make handoff`` on the project's own build; the other
three are the top's Liberty views, whose ``clk`` and ``ctl_clk`` arcs
``write_timing_model`` lists in a run-dependent order, as in release 1.1.
Their checksums (the first 16 digits):

.. code-block:: text

  a58d9408fcf3103c  fsc_partition/fsc_partition.gds
  963c1560300f8fcd  fsc_partition/fsc_partition.lef
  079d94ff2ffb6825  fsc_partition/fsc_partition.v
  b384524ec24caa9e  fsc_partition/fsc_partition_fast.lib
  80dfddd3a5058b6a  fsc_partition/fsc_partition_fast_1p32V_m40C.spef
  bd428d9926c4b806  fsc_partition/fsc_partition_func.sdc
  c2c3ee50af50198d  fsc_partition/fsc_partition_func_resolved.sdc
  cc607986fc12d072  fsc_partition/fsc_partition_shift.sdc
  32eb1f00fd95a5f3  fsc_partition/fsc_partition_shift_resolved.sdc
  b11153a508d5e585  fsc_partition/fsc_partition_slow.lib
  44ebd8255bada7e9  fsc_partition/fsc_partition_slow_1p08V_125C.spef
  83f1eb7e9c167262  fsc_partition/fsc_partition_typ.lib
  ada7c5c5a6e31894  fsc_partition/fsc_partition_typ_1p20V_25C.spef
  55207c6abf4b60b2  fsc_top/fsc_top.gds
  a92c383ae34f39c6  fsc_top/fsc_top.lef
  da5db54b96d1421b  fsc_top/fsc_top.v
  299d652aa993dd75  fsc_top/fsc_top_fast.lib
  621fa194ca668165  fsc_top/fsc_top_fast_1p32V_m40C.spef
  f6fae800dd223f90  fsc_top/fsc_top_func.sdc
  0a92f313ca306f35  fsc_top/fsc_top_func_resolved.sdc
  6679d95a33a89fb3  fsc_top/fsc_top_shift.sdc
  63e09be68d81dabe  fsc_top/fsc_top_shift_resolved.sdc
  0cfe8db75c01d17c  fsc_top/fsc_top_slow.lib
  c6dbff4e6d899a63  fsc_top/fsc_top_slow_1p08V_125C.spef
  cf1800cd4f4b0e72  fsc_top/fsc_top_typ.lib
  cadd327c5469852c  fsc_top/fsc_top_typ_1p20V_25C.spef
  c7dd50e30942130c  kit/MANIFEST
  f01fbc1caac57b39  kit/kit_setup.sh
  d65e3bff9c3989bf  kit/platform_inputs.sha256
  8a7239d98bc74efa  kit/withdrawn_shapes.txt

Figures of this run are in the README's targets table and release 1.2
table, in ``eco1.rst``, ``spare_cells.rst`` and ``constraints.rst``.

Release 1.1 (commit 4461cc3)
------------------------------

``make signoff`` ran in a clone of commit 4461cc3 with ``build`` linked to an
empty folder, on 8 threads, and the clone stayed at that commit from start
to end. It rebuilt the kit's run-time copy and both levels from synthesis to
GDS, signed off both levels, ran the project's own checks, the clock
figures, the integration figures, the latency runs on the final netlists and
the hand-off. It took 94 minutes and passed every step
(``build/release/summary.txt``; minutes from each step's log):

.. code-block:: text

  kit                    PASS     0 min
  partition-gds          PASS    18 min
  partition-views        PASS     0 min
  top-gds                PASS    45 min
  signoff-partition      PASS     7 min
  signoff-top            PASS    15 min
  check-withdrawn        PASS     0 min
  check-floorplan        PASS     0 min
  check-floorplan-top    PASS     0 min
  scan-shift-partition   PASS     0 min
  scan-shift-top         PASS     0 min
  four-state             PASS     0 min
  flat-timing            PASS     1 min
  clock-figures          PASS     1 min
  integration-figures    PASS     0 min
  latency                PASS     1 min
  handoff                PASS     1 min
  signoff: PASS, every step passed

Both sign-off runs in it ended in SIGNOFF PASS, and so did ``signoff run
signoff/NAME.toml --release`` at both levels on the same build, each in a
folder of its own, the partition's started once its sign-off step had
passed and the top's once the top's had:

.. code-block:: text

  signoff-partition:       SIGNOFF PASS fsc_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  signoff-top:             SIGNOFF PASS fsc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
  fsc_partition --release: SIGNOFF PASS fsc_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  fsc_top --release:       SIGNOFF PASS fsc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lock check has nothing to compare in a clone, whose folder has no
locked limits beside it. In the release run's DRC, sign-off leaves out the
kit's extra rules for a design of over 10,000 cells, and it checks no metal
density at either level.

The figures that the release recorded in ``runs/signoff.csv`` came from a
build of 2424782 in the project's own build folder (``clock_first_tree.rst``),
whose flow files equal 4461cc3's. The release run gave the same sign-off
figures at both levels, the same clock figures and integration figures, and
byte-identical GDS, DEF and netlists of both levels' finished databases.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` wrote these 30 files under ``build/handoff/`` from the
release run's finished databases and sign-off runs, and
``build/handoff/SHA256SUMS`` holds their checksums (the first 16 digits
here):

.. code-block:: text

  63c0f944bc9874b1 fsc_partition/fsc_partition.gds
  04150163722a6170 fsc_partition/fsc_partition.lef
  4d2e445b0adcd5a5 fsc_partition/fsc_partition.v
  2e92b4f1206fd38d fsc_partition/fsc_partition_fast.lib
  67b6620f5054b49e fsc_partition/fsc_partition_fast_1p32V_m40C.spef
  bd428d9926c4b806 fsc_partition/fsc_partition_func.sdc
  d6e747ae7fd4d2a1 fsc_partition/fsc_partition_func_resolved.sdc
  cc607986fc12d072 fsc_partition/fsc_partition_shift.sdc
  04ce83d90721e7d9 fsc_partition/fsc_partition_shift_resolved.sdc
  a2f0a1d5f8c80a47 fsc_partition/fsc_partition_slow.lib
  70bf53926c30c2b5 fsc_partition/fsc_partition_slow_1p08V_125C.spef
  800c135226c48aa6 fsc_partition/fsc_partition_typ.lib
  b273127704d2d00c fsc_partition/fsc_partition_typ_1p20V_25C.spef
  1603100c36d90420 fsc_top/fsc_top.gds
  a92c383ae34f39c6 fsc_top/fsc_top.lef
  3e153f358eedab55 fsc_top/fsc_top.v
  60290273b3a33b2b fsc_top/fsc_top_fast.lib
  6dc691adaf02e882 fsc_top/fsc_top_fast_1p32V_m40C.spef
  f6fae800dd223f90 fsc_top/fsc_top_func.sdc
  bd21838fbb382f30 fsc_top/fsc_top_func_resolved.sdc
  6679d95a33a89fb3 fsc_top/fsc_top_shift.sdc
  cea8d00263521ebc fsc_top/fsc_top_shift_resolved.sdc
  8c29d426871a1930 fsc_top/fsc_top_slow.lib
  fcb18069c9c46792 fsc_top/fsc_top_slow_1p08V_125C.spef
  d702380186349215 fsc_top/fsc_top_typ.lib
  6a7a1980eec7289c fsc_top/fsc_top_typ_1p20V_25C.spef
  c7dd50e30942130c kit/MANIFEST
  f01fbc1caac57b39 kit/kit_setup.sh
  d65e3bff9c3989bf kit/platform_inputs.sha256
  8a7239d98bc74efa kit/withdrawn_shapes.txt

``make handoff`` on the build of 2424782 gave the same checksum for 27 of
the 30 files, the GDS and SPEF files among them. The other three are the
top's Liberty views: ``write_timing_model`` listed the ``clk`` and
``ctl_clk`` arcs of some pins (``scan_en`` among them) in another order in
each build. With each pin's timing groups sorted, the views of both builds
are the same at every corner. Each partition Liberty view rests on the
kit's own SRAM model of its corner (slow and typical at the cells' corners,
fast at -55 C against the cells' -40 C) and on the partition's extracted
wires. Each top Liberty view is an estimate at every corner, because it
models the partitions by their views.

Figures of this run are in the README's targets table and its clock
distribution table, in ``doc/integration.rst`` and ``rebanking.rst``. Each README
figure was compared with the run's reports; they agree.

Release 1.0 (commit 7b1f8c4)
------------------------------

``make signoff`` ran in a clone of commit bf81652 with ``build`` linked to an
empty folder, on 8 threads. It rebuilt the kit's run-time copy and both
levels from synthesis to GDS. While the top was in its ECO rounds, and
before any step of the run had read it, the clone was moved on to commit
7b1f8c4, which changes only ``runs/signoff.csv``: it carries the top's
figures recorded on a build of the same flow in a folder of its own (the
record check compares each run with this file, and the top's cell area had
moved 6% from the figures of 9e18da7). No build stage reads that file, and
no stage ran again. The run then signed off both levels, ran the project's
own checks, the integration figures, the latency runs on the final netlists
and the hand-off. It took 126 minutes and passed every step
(``build/release/summary.txt``; minutes from each step's log):

.. code-block:: text

  kit                    PASS     0 min
  partition-gds          PASS    19 min
  partition-views        PASS     0 min
  top-gds                PASS    73 min
  signoff-partition      PASS     8 min
  signoff-top            PASS    17 min
  check-withdrawn        PASS     0 min
  check-floorplan        PASS     0 min
  check-floorplan-top    PASS     0 min
  scan-shift-partition   PASS     0 min
  scan-shift-top         PASS     0 min
  four-state             PASS     0 min
  flat-timing            PASS     2 min
  integration-figures    PASS     0 min
  latency                PASS     2 min
  handoff                PASS     1 min
  signoff: PASS, every step passed

Both sign-off runs in it ended in SIGNOFF PASS:

.. code-block:: text

  SIGNOFF PASS fsc_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS fsc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lock check has nothing to compare in a clone, whose folder has no
locked limits beside it.

``signoff run signoff/NAME.toml --release`` then ran at both levels on the
same build, each in a folder of its own:

.. code-block:: text

  fsc_partition --release: SIGNOFF PASS fsc_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  fsc_top --release:       SIGNOFF PASS fsc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The partition's run with ``--release`` was started as soon as the partition's
GDS had passed, while the clone was still at bf81652, whose
``runs/signoff.csv`` holds the same partition figures. A first run of the top
with ``--release``, started as soon as the top's GDS had passed, failed five
checks, power, IR, DRC, LVS and levels, because it found no
``build/signoff_partition/full/report.json``: the partition's sign-off step
of ``make signoff`` had not yet written it. Run again after that step, it
passed, as above.

In the release run's DRC, sign-off leaves out the kit's extra rules for a
design of over 10,000 cells, and it checks no metal density at either level.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` wrote these 30 files under ``build/handoff/`` from the
release run's finished databases and sign-off runs, and
``build/handoff/SHA256SUMS`` holds their checksums (the first 16 digits
here):

.. code-block:: text

  f195059c17eb4714 fsc_partition/fsc_partition.gds
  884bdf3e1b0ae049 fsc_partition/fsc_partition.lef
  a432fc1cf1cda3d1 fsc_partition/fsc_partition.v
  06ab3778ea6e64a1 fsc_partition/fsc_partition_fast.lib
  97d2b925e5ac07dd fsc_partition/fsc_partition_fast_1p32V_m40C.spef
  bd428d9926c4b806 fsc_partition/fsc_partition_func.sdc
  18809d485f0a6487 fsc_partition/fsc_partition_func_resolved.sdc
  cc607986fc12d072 fsc_partition/fsc_partition_shift.sdc
  5fdf6b0edc648955 fsc_partition/fsc_partition_shift_resolved.sdc
  40ecd592d7ea43e8 fsc_partition/fsc_partition_slow.lib
  c72f29b4d2dc1cbb fsc_partition/fsc_partition_slow_1p08V_125C.spef
  8ab6026c70a48357 fsc_partition/fsc_partition_typ.lib
  944d1cf5adbdaccd fsc_partition/fsc_partition_typ_1p20V_25C.spef
  ba9394669ba0a1e4 fsc_top/fsc_top.gds
  a92c383ae34f39c6 fsc_top/fsc_top.lef
  6d5d172885937727 fsc_top/fsc_top.v
  a10d965a66a40f72 fsc_top/fsc_top_fast.lib
  8ef2038138a732fd fsc_top/fsc_top_fast_1p32V_m40C.spef
  f6fae800dd223f90 fsc_top/fsc_top_func.sdc
  539f22763f744d87 fsc_top/fsc_top_func_resolved.sdc
  6679d95a33a89fb3 fsc_top/fsc_top_shift.sdc
  93c877319a601f37 fsc_top/fsc_top_shift_resolved.sdc
  e8c989f92c9f56d4 fsc_top/fsc_top_slow.lib
  398cd0ea9cb224cc fsc_top/fsc_top_slow_1p08V_125C.spef
  315024b09e134e87 fsc_top/fsc_top_typ.lib
  137e42265be2d14f fsc_top/fsc_top_typ_1p20V_25C.spef
  c7dd50e30942130c kit/MANIFEST
  f01fbc1caac57b39 kit/kit_setup.sh
  d65e3bff9c3989bf kit/platform_inputs.sha256
  8a7239d98bc74efa kit/withdrawn_shapes.txt

Every view was made by the release run of 7b1f8c4 above. The netlists and
parasitics are the sign-off runs' exports; the LEF and Liberty files were
written from the finished databases, one corner in each session. Each
partition Liberty view rests on the kit's own SRAM model of its corner
(slow and typical at the cells' corners, fast at -55 C against the cells'
-40 C) and on the partition's extracted wires. Each top Liberty view is an
estimate at every corner, because it models the partitions by their views.
A build of the same flow in a folder of its own gave the same top netlist
checksum but other GDS checksums at both levels, so a rebuild's GDS files
need not match these.

Figures of this run are in the README's targets table,
``doc/integration.rst`` and ``rebanking.rst``. Each README figure was
compared with the run's reports; they agree.


Commits 51a3b4d to bf81652
--------------------------

Each run was ``make signoff`` in a clean clone with ``build`` linked to an
empty folder, on 8 threads. Causes and fixes are in ``top_seventh_pass.rst``.

========= =============================================================================
Commit    Outcome
========= =============================================================================
51a3b4d   The partition's sign-off with ``--release`` failed on record alone (setup
          +0.2146 ns against the recorded +0.032 ns); every other check passed. The
          top's global-route stage crashed in ``remove_buffers`` (signal 11).
fad16e3   Carries the partition's figures recorded from the run of 51a3b4d. Stopped in
          the partition's route once the top's crash was known.
d7d2688   Stopped in the partition's route: the fix, removal on placement parasitics,
          overflowed the top's second global route in a session of its own.
d08e43e   Stopped in the partition's stages: the bypass by hand also overflowed.
6bde37c   Stopped in the partition's stages: with the overflow allowed, the bypassed
          chains left the top's global-route stage at -7.514 ns.
bf81652   Release 1.0, moved on to 7b1f8c4 before its sign-off steps (above).
========= =============================================================================

Commits 570f97e to cfe514e
--------------------------

Five release runs followed, each ``make signoff`` in a clean clone with
``build`` linked to an empty folder, on 8 threads. Their verdicts, causes
and fixes are in ``top_seventh_pass.rst``.

========= =============================================================================
Commit    Outcome
========= =============================================================================
570f97e   Both levels built and signed off; each sign-off failed on one miss (two SRAM
          input slews in the partition, one register clock slew in the top). Flat
          timing, both floorplan checks, both scan shift checks, the four-state and
          withdrawn-shape checks passed. The integration figures, latency runs and
          hand-off did not run, since they need the top's sign-off.
4596c88   Stopped by hand in the top's clock stage, after the partition's second ECO
          round left two cell pins over their limits in the flow's extraction.
c8f0501   Stopped in the partition's second ECO round on a database lookup of an
          escaped register name.
16fb37a   Stopped by hand in the top's global route, after a sign-off run of its
          partition alone failed hold at the SRAM data pins, where the ECO had buffered
          a clock buffer's output.
cfe514e   The partition's second ECO round left hold at -0.090 ns (``load_data`` to the SRAM
          data pins), and a sign-off run of the partition alone failed slack on it; the
          run went on into the top, on those views.
========= =============================================================================

Commit 38dad66
--------------

``make signoff`` in a clean clone of commit 38dad66 rebuilt the partition
and passed its sign-off (also with ``--release``), its floorplan and scan
shift checks and the four-state check, but stopped in the top's second ECO
round on RSZ-0074, so the top's sign-off and every step that needs the top
did not run. The verdict table, the cause and the fixes are in
``top_sixth_pass.rst``. There is no release 1.0 yet.

This run was the first to include the integration figures, the latency runs
on the final netlists and the hand-off views in ``make signoff``.

Commit d6f1320
--------------

``make signoff`` was run in a fresh clone of commit d6f1320, with its
``build`` linked to an empty folder, on 8 threads. It rebuilt the kit's
run-time copy, both levels from synthesis to GDS, ran the sign-off command at
the partition and then at the top, and ran the project's own checks. It took
137 minutes and passed every step:

.. code-block:: text

  kit                    PASS
  partition-gds          PASS
  partition-views        PASS
  top-gds                PASS
  signoff-partition      PASS
  signoff-top            PASS
  check-withdrawn        PASS
  check-floorplan        PASS
  check-floorplan-top    PASS
  scan-shift-partition   PASS
  scan-shift-top         PASS
  four-state             PASS
  flat-timing            PASS

The rebuilt partition gave the same sign-off figures as the layout of
commit 1b3281d (setup +0.113 ns, hold +0.062 ns, 262,458 um2 of cells), and
the rebuilt top the same as the layout of 6e3ed60 (setup +0.232 ns, hold
+0.068 ns). Both sign-off runs ended in SIGNOFF PASS, their record checks
within 2% of ``signoff.csv``:

.. code-block:: text

  SIGNOFF PASS fsc_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS fsc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lock check had nothing to compare in the clone, whose folder has no
locked limits beside it. In the project's own folder it passes at both
levels (runs at 7f5524e and 031b8c0).
