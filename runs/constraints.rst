Timing exceptions of the top
============================

``fsc_top`` is timed in two modes, ``func`` and ``shift``, each from its own
SDC (``constraints/fsc_top_func.sdc`` and ``constraints/fsc_top_shift.sdc``).
Every path exception of the top is on one of the two asynchronous reset
inputs, ``rst_n`` and ``ctl_rst_n``. Each input gets a ``set_max_delay
-ignore_clock_latency`` of one period of its domain's clock and a
``set_false_path -hold``. Two ``set_case_analysis`` lines on ``test_mode`` and
``scan_en`` select each mode. ``fsc_partition`` has no path exception, so
its sign-off reports 0 excepted endpoints.

The reset scheme behind these exceptions is described in the Zippeite-FSC
specification, section Clocks, resets and modes. In ``func`` each reset pin
reaches only its synchronizer. In ``shift`` ``test_mode`` bypasses the
synchronizers, so each pin reaches every register of its domain.

Exceptions
----------

The counts are from release 1.1, at the slow corner (1.08 V, 125 C), which
is the first corner of each mode and the one that the sign-off counts.

.. list-table::
   :header-rows: 1
   :widths: 8 22 16 44 10

   * - Mode
     - SDC line
     - Command
     - Reason, as written above it
     - Endpoints
   * - ``func``
     - ``fsc_top_func.sdc:20``, ``:21``
     - ``set_case_analysis``
     - Functional mode, with scan shift and the clock-gate test enable held
       off.
     - not counted
   * - ``func``
     - ``fsc_top_func.sdc:76``
     - ``set_max_delay -ignore_clock_latency 8.333 -from rst_n``
     - Each pin reaches only the first stage of its domain's synchronizer.
       Bound that wire to one period of the domain's clock and skip hold,
       because the pin may change at any time and the synchronizer resolves
       it. The input delays only make each pin a clocked start point for the
       first stage.
     - 2
   * - ``func``
     - ``fsc_top_func.sdc:77``
     - ``set_false_path -hold -from rst_n``
     - As for line 76.
     - 2
   * - ``func``
     - ``fsc_top_func.sdc:78``
     - ``set_max_delay -ignore_clock_latency 16.666 -from ctl_rst_n``
     - As for line 76.
     - 2
   * - ``func``
     - ``fsc_top_func.sdc:79``
     - ``set_false_path -hold -from ctl_rst_n``
     - As for line 76.
     - 2
   * - ``shift``
     - ``fsc_top_shift.sdc:17``, ``:18``
     - ``set_case_analysis``
     - Scan shift, with every clock gate held open.
     - not counted
   * - ``shift``
     - ``fsc_top_shift.sdc:55``
     - ``set_max_delay -ignore_clock_latency 40.0 -from rst_n``
     - Bound the assertion and skip hold. In test mode the reset bypasses its
       synchronizer and reaches every register from the pin. The tester
       moves both resets only between shift cycles, so each is bounded by one
       shift period.
     - 2,577
   * - ``shift``
     - ``fsc_top_shift.sdc:56``
     - ``set_false_path -hold -from rst_n``
     - As for line 55.
     - 2,577
   * - ``shift``
     - ``fsc_top_shift.sdc:57``
     - ``set_max_delay -ignore_clock_latency 40.0 -from ctl_rst_n``
     - As for line 55.
     - 94
   * - ``shift``
     - ``fsc_top_shift.sdc:58``
     - ``set_false_path -hold -from ctl_rst_n``
     - As for line 55.
     - 94
   * -
     -
     -
     - Total, as the sign-off's ``excepted_endpoints``
     - 5,350

Every one of the 5,350 counts belongs to one of these eight path exceptions.
No endpoint changes under the exceptions without being matched by the
exception that changes it, and every matching exception has a written reason.

How the count is made
---------------------

The trace counts, for each mode and each path exception (false paths,
multicycle paths, max and min delays and clock groups), the distinct pins at
which a path that the exception's ``-from``, ``-through`` and ``-to`` select
ends. A pin therefore counts once for each exception that reaches it and
once more in the other mode. Case analysis sets the mode and is not counted.
Counted this way, release 1.1 gives 5,350, the figure that the sign-off run
reports as ``excepted_endpoints``.

