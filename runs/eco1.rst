ECO 1 on the spare cells of release 1.2
=======================================

ECO 1 changes two registers (doc/interface.rst): the top's ``ID`` reads
0x46534302, and each partition's ``STATE`` bit 1 is a sticky stall flag. It
is made in metal alone on the finished databases of the release 1.2 base,
by the flow stage ``eco1`` of each level (``flow/fsc_partition/eco1.tcl``,
``flow/fsc_top/eco1.tcl``, ``flow/lib/spare_eco.tcl``), which ``make eco1``
runs after the base. The RTL, bench and model changes are the patches in
``eco/``, which make applies to a copy in ``build/eco/src``. Unless a
section names another run, every figure here comes from the build of commit
6cfc1ba on 8 threads, and the sign-off figures from ``signoff run
signoff/NAME_eco1.toml`` on that build.

Partition
---------

The stage finds the registers that the change reads by query (the
descriptor valid and ready registers, the start register, ``GATES`` bit 1
and the read data register's fan-in), takes the cluster nearest to them
that still holds the cells needed, and wires the flag there:

.. code-block:: text

  eco: 0 kept wires that the detailed router could not read back:
  eco: STATE bit 1 term is _09399_ (sg13g2_a21o_1), select load_addr\[0\]
  eco: cluster spare_frame_0
  eco: 4 kept nets cross the access of a touched pin and are routed again: _06917_ net6185 net6731 clknet_4_0_0_u_scheduler.desc_clk
  eco: 41260 router patches on 11649 nets read from .../eco1/kept.def
  eco: 14673 nets held as they are, 23 nets to route
  [INFO GRT-0302] Inserted 2 jumpers for 2 nets.
  eco: detailed route left 0 violations, 0 touched nets without wires
  eco: 0 nets break an antenna rule after the route (antenna.rpt)
  eco: 6 spare cells used, 23 nets routed

Six spares of ``spare_frame_0`` carry the change: two ``sg13g2_inv_2``,
an ``sg13g2_nand2_2`` and an ``sg13g2_o21ai_1`` for the next state, the
``sg13g2_sdfrbpq_1`` as the flag, and the ``sg13g2_mux2_1`` that puts the
flag on bit 1 of the read data when ``load_addr[0]`` is high. The flag
takes its clock, reset and scan enable from the nearest leaf nets of the
``clk``, ``rst_n`` and ``scan_en`` trees that drive fewer than eight loads,
and its own output as scan input, so it is in no scan chain and holds its
value through a shift. Of the cluster's twelve cells, six are left.

=============================== ============== ==============
Partition                       Base           ECO 1
=============================== ============== ==============
Setup, slow corner (sign-off)   +0.191 ns      +0.191 ns
Hold, fast corner (sign-off)    +0.0396 ns     +0.0396 ns
Timed endpoints                 11,986         11,992
Power at the workload           8.726 mW       8.733 mW
Cells added, removed, resized,  --             0, 0, 0, 0
moved (``[frozen]``)
Nets rerouted (``[frozen]``)    --             22, at most 293
Spare cells in use              0 of 448       6 of 448
Sign-off                        SIGNOFF PASS   SIGNOFF PASS, 30 checks
=============================== ============== ==============

The base figures are the ``--record`` run of the base at the same build,
kept in ``runs/signoff.csv``. The worst setup path (``instruction[36]`` to
the instruction register's clock gate) and the worst hold path
(``load_data[50]`` to ``u_frame.u_frame_low.u_sram/A_DIN[26]``) are the
base's in both.

Top
---

The top's stage finds the AXI slave's Decode state, ``request_addr[2]``,
``core_in_reset_seen`` and the read data registers of bits 0 and 1, and the
three-input NAND of the local read into which synthesis folded bit 0 of
the ``ID`` or ``STATUS`` choice (``_18675_``). Bit 0 becomes
``request_addr[2] & core_in_reset_seen`` (``STATUS`` bit 0, or 0 for the
``ID``), and bit 1 is forced to 1 in an ``ID`` read:

.. code-block:: text

  eco: ID bit 0 enters _18675_/C, local read select _04451_
  eco: cluster spare_axi_0
  eco: ID bit 1 joins u_axi.finish_data\[1\] at s_axi_rdata\[1\]$_DFF_PN0_/D
  eco: _18674_/B to core_in_reset_seen
  eco: 5 kept nets cross the access of a touched pin and are routed again: _04442_ {request_addr\[10\]} net980 net1000 clknet_3_6__leaf_u_axi.rdata_clk
  eco: 46214 router patches on 16831 nets read from .../eco1/kept.def
  eco: 23354 nets held as they are, 20 nets to route
  eco: detailed route left 0 violations, 0 touched nets without wires
  eco: 0 nets break an antenna rule after the route (antenna.rpt)
  eco: 6 spare cells used, 20 nets routed

Six spares of ``spare_axi_0`` carry it: two ``sg13g2_nand2_2``, two
``sg13g2_inv_2``, an ``sg13g2_o21ai_1`` and the ``sg13g2_buf_4``.
``request_addr[2]``'s register already drove eight loads, the cells'
fanout limit, and a first build that connected both new loads to it
failed sign-off's fanout check (10, at most 8) at every corner. The spare
buffer now takes both new loads, and the old bit 0 term (``_18674_``, an
``sg13g2_nand2b_1`` that the change leaves without a load) has its
``request_addr[2]`` input moved to ``core_in_reset_seen``, which it already
reads, so that it holds a constant and the register keeps eight loads.

=============================== ============== ==============
Top                             Base           ECO 1
=============================== ============== ==============
Setup, slow corner (sign-off)   +0.192 ns      +0.192 ns
Hold, fast corner (sign-off)    +0.097 ns      +0.097 ns
Timed endpoints                 22,650         22,650
Power at the workload           45.29 mW       45.31 mW
Cells added, removed, resized,  --             0, 0, 0, 0
moved (``[frozen]``)
Nets rerouted (``[frozen]``)    --             18, at most 467
Spare cells in use              0 of 656       6 of 656
Sign-off                        SIGNOFF PASS   SIGNOFF PASS, 31 checks
=============================== ============== ==============

The top's ECO runs on the partition's ECO views, which ``make eco1-views``
writes from the partition's ECO database, one corner in each session; their
LEF pins equal the base's shape for shape (``compare_lef_pins: PASS every
pin has the same shapes``). The top's power counts the four partitions.

Checks on the ECO design
------------------------

The project's own checks ran on both levels' ECO databases, sign-off
outputs and patched sources of this build:

=================================== ===========================================================
Check                               Result
=================================== ===========================================================
``make compare-masks-eco1``         PASS at both levels: only Metal1 to Metal5 and Via1 to
                                    Via4 differ (table below)
``make check-floorplan-eco1``       PASS at both levels: utilization 51.8%, spares complete,
                                    fixed and ``dont_touch``, 6 in use at each level, the
                                    partition's flag the only spare pin on a clock net
``make scan-shift-eco1``            PASS: 4 chains of 2,006 flops in the partition and 16
                                    chains of 10,685 flops through the top
``make four-state-eco1``            PASS: 2,096 checks, no unknown output
flat timing (ECO sign-off outputs)  PASS: setup +0.099 ns (slow), hold +0.040 ns (fast), both
                                    modes
clock figures (ECO outputs)         PASS: port skew 0.184 ns (partition), 0.204 ns (top)
``make latency-eco1``               PASS on the RTL and both final netlists of the ECO
=================================== ===========================================================

The stall flag's flip-flop, ``spare_frame_0_sdfrbpq_1_0``, is in no scan
chain. The scan shift check keeps it out by name with the partition's other
27 spare flip-flops (``28 scan flops kept out of the chains by name
(spare_*)``), and its chains hold the same 2,006 flops as the base's. It
takes its own output as scan input and so holds its value through a shift;
its stuck-at faults are not covered by the scan chains.

Mask comparison, ECO against base GDS (``scripts/compare_masks.py``; the
top's GDS holds its partitions, so its figures include the partitions'
change):

=========== ================ ================
Layer       Partition (um2)  Top (um2)
=========== ================ ================
Metal1      0.16             0.73
Via1        1.02             4.67
Metal2      328.46           1,488.40
Via2        6.68             31.37
Metal3      325.26           1,444.81
Via3        1.52             6.43
Metal4      189.14           818.34
Via4        1.08             4.77
Metal5      171.73           710.80
=========== ================ ================

The area is that of the XOR of the two layers. Every other layer, the
base layers (Activ, GatPoly, NWell, contacts and the rest), TopVia1,
TopMetal1 and the top's TopMetal2 among them, is equal.

The first ECO run failed sign-off
---------------------------------

The first build of the stage held each kept net as special wiring made of
the shapes that OpenDB's path iterator returns. Its sign-off run failed
routing, DRC, LVS and antenna:

.. code-block:: text

  fail rules/Metal_Spacing/Metal2: 6 ... _06894_ and clknet_1_0__leaf_clk_register_tap_3_0_net at 1035.840 50.165 um, ...
  fail shorts: 1 shorts: clknet_1_0__leaf_clk_register_tap_3_0_net to net6029 on Metal3 at 990.725 134.400 um
  fail nets: 1 nets break an antenna rule: load_addr[0] on Metal2 at _09165_/B (ratio 201.34, at most 200.00)

The short lies on ``net6029``'s Metal3 patch at (991.20, 134.40) um, which
spans x 990.63 to 991.20 um. The router's patches (``RECT`` in DEF) are wire
entries that the path iterator does not return: ``net6029`` has 19 segments
and 28 vias on its path and 11 patches besides. 41,260 patches on 11,649
nets were missing from the held wiring, so the router could not see them
and routed the touched nets into them. The Tcl interface cannot decode a
patch, so the stage now writes a DEF, reads every patch of the ``NETS``
section from it (an unread line stops the stage) and adds the patches to
the held wiring. The routing, DRC and LVS failures went with it.

``load_addr[0]`` gained the flag's mux select and a new wire on Metal2.
Diodes are new cells, so the stage now runs ``repair_antennas
-jumper_only`` on the global routes of the touched nets, which gave two of
them layer jumpers, and reports ``check_antennas`` after the route.

Detailed router stop on kept wires (DRT-1010)
---------------------------------------------

Release 1.1's closure rounds route every net again because the detailed
router stopped on DRT-1010 on its own wires at port and partition pins.
Its reader of an existing wire starts a new segment only where a plain
point turns the path; a point with an extension after a turn joins the two
legs into one diagonal segment, which it refuses. ``spare_eco_unreadable_wires``
finds such wires by decoding every wire. It found none in either level's
1.2 database, and the ECO stage needs none to be readable: the router never
reads a kept net's path, since every kept net is special wiring while it
runs, and gets its own wire and guides back after. A round of the ECO so
routes the nets that it changed and the kept nets whose Metal1 to Metal2
shapes lie within 0.4 um of a pin that it connected (4 in the partition),
and no other. The base flow's closure rounds are release 1.1's and still
route every net.
