Top: third pass, crossbar buffers at the east end
=================================================

The second pass (`top_second_pass.rst`_) missed setup by 0.643 ns after
repair, on the load enables of the crossbar's input buffers. This pass moves
those buffers, and it finds and removes two causes of slow or failing
global routes (``flow/fsc_top/floorplan.tcl``, ``groute.tcl``; 8 threads).

.. _top_second_pass.rst: top_second_pass.rst

Crossbar input buffers
----------------------

The floorplan now places the 816 registers of the four input buffers as an
array just west of the generator port registers, FIRM during global
placement, north partitions' buffers in the north rows. Their load enables
then stay local to ``gen_ready_i``, and the descriptors cross the strip
from the partitions' registers into the buffers' registers instead. At the
clock stage the worst setup path moved from the enable (-0.215 ns, on the
slot-start register behind the same enable) to -0.042 ns with the array at
a density of 0.35:

.. code-block:: text

  floorplan: array crossbar_buffers of 816 cells from x = 1938.9 to 2243.7 um
  flow: clock slow-corner setup WNS -0.042 ns, TNS -0.042 ns; fast-corner hold WNS 0.031 ns

Global route
------------

The first attempt at the array's first density (0.6) ran its first global
route for 97 minutes without an end. A diagnostic session on the same
clock-stage database showed why:

- FastRoute, left with overflow after its rounds, drops the non-default rule
  of one clock net at a time and routes again (GRT-0273, 25 times in a few
  minutes). With the rule taken off the clock nets beforehand (165 in that database), 10
  rounds took 89 s.
- 3,141 of the 3,476 overflow left after 30 rounds lay on gcells with no
  capacity, on AXI wires (``s_axi_rdata``, ``s_axi_wdata``) laid across the
  north partitions. About 120 wires run up the 40 um north channel, which
  the strip's layer adjustments left about 100 vertical tracks. Since the
  partition's abstract obstructs its whole outline, the channel is the only
  way up.
- The rest lay at the west edge of the buffer array (about 500).

The global route stage now takes the non-default rule off the clock nets,
and lowers the Metal2 and Metal4 adjustment to 0.05 inside both plain
channels, where only repeaters stand. The array's density is 0.35. The
first global route then had no overflow and took a few minutes:

.. code-block:: text

  route: 134 clock nets routed without their non-default rule
  route: channel 1246.6 to 1286.4 um opened on Metal2 and Metal4
  route: groute global route overflow 0
  route: before repair, slow-corner setup WNS -3.423 ns; fast-corner hold WNS -0.831 ns

Repair then stopped in legalization, on one repair buffer (DPL-0036,
``wire17181``). The stage now legalizes again with a 1,000 um reach when
the first attempt fails.

Run on the partition's signed-off views
---------------------------------------

The partition's views were then written again from its signed-off layout
(commit 4fd2f66, one corner a session), and the top was taken from its
floorplan through global routing on them:

.. code-block:: text

  flow: clock slow-corner setup WNS -0.004 ns, TNS -0.004 ns; fast-corner hold WNS 0.030 ns
  route: 126 clock nets routed without their non-default rule
  route: groute global route overflow 0
  route: before repair, slow-corner setup WNS -3.857 ns; fast-corner hold WNS -0.913 ns
  route: after repair, slow-corner setup WNS -0.944 ns; fast-corner hold WNS 0.030 ns
  route: groute global route overflow 0
  flow: groute slow-corner setup WNS -1.962 ns, TNS -8.378 ns; fast-corner hold WNS -0.006 ns

Both global routes took a few minutes each. The crossbar's load enables
now miss by 0.14 ns at most. The worst paths after the second global route
are long port nets that repair did not buffer, and the AXI request path:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ns)
     - Path
   * - ``u_part2`` (``scan_in[1]``)
     - -1.962
     - ``scan_in[9]`` from the south channel's pin, 0.97 pF on the port net
       (slew 5.6 ns) before the first buffer
   * - ``request_addr[6]``
     - -1.348
     - ``s_axi_awvalid`` to the loader's request register
   * - ``scan_out[2]``
     - -1.143
     - a partition's scan output to the south channel's pin
   * - ``u_part1``
     - -1.041
     - a partition input from the strip
   * - ``result_value[180]``
     - -0.706
     - the latest-result register's write
   * - ``u_crossbar.g_buffer[2].u_second_gate``
     - -0.144
     - the input buffer's load enable

Detailed route
--------------

The route stage (commit fcc3ce9, 8 threads, up to 64 rounds) did not
converge in the time left. The count fell by about 100 a round, and after
the sixth round most violations were shorts on the horizontal layers and on
TopMetal1, whose signal tracks lie between the top's TopMetal1 supply pairs
and over the partitions' own TopMetal1 shapes:

.. code-block:: text

  [INFO DRT-0199]   Number of violations = 3318.
  Viol/Layer      Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5 To..a1 To..l1
  Cut Spacing          0      0      0      0      0      0      0      2      0
  Metal Spacing       21      0      4      0     13      0      7      0     60
  Short              117      5    773      5    516      5    941     20    829
  ...
  [INFO DRT-0199]   Number of violations = 2837.

