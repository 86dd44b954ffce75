Partition: utilization at sign-off
==================================

The specification holds the partition's utilization (standard cells without
fill, plus the four SRAMs, over the core) to 52 +/- 1.5% on the finished
database. The signed-off layout of commit 1b3281d was placed at 50.9% but
finished at 54.2%, because its standard-cell area grew by 21% between
placement and sign-off while the core had been sized for 14% from synthesis.

Growth by class
---------------

``make -f flow/block.mk BLOCK=fsc_partition cell-growth`` sorts every cell
that the finished database has and the placed one has not, and every
resized cell, into a class. Hold cells are classed by the first pin that
they reach through buffers and delay cells. The figures below are for the
release run of commit d6f1320, which rebuilt the layout of 1b3281d:

.. code-block:: text

  cell_growth: placed 216922 um2, finished 262458 um2, growth 45536 um2 (21.0%)
  cell_growth: antenna diodes                        757 cells      4121 um2   9.0%
  cell_growth: clock tree                            667 cells     23438 um2  51.5%
  cell_growth: hold: input port registers            505 cells      8246 um2  18.1%
  cell_growth: hold: macro data pins                  41 cells       670 um2   1.5%
  cell_growth: hold: other endpoints                  99 cells      1617 um2   3.6%
  cell_growth: hold: scan data pins                  152 cells      2482 um2   5.5%
  cell_growth: removed cells                           1 cells        -9 um2  -0.0%
  cell_growth: resized cells                          72 cells       495 um2   1.1%
  cell_growth: setup and electrical repair           452 cells      4476 um2   9.8%

Two classes make up 70% of the growth:

- **Clock tree.** The tree took ``sg13g2_buf_16`` for every level above the
  leaves and for its 43 delay buffers (427 cells, 19,400 um2), although no
  buffer drives more than eight loads.
- **Hold at the input port registers.** Global routing's estimate put the
  port band's clock feed (``clkbuf_4_0_0_clk_regs``, 0.43 pF) 0.57 ns late at
  the fast corner, against 0.15 ns once routed and extracted. Hold repair at
  global route then put two delay cells on nearly every result port
  register (``res_value_i[26]``: slack -0.37 ns at global route, +0.57 ns at
  sign-off with both cells in).

The antenna diodes are the partition's input diodes (615 of them), which
the top's abstract needs. The scan data pins' hold cells sit on hops between
the port band's registers, whose clocks arrive up to 0.28 ns apart.

Trials
------

Each trial ran the partition from synthesis on 8 threads
(``make -f flow/block.mk BLOCK=fsc_partition gds``) and was judged by
``signoff run signoff/fsc_partition.toml``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1 (commit b6d00ac)
     - tree on ``sg13g2_buf_8`` at every level; no hold repair at global
       route; core sized for 22% growth from synthesis
     - utilization 51.8% placed and 52.3% finished, growth 16.2% (clock tree
       13,931 um2, hold 12,313 um2), setup +0.138 ns, hold +0.002 ns; sign-off
       failed on port skew (0.729 ns against 0.5, port band registers 0.73 ns
       after the mean at the slow corner), clock slew (328 ps against 150 at
       two gated leaves), and a supply short under a delay cell that the
       second ECO round had put back at its place but not in its orientation
   * - 2 (commits 18ff1d8 to 14d2155)
     - tree on ``sg13g2_buf_16`` again, no hold repair at global route,
       orientation restored with the place
     - the first ECO round's hold repair put a delay cell on the reset
       trunk (recovery -0.153 ns on 512 result registers); the incremental
       global route then stopped on congestion (GRT-0116), a fresh CUGR
       route of the edited netlist stopped on a net without guides
       (GRT-0076), and with congestion allowed the detailed router refused
       the incremental route's guides (DRT-0352); a delay cell that the ECO placed 53 um from its register
       was routed through the crowded port band at 0.41 pF (setup
       -2.823 ns). Stopped.
   * - 3 (commit c82e04b)
     - hold repaired at global route again, core sized for the measured
       30% growth from synthesis, reset trees kept out of the ECO's hold
       repair, orientation restored
     - below

The ECO fixes that trials 1 and 2 found stay in the flow (``flow/lib/eco.tcl``):
an unchanged cell goes back with its orientation as well as its place, the
hold repair leaves the reset trees alone and registers that still miss
removal get a delay cell at their reset pins, a touched net whose pin the
incremental route leaves outside its guides is joined to its nearest guide,
and the partition's incremental route passes overflow as its own global
route does.

