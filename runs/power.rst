Power recovery
==============

Release 1.3 folds ECO 1 into the RTL and lays both levels out anew, and its
job is power. The clock network draws about half of each level's power at the
workload, and its trees run far under the specification's clock slew limit of
150 ps. This record gives the baseline's breakdown, the plan with each
measure's expected saving, and the goals that the sign-off configurations
carry.

All figures are the sign-off's own, at the typical corner on the locked
workload at 8.333 ns, and the breakdowns come from ``make power-breakdown`` on
the sign-off's output folder. The SRAM figures rest on the kit's SRAM views,
which give typical power only, so they are estimates.

Baseline
--------

The baseline is the folded RTL built with release 1.2's flow. Three changes
were needed to route it, because the partition's global route overflowed on
the new placement (by 3, then by 1, then by 1 at the route stage): the program
channel grew from 90 to 94 um, Metal4 lost its 5% global-route reserve, and
the logic along the program banks' east edge was held to half density over
30 um. The run is ``make -f flow/block.mk BLOCK=fsc_partition gds`` and
``signoff run signoff/fsc_partition.toml`` at commit 19fd73f.

.. table:: Partition power by class, baseline

   =============  =========  ========  =========  =========
   Class          Instances  Internal  Switching  Total
   =============  =========  ========  =========  =========
   Clock          690        3.059     1.532      4.591 mW
   Sequential     2,035      3.599     0.018      3.618 mW
   Combinational  63,535     0.029     0.066      0.096 mW
   Macro (SRAM)   4          0.506     0.003      0.510 mW
   Total                     7.192     1.619      8.815 mW
   =============  =========  ========  =========  =========

Leakage is 0.005 mW in all. The clock network's parts:

.. table:: Partition clock network, baseline

   ==============  =====  =====================  ========
   Part            Cells  Cells used             Power
   ==============  =====  =====================  ========
   Trunk stations  6      sg13g2_buf_16          0.256 mW
   Taps            13     sg13g2_buf_16          0.267 mW
   Delay chains    111    sg13g2_buf_4           0.346 mW
   Tree buffers    157    sg13g2_buf_16 (155)    1.580 mW
   Leaf buffers    379    buf_16 (278), buf_8    2.096 mW
   Clock gates     24     sg13g2_slgcp_1         0.046 mW
   ==============  =====  =====================  ========

The sign-off counts every register in the sequential class, so a flip-flop's
own clock energy is not in the clock figure. From the typical Liberty, an
``sg13g2_sdfrbpq_1`` clock pin takes 0.0215 pJ a cycle, 2.6 uW at 120 MHz.
The power run, however, adds each clock pin's unconditional internal power
group to its conditional ones and counts 0.0406 pJ a cycle, so a free-running
flip-flop costs 5.18 uW in the sign-off's figure. On the 711 registers whose
data pins are quiet, the clock-pin power as run matches their instance power
within 0.005%. The register clock pins then take 3.540 mW of the sequential
class's 3.599 mW internal power (1.769 mW by the Liberty states).

.. table:: Partition power by unit, baseline

   ===================  =========  ========  =====  ========  ========  ==========
   Unit                 Registers  Gated     Gates  Clock     SRAMs     Total
                                   share            pins
   ===================  =========  ========  =====  ========  ========  ==========
   u_fetch              607        0.998     1      3.140     0.489     3.680 mW
   u_frame              434        0.028     5      0.062     0.021     0.233 mW
   u_scheduler          229        0.094     12     0.092     0         0.219 mW
   u_control            134        0.040     3      0.027     0         0.057 mW
   Partition registers  603        0.071     7      0.219     0         0.308 mW
   Shared clock tree                                                    4.313 mW
   ===================  =========  ========  =====  ========  ========  ==========

The gated share is the mean share of the unit's flip-flop clock pins that
toggle in a cycle. Gates without a unit in their name count with the unit
that most of their loads belong to, since synthesis flattens the units. The
program banks' clock pins take 0.48 mW of the SRAMs' 0.51 mW, and the frame
banks draw little, because a disabled SRAM's clock pin draws no internal
energy in its views.

