Top: fourth pass, channels that route
=====================================

The third pass (`top_third_pass.rst`_) left a detailed route that did not
converge, with its wires across the north partitions. This pass finds why,
fixes the global route, and takes the top from its clock-stage database of
that pass through routing, one ECO round and sign-off (8 threads). The
floorplan, placement and clock tree are unchanged.

.. _top_third_pass.rst: top_third_pass.rst

Global-route overflow that was never read
-----------------------------------------

The routed DEF of the third pass had top wires inside the north partitions'
outlines on every layer, 95 of them on TopMetal1 over ``u_part0``, all of
them AXI wires and their repeaters. Their global-route guides already ran
there, although the stage had reported no overflow. FastRoute prints its
overflow table only when verbose, so ``route_global`` found no figure and
reported 0, while the log also held GRT-0115 ("finished with congestion").
The congestion report listed 8,186 overflowing gcell edges.

``route_global`` now passes ``-verbose`` to FastRoute, stops when the log
gives no overflow figure, and stops when GRT-0115 comes with a figure of 0.

Channel capacity
----------------

The third pass had tried to open the channels with a region adjustment of
0.05 on Metal2 and Metal4. A region adjustment takes the capacity left by the
layer adjustments and lowers it further, so the channels kept the strip's
0.65 and 0.15, about 100 vertical tracks for about 120 wires. The global
route stage now sets the channels' figures as layer adjustments and lowers
the rest of the die back to the strip's figures by region. Each change was
judged on the first global route of the stage (``flow/fsc_top/groute.tcl``):

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow
     - Where
   * - third pass (figure not read)
     - 8,186 edges
     - AXI wires across both north partitions
   * - channels open: Metal2 0.3, Metal4 and TopMetal1 0.05
     - 1,435
     - both north partitions, within 250 um of the strip
   * - and Metal3 0.35 everywhere
     - 1,366
     - the same
   * - and the channels open 60 um into the strip
     - 39
     - the north channel's pin end
   * - and Metal2 0.1 in the channels
     - 0
     - --

A map of the guides showed the cause of the second row. The channel carried
about 94 wires, but only about 51 crossed into the strip, because the
region that lowered the strip between the channels began at the partitions'
edge, where the wires turn. The rest left the channel sideways across the
partitions. Along the strip's north edge, Metal3 and Metal5 ran at 17 to 22
wires a gcell against about 22 tracks, so Metal3 also takes 0.35 instead
of 0.5.

.. code-block:: text

  route: Metal2 adjusted by 0.10 in the channels and 0.65 beyond them
  route: Metal4 adjusted by 0.05 in the channels and 0.15 beyond them
  route: TopMetal1 adjusted by 0.05 in the channels and 0.15 beyond them
  route: Metal3 adjusted by 0.35
  route: groute global route overflow 0
  route: before repair, slow-corner setup WNS -1.012 ns; fast-corner hold WNS -0.115 ns
  route: after repair, slow-corner setup WNS -0.046 ns; fast-corner hold WNS 0.034 ns
  route: groute global route overflow 0
  flow: groute slow-corner setup WNS -0.245 ns, TNS -0.985 ns; fast-corner hold WNS -0.020 ns

Setup after the second global route went from -1.962 to -0.245 ns, since
the long port and scan nets no longer detour. The worst path is the shot
timer's length compare to ``u_part3``'s stop input.

Detailed route
--------------

The route stage (commit e6e5e01, up to 64 rounds, three antenna rounds)
converged in 19 minutes:

.. code-block:: text

  route: detailed route left 0 violations
  route: route antenna violations on 187 nets
  route: antenna round 3 left 0 violations
  flow: route slow-corner setup WNS 0.267 ns, TNS 0.000 ns; fast-corner hold WNS -0.123 ns

The hold misses are scan hops from the crossbar's input buffers into the
descriptor start registers, across 0.3 ns of clock skew between the
buffers' gated clock and the strip's tree. Slew was over the limit on the
``test_mode`` distribution (2.83 ns against 2.51 ns).

ECO
---

The top now runs the partition's ECO (``flow/lib/eco.tcl``), one round with
a 0.08 ns hold margin:

.. code-block:: text

  eco: test_mode_pin_buffer16133 sg13g2_buf_2 -> sg13g2_buf_16
  eco: desc_start[4]$_DFF_PN0_ sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2
  eco: 8 pins over their slew or capacitance limits, upsized 2 and buffered 0 of their 2 drivers
  eco: after repair, hold WNS 0.080 ns fast, 0.196 ns slow, in both modes
  eco: after repair, slow-corner setup WNS 0.267 ns; fast-corner hold WNS 0.080 ns
  eco: 530 nets touched, 23045 signal nets cleared for routing, 0 without guides

Sign-off on the converged routing
---------------------------------

``signoff run signoff/fsc_top.toml --record`` (8 threads) on that layout
(commit daa5ab0) gave **SIGNOFF FAIL** with 23 checks passing. Slack,
electrical, routing and antenna now pass, and failed only on their stale
pending rows. Setup is +0.147 ns and hold +0.011 ns at the fast corner, and
the shift mode's recovery passes with the one-period reset bound. Three
checks stayed open:

.. code-block:: text

  OPEN  lvs          8 of 10 items passed
        fail macro/fsc_partition: 13 faults at the macro's edge: a wire touches its inner Metal2 at (1675.68, 1687.14), ...
        fail shorts: 87 shorts: ld_addr[0] [place14436/A (1188.24, 1559.25)] with clear_qubit[5] [_20104_/A (199.44, 1491.21)], ...
  OPEN  drc          3 of 4 items passed
        fail rule/M2.b: 79 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (97.60, 1178.29) in fsc_top, ...
  OPEN  clocks       14 of 16 items passed
        fail slew/func/typ_1p20V_25C: 182.05 ps (at most 150), u_core_reset_sync.stage2$_DFF_P_/CLK; 2 of 2663 pins over

The LVS faults and the DRC violations have one cause. Every one lies 1.07
to 1.26 um inside a partition's pin edge, where the partition's abstract
left Metal2 open over the whole 11.34 um margin so that the top could reach
the pins. The top's router used that margin and met the partition's own
Metal2, which the abstract does not show. The abstract now obstructs the
margin too, except for a slot at each pin, as wide as the pin plus the
Metal2 spacing on each side and as deep as the pin (``flow/fsc_partition/abstract.tcl``).
The top's views were written again from the signed-off partition, and the
top was taken again from its floorplan, since its stages' content stamps
cover the views.

The two clock pins over the slew limit hang straight on branch nets of the
register tree, about 850 um from their driver. The top's second ECO round
(``flow/fsc_top/clock_slew.tcl``) now finds register clock pins over 188 ps
at the slow corner and puts a buffer beside them before its repairs. On the
routed database of this run it picked exactly these two pins.

Run on the obstructed margin
----------------------------

The top was then taken from its floorplan to its finished layout on the new
abstract (commit 6e3ed60, 8 threads), with both ECO rounds:

.. code-block:: text

  route: groute global route overflow 0
  route: after repair, slow-corner setup WNS -0.052 ns; fast-corner hold WNS 0.030 ns
  flow: groute slow-corner setup WNS -0.229 ns, TNS -0.626 ns; fast-corner hold WNS -0.024 ns
  route: detailed route left 0 violations
  route: antenna round 3 left 0 violations
  flow: route slow-corner setup WNS 0.116 ns, TNS 0.000 ns; fast-corner hold WNS -0.108 ns
  eco: after repair, slow-corner setup WNS 0.118 ns; fast-corner hold WNS 0.081 ns
  flow: eco slow-corner setup WNS 0.156 ns, TNS 0.000 ns; fast-corner hold WNS 0.072 ns
  eco: 0 clock nets with a register clock pin over 0.188 ns at the slow corner
  eco: desc_start[0]$_DFF_PN0_ sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2
  eco: detailed route left 0 violations
  flow: eco2 slow-corner setup WNS 0.287 ns, TNS 0.000 ns; fast-corner hold WNS 0.068 ns

Each of route, ECO and second ECO took about 20 minutes. In this run the
clock tree placed no register far out on a branch net: the slowest register
clock pin read 0.178 ns at the slow corner (``u_crossbar.g_buffer[0].ready_previous``),
so the second round's clock script found nothing to buffer. ``make
scan-shift-top`` passes on the finished database (16 chains, 10,685 flops).

