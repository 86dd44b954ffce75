Release runs from a clean checkout
==================================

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
