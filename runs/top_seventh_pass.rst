Top: seventh pass, ECO setup repair by sizing, and input hold for flat timing
=============================================================================

The sixth pass left two causes open (``top_sixth_pass.rst``): each ECO
round lost 0.2 to 0.4 ns on the shot cycle counter's path to
``u_part2/run_stop_i`` once it routed every net again, and the second round's
setup repair stopped on RSZ-0074. Flat timing also missed hold on the
readout inputs by 0.026 ns. The trials below ran on the routed top of the
release run of 38dad66 (``build/fsc_top/route`` of that run, copied into a
folder of its own), each with the ECO's own scripts run by hand with each
round's settings, on 8 threads.

Keeping the wires of untouched nets
-----------------------------------

Two copies of ``flow/lib/eco.tcl`` outside the repository removed only the
wires of the nets that the round touched. In the first, every net kept its
guides; in the second, the untouched nets lost their guides, so that the
detailed router would route only the touched ones (1,370 wires in track
assignment, against 207,289 with every net on its guides). Both stopped in
the detailed router's first iteration, on its own wires from the route
stage:

.. code-block:: text

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.96, 1434.72) end=(11.04, 1434.3), layer Metal3 on net rdo_ack_o[2]
  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(100.8, 1205.82) end=(101.28, 1221.78), layer Metal2 on net result_arrived\[5\]