.. image:: fsc_top_route.png

The finished top (commit 6e3ed60), drawn from its DEF with the partitions as
outlines. No top wire crosses a partition.

Sign-off
--------

``signoff run signoff/fsc_top.toml --record`` (8 threads) on the finished
layout (commit 27ed34a, layout of 6e3ed60) passed every check, and failed
only on the pending rows that nothing failed under any more: DRC, LVS and
clock slew, which the previous run had left open. The rows are now removed.

.. code-block:: text

  PASS  slack        39 of 39 items passed
  PASS  electrical   19 of 19 items passed
  PASS  routing      6 of 6 items passed
  PASS  antenna      1 of 1 items passed
  FAIL  clocks       16 of 17 items passed
        fail pending/slew/*: nothing fails under the pending row fsc_top:clocks:slew/*: remove the row
  FAIL  lvs          10 of 12 items passed
        fail pending/shorts: nothing fails under the pending row fsc_top:lvs:shorts: remove the row
  FAIL  drc          3 of 4 items passed
        fail pending/*: nothing fails under the pending row fsc_top:drc:*: remove the row
  figures: ... power_mw=46.548 period_ns=8.333 setup_slack_ns=0.2324 hold_slack_ns=0.067737 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass (59b7058)
     - Channels open (daa5ab0)
     - Pin slots, two ECO rounds (6e3ed60)
   * - Global-route overflow
     - 8,186 edges, read as 0
     - 0
     - 0
   * - Router violations
     - 3,315 (capped)
     - 0
     - 0
   * - DRC, LVS
     - 571; 51 shorts, 1,249 edge faults
     - 79; 87 shorts, 13 edge faults
     - 0; clean
   * - Setup, slow corner (ns)
     - -0.681
     - +0.147
     - +0.232
   * - Hold, fast corner (ns)
     - -0.051
     - +0.011
     - +0.068
   * - Recovery, shift mode (ns)
     - -2.21
     - passes
     - +29.7
   * - Clock slew, typical (ps)
     - 180
     - 182
     - 125.5
   * - Slew misses
     - 34
     - 0
     - 0

``make flat-timing`` on the two levels' sign-off outputs (the top's run above
and the partition's at 7f5524e) passes in both modes at both corners:

.. code-block:: text

  flat-timing: func slow_1p08V_125C PASS setup WNS 0.265 TNS 0.000, hold WNS 0.224 TNS 0.000, boundary setup 0.720 hold 0.342, partition skew -0.616 ns
  flat-timing: func fast_1p32V_m40C PASS setup WNS 2.072 TNS 0.000, hold WNS 0.062 TNS 0.000, boundary setup 2.886 hold 0.089, partition skew -0.251 ns
  flat-timing: shift slow_1p08V_125C PASS setup WNS 14.178 TNS 0.000, hold WNS 0.224 TNS 0.000, boundary setup 15.685 hold 0.342, partition skew -0.616 ns
  flat-timing: shift fast_1p32V_m40C PASS setup WNS 17.110 TNS 0.000, hold WNS 0.062 TNS 0.000, boundary setup 17.603 hold 0.089, partition skew -0.251 ns

Not checked here: a rebuild of both levels from a clean checkout.

A stricter copy of the kit's antenna deck, which gives no credit to small
diodes, was run on the finished GDS as a probe (KLayout, 15 minutes, not a
project check). It flags six gates. Four lie between 200 and 212 against the
limit of 200. Two lie over 220: the hold buffer ``hold17114``
(``sg13g2_dlygate4sd3_1``, ratio 739 on Metal4 and up) beside the crossbar's
input buffers, and ``result_value[126]`` (ratio 225). The hold buffer was
added by repair after the global route stage had put its diodes beside the
gates that the partitions drive, so it has none of its own. Sign-off's
antenna check and the router's pass both nets.

A confirming run without ``--record`` (commit 031b8c0, same layout) gave
**SIGNOFF PASS** with 31 checks passing, its ``record`` check within 2% of
the figures recorded above:

.. code-block:: text

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS fsc_top: 31 passed; not applicable: frozen, rebuilt, faults
