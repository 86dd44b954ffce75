Top: fifth pass, on the partition's 52% outline
================================================

The partition was made again on a larger core, so that its utilization at
sign-off falls inside 52 +/- 1.5% (``partition_utilization.rst``). Its
outline grew from 1,236.5 x 1,168.0 um to 1,263.4 x 1,194.5 um, and the top
was run again from its floorplan on the new views (``make finish-top``,
8 threads, commit 9e18da7). The same pass carries four flow changes that
reach the top:

- The ECO puts a diode beside each gate that it adds on a net that a
  partition drives. Before, a hold buffer added after the diodes were
  placed showed an antenna ratio of 739 in the stricter probe.
- The TopMetal2 supply straps reach the die's west and east edges, so the
  chip's grid can join them past the abstract's obstruction.
- The top's timing views are written on its extracted parasitics, as the
  partition's are. Placement estimates had put arcs up to 0.70 ns off.
- The ECO keeps its hold repair off the reset trees and gives a register
  that still misses removal a delay cell at its reset pin (none needed at
  the top).

Floorplan
---------

.. code-block:: text

  floorplan: partition 1263.36 x 1194.48 um
  floorplan: die 2586.72 x 2918.16 um (1.128:1), channels 39.84 um
  check_floorplan: PASS channel/north: 39.84 um, at most 40 um

The die area is 7,548,600 um2, inside the outline goal of 7,620,000 um2.

Stamps and threads
------------------

The first attempt ran the floorplan to the clock tree through
``make clock-top`` on 4 threads, and ``make groute-top`` then ran them all
again on 8. The routing stages set 8 threads for themselves, and make passes
a target's own variables down to the targets that it needs, so a stage
reached from a routing goal ran on 8 threads and the same stage reached from
a placement goal on 4. The content stamps, which now hold the values of
the settings that a stage's scripts read, told the two apart. Every stage
now runs on 8 threads whichever goal reaches it (commit 3878e55). The
partition's placement on 4 and on 8 threads gave the same database, byte
for byte.

A setting given on make's command line now redoes the stage that reads it.
The partition's floorplan stamp, written in an empty folder, then made again
unchanged, and then with ``CORE_MARGIN=12`` on the command line:

.. code-block:: text

  == first
  content_stamp: inputs of floorplan changed
  == again
  == override CORE_MARGIN=12
  content_stamp: inputs of floorplan changed

Rebuffer chains at global route
-------------------------------

Setup repair at global route strung 72 ``rebuffer`` cells in series on the
shot cycle counter's carry path (``shot_cycles[1]`` to ``shot_cycles[23]``),
which missed by 1.597 ns once they were legalized. The stage now takes out
every rebuffer cell that drives or is driven by another, and repairs setup
again without buffering:

.. code-block:: text

  route: before repair, slow-corner setup WNS -1.166 ns; fast-corner hold WNS -0.201 ns
  route: 68 rebuffer cells in chains removed
  route: after repair, slow-corner setup WNS -1.389 ns; fast-corner hold WNS 0.032 ns
  flow: groute slow-corner setup WNS -1.214 ns, TNS -4.186 ns; fast-corner hold WNS 0.044 ns

The global-route estimate still missed on that path, where the counter's
gated clock arrives late, but the extracted timing of the routed database
did not:

.. code-block:: text

  flow: route slow-corner setup WNS -0.070 ns, TNS -0.070 ns; fast-corner hold WNS -0.014 ns
  eco: after repair, slow-corner setup WNS 0.130 ns; fast-corner hold WNS 0.081 ns
  eco: 1 diodes beside new gates that a block drives
  flow: eco slow-corner setup WNS 0.137 ns, TNS 0.000 ns; fast-corner hold WNS 0.071 ns
  flow: eco2 slow-corner setup WNS 0.163 ns, TNS 0.000 ns; fast-corner hold WNS 0.073 ns

Global routing had no overflow, and every detailed route ended with 0
violations.

Stricter antenna probe
----------------------

``scripts/antenna_probe.sh`` runs the kit's antenna deck with diodes of
0.16 um2 or less given no credit, on each level's final GDS. Each flagged
cell input shows as two gate polygons.

======================================== ============================ ==========================
GDS                                      Before (release run d6f1320) After (this pass)
======================================== ============================ ==========================
partition, gate polygons over 200        2                            4
partition, worst ratio                   212.0                        202.8
top, gate polygons over 200              12                           4
top, worst ratio                         739.4                        202.8
======================================== ============================ ==========================

The top's four are the partition's own (ratio 202.8 and 200.1, within the
220 that may stand). The hold buffer at 739 and the latest-result register
at 225 are gone. The probe's report parser was seen to fail on a report
without items.

Sign-off
--------

``signoff run signoff/fsc_top.toml --record`` at commit 9e18da7 passed 29
checks. The levels check failed only because the partition's own report
fails on one SRAM output's capacitance (``partition_utilization.rst``), and
both rows stand in ``signoff/pending``:

.. code-block:: text

  pass setup/func/slow_1p08V_125C: 0.16306 ns (at least 0), shot_cycles[0]$_DFF_PN0_/Q to u_part2/run_stop_i
  pass hold/func/fast_1p32V_m40C: 0.072949 ns (at least 0), u_crossbar.g_buffer[3].first_line[1]$_DFF_PN0_/Q to gen_desc_o[703]$_DFF_PN0_/SCD
  pass port_skew/func/slow_1p08V_125C/clk: 0.38049 ns (at most 0.5), 0 of 941 port registers over
  pass port_skew/func/slow_1p08V_125C/ctl_clk: 0.071223 ns (at most 0.5), 0 of 90 port registers over
  pass slew/func/typ_1p20V_25C: 97.578 ps (at most 150), 0 of 2663 pins over
  pass drop/VDD: 0.42983 % (at most 1.5), 5.16 mV
  pass total: 45.13 mW on the run test=workload, mode func, corner typ_1p20V_25C
  PASS  drc          3 of 3 items passed, 1400 s
  fail fsc_partition: build/signoff_partition/full/report.json says FAIL
  SIGNOFF FAIL fsc_top (not signed off): 29 passed; failed: levels

``make flat-timing`` on both sign-off outputs passed in both modes (func,
slow corner: setup +0.040 ns at the boundary, hold +0.239 ns; fast corner:
setup +2.062 ns, hold +0.066 ns). ``make scan-shift-top`` passed (16
chains, 10,685 flops, every register cleared by reset except those listed),
and so did ``make check-floorplan-top``.

================================ ======================= =======================
Figure                           Layout of 6e3ed60       Layout of 9e18da7
================================ ======================= =======================
Die (um)                         2,533.4 x 2,865.2       2,586.7 x 2,918.2
Setup, slow corner (ns)          +0.232                  +0.163
Hold, fast corner (ns)           +0.068                  +0.073
Port skew clk / ctl_clk (ns)     0.298 / 0.105           0.380 / 0.071
Clock slew, typical (ps)         125.5                   97.6
Power (mW)                       46.55                   45.13
IR drop VDD / VSS                0.19% / 0.65%           0.43% / 0.17%
Cells without fill               not counted             26,626
================================ ======================= =======================

``make handoff`` on the working build of commit d43f0a5 passed with 30
views, the top's Liberty now on extracted parasitics and both modes'
resolved constraints among them. It is not the release hand-off. Not run on
these layouts: ``make signoff`` from a clean checkout.
