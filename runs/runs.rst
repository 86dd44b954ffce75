Runs
====

Each row is one flow run that reached the stage given. WNS and TNS are
slow-corner setup on ``clk``, hold is fast-corner hold, all in ns. Placed
figures use placement parasitics and ideal clocks, so they are estimates; the
top's figures rest on the partition's abstract timing views. Area is the
standard-cell area without fill (partition) or the top's own cells.

========================= ======== ================ ======== ======== ======== ========= ===== ============ ============================
Run                       Commit   Stage reached    WNS      TNS      Hold     Overflow  DRC   Area (um2)   Record
========================= ======== ================ ======== ======== ======== ========= ===== ============ ============================
partition, 8 slots        855fbf9  global placement -0.022   -0.022   -0.215   --        --    202,202      `partition_placement.rst`_
partition, 12 slots       b76b15a  global placement -0.022   -0.022   -0.222   --        --    210,160      `partition_placement.rst`_
top                       6267d57  global placement +0.201   0.000    -0.378   --        --    304,237      `top_placement.rst`_
partition, first route    5977c14  sign-off         -3.707   -262.5   +0.031   412       15    241,930      `partition_first_signoff.rst`_
partition, 90 um channel  c5b65a8  global route     -0.555   --       --       0         --    211,075      `partition_channel_floorplan.rst`_
top, first route          63f6b9d  detailed route   -1.929   -26.789  +0.040   not read  0     367,450      `top_first_route.rst`_
partition, 90 um, routed  8856533  detailed route   -1.453   -65.959  -0.122   0         0     246,956      `partition_branch_loop.rst`_
partition, sign-off       740bfe8  sign-off         +0.316   0.000    -0.139   6         0     258,019      `partition_branch_loop.rst`_
partition, clock M4-M5    e08fe07  sign-off         +0.132   0.000    -0.161   3         0     255,642      `partition_branch_loop.rst`_
top, second pass          6db2e9e  clock tree       -0.334   -0.673   +0.030   --        --    --           `top_second_pass.rst`_
partition, two ECO rounds 1b3281d  sign-off         +0.113   0.000    +0.062   3         0     262,458      `partition_eco.rst`_
top, buffers at east end  fcc3ce9  global route     -1.962   -8.378   -0.006   not read  --    391,665      `top_third_pass.rst`_
top, routing capped       59b7058  sign-off         -0.681   -0.785   -0.051   8,186 (a) 3315  391,665      `top_third_pass.rst`_
top, channels open        daa5ab0  sign-off         +0.147   0.000    +0.011   0         79    393,950      `top_fourth_pass.rst`_
top, pin slots, two ECOs  6e3ed60  sign-off         +0.232   0.000    +0.068   0         0     393,957      `top_fourth_pass.rst`_
partition, buf_8 tree     b6d00ac  sign-off         +0.138   0.000    +0.002   2         1     251,563      `partition_utilization.rst`_
partition, ECO-only hold  14d2155  ECO round 1      -2.823   --       -0.066   0         4     --           `partition_utilization.rst`_
partition, 52% outline    c82e04b  sign-off         +0.053   0.000    +0.066   0         0     252,733      `partition_utilization.rst`_
top, on 52% partition     9e18da7  sign-off         +0.163   0.000    +0.073   0         0     393,260      `top_fifth_pass.rst`_
partition, SRAM buffers   0c7d83a  sign-off         +0.032   0.000    +0.051   0         0     252,799      `partition_sram_outputs.rst`_
top, on buffered SRAMs    1674ab0  sign-off         +0.235   0.000    +0.064   0         0     395,710      `top_sixth_pass.rst`_
top, straps at 8 um halo  38dad66  ECO round 1      -0.413   -0.595   +0.041   0         0     --           `top_sixth_pass.rst`_
top, ECO pin check        666d703  ECO round 1      -0.388   -0.526   +0.042   0         0     --           `top_sixth_pass.rst`_
top, round 2 sizing only  666d703  ECO round 2      -0.265   -0.279   +0.055   0         0     --           `top_sixth_pass.rst`_
top, load buffers (b)     570f97e  ECO round 2      +0.360   0.000    +0.075   0         0     --           `top_seventh_pass.rst`_
partition, pin shapes     570f97e  ECO round 2      +0.109   0.000    +0.050   0         0     --           `top_seventh_pass.rst`_
partition, release run    570f97e  sign-off         +0.109   0.000    +0.050   0         0     252,773      `top_seventh_pass.rst`_
top, release run          570f97e  sign-off         +0.225   0.000    +0.078   0         0     392,208      `top_seventh_pass.rst`_
partition, release 1.0    7b1f8c4  sign-off         +0.215   0.000    +0.025   0         0     253,827      `release.rst`_
top, release 1.0          7b1f8c4  sign-off         +0.180   0.000    +0.069   26        0     417,051      `release.rst`_
partition, density 0.45   f36945d  global route     +0.053   0.000    -0.046   3         --    262,284      `partition_placement.rst`_
partition, density 0.35   f36945d  global route     -0.076   -0.076   +0.002   25        --    258,073      `partition_placement.rst`_
partition, designed tree  2424782  sign-off         +0.301   0.000    +0.057   0         0     253,394      `clock_first_tree.rst`_
top, designed tree        2424782  sign-off         +0.357   0.000    +0.083   0         0     384,573      `clock_first_tree.rst`_
partition, spare cells    4664a60  sign-off         +0.191   0.000    +0.040   0         0     261,930      `spare_cells.rst`_
top, spare cells          4664a60  sign-off         +0.192   0.000    +0.097   0         0     393,424      `spare_cells.rst`_
partition, ECO 1          6cfc1ba  sign-off         +0.191   0.000    +0.040   --        0     261,930      `eco1.rst`_
top, ECO 1                8624280  sign-off         +0.192   0.000    +0.097   --        0     393,424      `eco1.rst`_
partition, folded RTL     5b4b0e9  global route     --       --       --       3         --    --           `power.rst`_
partition, 94 um channel  32a51e0  global route     --       --       --       1         --    --           `power.rst`_
partition, Metal4 whole   396b2a3  global route     -0.299   -0.420   +0.030   1 (c)     --    --           `power.rst`_
partition, baseline       19fd73f  sign-off         +0.421   0.000    +0.035   0         0     259,085      `power.rst`_
top, baseline             19fd73f  sign-off         +0.412   0.000    +0.095   0         0     394,287      `power.rst`_
partition, gated          4b077e1  sign-off         +0.097   0.000    +0.082   1 (c)     0     276,134      `power.rst`_
top, gated                1d89b25  sign-off         +0.447   0.000    +0.086   0         0     408,795      `power.rst`_
partition, second attempt 5fef260  sign-off         +0.008   0.000    +0.082   1 (c)     0     278,680      `power.rst`_
partition, 0.08 ns repair 09d0828  sign-off         +0.137   0.000    +0.081   1 (c)     0     278,850      `power.rst`_
top, second attempt       09d0828  sign-off         +0.381   0.000    +0.090   0         0     397,570      `power.rst`_
partition, reset mend     1029489  sign-off         +0.137   0.000    +0.081   1 (c)     0     278,850      `core_reset_flag.rst`_
top, reset mend           1029489  sign-off (d)     +0.336   0.000    +0.091   0         0     396,109      `core_reset_flag.rst`_
top, reset mend, split    19ccf1f  sign-off         +0.336   0.000    +0.094   0         0     396,109      `core_reset_flag.rst`_
top, straps 5.0 um apart  5cb97ff  sign-off         +0.378   0.000    +0.080   0         0     395,929      `top_strap_spacing.rst`_
========================= ======== ================ ======== ======== ======== ========= ===== ============ ============================

