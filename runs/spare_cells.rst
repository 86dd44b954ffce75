Spare cells of release 1.2
==========================

Both levels gained spare clusters in the placement stage, between global
placement and the first repair (doc/specification.rst, ECO provisions). The
first placements of the clusters broke two things, which these runs found
and fixed. All runs are on 8 threads, on the flow of release 1.1 with the
spare cells added, before the 1.2 commits.

Program channel overflow
------------------------

The first partition run placed each cluster on the register position that
reached the most registers, and global routing then overflowed:

.. code-block:: text

  spare: 22 clusters reach every register within 175 um, 26 in all for 5755 um2 of spares (221.4 um2 a cluster)
  Total wire overflow:   3
  Bottleneck:            (2, 55, 66)
  Error: groute.tcl, 35 route: global route overflows by 3 at groute

The bottleneck gcell is at x 396 to 403 um and y 475 to 482 um, on Metal2 at
the lower edge of the second program bank, where the bank's read pins drop
into the program channel. Release 1.1 had its bottleneck in the same gcell
with no overflow. Three clusters sat in the channel, on top of the
instruction register bits and bank muxes that placement had put midway
between the two banks' read pins. Legalization pushed those cells aside,
onto the channel's wires.

Each cluster now goes to the free place, within 30 um of the first one
found, that holds the least cell area after global placement, counted in
10 um bins (``spare_crowding`` in ``flow/lib/spare.tcl``). With that change
the same netlist routed globally without overflow:

========================== ============== ============== ==========
Partition, global route    Overflow       Setup (ns)     Hold (ns)
========================== ============== ============== ==========
release 1.1                0              -0.049         +0.021
clusters on registers      3              --             --
clusters where least logic 0              +0.075         +0.032
========================== ============== ============== ==========

Narrow channel at the top
-------------------------

A trial of the top on release 1.1's partition views stopped in placement:

.. code-block:: text

  Error: place.tcl, 22 spare: no free place for a cluster near (1296901, 1846410)

The registers there sit in the 19.7 um channel between ``u_part0`` and
``u_part1``. A cluster packed into twelve rows is 16.8 um wide, but the
search stepped 5 um at a time along the row and never hit the 2.9 um window
in which it fits. A cluster that overhangs the end of a row is now slid into
the row. The trial then placed 41 clusters, two of them in that channel, and
routed globally without overflow. Its placement slack was +0.047 ns setup
and -0.665 ns hold, against +0.048 and -0.661 ns for release 1.1.

Closure rounds
--------------

The partition's second closure round repaired hold to +0.065 ns, and its
route of every net then left +0.040 ns at the fast corner, at
``u_frame.u_frame_low.u_sram/A_DIN[26]``. Release 1.1 had gone from +0.064
to +0.068 ns in the same round. Sign-off reads about 0.01 ns less than the
flow, so the round's hold margin was raised from 0.06 to 0.09 ns, to leave
room for the reroute's drift of up to 0.03 ns. The run with 0.09 ns ended at
+0.040 ns at the same pin: the round repairs hold on placement estimates of
the nets that it touches, and there the path already met 0.09 ns. A third
run repaired hold on the round's extracted parasitics and then routed only
the nets that the repair touched. Its detailed route left 187 violations at
the new cells' pins and did not finish within its time limit, so it was
stopped.

The base therefore ends at +0.040 ns hold in the partition, inside the
specification's target of 0 or better but under release 1.2's +0.05 ns. It
stands as an open item in ``signoff/pending`` and the README. The flow
keeps the margin of 0.09 ns, which costs nothing against 0.06 ns.

======================= ============ ============ ===================================
Partition, finished     Setup (ns)   Hold (ns)    Hold endpoint
======================= ============ ============ ===================================
release 1.1             +0.301       +0.057       ``load_data[26]``
1.2, margin 0.06 ns     +0.191       +0.040       ``u_frame.u_frame_low.u_sram/A_DIN[26]``
1.2, margin 0.09 ns     +0.191       +0.040       the same
======================= ============ ============ ===================================

The finished figures are the flow's own final report at the slow and fast
corners; the sign-off run of the 1.2 base reads +0.0396 ns for hold.

Release 1.2 base
----------------

The build of 4664a60 on 8 threads, whose flow files equal those of the
release commit, gave these figures. The spare figures are the floorplan
checks' (``make check-floorplan``, ``make check-floorplan-top``), the
overflow the global route stage's, and the slacks the sign-off runs'.

=========================================== ==================== ====================
Figure                                      Partition            Top
=========================================== ==================== ====================
Spare clusters, cells (tie cells of them)   28, 448 (112)        41, 656 (164)
Spare area                                  6,198 um2            9,076 um2
Share of own cell area, placed              2.86%                2.75%
Share of own cell area, finished            2.42%                2.36%
Farthest register from a complete cluster   178.5 um             169.0 um
Global-route overflow                       0                    0
Utilization, finished                       51.8%                --
Setup, slow corner                          +0.191 ns            +0.192 ns
Hold, fast corner                           +0.0396 ns           +0.097 ns
Sign-off                                    SIGNOFF PASS         SIGNOFF PASS
=========================================== ==================== ====================

Clock arrival spread
--------------------

The clock distribution of release 1.1 is unchanged, but with the spares
its routed register arrival spread grew (``make clock-figures`` on the
netlists and parasitics that ``signoff run ... --only parasitics`` wrote
from this build, late arrivals at the slow corner; the ECO's sign-off
outputs, and the release run's ``clock-figures`` step on the base, give
the same arrivals):

=============================== ========================== ==========================
Spread of ``clk`` registers     Release 1.1                Release 1.2 base
=============================== ========================== ==========================
partition alone                 0.305 ns (1.898 to 2.203)  0.420 ns (1.909 to 2.328)
top alone                       0.253 ns (3.211 to 3.464)  0.505 ns (3.055 to 3.560)
flat                            0.436 ns                   0.623 ns
=============================== ========================== ==========================

In the partition the latest registers are the ``frame_data`` bits in the
channel between the SRAM pairs (2.317 to 2.328 ns), a branch that release
1.1 already found the latest; the earliest are ``u_fetch.result_value``
bits (1.909 ns). At the top the earliest are the readout result and
capture registers at the west end (3.055 to 3.064 ns), and the latest
``request_wdata`` (3.51 ns) and two single registers at 3.558 and 3.560 ns.
The top's clock stage had estimated 3.186 to 3.583 ns. These spreads break
release 1.1's own bars of 0.40 ns a level and 0.50 ns flat, though not a
limit of the specification: sign-off's port skew on the ECO layouts,
whose clock trees are the base's, is 0.184 ns in the partition and 0.204 ns
at the top against 0.5 ns. The cause in the
channels has not been traced further; it stands open in the README.