Nearly all of u_fetch's 3.14 mW is three groups of free-running registers
whose data never changes in the workload:

.. table:: Free-running partition registers, baseline

   ==========================  =====  ========  ==================
   Register group              Flops  Power     D toggles a cycle
   ==========================  =====  ========  ==================
   u_fetch.result_value        256    1.327 mW  0
   u_fetch.result_arrived      256    1.326 mW  0
   u_fetch.outstanding         64     0.333 mW  0
   u_fetch.wait_count          16     0.083 mW  0
   u_scheduler.started         12     0.063 mW  0.007
   ==========================  =====  ========  ==================

At the top, the sign-off counts each partition at its own run's power
(8.815 mW), in the macro class, since the partitions' views carry no power
data. The top's own cells draw 10.09 mW:

.. table:: Top power by class, baseline

   =======================  =========  ========  =========  =========
   Class                    Instances  Internal  Switching  Total
   =======================  =========  ========  =========  =========
   Clock                    712        2.952     1.741      4.694 mW
   Sequential               2,703      3.937     0.165      4.105 mW
   Combinational            99,691     0.264     1.022      1.288 mW
   Partitions (macro)       4                               35.262 mW
   Total                                                    45.348 mW
   =======================  =========  ========  =========  =========

.. table:: Top clock network, baseline

   ======================  =====  ========
   Part                    Cells  Power
   ======================  =====  ========
   clk trunk stations      15     0.535 mW
   clk taps                14     0.300 mW
   clk delay chains        72     0.351 mW
   clk tree buffers        118    1.353 mW
   clk leaf buffers        415    1.829 mW
   clk clock gates         23     0.047 mW
   ctl_clk, all parts      55     0.280 mW
   ======================  =====  ========

The top's register clock pins take 3.631 mW as run (1.84 mW by the Liberty
states). By unit, the top's own registers and glue take 4.31 mW, u_readout
0.48, u_crossbar 0.42, u_loader 0.25, and the shared clock network 4.45 mW.
The crossbar is 95% gated, while the readout register and capture stage run
free:

.. table:: Free-running top registers, baseline

   ==============================  =====  ========  ==================
   Register group                  Flops  Power     D toggles a cycle
   ==============================  =====  ========  ==================
   result_arrived (readout)        256    1.328 mW  0
   result_value (readout)          256    1.327 mW  0
   u_readout.capture_qubit         32     0.355 mW  0.50
   desc_start                      48     0.253 mW  0.007
   u_crossbar last_grant           16     0.082 mW  0
   u_readout.capture_value         4      0.044 mW  0.50
   ==============================  =====  ========  ==================

Plan
----

Each measure below was planned from the baseline's figures before the run
that tries it.

1. Gate the partition's result port registers (RTL). A clock gate per eight
   qubits (16 flip-flops) opens only when the group's port bits differ from
   its flip-flops, so the flip-flops load the port with no hold mux. Saving:
   512 x 5.18 uW = 2.65 mW, less 32 gates at 1.9 uW, so 2.59 mW. The leaf
   buffers below the new gates go quiet too, which is not counted.
2. Gate the outstanding-measurement flags (RTL), 16 to a gate, when a flag of
   the group changes or a shot starts. Saving: 0.33 mW less four gates, so
   0.33 mW.
