Partition: ECO on the routed database
=====================================

The routed partition of commit e08fe07 met setup (+0.132 ns) but missed hold
by 0.161 ns at the fast corner, port skew by 0.2 ps, and the slew and
capacitance limits on the readback and load data registers. The ECO stage
(``flow/fsc_partition/eco.tcl``) was taken from a repair that routed the
whole block again to one that keeps every unchanged net's global-route
guides, in two rounds (``eco`` from ``route``, ``eco2`` from ``eco``), and
the finished layout now comes from the second round. Each trial ran from the
route stage's database of e08fe07 at 6 threads, or 8 in the flow's own stages.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup (slow)
     - Hold (fast)
     - Finding
   * - 1
     - guides kept by an incremental global route; ``repair_design``, setup,
       then hold with a 0.04 ns margin
     - -0.182 ns
     - -0.021 ns
     - ``repair_design`` counted up to 17 loads on the bank address drivers
       (sign-off counts at most 5) and chained ``sg13g2_buf_1`` cells into the
       branch loop to the instruction register's clock gate
   * - 2
     - a second round on trial 1
     - --
     - --
     - setup repair in incremental mode stopped on RSZ-0074 (no global route
       for a net in a new session), and with the incremental route started
       after the repairs it crashed in ``GlobalRouter::addDirtyNet``;
       ``UnbufferMove`` also crashed on the extracted database
   * - 3
     - incremental route started after the repairs
     - --
     - --
     - 498 changed nets kept guides that missed their new pins; the stage's
       new guide check stopped it before routing
   * - 4
     - incremental route started first; no ``repair_design``, the drivers of
       slew and capacitance misses upsized instead; hold margin 0.08 ns;
       unchanged cells moved back to their places before legalization
     - +0.234 ns
     - +0.005 ns
     - sign-off's slack, clocks and electrical checks
       (``--only slack,electrical,clocks``): setup +0.234 ns, hold
       +0.005 ns, port skew within its limit; 13 slew pins on the readback
       register and 3 SRAM read data pins at 67.7 fF against 64 fF
   * - 5
     - a second round on trial 4, hold margin 0.02 ns; a driver that is
       already the strongest of its kind, or a macro pin, gets a buffer
     - +0.219 ns
     - +0.008 ns
     - no slew or capacitance miss left in the flow's report

Notes from the trials:

- The repairs shift about 1,100 unchanged cells by a site or a row to make
  room, and the incremental global route follows no moved cell, so the
  stage moves them back before legalizing the new cells.
- Marking a net for the incremental route by moving its cell, or by
  connecting its pins again, gave it no new guide. Only changes made after
  ``global_route -start_incremental`` did.
- The stage now stops when a changed net's pin lies outside its guides, or
  when a net has no guides. The first check failed on trial 3 (498 nets).
- The flow's fanout report lists 7 drivers over 8 loads that sign-off, with
  its own count, passes (at most 5). They are left alone.

The flow's own rounds
---------------------

The stages ``eco`` and ``eco2`` were then run by make on the route stage's
database (commit 1b3281d, 8 threads):

.. code-block:: text

  eco: 35 pins over their slew or capacitance limits, upsized 10 and buffered 5 of their 15 drivers
  eco: after repair, slow-corner setup WNS 0.132 ns; fast-corner hold WNS 0.080 ns
  eco: 761 nets touched, 13448 signal nets cleared for routing, 0 without guides
  flow: eco slow-corner setup WNS -0.048 ns, TNS -0.311 ns; fast-corner hold WNS -0.007 ns
  eco: after repair, slow-corner setup WNS 0.060 ns; fast-corner hold WNS 0.020 ns
  flow: eco2 slow-corner setup WNS 0.054 ns, TNS 0.000 ns; fast-corner hold WNS -0.010 ns

With a 0.02 ns margin in the second round, routing every net again moved
the fast corner's hold on the port band's scan hops (``result_value[3]`` to
``result_value[67]``, whose clocks arrive 0.28 ns apart) from +0.020 ns to
-0.010 ns. The second round now keeps a 0.06 ns margin:

.. code-block:: text

  flow: eco2 slow-corner setup WNS 0.087 ns, TNS 0.000 ns; fast-corner hold WNS 0.062 ns

Sign-off
--------

``signoff run signoff/fsc_partition.toml --record`` on that layout (commit
1b3281d, with the partition's pending rows removed) gave **SIGNOFF PASS**,
28 checks passed:

.. code-block:: text

  slack setup/func/slow_1p08V_125C 0.26456 ns, u_frame.u_frame_low.u_sram/B_DOUT[18] to frame_data[18]$_DFF_P_/D
  slack hold/func/fast_1p32V_m40C 0.062187 ns, u_fetch.result_arrived[40]$_DFF_PN0_/Q to u_fetch.result_arrived[45]$_DFF_PN0_/SCD
  clocks port_skew/func/slow_1p08V_125C/clk 0.31951 ns (at most 0.5), 0 of 1597 port registers over
  figures: power_mw=8.633 period_ns=8.333 setup_slack_ns=0.11324 hold_slack_ns=0.062184
  SIGNOFF PASS fsc_partition: 28 passed

Against the route stage's sign-off (e08fe07): hold from -0.161 to +0.062 ns,
port skew from 0.5002 to 0.320 ns, no slew or capacitance miss (26 and 9
before), setup from +0.132 to +0.113 ns, cell area from 255,642 to
262,458 um2 (utilization 54.2% routed), power from 8.80 to 8.63 mW, IR drop
0.14%.