It was stopped after the tenth round (about 45 minutes). For the top's
first full sign-off run, the route stage was then run with its rounds capped
(``make finish-top ROUTE_END_ITER=8 ROUTE_ANTENNA_ROUNDS=0``, commit
59b7058), so that the layout is finished with its routing violations left
in, and sign-off measures everything else on it.

Sign-off
--------

``signoff run signoff/fsc_top.toml`` on that layout (commit 59b7058), with
every check but DRC (``--only``, 4 threads), gave **SIGNOFF FAIL**: 19
checks passed; failed: gatesim, routing, antenna, lvs, slack; open:
crossings, clocks, electrical. The full run beside it
(``signoff run signoff/fsc_top.toml --record``, 8 threads, recorded in
signoff.csv) gave the same verdicts and 21 passes, and its DRC check failed
on 571 violations in the top's own wiring: Metal2 to Metal5 spacing (M2.b
83, M3.b 266, M3.e 10, M4.b 77, M5.b 103, M5.e 8), TopMetal1 width and
spacing (14) and TopVia1 (11).

.. code-block:: text

  slack setup/func/slow_1p08V_125C -0.68132 ns, u_readout.capture_qubit[0]$_DFF_PN0_/Q to result_value[176]$_DFFE_PN0P_/D; 1 of 7791 endpoints miss
  slack hold/func/fast_1p32V_m40C -0.050586 ns, u_part3/desc_dur_o[12] to u_crossbar.g_buffer[3].first_data[84]$_DFF_PN0_/D; 72 of 7787 endpoints miss
  slack recovery/shift/slow_1p08V_125C -2.2118 ns, rst_n to response_rdata[5]$_DFF_PN0_/RESET_B; 709 of 2657 endpoints miss
  routing: 3315 router violations
  antenna: 205 nets break an antenna rule
  lvs macro/fsc_partition: 1249 faults at the macro's edge; lvs shorts: 51 shorts
  clocks slew/func/typ_1p20V_25C 180.34 ps (at most 150), u_core_reset_sync.stage2$_DFF_P_/CLK; 2 of 2663 pins over
  electrical: slew up to 5.03 ns (34 pins), capacitance up to 776.5 fF (3 pins)
  gatesim: 0 of 24 items passed
  figures: power_mw=46.52 (34.53 of it in the partitions' SRAMs), ir_drop_pct=0.645, utilisation_pct=86.3 (strip and channels)

The passing checks include equivalence, the bench (16 runs), coverage,
mutants, structure, placement, macros, grid, parasitics, corners, power, IR
drop, RTL, SDC, constraints and exceptions. The crossings check failed
only on the synchronizer entry for the core-in-reset flag, which matched no
crossing because clk and ctl_clk are related clocks; without the entry a
crossings-only run passes.

The gate-level simulation is a new finding. Each netlist fails with one of
its three seeds of random initial register values (seed 2 for the
synthesized netlist, seed 1 for the final one), and passes with all ones
and with the other seeds. After reset, line-table reads return other values
than their reset values, and partitions send descriptors that the bench
does not expect. The RTL bench and the equivalence check pass, so some
register's power-up value survives the reset sequence. The cause is not
yet found.

Flat timing
-----------

``make flat-timing FLAT_TIMING_TOP_OUT=build/signoff_top/nodrc`` times both
levels' final netlists flat with the sign-off runs' extracted parasitics, one
session per mode and corner:

.. code-block:: text

  func slow_1p08V_125C FAIL setup WNS -0.681 TNS -0.785, hold WNS -0.132 TNS -3.179, boundary setup 0.323 hold 0.191, partition skew -0.664 ns
  func fast_1p32V_m40C FAIL setup WNS 2.087 TNS 0.000, hold WNS -0.043 TNS -1.877, boundary setup 2.432 hold -0.030, partition skew -0.238 ns
  shift slow_1p08V_125C FAIL setup WNS -1.836 TNS -699.231, hold WNS -0.132 TNS -3.179, boundary setup -0.959 hold 0.191, partition skew -0.664 ns
  shift fast_1p32V_m40C FAIL setup WNS 4.312 TNS 0.000, hold WNS -0.043 TNS -1.877, boundary setup 4.574 hold -0.030, partition skew -0.238 ns

The worst setup path is the one sign-off reports. The worst hold path at
the slow corner is a readout input into its capture register
(``rdo_qubit_i[25]``, -0.132 ns), which the top's own sign-off run, with the
partitions' views, reads as met.

Layout
------

.. image:: fsc_top_route_capped.png

The top's layout with its routing capped (commit 59b7058), drawn from the
finished DEF with the partitions as outlines. Both plain channels are full,
and long horizontal wires leave the north channel westwards across the top
of ``u_part0``, where the partition's abstract obstructs every layer below
TopMetal1. They match the global route's detours over the partitions seen
before the channels were opened, and are the first place to look for the
shorts and the LVS faults at the partitions' edges.

Correction
----------

The global-route overflow figures of 0 in this record were not read from
the router. FastRoute prints its overflow table only when verbose, and the
flow took the missing figure for 0 while GRT-0115 warned of congestion. The
congestion report of the run behind the sign-off layout listed 8,186
overflowing gcell edges, most on AXI wires across ``u_part0`` and
``u_part1``, and opening the channels had not added capacity, because a
region adjustment only lowers it further. `top_fourth_pass.rst`_ gives the
corrected route.

.. _top_fourth_pass.rst: top_fourth_pass.rst
