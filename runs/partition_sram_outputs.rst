Partition: SRAM output load
===========================

The kit's SRAM outputs allow 64 fF at the slow corner. The partition's
sign-off run of commit c82e04b failed on one of them:

.. code-block:: text

  FAIL  electrical   capacitance/func/slow_1p08V_125C
        u_frame.u_frame_low.u_sram/B_DOUT[11] 64.87 fF (at most 64)

Cause
-----

Each ECO round judges slew and capacitance on the parasitics extracted at
its start, repairs, and then routes every signal net again on its guides.
The first round left ``B_DOUT[11]`` under the limit, and the second round's
new route took it to 64.54 fF in the flow's own extraction and 64.87 fF in
sign-off's. Nothing judged the load after the last route, and nine frame
bank outputs were within 11 fF of the limit.

Fix
---

Each ECO round now buffers every SRAM output whose slow-corner load is over
56 fF (seven eighths of the limit, ``ECO_SRAM_OUTPUT_LOAD``) with an
``sg13g2_buf_2`` at the pin, and prints the worst SRAM output load after its
route. The SRAM outputs are buffered before the electrical upsizing, which
leaves them alone. A buffered net keeps its extracted load until it is
routed again, so the upsizing, run first, had buffered two outputs a second
time in an earlier try of this change.

``make -f flow/block.mk BLOCK=fsc_partition gds`` at commit 0c7d83a redid
the partition from global route on. Global and detailed route gave the same
slacks as at c82e04b (setup +0.129 ns after detailed route), and the ECO
rounds then printed:

.. code-block:: text

  eco: buffered u_frame.u_frame_low.u_sram/B_DOUT[11] at 61.04 fF
  eco: buffered u_frame.u_frame_low.u_sram/B_DOUT[21] at 76.24 fF
  ...
  eco: 7 SRAM outputs over 56.0 fF buffered
  eco: worst SRAM output load 57.01 fF after the round
  eco: buffered u_frame.u_frame_high.u_sram/B_DOUT[30] at 57.01 fF
  eco: 1 SRAM outputs over 56.0 fF buffered
  eco: worst SRAM output load 54.00 fF after the round

Sign-off
--------

``signoff run signoff/fsc_partition.toml --record`` at commit 0c7d83a:

.. code-block:: text

  SIGNOFF PASS fsc_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

====================================== ========================= =========================
Figure                                 c82e04b                   0c7d83a
====================================== ========================= =========================
Worst SRAM output load, slow corner    64.87 fF (fail)           54.00 fF (a)
Setup, slow corner                     +0.053 ns                 +0.032 ns
Hold, fast corner                      +0.066 ns                 +0.051 ns
Port skew, slow corner                 0.216 ns                  0.223 ns
Clock slew, typical corner             57.3 ps                   58.9 ps
Power, workload                        8.26 mW                   8.263 mW
Static IR drop, VSS and VDD            0.13% and 0.07%           0.131% and 0.072%
Cell area without fill                 252,733 um2               252,799 um2
Utilization at sign-off                51.2%                     51.2%
====================================== ========================= =========================

(a) From OpenROAD's ``report_net`` on the finished database with sign-off's
slow-corner SPEF. Sign-off's typical-corner check names ``B_DOUT[9]`` at
49.13 fF as the worst load, and its slow-corner check lists no pin over.

The worst setup path is now ``instruction[41]`` to the instruction
register's clock gate (``u_fetch.u_ir_gate.u_gate/GATE``), and the worst
hold path is unchanged (``load_data[16]`` to the lower program bank's
``A_DIN[16]``). The ECO rounds left 9 cells more than at c82e04b, so the
partition's growth table is as in the utilization record to within 66 um2.