The router reports 42 such wires, all on nets to a port or to a partition's
pin. The two decoded from the database (the nets above) each start with an
extended point (``POINT_EXT`` in the database's wire encoding) at the pin;
the other 40 were not decoded. So every signal wire is still removed
before each round's route.

Why repair_timing did not buffer
--------------------------------

On the same routed database, with its extracted parasitics read at both
corners and the incremental global route started as the ECO starts it,
``repair_timing -setup`` reported ``RSZ-0075 makeBufferedNet failed`` for
every driver that it tried to buffer on the failing path (``_19678_/Y``,
``place12207/X``, ``_15739_/Y`` and others, 42 times), and then stopped on
``RSZ-0074`` on ``net13419``, in the first round's place as well. Setting the
parasitics source to placement (``est::set_parasitics_src placement``)
after the extraction did not change that. Without the incremental global
route, a pin swap crashed in ``grt::GlobalRouter::addDirtyNet``. The first
round of the release run had reached +0.041 ns by six pin swaps alone, and
its route then showed the path at -0.413 ns.

The path's largest stage is ``_19678_``, an ``sg13g2_a21oi_2`` that drives
184 fF to the buffer that feeds the four partitions' ``run_stop_i``: 0.96 ns
with a slew of 1.20 ns after the route stage. The strongest ``a21oi`` is
``_2``, so sizing cannot help it.

Fix
---

Commit 570f97e:

- The ECO takes the paths within a slack limit of the setup limit at the
  slow corner, and every signal net on them over a load limit whose driver
  is a kit cell short of size 8 or 16 gets an ``sg13g2_buf_8`` beside the
  driver, which takes the whole net (``eco_buffer_critical_loads`` in
  ``flow/lib/eco.tcl``).
- The top sets the limits to 0.3 ns and 100 fF, and runs both setup repairs
  with ``-skip_buffering -skip_gate_cloning`` (``flow/fsc_top/eco.tcl``).
- Before its hold repair, the top moves the least input delay of every input
  timed against ``clk`` 0.25 ns earlier (``eco_tighten_input_holds``). The
  constraints cannot replace an input delay that has a reference pin, so
  each one is set again from ``write_sdc``'s text with the same clock and
  reference pin. The tighter delays hold only in the round's own session,
  whose last timing report reads them too. The reason is flat timing: the
  top's sign-off counts the input budgets from the mean of its 2,566
  registers, and flat timing of 1674ab0 from the mean of all 10,614, which
  the partitions' earlier clocks put 0.26 ns earlier at the slow corner
  (section below).
- The partition sets none of the three, and its ECO runs as before.

Result on the same database
---------------------------

.. code-block:: text

  eco: buffered _19678_/Y (sg13g2_a21oi_2) at 183.7 fF
  eco: 1 weak drivers over 100 fF on 3 paths within 0.300 ns of the setup limit buffered
  eco: 67 least input delays of clk moved 0.250 ns earlier for the hold repair
  [INFO RSZ-0032] Inserted 99 hold buffers.
  eco: 122 cells new, resized or not movable
  eco: detailed route left 0 violations
  flow: eco slow-corner setup WNS 0.363 ns, TNS 0.000 ns; fast-corner hold WNS -0.003 ns
  ...
  eco: 9 cells new, resized or not movable
  eco: detailed route left 0 violations
  flow: eco2 slow-corner setup WNS 0.360 ns, TNS 0.000 ns; fast-corner hold WNS 0.075 ns

The hold figures are read against the tightened inputs: the first round's
-0.003 ns is ``gen_ready_i[4]``, +0.247 ns against its budget. After the
second round the shot cycle counter's path to ``u_part2`` has +0.391 ns,
with the new buffer driving 159 fF, and the worst setup path is +0.360 ns.
No pin is over the rounds' slew limit of 2.38 ns. This database was not
finished or signed off; the release run of 570f97e builds the top again on
the partition's new views (next section).

The partition at 570f97e
------------------------

The ECO's pin-shape check of commit 5a7e74e also changes the partition's
rounds: it joins six more pins to their guides in the first round, so its
routes differ from those of 0c7d83a. A rebuild of the partition in a folder
of its own with the ECO of this commit read, from the flow's own extraction:

.. code-block:: text

  flow: route slow-corner setup WNS 0.129 ns, TNS 0.000 ns; fast-corner hold WNS -0.036 ns
  flow: eco slow-corner setup WNS 0.026 ns, TNS 0.000 ns; fast-corner hold WNS 0.001 ns
  flow: eco2 slow-corner setup WNS 0.109 ns, TNS 0.000 ns; fast-corner hold WNS 0.050 ns

Its stages up to the route stage gave the same figures as the build of
0c7d83a. The partition is therefore signed off again in the release run,
and the top is built on the new partition's views.

Flat-timing mean arrival
------------------------

From ``make flat-timing`` on 1674ab0 (top) and 0c7d83a (partition), slow
corner:

.. code-block:: text

  clk      top          2566 registers, arrival   3.216 to   4.346 ns, mean   3.810 ns
  clk      u_part0      2012 registers, arrival   3.255 to   4.049 ns, mean   3.655 ns
  clk      u_part1      2012 registers, arrival   3.200 to   3.996 ns, mean   3.602 ns
  clk      u_part2      2012 registers, arrival   2.829 to   3.579 ns, mean   3.207 ns
  clk      u_part3      2012 registers, arrival   3.017 to   3.797 ns, mean   3.411 ns

The mean of all 10,614 registers is 3.551 ns, 0.259 ns before the top's own.
A 0.25 ns move on top of the rounds' hold margins (0.08 and 0.06 ns) leaves
the inputs at least 0.05 ns at the slow corner when timed flat. The fast
corner's spread is smaller (``u_part2`` 0.182 ns early). The top's tree was
not changed: holding the tree to the partitions' arrival would move every
path between the top and the partitions and needs a run from the clock
stage.

Release run of 570f97e
----------------------

``make signoff`` in a clean clone of commit 570f97e, with ``build`` linked
to an empty folder, on 8 threads, built both levels in 105 minutes to the
top's GDS:

.. code-block:: text

  kit                    PASS
  partition-gds          PASS
  partition-views        PASS
  top-gds                PASS
  signoff-partition      FAIL
  signoff-top            FAIL
  check-withdrawn        PASS
  check-floorplan        PASS
  check-floorplan-top    PASS
  scan-shift-partition   PASS
  scan-shift-top         PASS
  four-state             PASS
  flat-timing            PASS
  integration-figures    NOT RUN
  latency                NOT RUN
  handoff                NOT RUN

The partition's stages gave the figures of the rebuild above. Its sign-off
failed on one net:

.. code-block:: text

  FAIL  electrical   17 of 19 items passed, 94 s
        fail slew/func/fast_1p32V_m40C: 2 pins over; worst u_fetch.u_bank0.u_sram/A_DIN[52] 0.387 ns (at most 0.38), u_fetch.u_bank1.u_sram/A_DIN[52] 0.3862 ns (at most 0.38)
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF FAIL fsc_partition (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults

Sign-off holds an SRAM's input slew to the last point of its timing tables,
0.38 ns at the fast corner and 0.5952 ns at the slow one. ``load_data[52]``
drives both program banks' ``A_DIN[52]`` from one ``sg13g2_buf_16``; the
first ECO round joined that driver to the net's guides, and its route after
the second round read 0.387 ns at the fast corner and 0.589 ns at the slow
one. Its setup was +0.109 ns and hold +0.050 ns at sign-off.

The top's ECO rounds buffered three weak drivers (109.8, 129.5 and 120.3 fF)
and read +0.233 ns and then +0.225 ns of setup after their routes. Its
sign-off failed on one register's clock slew, on the pending row of the
sixth pass, whose pins now pass, and on the partition's verdict:

.. code-block:: text

  FAIL  electrical   19 of 20 items passed, 108 s
        fail pending/slew/*/slow_1p08V_125C: nothing fails under the pending row fsc_top:electrical:slew/*/slow_1p08V_125C: remove the row
  FAIL  clocks       14 of 16 items passed, 172 s
        fail slew/func/typ_1p20V_25C: 162.35 ps (at most 150), u_crossbar.g_buffer[0].ready_previous$_DFF_PN0_/CLK; 1 of 2663 pins over
  FAIL  levels       0 of 1 items passed, 0 s
  SIGNOFF FAIL fsc_top (not signed off): 27 passed; failed: clocks, electrical, levels; not applicable: lock, frozen, rebuilt, faults

Its other figures: setup +0.225 ns (``u_readout.capture_qubit[6]`` to
``result_value[176]``), hold +0.078 ns at the fast corner, port skew
0.413 ns (``clk``) and 0.130 ns (``ctl_clk``), worst slew 2.161 ns and load
287.9 fF at the slow corner, 45.01 mW, and a static drop of 0.149% on VDD and
0.157% on VSS, down from 1.16% on VDD at 1674ab0 with the straps at the 8 um
halo. The register's clock pin read under the clock-slew edit's limit of
0.188 ns at the slow corner before the second round's route, and 0.208 ns
after it.

Flat timing passed at every corner and mode, with the top's input hold
repaired 0.25 ns past its budget:

.. code-block:: text

  func slow_1p08V_125C PASS setup WNS 0.109 TNS 0.000, hold WNS 0.225 TNS 0.000, boundary setup 0.539 hold 0.304, partition skew -0.644 ns
  func fast_1p32V_m40C PASS setup WNS 2.028 TNS 0.000, hold WNS 0.050 TNS 0.000, boundary setup 3.043 hold 0.098, partition skew -0.201 ns
  shift slow_1p08V_125C PASS setup WNS 14.080 TNS 0.000, hold WNS 0.225 TNS 0.000, boundary setup 16.333 hold 0.304, partition skew -0.644 ns
  shift fast_1p32V_m40C PASS setup WNS 17.109 TNS 0.000, hold WNS 0.050 TNS 0.000, boundary setup 17.760 hold 0.098, partition skew -0.201 ns

The stricter antenna probe (``scripts/antenna_probe.sh``) on this run's GDS
flagged 6 gates over 200 at each level, all at ratios of 200.4 to 202.8;
the top's report lists the same six gate shapes as the partition's.

Fixes, commit 4596c88:

- The partition's ECO gives each SRAM input pin whose slew is over nine
  tenths of its corner's table range (0.342 ns fast, 0.536 ns slow) an
  ``sg13g2_buf_4`` beside it (``eco_buffer_sram_inputs``). On this run's
  second-round database it flagged the two ``A_DIN[52]`` pins of 1,178
  SRAM inputs.
- The top's clock-slew edit takes every register clock pin over 85% of its
  limit, 0.159 ns at the slow corner. On this run's second-round database
  that limit flags 8 pins on 3 nets, where 0.188 ns flags 1.
- The pending list is empty.

Release run of 4596c88, stopped
-------------------------------

``make signoff`` in a clean clone of commit 4596c88 took the partition to
its GDS. Its first ECO round buffered seven SRAM inputs, whose slews after
the route stage ran up to 0.705 ns at the slow corner and 0.479 ns at the
fast one, and its second round found none over:

.. code-block:: text

  eco: 7 of 1178 SRAM input pins over their slew limits
  flow: eco slow-corner setup WNS 0.056 ns, TNS 0.000 ns; fast-corner hold WNS 0.043 ns
  eco: 0 of 1178 SRAM input pins over their slew limits
  eco: 0 pins over their slew or capacitance limits, upsized 0 and buffered 0 of their 0 drivers
  flow: eco2 slow-corner setup WNS 0.050 ns, TNS 0.000 ns; fast-corner hold WNS 0.060 ns

On the second round's database, with the flow's extraction, every SRAM
input was within 0.342 ns (fast) and 0.536 ns (slow), and the worst SRAM
output load was 54.0 fF, but two cell pins were over their limits after the
round's route:

.. code-block:: text

  u_fetch.u_ir_gate.u_gate/SCE            2.5074    2.6480   -0.1406 (VIOLATED)
  load_data[17]$_DFF_P_/Q                 0.3000    0.3029   -0.0029 (VIOLATED)

The run was stopped in the top's clock stage, before any sign-off. The
partition's ECO rounds now repair slew to 2.25 ns and load to 270 fF, nine
tenths of the cells' limits (commit c8f0501); on this database those limits
flag 39 pins, 95% flags 27.

Release run of c8f0501, stopped
-------------------------------

With the partition's new limits, its first ECO round upsized 34 and
buffered 5 of 39 drivers and read +0.343 ns setup and -0.017 ns hold after
its route. The second round then stopped in its slew repair:

.. code-block:: text

  eco: buffered the output of load_slew7724 (sg13g2_buf_16)
  Error: eco.tcl, 21 invalid command name "NULL"

The next driver to buffer was ``load_data[17]$_DFF_P_``, already the
strongest ``sdfrbpq``, and the repair looked it up in the database by the
timer's name, which the database keeps as ``load_data\[17\]$_DFF_P_``. The
lookup now goes through the timer (commit 16fb37a). On that run's
first-round database the repair then buffered eight drivers, three of them
``load_data`` registers, and upsized four.

An ECO round that buffers a driver that is already an ``sg13g2_buf_16``
puts an ``sg13g2_buf_8`` beside it, which takes the net's wire but drives
it more weakly. This rule stands as it was and is listed as a weakness.

Release run of 16fb37a, stopped
-------------------------------

The partition's ECO rounds ran to the end with the new limits (first round
+0.343 ns setup, 58 pins over the tightened limits, 34 drivers upsized and
5 buffered). A sign-off run of the partition alone, started on the run's
partition GDS in a folder of its own
(``signoff run signoff/fsc_partition.toml -j 8 --out
build/signoff_partition_early``), passed every check but slack:

.. code-block:: text

  PASS  electrical   19 of 19 items passed, 79 s
  FAIL  slack        36 of 42 items passed, 79 s
        fail hold/func/slow_1p08V_125C: -0.15296 ns (at least 0), load_data[18]$_DFF_P_/Q to u_frame.u_frame_low.u_sram/A_DIN[18]; 3 of 4292 endpoints miss, by 0.2847 ns in all
        fail hold/func/fast_1p32V_m40C: -0.09892 ns (at least 0), load_data[39]$_DFF_P_/Q to u_fetch.u_bank1.u_sram/A_DIN[39]; 5 of 4292 endpoints miss, by 0.3383 ns in all

The first round had buffered the output of ``clkbuf_1_0_1_clk``, a clock
buffer whose net was over the 270 fF repair limit, with an ``sg13g2_buf_8``
(``eco_slew_buffer_142037830``). That buffer sits on the path to the
request clock gate that clocks the ``load_data`` registers and also on the
SRAMs' clock path, and the failing path's launch and capture clocks differ
by 0.43 ns at the SRAM. The slew and load repair now leaves clock nets alone
(commit cfe514e); on this run's routed database it then flags no clock
driver. The run was stopped in the top's global route, and the release run
of cfe514e was started from a clean checkout.

Release run of cfe514e
----------------------

The partition's first ECO round flagged no clock driver (57 pins over the
tightened limits, 34 drivers upsized and 4 buffered). Its second round
flagged 14 pins and buffered 10 drivers, among them ``load_data``
registers, and after its route the flow read hold at -0.090 ns:

.. code-block:: text

  flow: eco slow-corner setup WNS 0.372 ns, TNS 0.000 ns; fast-corner hold WNS -0.021 ns
  eco: 14 pins over their slew or capacitance limits, upsized 4 and buffered 10 of their 14 drivers
  flow: eco2 slow-corner setup WNS 0.309 ns, TNS 0.000 ns; fast-corner hold WNS -0.090 ns

A sign-off run of that partition alone, in a folder of its own, passed
every check but slack:

.. code-block:: text

  PASS  electrical   19 of 19 items passed, 79 s
  FAIL  slack        36 of 42 items passed, 79 s
        fail hold/func/fast_1p32V_m40C: -0.089986 ns (at least 0), load_data[40]$_DFF_P_/Q to u_fetch.u_bank0.u_sram/A_DIN[40]; 4 of 4292 endpoints miss, by 0.1838 ns in all
        fail hold/func/slow_1p08V_125C: -0.062375 ns (at least 0), load_data[40]$_DFF_P_/Q to u_fetch.u_bank0.u_sram/A_DIN[40]; 2 of 4292 endpoints miss, by 0.08867 ns in all

The SRAMs ask 0.79 ns of hold at their data pins, and the ``load_data``
registers drive them over long, heavily loaded nets. A buffer that the
second round's load repair puts beside such a register shortens the path,
and the round's hold repair judges the new net before it has a route. Not
fixed: the next step is to keep the load repair off the ``load_data`` to
SRAM paths in the last round, or to repair their hold with a margin that
covers the route, and to check the second round's hold on its routed
database before the round ends.