3. Size the free-running register and gate trees on ``sg13g2_buf_8`` where
   that holds 100 ps of slew at the slow corner, delay with ``sg13g2_buf_1``
   stages, and hold the taps and gates in place while the trees are built.
   The port registers, SRAMs and gated trees keep ``sg13g2_buf_16``. The
   clock-stage estimate (``scripts/clock_power_estimate.tcl``, calibrated on
   release 1.2's sign-off within 0.001 mW) gave 4.041 mW against 4.563 mW for
   the baseline's tree, so 0.52 mW.

The partition's goal is the baseline less these savings, 8.815 - 3.44 =
5.38 mW, rounded to 5.4 mW. That is 38% under release 1.2's 8.73 mW.

At the top:

4. Gate the readout register in groups of eight qubits (RTL), on a clear or
   a result of the group. Saving: 512 x 5.19 uW less 32 gates, so 2.59 mW.
5. Clock each readout lane's capture register only with its valid (RTL).
   The lanes' qubit and value inputs toggle half the cycles, and the decode
   already masks an invalid lane. Saving: the capture registers' 0.40 mW,
   taken as 0.35 mW.
6. The four partitions at their goal save 4 x 3.44 = 13.74 mW.

The top's tree is not changed in the first attempt. The top's goal is
45.348 - 13.74 - 2.59 - 0.35 = 28.67 mW, rounded to 28.7 mW, 37% under
release 1.2's 45.31 mW.

For a second attempt, six smaller free-running groups are gated in the RTL,
from the baseline's register table. Their figures are the baseline's, and
each saving is the group's power less its new gates at 1.9 uW:

.. table:: Gating planned for the second attempt

   =====  ========================================  =====  =====  ========  ========
   Level  Register group                            Flops  Gates  Baseline  Saving
   =====  ========================================  =====  =====  ========  ========
   Part.  ``u_fetch.wait_count``                    16     1      0.083 mW  0.075 mW
   Part.  ``u_scheduler.started``                   12     1      0.063 mW  0.060 mW
   Part.  ``res_clear_qubit_o``, its delayed copy   12     2      0.062 mW  0.056 mW
   Top    ``desc_start``                            48     1      0.253 mW  0.24 mW
   Top    crossbar ``last_grant``, onto its port's  16     0      0.082 mW  0.08 mW
          existing gate
   Top    loader ``target``, onto the decode gate   8      0      0.040 mW  0.04 mW
   =====  ========================================  =====  =====  ========  ========

Together they save about 0.19 mW a partition and 0.36 mW at the top's own
cells, 1.1 mW at the top with its four partitions. The wait counter keeps
``ir_free`` out of its enable, because that signal closes the one-cycle
branch loop, and ``pc`` is left free for the same reason. The goals stand
as set.

First attempt
-------------

The first attempt carries measures 1 to 5 and three flow changes made for
it, at commit 1d89b25 for the top and 4b077e1 for the partition (the same
partition flow): the partition's core is held at release 1.2's 1243.20 x
1171.80 um, since the sizing rule would have grown it for the new gates;
each clock trunk station keeps within the fanout limit of 8, since the
baseline's ``clk_trunk_1`` drove 9 loads and failed the electrical check;
and the partition's route stage goes on to detailed routing with a
global-route overflow, since with the result port's gates the repaired
netlist overflowed by 1 in the port band (the groute stage's route had
none). The attempt also carries the diodes beside the SRAM inputs and the
closure round's hold recheck, which answer the antenna and hold items below.

.. table:: Partition, baseline and first attempt

   ====================================  ============  =============
   Figure                                Baseline      First attempt
   ====================================  ============  =============
   Power (sign-off)                      8.815 mW      3.257 mW
   Clock class                           4.591 mW      2.015 mW
   Sequential class                      3.618 mW      0.634 mW
   Combinational class                   0.096 mW      0.098 mW
   Macro class (SRAMs)                   0.510 mW      0.511 mW
   Register clock pins, as run           3.540 mW      0.555 mW
   Flip-flops behind a gate              1,348         1,924
   Share of clock pins toggling          0.343         0.056
   Clock gates                           24            60
   Leaf buffers                          379, 2.096    436, 0.524 mW
   Tree buffers                          157, 1.580    170, 0.680 mW
   Delay chains                          111, 0.346    218, 0.262 mW
   Clock latency (sign-off, slow)        1.837 ns      1.985 ns
   Port skew (sign-off)                  0.114 ns      0.136 ns
   Clock slew, typical (sign-off)        37.4 ps       45.3 ps
   Hold buffers (``hold*`` cells)        165           93
   Cell area (sign-off)                  259,085 um2   276,134 um2
   Utilization (sign-off)                51.8%         52.8%
   Setup, slow corner                    +0.421 ns     +0.097 ns
   Hold, fast corner                     +0.035 ns     +0.082 ns
   ====================================  ============  =============

The partition draws 3.257 mW, 5.56 mW under the baseline and 63% under
release 1.2's 8.73 mW, against a planned 3.44 mW. The gated result port
registers took their leaf buffers with them (leaf buffers 2.096 to
0.524 mW), which the plan did not count. u_fetch now draws 0.760 mW, of
which 0.489 mW are the program banks. The 60 gates draw 0.110 mW.

The worst setup path is the instruction register to the program bank's
``A_MEN`` (+0.097 ns at the slow corner), and the worst hold path
``load_data[63]`` to the frame bank's ``A_DIN[31]`` (+0.082 ns at the fast
corner). The closure rounds touched 167 and 61 nets and routed all 15,478
and 15,617 signal nets again. The hold recheck gave one endpoint a delay
cell (``u_frame.u_frame_low.u_sram/A_DIN[3]``, +0.096 ns as read on its
placement estimate, +0.077 ns extracted).