The 5,350 counts fall on 2,673 distinct pins: 4 in ``func``, 2,671 in
``shift``, and 2 (the synchronizers' first stages) in both.

Endpoints by exception
----------------------

A ``set_max_delay -from`` a port bounds every path from that port, including
paths that end at a pin with no timing check. Antenna diode inputs on the
reset tree, and in ``func`` the bypass mux input that case analysis
disconnects, are counted for that reason. The hold false path changes nothing
at those pins, because they carry no hold check.

.. list-table::
   :header-rows: 1

   * - SDC line
     - Register ``RESET_B``
     - Synchronizer first stage ``D``
     - Partition ``rst_n``
     - Antenna diode ``A``
     - Bypass mux ``A1``
     - Total
   * - ``fsc_top_func.sdc:76``, ``:77``
     - 0
     - 1
     - 0
     - 0
     - 1
     - 2 each
   * - ``fsc_top_func.sdc:78``, ``:79``
     - 0
     - 1
     - 0
     - 0
     - 1
     - 2 each
   * - ``fsc_top_shift.sdc:55``, ``:56``
     - 2,564
     - 1
     - 4
     - 8
     - 0
     - 2,577 each
   * - ``fsc_top_shift.sdc:57``, ``:58``
     - 93
     - 1
     - 0
     - 0
     - 0
     - 94 each

The bypass muxes are ``_19819_`` (core) and ``_19818_`` (control), and the
first stages are ``u_core_reset_sync.stage1`` and ``u_ctl_reset_sync.stage1``.
Line 55 changes the timing of all of its 2,577 pins and line 56 that of 2,569,
all but the eight diodes. In ``func`` lines 77 and 79 each change one pin,
the first stage.

Changes from release 1.0
------------------------

Release 1.0 counted 5,344. The constraints are the same in both releases, and
the difference lies in the layout alone.

.. list-table::
   :header-rows: 1

   * - SDC line
     - Release 1.0
     - Release 1.1
   * - ``fsc_top_func.sdc:76`` to ``:79``
     - 2 each
     - 2 each
   * - ``fsc_top_shift.sdc:55``, ``:56``
     - 2,574 each
     - 2,577 each
   * - ``fsc_top_shift.sdc:57``, ``:58``
     - 94 each
     - 94 each
   * - Total
     - 5,344
     - 5,350

The six added counts are three more antenna diodes on the core reset tree,
each matched by both line 55 and line 56 of ``fsc_top_shift.sdc``. No
register pin was added or removed. By name, against release 1.0, these pins
are new and are taken by lines 55 and 56:

* ``ANTENNA_325/A``, ``ANTENNA_326/A``, ``ANTENNA_327/A`` and
  ``ANTENNA_328/A``, four diodes on one reset net (``net14903``) that drives
  ``u_loader.holding[23]`` and ``ld_wdata[56]`` among others.
* ``partition_diode_801/A``, ``partition_diode_1701/A``,
  ``partition_diode_2517/A`` and ``partition_diode_3415/A``, the diodes at
  the ``rst_n`` pins of ``u_part0`` to ``u_part3``.

These pins of release 1.0 are gone: ``ANTENNA_308/A`` (one diode on
``net14838``) and ``partition_diode_798/A``, ``partition_diode_1698/A``,
``partition_diode_2512/A`` and ``partition_diode_3410/A``. The partition pin
diodes were renumbered when the layout was rebuilt, so eight pins are new,
five are gone and the net change is three. Antenna repair can move the figure
by two for each diode that it adds to or removes from the ``shift`` reset
tree, without any change to the constraints.

Release 1.2
-----------

The constraints are unchanged. ``make trace-exceptions`` on the top's ECO 1
sign-off run (build of 8624280 in the project's own build folder, which the
release run of release 1.2 repeats as ``trace-exceptions`` and
``trace-exceptions-eco1``) traced all 5,342 counts to the same eight path
exceptions and found no unexplained endpoint (``unexplained.txt`` is
empty):

.. list-table::
   :header-rows: 1

   * - SDC line
     - Register ``RESET_B``
     - Synchronizer first stage ``D``
     - Partition ``rst_n``
     - Antenna diode ``A``
     - Bypass mux ``A1``
     - Total
   * - ``fsc_top_func.sdc:76``, ``:77``
     - 0
     - 1
     - 0
     - 0
     - 1
     - 2 each
   * - ``fsc_top_func.sdc:78``, ``:79``
     - 0
     - 1
     - 0
     - 0
     - 1
     - 2 each
   * - ``fsc_top_shift.sdc:55``, ``:56``
     - 2,564
     - 1
     - 4
     - 4
     - 0
     - 2,573 each
   * - ``fsc_top_shift.sdc:57``, ``:58``
     - 93
     - 1
     - 0
     - 0
     - 0
     - 94 each

Against release 1.1's 5,350, the eight fewer counts are four antenna
diodes, each matched by lines 55 and 56: release 1.1 had ``ANTENNA_325`` to
``ANTENNA_328`` on one core reset net, and the 1.2 layout has no diode on
the reset trees besides those at the partitions' pins. The four diodes
that remain are those at the partitions' ``rst_n`` pins
(``partition_diode_799``, ``_1699``, ``_2513`` and ``_3411``). The register
count is release 1.1's: the spare flip-flops have their reset pins tied
low, so no exception reaches them, and the stall flag's flip-flop is in the
partition, which the top times by its view. The trace of the ECO run read
the partition's base views, whose pins equal the ECO views'.

Tracing the exceptions yourself
-------------------------------

``scripts/trace_exceptions.tcl`` traces the top in an OpenSTA session of its
own, one for each mode at the slow corner. It reads these files and no
others:

* the final netlist ``layout/final.v`` and the extracted
  ``parasitics/slow_1p08V_125C.spef`` of a sign-off run folder,
* the kit's ``sg13g2_stdcell_slow_1p08V_125C.lib``, the slow Liberty of both
  SRAMs and the partition's ``fsc_partition_slow.lib``,
* each mode's resolved SDC (``fsc_top_func_resolved.sdc`` and
  ``fsc_top_shift_resolved.sdc``), which ``make resolved-sdc`` writes with the
  port budgets placed on the finished database,