Touched nets estimated in the partition's rounds (51a3b4d)
----------------------------------------------------------

A buffer that ``insert_buffer`` puts beside a driver leaves the driver's
reduced load in the timer as extracted: a trial of the cfe514e run's second
round on its first-round database (an OpenROAD session of its own) read
``load_data[40]`` at the lower program bank's ``A_DIN[40]`` at +0.061 ns
after the round's edits, the stale figure that the round had judged, and at
-0.058 ns once the edited nets were estimated again from their pins'
places. With ``est::set_parasitics_src placement`` set before the edits,
each net that an edit or a repair touches is estimated again, and the other
nets keep their extracted parasitics. In the trial the hold repair then
mended 11 endpoints with 9 delay cells. The partition's rounds now do this
(``::eco_estimate_touched_nets``); the top's rounds, which repair setup by
sizing alone and passed setup and hold in the release run of 570f97e, keep
the extracted parasitics.

Release run of 51a3b4d
----------------------

The partition's first round judged the hold at +0.080 ns and read
-0.102 ns after its route, again at ``A_DIN[40]``. This time the cause was
the route itself: the round upsized the ``load_data[40]`` register to
``sg13g2_sdfrbpq_2``, and its net, 0.237 pF at the fast corner as the route
stage had laid it (521 um across its pins), came out at 0.093 pF when the
round routed every net again. A session of its own that repeated the round
up to its route read the path at +0.114 ns; routed, the data arrived
0.18 ns earlier (1.136 ns against 1.313 ns) and the path read -0.102 ns. The second round, on that routed database, read the miss
with its real parasitics and mended it:

.. code-block:: text

  flow: eco slow-corner setup WNS 0.359 ns, TNS 0.000 ns; fast-corner hold WNS -0.102 ns
  eco: after repair, hold WNS 0.060 ns fast, 0.183 ns slow, in both modes
  flow: eco2 slow-corner setup WNS 0.215 ns, TNS 0.000 ns; fast-corner hold WNS 0.025 ns

A sign-off run of that partition with ``--release`` passed every check but
record: its setup slack of +0.2146 ns lay 0.183 ns from the recorded
+0.032 ns, past the record check's 2% of the period (0.167 ns). A run with
``--record`` on the same build passed every other check (SIGNOFF PASS,
28 checks) and wrote the figures that commit fad16e3 carries. A partition
rebuilt from the same commit in a second folder gave the same figures
(setup +0.2146 ns, hold +0.025023 ns).

The top's global-route stage then crashed: setup repair on the global routes
had strung 53 rebuffer cells in chains, and their removal by
``remove_buffers``, on global-route parasitics, opened an incremental global
route in which the destruction of a merged net ended on signal 11 in
``GlobalRouter::removeNet``. Two fixes were tried on that run's clock-stage
database, each as the whole global-route stage:

- Removal on placement parasitics (commit d7d2688) ran without the crash,
  but the hold repair after it met 853 endpoints (39 in the run of
  570f97e), and the second global route overflowed by 45.