The stricter antenna probe (``scripts/antenna_probe.sh``) flags no gate in
the first attempt's partition GDS, where the flow placed 119 diodes beside
SRAM inputs driven from over 100 um. It flags none in the baseline's GDS
either, which has no such diodes, so the new floorplan's routes alone took
the frame bank's ``B_ADDR[1]`` net under the allowance, and this result does
not show what the diodes add.

.. table:: Top, baseline and first attempt

   ====================================  ============  =============
   Figure                                Baseline      First attempt
   ====================================  ============  =============
   Power, four partitions included       45.348 mW     18.572 mW
   Partitions (macro class)              35.262 mW     13.027 mW
   Top's own cells                       10.086 mW     5.545 mW
   Clock class                           4.694 mW      3.872 mW
   Sequential class                      4.105 mW      1.136 mW
   Combinational class                   1.288 mW      0.537 mW
   Register clock pins, as run           3.631 mW      0.840 mW
   ``clk`` trunk stations                15, 0.535     15, 0.532 mW
   ``clk`` taps                          14, 0.300     16, 0.336 mW
   ``clk`` delay chains                  72, 0.351     136, 0.447 mW
   ``clk`` tree buffers                  118, 1.353    156, 1.270 mW
   ``clk`` leaf buffers                  415, 1.829    482, 0.870 mW
   ``clk`` clock gates                   23, 0.047     59, 0.112 mW
   ``ctl_clk``, all parts                55, 0.280     54, 0.294 mW
   Clock latency (sign-off, slow)        3.134 ns      2.956 ns
   Port skew (sign-off)                  0.139 ns      0.334 ns
   Clock slew, typical (sign-off)        53.5 ps       78.7 ps
   Hold buffers (``hold*`` cells)        61            337
   Cell area (sign-off)                  394,287 um2   408,795 um2
   Setup, slow corner                    +0.412 ns     +0.447 ns
   Hold, fast corner                     +0.095 ns     +0.086 ns
   ====================================  ============  =============

The top draws 18.572 mW, 26.78 mW under the baseline and 59% under release
1.2's 45.31 mW, against a goal of 28.7 mW. The partitions give 22.24 mW of
that and the top's own cells 4.54 mW, against a planned 2.94 mW: the leaf
buffers below the readout gates fell silent too (leaf buffers 1.829 to
0.870 mW). The readout unit now draws 0.231 mW, and its capture registers are
clocked in no cycle of the workload.

The top's tree is release 1.2's, and the new gated branches cost it:

- The routed spread grew to 0.504 ns (2.793 to 3.297 ns), and port skew to
  0.334 ns, over the targets of 0.40 and 0.30 ns. The earliest registers are
  again the west end's, whose taps hang on the strip trunk's last stations.
  The clock stage estimates those 400 um trunk nets at the platform's
  2.49 ohm/um, and global routing puts them on Metal3 to Metal5 at about
  0.95 ohm/um, so they arrive 0.08 to 0.11 ns early once routed.
- Hold buffers rose from 61 to 337, and cell area from 394,287 to
  408,795 um2, over release 1.2's 393,424 um2.