* each mode's SDC as written, for the exception lines and the comments above
  them,
* ``excepted_endpoints`` in the run's ``report.json``, which is printed and
  never judged.

The session reads the resolved SDC with its path exceptions held back and
times every endpoint at setup and hold. It applies the resolved exceptions,
removes them again, and then applies the path exceptions of the written SDC
one at a time, in the order of the file. For each one it records the
endpoints of the paths that its ``-from``, ``-through`` and ``-to`` select,
just before and just after it takes effect, and the endpoints whose worst
paths change. An exception's count therefore includes pins without a timing
check that it bounds, such as the antenna diodes on the reset tree.

An endpoint is unexplained when the written exceptions time it differently
from the resolved SDC, when an exception changes it without selecting it, or
when the exception that selects it has no comment above its group of
commands. The script prints one line for each exception with its SDC line,
count, command and reason, then the total with the sign-off's figure beside
it, and a line saying so when the two differ. It exits non-zero on an
unexplained endpoint, a missing input, an exception line that it cannot read
or place (one inside another command, or one that uses a Tcl variable) and a
session that fails or runs past 30 minutes.

::

   make -f checks.mk trace-exceptions
   make -f checks.mk trace-exceptions TRACE_EXCEPTIONS_BASELINE=OLD_WORK/top
   make -f checks.mk trace-exceptions-selftest
   tclsh scripts/trace_exceptions.tcl OUT RESOLVED WORK -libs "LIBS" shift=copy_of_shift.sdc

The make targets first resolve both SDC files into
``build/checks/exceptions/resolved`` from ``build/fsc_top/finish/fsc_top.odb``
and the run's parasitics, and then trace ``build/signoff_top/full``. A
baseline lists the endpoints that are new or gone against an earlier trace.
``MODE=FILE`` replaces the written SDC of one mode, while the timing still
comes from the resolved SDC, so a copy without one exception leaves the
endpoints of that exception unexplained. The self-test relies on this. It
traces the constraints as written, then a copy of the shift SDC without the
hold false path of ``rst_n``, and passes only when the first trace passes and
the second fails with exactly the pins that the dropped line changed left
unexplained. ``WORK/attribution.tsv`` holds one row for each counted
endpoint with its mode, pin, command, SDC line and whether the exception
changes it.

The sign-off computes its own figure. The trace counts an exception with the
exceptions above it in the file already in force, while the sign-off, as
described above, counts it with the max and min delays in force. The two
totals can therefore differ when a false path or multicycle path is written
above a max or min delay on the same paths. In both top SDC files each max
delay stands above the hold false path of the same port, and the totals
agree on both releases.

Results of the trace
--------------------

.. list-table::
   :header-rows: 1

   * - Sign-off run
     - Figure
     - Traced
     - Unexplained
     - Result
   * - Release 1.1 top
     - 5,350
     - 5,350
     - 0
     - PASS
   * - Release 1.0 top
     - 5,344
     - 5,344
     - 0
     - PASS
   * - Release 1.1 top, ``shift`` SDC without line 56
     - 5,350
     - 2,773
     - 2,569
     - FAIL, as expected

The per-exception counts of both releases are those of the tables above.
11,322 endpoints are timed in each mode before any exception is applied. In
the failing run the 2,569 unexplained pins are the ones that line 56 changes
in the full trace, which is every pin that it selects except the eight
diodes. With the release 1.0 trace as baseline, the release 1.1 trace lists
the eight new and five gone diodes of the section on release 1.0, as 16 rows new
and 10 gone. Only the slow corner was traced. The fast and typical corners,
the paths that case analysis removes and the partition level were not
traced with this script.
