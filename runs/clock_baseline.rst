Clock baseline of release 1.0
=============================

Release 1.0 (commit 7b1f8c4) was built with the tree builder's stock
distribution at both levels: one ``clock_tree_synthesis`` call for ``clk`` and
``ctl_clk`` from the ports, with the partitions' clock pins as sinks whose
latency the builder takes from their timing views. The figures below are
``make clock-figures`` at commit 4f4b3be on the sign-off outputs of the
release build of 7b1f8c4, which is still on this machine. Arrivals are late
(``arrival_max_rise``) at the slow corner and early at the fast corner, in
ns. Each level is read alone, and the flat lines read the top and its four
partitions with their own parasitics.

.. code-block:: text

  fsc_partition alone, late arrivals (arrival_max_rise), fsc_partition_func.sdc
    clock                       pins   min_ns   max_ns  mean_ns spread_ns
    clk registers               2006    1.665    2.066    1.880     0.401
    clk SRAM pins                  6    1.911    2.019    1.999     0.108
    sign-off port_skew_ns 0.205, clock_latency_ns 1.791, clock_skew_ns 0.382, clock_slew_ps 55.809

  fsc_top alone, partitions as timing views, late arrivals (arrival_max_rise), fsc_top_func.sdc
    clk registers               2566    3.451    4.350    3.987     0.898
    clk partition pins             4    1.630    2.153    1.954     0.522
    ctl_clk registers             95    3.953    4.005    3.984     0.052
    sign-off port_skew_ns 0.449, clock_latency_ns 3.797, clock_skew_ns 0.856, clock_slew_ps 58.368

  fsc_top flat with u_part0, u_part1, u_part2, u_part3, late arrivals (arrival_max_rise), fsc_top_func.sdc
    clk group              registers   min_ns   max_ns  mean_ns spread_ns
    top                         2566    3.451    4.350    3.980     0.898
    u_part0                     2006    3.574    3.982    3.793     0.408
    u_part1                     2006    3.543    3.960    3.769     0.418
    u_part2                     2006    3.137    3.548    3.359     0.411
    u_part3                     2006    3.252    3.671    3.479     0.419
    all                        10590    3.137    4.350    3.692     1.212
    mean insertion delay 3.692 ns flat, 3.980 ns top level, 3.600 ns partition level

At the fast corner the flat spread is 0.458 ns (1.263 to 1.721 ns) and the
top's own 0.408 ns.

Cells by class, from each level's final netlist with slow-corner areas:

======================== ================ ================ ================ ================
Class                    Partition cells  Partition um2    Top cells        Top um2
======================== ================ ================ ================ ================
logic                    8,514            184,072          15,765           284,485
clock buffers            666              22,952           932              30,500
clock gates              24               740              26               802
hold buffers             244              3,984            1,686            27,505
repair buffers           2,062            20,744           4,860            47,907
port buffers             795              7,212            963              8,909
ties                     1,408            10,219           17               123
antenna diodes           741              4,033            3,875            21,092
======================== ================ ================ ================ ================

The top's 1,686 hold buffers came from four stages of the release build,
counted by instance name in each stage's database: 620 at the clock stage,
958 at global route, and 106 and 2 in the ECO rounds. The global-route
stage's log reports only 65 inserted for 851 endpoints, so its log line is
not the count. Most sit on the ``gen_desc_o`` outputs, whose registers the
stock tree clocked up to 0.9 ns ahead of the mean that the port budgets
count from.

Causes
------

The top's tree reaches the partitions' pins 1.63 to 2.15 ns after the port,
and the partitions' own trees add about 1.6 ns, so the partitions' registers
were clocked 0.19 to 0.62 ns before the top's (mean 3.36 to 3.79 ns against
3.98 ns). The builder balances the top's own sinks coarsely: its registers
spread over 0.9 ns once routed.

In the partition, the clock stage's estimate put the registers at 1.439 to
1.676 ns and the routed layout at 1.665 to 2.066 ns. Two causes account for
it, read from the routed database and its extraction:

- The routed clock wires carry 1.27 times the capacitance of the platform's
  clock wire model at both levels, before the corner scaling, the same
  ratio as the signal wires, which the flow had already scaled.
- The builder joined sinks in the bank channels and the port band across
  the macro column. No vertical layer crosses a bank, so the router took
  those nets round the column: the clock root net ran 1,437 um against a
  Steiner length of 483 um, and a level-1 net 1,479 um against 697 um.

The flat-timing report of release 1.0 gave a partition spread of about
0.79 ns, because it took the early and the late arrival of every register
together. Its late arrivals alone spread over 0.41 ns.
