Designed clock distribution, first build
========================================

Release 1.0 left the top's registers spread over 0.90 ns once routed, the
partitions' registers clocked 0.19 to 0.62 ns before the top's, and about
1,000 hold buffers at the generator outputs (``clock_baseline.rst``). The
flow now builds each level's ``clk`` distribution itself and leaves the tree
builder only the trees below its taps (``flow/lib/clock.tcl`` and each
level's ``clock.tcl``):

- The sinks are gathered into taps by region. At the top, the strip's
  registers fall in 400 um bins along x, with one tap for the plain
  registers and one for the clock gates of each bin, and each partition's
  clock pin gets a tap 15 um inside the strip. In the partition, the bank
  channels get a tap at their east mouths and the rest fall in 300 um bins.
- A buffered trunk joins the taps to the port. The top's runs along the
  middle of the strip to its centre, where one branch feeds the partitions'
  taps and a second the strip's taps, each west and east. The partition's
  runs up the east side of the macro column and west along the port band.
- The tree builder builds the trees below the taps and the clock gates only
  (``-clk_nets``), without dummy loads.
- Delay chains of ``sg13g2_buf_4`` balance each tap, and each gate branch
  below it, to the latest branch's mean arrival. At the top the strip's
  branch is first delayed at its root by what all of its taps lack, and a
  partition's registers count from its clock pin with the latency of its
  slow timing view (the mean of the view's earliest and latest register).
- Clock wires are estimated with the same capacitance factor as signal
  wires (1.42 at the slow corner, 1.12 at the fast one).

Trials
------

The trials ran the new clock stage and the global-route stage on the placed
databases of the release build of 7b1f8c4, in folders of their own, on 8
threads for the top and 3 or 8 for the partition.

The tree builder first passed over every tap net:

.. code-block:: text

  [WARNING CTS-0105] Net "testtap_net" already has clock buffer testtap. Skipping...

It skips a net whose driver is one of its own buffer cells that timing
repair inserted, so the flow marks its taps, trunk and delay buffers as
netlist cells. Then each tap got its tree.

With one trunk from the port along the strip and each tap delayed alone,
the top's global route overflowed by 0 and repaired no hold; release 1.0's
global-route stage had added 958 hold buffers. 139 delay buffers balanced
the branches. The hub at the strip's middle, with the strip's branch
delayed at its root, cut them to 94 in the next trial.

The balancing first measured each sink's late arrival, which carries the
5% derate, against a view latency that does not. The flow now measures as
the constraints do for the port budgets, the mean of the early and late
arrival at the slow corner.

The first build of f36945d put the partition's registers at 1.74 to 2.24
ns at the clock stage, with 137 delay buffers. Two faults in the delay
chains caused it. The first batch of a chain was sized at 0.1 ns a buffer
and overshot an SRAM tap by 0.19 ns, and the second pass then raised every
branch to it. A scheduler slot's first buffer after its clock gate also
unloaded the gate and added only 0.02 ns, and the next batch, sized by it,
put the slot's registers 0.3 ns past the target. Both passes now aim at
the first pass's target, the first batch counts 1.4 steps a buffer, and a
later batch at least 0.8. The build was stopped and started again on
2424782.

Partition, estimate against route
---------------------------------

On 2424782 the partition's clock stage put its registers at 1.743 to 1.880
ns (late, slow corner, placement parasitics), and its route stage's
extraction at 1.899 to 2.191 ns. Release 1.0 gave 1.439 to 1.676 and 1.665
to 2.066 ns. The mean moved 0.235 ns from estimate to route, against 0.30
ns before. The branches that the route slowed most are the bank channels'
(0.24 to 0.27 ns: ``instruction`` and ``frame_data``) and the tone
registers (0.20 ns), and the port band's the least (0.12 ns). The trunk's
first two nets routed 1,513 and 1,593 um, about 1.7 times their
half-perimeter, along the macro column's east side.

A trial with the spine 120 um east of the macro column and a station every
200 um brought the estimate's mean within 0.144 ns of the route's, but the
routed spread stayed at 0.294 ns (1.914 to 2.208 ns), since the channels
were still the late branches. The flow keeps the spine at 35 um and a
300 um pitch.

Build of 2424782
----------------

``make signoff`` in the project's own build folder, on 8 threads, built the
partition to GDS in 18 minutes and the top in 45 (73 in the release build
of 7b1f8c4). Both levels' global routes overflowed by 0, so neither stage
needed its old permission to go on past overflow. The release step
``signoff-top`` failed only on the record check, since the figures moved
from release 1.0's: cell area 384,573 against 417,051 um2, wire length
3.820 against 4.094 mm, setup +0.357 against +0.180 ns, and six more
excepted endpoints (5,350 against 5,344). The six were not traced to their
pins; the exceptions themselves, the twelve of the constraints, did not
change. Every other step passed, and the three that need ``signoff-top``
did not run.

The clock stage's logs, on placement parasitics:

.. code-block:: text

  fsc_partition: flow: pass 1 balances 12 taps and 32 branches from 0.574 ns to 1.697 ns
  fsc_partition: flow: 109 delay buffers
  fsc_partition: flow: slow-corner register clock arrival 1.743 to 1.880 ns, mean 1.798 ns
  fsc_top: flow: partition clock latency 1.882 ns from its slow view
  fsc_top: flow: clk_trunk_11 delays 11 taps with 6 buffers
  fsc_top: flow: 76 delay buffers
  fsc_top: flow: 16 delay buffers at the ctl_clk root

From ``make clock-figures`` on the sign-off outputs, late arrivals at the
slow corner, in ns:

.. code-block:: text

  fsc_partition alone   clk registers   2006    1.898    2.203    2.032     0.305
  fsc_top alone         clk registers   2566    3.211    3.464    3.338     0.253
                        partition pins     4    1.265    1.397    1.331     0.131
                        ctl_clk           95    3.354    3.471    3.438     0.117
  flat                  top             2566    3.211    3.464    3.338     0.253
                        u_part0         2006    3.233    3.538    3.367     0.305
                        u_part1         2006    3.108    3.412    3.242     0.305
                        u_part2         2006    3.239    3.543    3.373     0.305
                        u_part3         2006    3.112    3.416    3.245     0.305
                        all            10590    3.108    3.543    3.314     0.436

The routed top reached its partitions' pins about 0.3 ns sooner than the
clock stage's estimate, so the east partitions, whose pins the trunk
reaches last, are 0.09 ns ahead of the top's registers and the west ones
0.03 ns behind.

The top's hold buffers, counted by instance name in each stage's database,
were 44 at the clock stage, 40 more at global route and 7 and 3 in the ECO
rounds, 94 in all against 1,686. The partition's final netlist has 165
against 244.

========================================== ================ ================
Figure                                     Release 1.0      Build 2424782
========================================== ================ ================
partition setup / hold (ns)                +0.215 / +0.025  +0.301 / +0.057
partition port skew (ns)                   0.205            0.127
partition clock slew, typical (ps)         55.8             37.5
partition power (mW)                       8.26             8.71
partition clock power (mW)                 4.04             4.50
partition cell area (um2)                  253,827          253,394
top setup / hold (ns)                      +0.180 / +0.069  +0.357 / +0.083
top port skew (ns)                         0.449            0.117
top clock slew, typical (ps)               58.4             54.3
top power (mW)                             45.28            45.12
top's own cells (mW)                       12.26            10.26
top clock power (mW)                       6.84             4.92
partitions, as the top's macro power (mW)  33.02            34.86
top cell area (um2)                        417,051          384,573
flat slow setup / hold (ns)                +0.209 / +0.194  +0.301 / +0.240
flat fast setup / hold (ns)                +2.007 / +0.025  +2.066 / +0.068
========================================== ================ ================

The top's own power fell by 2.0 mW, 1.92 mW of it clock power: 231 fewer
clock cells and no dummy loads. Each partition's rose by 0.46 mW, all of it
clock power, about what its 109 delay buffers of ``sg13g2_buf_4`` draw (4.2
uW each in a chain timed alone at the slow corner), so the four together
took back 1.84 mW, and the top's total fell by 0.17 mW only. Its cell area
fell by 32,478 um2: hold buffers by 25,970 um2, clock buffers by 3,522,
repair buffers by 1,930, antenna diodes by 533, logic by 461 and port
buffers by 76.

Release run
-----------

The release run of 4461cc3, whose flow files equal 2424782's, gave the same
sign-off figures, clock figures and integration figures, and GDS files and
netlists identical to this build's (``release.rst``). Both levels then
passed ``signoff run --release``.