- Four nets into the partitions fail the electrical check's slew limit at
  the slow corner (``partition_diode_1711/A``, 2.648 ns against 2.507 ns).

The partition's tree sizing and the hold of taps and gates, carried to the
top's clock script and judged at its clock stage and global route with the
first attempt's partition views, gave a routed estimate of 3.31 mW for the
top's clock network against 4.08 mW unchanged, a spread of 0.205 ns against
0.496 ns, port skew 0.104 against 0.355 ns and 59 hold cells against 87,
once the taps were balanced at the routed layers' resistance. Global route
then missed setup by 0.78 ns on the readout gates' enables, which come from
the capture registers through the 256-qubit decode, so that change is not
yet in the flow. ``sg13g2_buf_1`` delay stages at the top routed 0.2 to
0.3 ns later than estimated on long chains and were not kept.

The worst setup path at the top is ``gen_ready_i[5]`` to a crossbar
buffer's clock gate (+0.447 ns, slow corner), and the worst hold path
``result_value[77]`` to ``u_part2/res_value_i[77]`` (+0.086 ns, fast
corner). The top's closure rounds touched 421 and 117 nets and routed all
23,360 and 23,726 signal nets again.

Flat timing on the first attempt's sign-off outputs (``make flat-timing``)
gives setup +0.097 ns and hold +0.014 ns in the functional mode, against the
target of +0.05 ns for each, with the partitions' registers clocked up to
0.487 ns after the top's at the slow corner. The baseline gave +0.400 and
+0.035 ns. ``make clock-figures`` puts the routed register spread at
0.217 ns in the partition, 0.504 ns at the top and 0.786 ns flat, and the
flat mean insertion delay at 3.265 ns (baseline 3.202 ns). The scan shift
check passes through the partition's 4 chains (2,007 flip-flops, the stall
flag among them) and the top's 16 chains through the partitions (10,689).

Not run on the first attempt: the spare checks and the floorplan checks, the
stricter antenna probe on the top's GDS, the exception trace, the
integration figures, the latency runs and the hand-off.

Second attempt
--------------

The second attempt carries the six gated groups planned above, and changes
the top's clock tree, which the first attempt left as release 1.2's. Each
tree change below was judged at the top's clock stage and global route with
the first attempt's partition views, before the build that records it:

7. Hold the strip's taps and the clock gates in place while the tree builder
   runs, after each gate is moved among its registers. The builder had moved
   a root's driver to the middle of its sinks and stretched the trunk's nets.
8. Size the free-running register and gate tap trees on ``sg13g2_buf_8``
   where that holds 100 ps of slew at the slow corner, as in the partition.
9. Size the trees below the clock gates whose registers are not at the top's
   ports: each buffer takes the smallest of ``sg13g2_buf_4``, ``_8`` and
   ``_16`` that holds 100 ps. In the trial, 350 of these buffers went from
   ``sg13g2_buf_16`` to ``sg13g2_buf_4``, about 10,800 um2 of cell area.
   They toggle only with their gates' enables, so their power saving is
   small and is not counted.
10. Balance the taps on clock wires of the routed layers' resistance
    (0.95 ohm/um on Metal3 to Metal5, against the platform's 2.49 ohm/um),
    in batches of delay buffers that cover half of what a branch still lacks.
    With whole batches three crossbar port gates came 0.19 ns past the
    target.
11. Repair ``scan_en`` and ``test_mode`` at global route with their case
    analysis lifted, for the four slews that failed the electrical check.

Measures 7, 8 and 10, in the first trial, gave a routed estimate of 3.31 mW
for the top's clock network against 4.08 mW unchanged
(``scripts/clock_power_estimate.tcl``), so about 0.77 mW. In the last trial
before the build, global route gave a register spread of 0.391 ns (about
0.28 ns without the two scan lockup latches, which arrive first), 41 hold
cells, setup -0.252 ns and hold -0.037 ns before the route stage's repair,
and 396,653 um2 of cell area, against 408,795 um2 in the first attempt's
sign-off. That trial also carried ``sg13g2_buf_4`` stations on the control
clock's 1,100 um root chain, which global route showed doing little: the
control registers still came 0.26 ns after the core's (0.30 ns without
them). They were taken out, and that lateness stays for the hold repair.
The goals stand as set.

