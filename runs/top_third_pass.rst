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
