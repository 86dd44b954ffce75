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