The partition's build on the second attempt's RTL needed three flow fixes,
none of them a power measure: its global-route setup repair runs without
buffer removal, since the resizer crashed there (signal 11 in its tree
stitching); the closure round buffers an input port over its slew limit at
its pin, since ``ld_wdata_i[16]``'s port buffer had been placed 470 um from
its pin and the round stopped on the port's name; and each trunk station
keeps one load of the fanout limit free, since the route stage's antenna
repair hung a diode on ``clk_trunk_1``, which then drove 9 loads.

.. table:: Partition, first and second attempts

   ====================================  =============  ==============
   Figure                                First attempt  Second attempt
   ====================================  =============  ==============
   Power (sign-off)                      3.257 mW       2.889 mW
   Clock class                           2.015 mW       1.848 mW
   Sequential class                      0.634 mW       0.432 mW
   Combinational class                   0.098 mW       0.098 mW
   Macro class (SRAMs)                   0.511 mW       0.510 mW
   Register clock pins, as run           0.555 mW       0.353 mW
   Flip-flops behind a gate              1,924          1,964
   Share of clock pins toggling          0.056          0.036
   Clock gates                           60, 0.110 mW   64, 0.117 mW
   Leaf buffers                          436, 0.524     435, 0.405 mW
   Tree buffers                          170, 0.680     188, 0.655 mW
   Delay chains                          218, 0.262     246, 0.252 mW
   Clock latency (sign-off, slow)        1.985 ns       2.021 ns
   Port skew (sign-off)                  0.136 ns       0.152 ns
   Clock slew, typical (sign-off)        45.3 ps        47.4 ps
   Hold buffers (``hold*`` cells)        93             120
   Cell area (sign-off)                  276,134 um2    278,850 um2
   Utilization                           52.8%          53.0%
   Setup, slow corner                    +0.097 ns      +0.137 ns
   Hold, fast corner                     +0.082 ns      +0.081 ns
   ====================================  =============  ==============

The partition of the second attempt is the build of 09d0828, which repairs
setup to 0.08 ns in the closure rounds; the build of 5fef260, with the
rounds' 0.02 ns, signed off at +0.008 ns on the path from ``instruction[36]``
to the program bank's ``A_MEN``. It draws 2.889 mW, 0.37 mW under the first
attempt against the 0.19 mW planned for its three new gates, as their leaf
buffers fell quiet too (leaf buffers 0.524 to 0.405 mW). Its worst setup
path is still ``instruction[36]`` to ``u_fetch.u_bank1.u_sram/A_MEN``
(+0.137 ns, slow corner), whose launching register is clocked 0.67 ns after
the bank, since the program banks hang on the channel tap ahead of the
register trees. The floorplan check passes with 53.0% utilization, spares at
2.27% of the level's own cells and the farthest register 171.0 um from a
spare cluster; the 4 chains (501 to 502 flip-flops) are in place. The
stricter antenna probe flags no gate in its GDS. The second attempt's
utilization is the floorplan check's, on the finished database; the first
attempt's is the figure recorded then. The route stage's reroute
still overflows by 1, at the Metal4 gcell (88, 2) of the port band, and
detailed routing ends clean.

.. table:: Top, first and second attempts

   ====================================  =============  ==============
   Figure                                First attempt  Second attempt
   ====================================  =============  ==============
   Power, four partitions included       18.572 mW      15.782 mW
   Partitions (macro class)              13.027 mW      11.555 mW
   Top's own cells                       5.545 mW       4.227 mW
   Clock class                           3.872 mW       2.932 mW
   Sequential class                      1.136 mW       0.777 mW
   Combinational class                   0.537 mW       0.519 mW
   Register clock pins, as run           0.840 mW       0.479 mW
   ``clk`` trunk stations                15, 0.532      15, 0.549 mW
   ``clk`` taps                          16, 0.336      20, 0.249 mW
   ``clk`` delay chains                  136, 0.447     159, 0.624 mW
   ``clk`` tree buffers                  156, 1.270     189, 0.610 mW
   ``clk`` leaf buffers                  482, 0.870     476, 0.485 mW
   ``clk`` clock gates                   59, 0.112      60, 0.114 mW
   ``ctl_clk``, all parts                54, 0.294      56, 0.303 mW
   Port skew (sign-off, slow)            0.334 ns       0.107 ns
   Clock slew, typical (sign-off)        78.7 ps        57.5 ps
   Hold buffers (``hold*`` cells)        337            83
   Cell area (sign-off)                  408,795 um2    397,570 um2
   Setup, slow corner                    +0.447 ns      +0.381 ns
   Hold, fast corner                     +0.086 ns      +0.090 ns
   ====================================  =============  ==============

