Top: sixth pass, on the partition with buffered SRAM outputs
============================================================

The partition of commit 0c7d83a buffers every SRAM output loaded over 56 fF
(``partition_sram_outputs.rst``), so its views changed and the top was run
again from its floorplan (``make finish-top``, 8 threads, commit 1674ab0).
Its sign-off run failed on two pins, and read a static drop three times the
last pass's. Both causes were fixed, and the top was run again from its
power grid at commit 38dad66.

First run
---------

``signoff run signoff/fsc_top.toml --record`` at commit 1674ab0:

.. code-block:: text

  FAIL  electrical   17 of 19 items passed, 111 s
        fail slew/func/slow_1p08V_125C: 2 pins over; worst _22066_/A_N 2.511 ns (at most 2.507), _22064_/Y 2.511 ns (at most 2.507)
  pass drop/VDD: 1.1576 % (at most 1.5), 13.9 mV at gen_desc_o[799]$_DFF_PN0_ (2552.21, 1217.65)
  PASS  drc          3 of 3 items passed, 1634 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF FAIL fsc_top (not signed off): 29 passed; failed: electrical

Setup (+0.235 ns) and hold (+0.064 ns) passed, and the levels check passed
on the partition's report of 0c7d83a.

Slew at a readout compare
-------------------------

``_22064_`` is an ``sg13g2_nor4_1`` in the readout compare path that drives
one load 159 um away (96 fF). The second ECO round judged its slew under the
limit, then routed every net again, and the extraction after that route
read 2.511 ns, as sign-off did. This is the same cause as the partition's
SRAM output. The top's ECO rounds now repair slew to 2.38 ns, 95% of the
cells' limit, with ``set_max_transition`` in the round's session only
(``flow/fsc_top/eco.tcl``, commit 69a223e). On the first run's finished
database that limit flags only these two pins.

Static drop on the strip's outermost rows
-----------------------------------------

The worst VDD node lay on the strip's lowest row, and the whole row read
the same drop east of the channel, while the next row read 0.2 mV. Sign-off's
node voltages (``build/signoff_top/full/ir/VDD.voltage.csv``) by row:

.. code-block:: text

  row y (um)   VDD nodes   lowest voltage
  1217.2       1143        1.18611 V
  1224.7       1974        1.19871 V
  1693.4       1916        1.19915 V
  1701.0       1109        1.18755 V

The core grid's TopMetal1 straps ran from y = 1224.09 to 1694.07 um, so the
outermost VDD rails of the strip (y = 1217.16 and 1701.0 um) had no via to
them and drew their current along Metal1 from the channel's TopMetal1 pair.
pdngen cuts the straps at the partitions' grid halo (10 um) plus the layer's
spacing, which left no room for a via on a rail 1.3 um outside the halo.
The same gap was in every earlier layout, and the drop grew with the current
of the generator port registers that now sit in the lowest row. At a halo
of 8 um the straps run from 1216.53 to 1701.63 um with vias on both rails,
and pdngen reports no missing via (commit 38dad66). The placement keep-out
stays at 10 um.

Release run of 38dad66
----------------------

``make signoff`` in a clean clone of commit 38dad66, with ``build`` linked to
an empty folder, on 8 threads, took the partition through sign-off and
stopped in the top's second ECO round:

.. code-block:: text

  kit                    PASS
  partition-gds          PASS
  partition-views        PASS
  top-gds                FAIL
  signoff-partition      PASS
  signoff-top            NOT RUN
  check-withdrawn        NOT RUN
  check-floorplan        PASS
  check-floorplan-top    NOT RUN
  scan-shift-partition   PASS
  scan-shift-top         NOT RUN
  four-state             PASS
  flat-timing            NOT RUN
  integration-figures    NOT RUN
  latency                NOT RUN
  handoff                NOT RUN

``signoff run signoff/fsc_partition.toml --release`` on that build passed,
with the same figures as the partition's sign-off of 0c7d83a:

.. code-block:: text

  SIGNOFF PASS fsc_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check has nothing to compare in a clone, whose folder has no
locked limits beside it.

The top's power grid changed, and with it the global route (setup WNS
-1.392 ns against -0.424 ns at 1674ab0) and the detailed route (-0.244 ns
against -0.049 ns). The first ECO round repaired to +0.041 ns and then routed
every net again, after which the shot cycle counter's path to
``u_part2/run_stop_i`` missed by 0.413 ns: its ``sg13g2_a21oi_2`` drove
193 fF with a slew of 1.255 ns. The second round's setup repair then stopped:

.. code-block:: text

  flow: eco slow-corner setup WNS -0.413 ns, TNS -0.595 ns; fast-corner hold WNS 0.041 ns
  eco: 4 pins over their slew or capacitance limits, upsized 1 and buffered 0 of their 1 drivers
  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place13430/X' and net 'net13419' at grid (802800, 1587600): found route to 1 pins, expected 3
  Error: eco.tcl, 10 RSZ-0074

``net13419`` lies on the same path, and its load ``_15769_`` (an
``sg13g2_nor3_2``) is placed at x = 798.24 um, west of the net's guides,
which start at x = 799.2 um. The ECO's check that every pin of a touched net
lies in one of its guides compared the guides with the cell's outline, so
the check was changed to compare the pin's own shapes (commit 5a7e74e). That
was not the cause. Both rounds were run again on this run's routed
database with commits 5a7e74e and 666d703 (``flow/fsc_top/eco.tcl`` run by
hand with each round's settings, in a folder of its own). The first round
joined three more pins to their guides (the ``scan_en`` and ``test_mode``
port buffers and ``fanout16859``, 5.0 to 8.8 um away) and ended at -0.388 ns,
and the second round stopped again on the same net:

.. code-block:: text

  flow: eco slow-corner setup WNS -0.388 ns, TNS -0.526 ns; fast-corner hold WNS 0.042 ns
  [WARNING RSZ-0075] makeBufferedNet failed for driver _15769_/Y
  [WARNING RSZ-0075] makeBufferedNet failed for driver place13259/X
  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place13430/X' and net 'net13419' at grid (802800, 1587600): found route to 1 pins, expected 3

Every pin of ``net13419`` lies inside one of its three guides (Metal1 at
y = 1,584.0 to 1,591.2 and 1,598.4 to 1,605.6 um, Metal2 from 1,584.0 to
1,605.6 um), so the cause of RSZ-0074 is still open. The second round reaches
that net only because the first round's new route left the shot cycle
counter's path 0.39 to 0.41 ns short, which its own repair had judged met at
+0.041 ns.

The same run showed that make passed the second round's script setting
(``flow/fsc_top/clock_slew.tcl``) on to the first round, which the second
needs, so both rounds have always applied it, while the first round's stamp
left the script out. Both rounds now set it themselves and stamp it (commit
666d703). The rounds do what they did before.

Flat timing
-----------

``make flat-timing`` on the sign-off outputs of 1674ab0 (top) and 0c7d83a
(partition) failed hold at the slow corner in both modes:

.. code-block:: text

  flat-timing: func slow_1p08V_125C FAIL setup WNS 0.032 TNS 0.000, hold WNS -0.026 TNS -0.529, boundary setup 0.783 hold 0.360, partition skew -0.603 ns, negative slack
  flat-timing: func fast_1p32V_m40C PASS setup WNS 2.131 TNS 0.000, hold WNS 0.038 TNS 0.000, boundary setup 3.103 hold 0.100, partition skew -0.182 ns

The failing paths run from ``rdo_qubit_i`` to the readout capture registers.
The partitions' registers are clocked 0.16 to 0.60 ns before the top's own at
the slow corner (``u_part2`` mean 3.207 ns, the top's registers 3.810 ns), so
the register nearest the mean of all ``clk`` registers, which the input
budgets count from, is earlier flat than in the top's own sign-off. The
top's sign-off reads +0.228 ns of hold on the same inputs
(``make integration-figures``), against +0.808 ns on the layout of 9e18da7,
where flat timing passed with +0.239 ns. The top's tree of this run clocked
its own registers later against the partitions' than before. Not fixed: the
top's tree has to be held to the partitions' arrival, or the capture
registers given more hold, and the run of 38dad66 onwards may differ.

A second trial of the second round alone, on the first trial's database,
ran the ECO's setup repairs with ``-skip_buffering`` (a copy of
``flow/lib/eco.tcl`` outside the repository, not committed). It did not stop,
so the stop comes from repair_timing's rebuffering on global routes, but
sizing alone left the path short:

.. code-block:: text

  eco: after hold repair, slow-corner setup WNS -0.133 ns
  eco: after repair, slow-corner setup WNS -0.055 ns; fast-corner hold WNS 0.060 ns

Its own route then lost the path again, with no routing violation:

.. code-block:: text

  eco: detailed route left 0 violations
  flow: eco2 slow-corner setup WNS -0.265 ns, TNS -0.279 ns; fast-corner hold WNS 0.055 ns

The first round's estimate of the path was +0.041 ns before its route and
-0.388 ns after it, and the second round's -0.055 ns and -0.265 ns, so each
round's reroute of every net, and not its repair, loses the path. Keeping the routes of the nets that a round does not touch,
or repairing that path with a margin that covers the reroute, are the next
steps.