Result
------

With the core sized for the growth, global routing no longer overflowed
(overflow 0, against 8 in the release run of d6f1320), and its estimate of
the port band's clock feed came close to the routed one (fast-corner hold
before repair -0.115 ns, against -0.287 ns). Hold repair at global route
then put 44 delay cells on the input port registers instead of 505:

.. code-block:: text

  cell_growth: placed 217026 um2, finished 252733 um2, growth 35707 um2 (16.5%)
  cell_growth: antenna diodes                        709 cells      3859 um2  10.8%
  cell_growth: clock tree                            666 cells     22952 um2  64.3%
  cell_growth: hold: input port registers             44 cells       719 um2   2.0%
  cell_growth: hold: macro data pins                  37 cells       604 um2   1.7%
  cell_growth: hold: other endpoints                  57 cells       931 um2   2.6%
  cell_growth: hold: scan data pins                  102 cells      1666 um2   4.7%
  cell_growth: removed cells                           2 cells       -15 um2  -0.0%
  cell_growth: resized cells                          75 cells       604 um2   1.7%
  cell_growth: setup and electrical repair           459 cells      4387 um2  12.3%

=================================== ====================== =====================
Figure                              Layout of 1b3281d      Layout of c82e04b
=================================== ====================== =====================
Cell area placed (um2)              216,922                217,026
Cell area signed off (um2)          262,458                252,733
Growth, placement to sign-off       21.0%                  16.5%
Hold cells                          797 (13,015 um2)       240 (3,920 um2)
Core (um)                           1,216.3 x 1,145.3      1,243.2 x 1,171.8
Die (um)                            1,236.5 x 1,168.0      1,263.4 x 1,194.5
Die area (um2, at most 1,520,000)   1,444,230              1,509,060
Utilization placed                  50.9%                  48.7%
Utilization signed off              54.2%                  51.2%
Setup, slow corner (ns)             +0.113                 +0.053
Hold, fast corner (ns)              +0.062                 +0.066
Port skew, slow corner (ns)         0.320                  0.216
Power (mW)                          8.63                   8.26
=================================== ====================== =====================

The clock tree (23,000 um2) is the growth that remains. The floorplan's
growth factor is calibrated on it: ``CELL_GROWTH`` is 1.30 from synthesis
(measured 1.25 here), and ``SIGNOFF_GROWTH`` is 1.21 from placement
(measured 1.165). ``make check-floorplan`` now checks the finished database
too, and failed on the layout of 1b3281d before this change:

.. code-block:: text

  check_floorplan: FAIL utilization: 54.2% at sign-off against 52.0 +/- 1.5%
  check_floorplan: PASS chained_flops: 2006 of 2006 scan flops in chains

On the new layout it passes (51.2% at sign-off; 48.7% placed, 51.8%
projected by 1.21). The chain trace now passes through hold delay cells,
and the wire check reads the routed wires, which it could not do before.

Sign-off
--------

``signoff run signoff/fsc_partition.toml --record`` at commit c82e04b gave
(the placement was made again at commit 3878e55 on 8 threads, with the same
database, byte for byte, as on 4)
28 checks passed and one failed, the SRAM output capacitance:

.. code-block:: text

  pass setup/func/slow_1p08V_125C: 0.053477 ns (at least 0), instruction[41]$_DFF_P_/Q to u_fetch.u_bank1.u_sram/A_ADDR[7]
  pass hold/func/fast_1p32V_m40C: 0.066064 ns (at least 0), load_data[16]$_DFF_P_/Q to u_fetch.u_bank0.u_sram/A_DIN[16]
  pass port_skew/func/slow_1p08V_125C/clk: 0.21622 ns (at most 0.5), 0 of 1597 port registers over
  pass slew/func/typ_1p20V_25C: 57.317 ps (at most 150), 0 of 2006 pins over
  pass drop/VDD: 0.072583 % (at most 1.5)
  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_frame.u_frame_low.u_sram/B_DOUT[11] 64.87 fF (at most 64)
  SIGNOFF FAIL fsc_partition (not signed off): 28 passed; failed: electrical

The flow's own extraction read that output under its limit, so the ECO left
it unbuffered. The miss stands in ``signoff/pending``. Buffering every SRAM
output over 60 fF in the ECO reroutes the partition and changes its timing
views, so the top must then be run again on them. That is not done.
