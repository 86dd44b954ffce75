Partition placement
===================

The partition was placed on the floorplan of the specification, with scan
flip-flops and four stitched chains, by ``make place-partition``. Utilization
came out at 52.8%, inside 52 +/- 1.5%, on a 1,210.1 x 1,141.6 um die
(1.06:1).

::

  floorplan: cells 199063 um2, macros 492738 um2, core 1189.92 x 1118.88 um at 52.0%
  floorplan: u_fetch.u_bank0.u_sram MX at (10.50, 71.82)
  floorplan: u_fetch.u_bank1.u_sram R0 at (10.50, 313.74)
  floorplan: u_frame.u_frame_low.u_sram MX at (10.16, 525.42)
  floorplan: u_frame.u_frame_high.u_sram R0 at (10.16, 714.42)
  place: cells 210160 um2, macros 492738 um2, core 1331378 um2, utilization 52.8%
  flow: place slow-corner setup WNS -0.022 ns, TNS -0.022 ns; fast-corner hold WNS -0.222 ns

Cause and fix
-------------

The first placement of the full netlist used global placement without timing
and missed setup by 0.770 ns. The failing paths were the branch redirect, from
the instruction register's condition field through both 256-to-1 selects and
the next-PC mux to both program banks. Global placement was switched to
timing-driven, so that the placer weights the nets of those paths, and the
next run missed by 0.020 ns. Where the select tree lies in each run was not
compared.

============================== =========== ==========
Global placement               WNS (ns)    TNS (ns)
============================== =========== ==========
wire length only               -0.770      not kept
timing-driven                  -0.020      -0.020
timing-driven, 12 tone slots   -0.022      -0.022
============================== =========== ==========

The worst path is still the branch redirect, ending at the bank enable of
``u_fetch.u_bank1.u_sram``, whose setup is 0.56 ns:

::

  Startpoint: instruction[39]$_DFF_P_
  Endpoint: u_fetch.u_bank1.u_sram
                                      -0.022   slack (VIOLATED)

About 2.6 ns goes on fanning the condition field out to the selects' inputs,
2.0 ns on the select tree, 1.5 ns on the polarity compare and next-PC, and
0.7 ns on the bank enable. The clock-tree stage repairs this path to +0.015
ns, but the margin is thin. The next changes to try are a pre-decoded copy of
the condition field loaded with the instruction register, and a bank enable
that does not depend on the branch decision.

Not checked in this run: routing, congestion and hold, which the clock-tree
and routing stages cover.

.. image:: fsc_partition_place.png

Spare area and placement density
--------------------------------

In the partition's placement and GDS pictures, the band above the macro
column and the northeast corner, about a quarter of the core, hold no cells.
Nothing is kept there. The outline follows from the 52% utilization that
the plan holds the partition to, so about half of the core is free once
the macros and cells are placed, and the timing-driven placer at a density
of 0.55 keeps the cells near the port edge, the bank pins and each other.
The band carries the supply straps and fill.

To see whether spreading the logic into that area shortens the clock tree
and the hold repair, the partition was placed again from the power-grid
database of the release build of 7b1f8c4 at two lower densities and taken
through the clock and global-route stages of commit f36945d, on 3 threads.
The row at 0.55 is the release build's placement through the same stages.
Arrivals are the clock stage's late register arrivals at the slow corner,
in ns, on placement parasitics.

=================================== ============== ============== ==============
Figure                              0.55 (flow)    0.45           0.35
=================================== ============== ============== ==============
placed setup WNS (ns)               -0.086         -0.210         -0.223
register arrival, clock stage       1.802 - 1.966  2.231 - 3.716  2.576 - 2.880
delay buffers in the tree           122            250            241
hold buffers, clock stage           31             207            64
hold buffers, global route          1              3              none
global-route overflow               0              3              25
cells at global route (um2)         250,941        262,284        258,073
global-route setup WNS (ns)         -0.029         +0.053         -0.076
global-route hold WNS (ns)          +0.030         -0.046         +0.002
=================================== ============== ============== ==============

Spreading the logic lengthens every branch of the tree: the mean arrival
rose by 0.6 to 0.8 ns, the delay chains that balance the branches doubled,
and the hold repair grew with the spread. Global routing overflowed at both
lower densities, and the cell area grew by 7,000 to 11,000 um2. A region
for the scheduler in the empty corner was not tried, since it would move
the scheduler's registers further from the port band that they drive. The
flow keeps a density of 0.55.