- Bypassing each chained cell by hand (commit d08e43e: its loads move to its
  input net, the cell is deleted, and no net is destroyed while the global
  router holds routes, inside an incremental global route) also ran
  through, and the hold repair again met 854 endpoints, so the count does
  not come from the removal. The second global route overflowed by 30, in
  one gcell column at x = 2,484 to 2,498 um beside the generator port array,
  one or two tracks over capacity on Metal3 and Metal5. The route stage
  deletes the emptied nets.

The hold misses come from the clock tree: this run's clock stage gave the
``clk`` registers arrivals from 3.236 to 4.458 ns at the slow corner, where
570f97e's spread from 3.424 to 4.279 ns, and the hold repair added about
1,000 buffers; the worst miss before it was -0.322 ns at the scan input of
``shot_cycles[5]`` (fast corner, both modes timed). The top's global routing now
goes on past overflow as the partition's does, and the detailed router has
to clear it (commit 6bde37c). The release runs of fad16e3, d7d2688 and
d08e43e were stopped in their partitions' stages once each cause was seen.

Rebuffer chains kept (bf81652)
------------------------------

With the overflow allowed, the bypass of commit d08e43e ran the whole
global-route stage on that clock-stage database, and the stage ended far
short: the chained cells had driven long wires, and with them gone single
``sg13g2_a21oi_1`` and ``sg13g2_nor3_2`` gates drove 0.27 and 0.46 pF. The
same stage with the chains kept, and setup repaired once more by sizing
alone, ended much nearer; both runs were OpenROAD sessions of their own on
8 threads:

.. code-block:: text

  bypassed: route: after repair, slow-corner setup WNS -0.675 ns; fast-corner hold WNS 0.031 ns
            flow: groute slow-corner setup WNS -7.514 ns, TNS -283.876 ns; fast-corner hold WNS -0.064 ns
  kept:     route: after repair, slow-corner setup WNS -0.138 ns; fast-corner hold WNS 0.031 ns
            flow: groute slow-corner setup WNS -2.491 ns, TNS -69.102 ns; fast-corner hold WNS 0.003 ns

In both, the second global route read worse than the repair had judged,
because the hold repair had added about 1,000 buffers. An analysis of the
first global route's hold misses (fast corner, both modes timed) found 832
endpoints, 787 of them the ``gen_desc_o`` output ports (worst -0.244 ns at
``gen_desc_o[406]``) and 32 the ``s_axi_rdata`` ones: the generator port
registers are clocked earlier against the output budget's reference
register than in the run of 570f97e. Their hold buffers sit at the east
edge, where the 26 to 45 of overflow lay.

The kept-chain database then went on through the route stage and the first
ECO round in a session of its own:

.. code-block:: text

  route: detailed route left 0 violations
  flow: route slow-corner setup WNS -1.744 ns, TNS -18.390 ns; fast-corner hold WNS -0.075 ns
  eco: after repair, slow-corner setup WNS 0.026 ns; fast-corner hold WNS 0.080 ns

The global-route stage now keeps the chains (commit bf81652), and the
release run of bf81652 was started from a clean checkout.

Release run of bf81652
----------------------

The same top, built with the flow of bf81652 on the partition of the release
build of 51a3b4d in a folder of its own, ended its second ECO round at
+0.100 ns setup and +0.049 ns hold, and its sign-off passed every check but
record: its cell area (417,051 um2) and wire length (4.094 mm) lay 6% over
the figures recorded for 9e18da7. A run with ``--record`` on that build
passed (commit 7b1f8c4). The release run of bf81652 gave the same figures
stage by stage:

.. code-block:: text

  route: groute global route overflow 26
  flow: groute slow-corner setup WNS -2.491 ns, TNS -69.102 ns; fast-corner hold WNS 0.003 ns
  flow: route slow-corner setup WNS -1.744 ns, TNS -18.390 ns; fast-corner hold WNS -0.075 ns
  flow: eco slow-corner setup WNS -0.579 ns, TNS -7.269 ns; fast-corner hold WNS 0.062 ns
  flow: eco2 slow-corner setup WNS 0.100 ns, TNS 0.000 ns; fast-corner hold WNS 0.049 ns

Its clone was moved on to 7b1f8c4 before its sign-off steps, and it passed
every step; ``release.rst`` records it as release 1.0.