The top of the second attempt is the build of 09d0828 on that partition, and
its sign-off passes (30 checks; the record check was written by this run).
It draws 15.782 mW, 2.79 mW under the first attempt and 65% under release
1.2's 45.31 mW. The partitions give 1.47 mW of that and the top's own cells
1.32 mW, against 0.36 mW planned for the three new gated groups and about
0.77 mW for the tree: the clock class fell from 3.872 to 2.932 mW, its tree
buffers from 1.270 to 0.610 mW and its leaf buffers from 0.870 to
0.485 mW, while the delay chains that balance the sized trees to the
partitions' latency rose from 0.447 to 0.624 mW (159 links against 136).

``make clock-figures`` on both sign-off runs gives a routed register spread
at the slow corner of 0.295 ns in the partition (1.987 to 2.282 ns) and
0.227 ns at the top (2.913 to 3.140 ns), and 0.579 ns flat (2.913 to
3.491 ns), with a flat mean insertion delay of 3.255 ns, 0.053 ns over the
baseline's. The flat spread misses its target of 0.50 ns: the top balances
each partition's clock pin to the mean of its slow view's earliest and
latest register latency, so the partitions' latest registers arrive at
3.491 ns against the top's latest at 3.140 ns (``make flat-timing`` gives a
partition skew of +0.292 ns at the slow corner).

``make flat-timing`` gives +0.137 ns setup and +0.040 ns hold in the
functional mode, the hold at the fast corner on the top's output ports
``gen_desc_o[14]`` and its neighbours, from their registers; the top's own
sign-off reads its worst hold at +0.090 ns. Flat hold misses the target of
+0.05 ns by 0.010 ns. The scan shift check passes through the top's 16
chains through the partitions (10,689 flip-flops), and the top's floorplan
check passes with spares at 2.28% of its own cells and the farthest register
176.2 um from a cluster. The stricter antenna probe flags 2 gates in the
top's GDS, in the central strip at x = 328 um, at a ratio of 200.4 on
Metal3, within the allowance of 220.

Still missed at the top: cell area, 397,570 um2 against release 1.2's
393,424 um2, with 60 clock gates against the baseline's 23 and their
enables, and hold buffers, 83 against the baseline's 61.

.. table:: Savings of the second attempt, as measured

   ==========================================  ========  ========
   Measure                                     Planned   Measured
   ==========================================  ========  ========
   Partition, three new gated groups           0.19 mW   0.37 mW
   Top's own cells, gated groups and the tree  1.13 mW   1.32 mW
   Top, with its four partitions               1.9 mW    2.79 mW
   ==========================================  ========  ========

The layout shows only the sum at each level, so no single measure is
measured on its own.

A trial for the flat spread balanced each partition's clock pin to its slow
view's latest clock latency (2.108 ns) in place of the mean of its earliest
and latest (1.610 ns), on branch ``third-attempt``. At the clock stage the
partitions' pins still arrived at 1.558 to 1.615 ns, since they already hang
on the trunk's shortest path, and every other branch was delayed to match:
the top's mean insertion delay went from 3.186 to 3.684 ns, against the
target of at most 0.2 ns over the baseline's. The trial was stopped there
and is not in the flow. The flat spread is bound by the trunk's latency to
the partitions' pins and the partition's own insertion delay (about 2.0 ns
at the slow corner), which the top's registers can only match by waiting.