Hold is not repaired before the clock tree. (b) is the sixth pass's routed
top with the ECO of 570f97e, whose hold figure counts from the core clock's
inputs moved 0.25 ns earlier. The top's global-route overflow
was not read before commit e6e5e01: FastRoute prints its overflow table only
when verbose, and the flow took the missing figure for 0. (a) is the count of
overflowing gcell edges in that run's congestion report, most of them on AXI
wires across ``u_part0`` and ``u_part1``. The routed row gives the
sign-off command's figures with extracted parasitics; its overflow is the
route stage's global-route overflow. The routed top's figures come from the
flow's own extraction, not from a sign-off run, and its DRC column is the
detailed router's count. The 90 um channel row lists the placed cell area. The capped top row gives
sign-off's figures without its DRC check, and its DRC column is the router's
count. The sign-off row's overflow
is the route stage's global route before detailed routing, and its DRC column
is the sign-off DRC count (the router left 3 shorts). Rows from the sign-off
row on use the wire capacitance calibrated to extraction. (c) is the route
stage's reroute of the repaired netlist, where the groute stage's global
route had none; from 7f6c6bc on, such a route goes on to detailed routing. In the reset mend's build the groute
stage's global route also had an overflow of 1. (d) is a sign-off run that
failed on one register output's capacitance, 300.1 fF against 300 fF. The
split row is the same layout after the finish stage gave that output's far
loads to a spare buffer, in metal alone. The straps row is the top built
again with its TopMetal2 supply straps 5.0 um apart in each pair, signed off
at bd28aa3. The first synthesis,
which set ``TONE_SLOTS``, is recorded in `first_synthesis.rst`_.

RTL freeze
----------

The RTL was frozen at commit 740bfe8 until release 1.3, which folds ECO 1
into it at 5b4b0e9 and gates registers for power, each change with its
figure in `power.rst`_. The core reset's hand-over to the AXI slave was
mended at 2c9f071, on two bench cases that failed before it
(`core_reset_flag.rst`_). At the freeze, both
levels' sign-off runs on it pass the bench, gate-level simulation of both
netlists from three random starts and from all ones, equivalence, 100% line
and branch coverage, and the mutant bars (partition at 7f5524e, top at
27ed34a). A later RTL change needs a reason from a report, a review or a
failing test. CI runs the coverage check from commit 27ed34a on.

.. _partition_placement.rst: partition_placement.rst
.. _top_placement.rst: top_placement.rst
.. _first_synthesis.rst: first_synthesis.rst
.. _partition_first_signoff.rst: partition_first_signoff.rst
.. _partition_channel_floorplan.rst: partition_channel_floorplan.rst
.. _top_first_route.rst: top_first_route.rst
.. _partition_branch_loop.rst: partition_branch_loop.rst
.. _top_second_pass.rst: top_second_pass.rst
.. _partition_eco.rst: partition_eco.rst
.. _top_third_pass.rst: top_third_pass.rst
.. _top_fourth_pass.rst: top_fourth_pass.rst
.. _partition_utilization.rst: partition_utilization.rst
.. _top_fifth_pass.rst: top_fifth_pass.rst
.. _partition_sram_outputs.rst: partition_sram_outputs.rst
.. _top_sixth_pass.rst: top_sixth_pass.rst
.. _top_seventh_pass.rst: top_seventh_pass.rst
.. _release.rst: release.rst
.. _clock_first_tree.rst: clock_first_tree.rst
.. _spare_cells.rst: spare_cells.rst
.. _eco1.rst: eco1.rst
.. _power.rst: power.rst
.. _core_reset_flag.rst: core_reset_flag.rst
.. _top_strap_spacing.rst: top_strap_spacing.rst
